Protocol models
===============

The version protocol is checked in two Murphi models before the version
partition's RTL is final. The message model (``murphi/messages.m``) treats each
unit as a process that handles one message at a time, and it looks for races
between the intake, the lookup, the miss table, the spill queue and the table
walker. The pipeline model (``murphi/pipeline.m``) follows the lookup pipeline
cycle by cycle, with the SRAM word, its forwarding and the ready flops, and it
looks for hazards between neighbouring cycles. Both are checked with rumur by
``make model`` (see Running the models). The rules they model are those of
Sassafras-MIE interface, "Versions and ordering" and "Table layout", and of
Partition ports, "Lookup port" and "Answer port".

Message model
-------------

Every step is atomic: the intake issues a lookup or an advance into the
pipeline queue, the lookup decides the oldest entry and answers it at once, a
miss without a way is sent through the lookup again once a way frees, the
walker starts and later completes one fill or spill, and a fetched fill is
installed with its fill answers. The table in DRAM is abstracted to one stored
version per region and one flag for the leaf that every modelled region shares.
The adversary may once write a region's stored version back to an older value
and set that flag, and the next walk on the shared path must then fail its
check. The victim is chosen freely among ways that are not pending, which
covers every pseudo-LRU state.

A ghost counter per region is incremented when an advance is issued, and every
lookup carries the ghost value of its region at issue. Unused fields are
undefined so that idle entries do not multiply the state count.

.. list-table:: Message model configurations
   :header-rows: 1

   * - Name
     - Regions
     - Ways
     - Miss table
     - Spill queue
     - Handles
     - Advances per region
     - States
     - Run time
   * - ``messages``
     - 2
     - 1
     - 2
     - 1
     - 6
     - 3
     - 238,585
     - 3 to 6 s
   * - ``messages_wide``
     - 3
     - 2
     - 2
     - 1
     - 6
     - 1
     - 331,795
     - 5 to 8 s

All regions share one set and one leaf node. The first configuration is the
smallest one in which requests collide and a dirty way is evicted. It holds
three advances of one region, so the back-to-back case of the interface
(two advances wait, the third stalls until the fill is back) is covered. We
added the second configuration because with one way a region that was just
evicted can't start its fill until the other region's fill has installed, and
with a one-entry spill queue the spill always runs first. So the first
configuration never makes a fill wait behind other work, and the bounded-wait
check would pass without being tested. With two ways and three regions a fill
can wait behind other fills and spills.

Pipeline model
--------------

One rule is one rising edge of ``core_clk``, with the top's launch (nothing, a
lookup of any region, or an advance of any region) as its parameter. A second
rule completes one walker operation between two edges, so fills and spills take
any number of cycles.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Contents
   * - port
     - Lookup launched by the top, on its way to the partition pin
   * - capture
     - Lookup register, or an internal operation in a free cycle
   * - decide
     - SRAM word with forwarding, 2-way compare, pseudo-LRU, miss table,
       spill queue, victim choice and the new word
   * - answer
     - Answer launched on ``ver_``, new word forwarded to the decide stage
   * - write
     - New word written to the SRAM, and forwarded until then

The SRAM word holds both sets (two ways each). Regions 0 to 2 map to set 0 and
region 3 to set 1, so set 0 sees evictions and set 1 shares the word. The
pseudo-LRU is one bit per set in flops, updated in the decide cycle. Installs,
fill answers and retried misses are internal operations that take the capture
stage when the port is empty. ``lkp_ready`` is low while one of them waits, so
the next free cycle is theirs.

.. list-table:: Pipeline model configurations
   :header-rows: 1

   * - Name
     - Regions
     - Sets, ways
     - Miss table
     - Spill queue
     - Handles
     - Advances per region
     - States
     - Run time
   * - ``pipeline``
     - 4
     - 2, 2
     - 2
     - 1
     - 6
     - 1
     - 4,724,456
     - 117 to 142 s
   * - ``pipeline_pair``
     - 4
     - 2, 2
     - 2
     - 2
     - 6
     - 1
     - 6,205,728
     - 183 to 190 s

With a one-entry spill queue the free-entry rule admits one lookup at a time,
so ``pipeline`` never has two lookups in the capture and decide stages together.
``pipeline_pair`` adds a second spill-queue entry, which lets two lookups follow
each other on successive cycles, so the decision of a lookup is also forwarded
from the write of the lookup just ahead of it. About half of its run time is
the liveness proof. Run times were measured with the machine shared with other
jobs.

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
     - Model
   * - A region is in at most one way, and a pending way belongs to exactly
       one miss
     - Invariants on the tags and the miss table
     - both
   * - Every answer equals the version of its region when its lookup was
       issued
     - Hit answers and fill answers are compared with the ghost value that the
       lookup or its handle carries. A miss may only join a handle of the same
       version.
     - both
   * - Every advance applies, also three back to back on a missing region
     - The version held in the cache, the miss table, the spill queue or the
       table equals the ghost counter less the advances not yet decided. An
       install asserts the same.
     - both
   * - Answers in lookup order, fill answer after every miss answer of its
       handle
     - Lookup order holds by construction (one queue, one shift register). A
       miss answer asserts that its handle has not been answered.
     - both
   * - A lookup decided in the cycle before an install does not park on an
       answered handle
     - The miss-answer assertion, with a cover that the case occurs
     - pipeline
   * - Every miss has a miss-table entry, a handle and, for a dirty victim, a
       spill-queue entry when it is decided
     - Assertions in the decision
     - both
   * - A tampered table is seen, and no stale version is answered
     - The fill or spill that walks the path must fail, covered for both.
       After the failure the walker stops and nothing more is answered.
     - message
   * - No deadlock, and all work drains
     - rumur's deadlock check, and a liveness property that from every state a
       state with no work outstanding can be reached
     - both
   * - A fill waits a bounded time
     - Walker operations started while a fill is queued are counted. The bound
       is 1 in ``messages`` and 3 in ``messages_wide``, and one less fails.
     - message

Covers confirm that the interesting cases are reached: an advance that closes
a handle, a fill that answers three handles, the third advance after two have
waited, an install that frees a way for a miss without one, a tamper seen by a
fill and by a spill, a hit forwarded from a write in flight, and a miss decided
in the cycle before its region's install. An unreached cover fails the run.

What the models leave out
-------------------------

- The tree is one stored version per region and one integrity flag. MACs,
  node addresses, the root register and the ten-node walk are not modelled.
- After an integrity error the models only check that the walker stops and
  nothing more is answered. Refused requests and failed results are left to
  the bench.
- The slices, the dealer and the response path are not modelled. The models
  end at the answer port.
- Versions count to 3 (``messages``) or 1 (``messages_wide`` and the pipeline),
  so wrap-around at 2^64 is not covered.
- The pipeline model has no tamper and no fill that waits without a way. With
  two miss-table entries and two ways, a third region in a set can't miss
  while both ways are pending, because the free-entry rule stops it at the
  intake. The message model covers the wait without a way.
- At most two lookups follow each other (``pipeline_pair``). A lookup every
  cycle needs four free entries in both queues, which is beyond what the
  models can hold within five minutes.
- Every decision that changes the word writes it back two cycles later, and
  the pending mark is a bit of the tag. Version partition, "Write buffer and
  forwarding", keeps the mark in the miss table and writes only advances and
  installs, through a one-entry buffer that drains in a free slot. So the
  pipeline model checks the forwarding rule, but not the buffer's drain slot,
  nor the compare that must ignore the old tag of a pending way.
- An advance of a missing region takes no handle of its own in the models. A
  handle is taken when the first lookup joins a group.
- The walker takes the spill queue in order. With one entry this is the same
  as the rule that a spill of a region that a fill waits for runs first, so
  that rule is not separately tested.

What was found and decided
--------------------------

The design's rules pass both models as written, with the decisions below. Each
decision must be stated in the version partition's specification.

Handles per miss-table entry. With as many handles as miss-table entries both
models fail at once. Region 0 misses (handle 0), an advance of
region 0 closes that handle, a second lookup of region 0 takes handle 1, and a
lookup of region 1 then finds a free miss-table entry but no free handle.
Every entry can hold three open handles (before, between and after two
advances), so the handle space must be three times the miss table, or the
free-entry rule must count handles as well. The simplest form is a fixed
handle per entry and group (entry times 3 plus group). With the 4-bit
``ver_handle`` the miss table then has at most five entries.

Counting the launch that may be on its way. ``lkp_ready`` is a flop, and the
top's lookup register sits between it and the partition's capture register. A
rule that counts only the lookups the partition can see lets two lookups
through for one free entry. The pipeline model with ``FAULT_OPEN_SLOT`` fails
at once: an advance of region 3 and a lookup of region 1 miss, the
install of region 3 frees one entry, ``lkp_ready`` rises, and lookups of
regions 0 and 2 are launched on two successive edges. The second finds the
miss table full. The rule must count a lookup in flight for every cycle in
which ``lkp_ready`` was 1, as well as those in the capture and decide stages.
The same holds for ``lkp_advance_ready``, which is therefore never 1 in two
successive cycles. A consequence for sizing is that a lookup every cycle needs
at least four free entries in the miss table and in the spill queue with the
model's stage timing.

Fill answers chosen at the decide stage. A fill answers its handles one per
cycle through the pipeline, then installs. In our first version the model
fixed the sequence (two answers and an install, or one install) when the first
step took the capture stage. An advance of the same region decided one cycle
ahead then opened a new group after the sequence had been fixed, and the model
installed twice and left a handle unanswered. The sequence must be taken from
the miss-table entry in the decide stage, one step at a time, so an advance
decided just ahead adds its group.

Decisions the models rely on:

- The miss table is searched by region before a victim is chosen, so a
  lookup of a region that waits without a way joins it and takes no way.
- A fill is queued for the walker only when its miss holds a way, so every
  fetched version has a way to go to.
- A retried miss counts as a lookup in flight. It already owns its
  miss-table entry, so it needs no free entry there, but it may evict a dirty
  way. At the models' sizes it never needs a spill-queue entry that another
  miss has taken. At full size it can, so the RTL injects a retry only while
  the spill queue has more free entries than the lookups already committed
  (Version partition).
- An advance of a missing region is answered when it is decided, without
  waiting for the fill, and counts as a lookup in flight. The fill answers
  group i with v + i, and the install writes v plus the number of advances,
  dirty when that number is not zero.
- A miss entry is freed and its last handle answered by the install. Earlier
  groups are answered by their own pipeline steps before it. Handles are
  freed when their fill answer is launched.
- The decide stage forwards the newest word from the answer stage, otherwise
  from the write stage, otherwise it uses the SRAM output. Without forwarding
  (``FAULT_NO_FORWARD``) the pipeline model fails at once. A lookup of region 2
  is decided in the cycle after that region's install, reads the SRAM, which
  still holds the pending tag because the install's write is two cycles away,
  and finds that the miss entry is already gone.
- The walker's check fails for every region under a tampered shared node, so
  a spill of a region other than the tampered one also stops the walker.

Bench tests
-----------

.. list-table::
   :header-rows: 1

   * - Test
     - Sequence
     - Expected
   * - ``cold_advance_split``
     - Read of a cold region, advance, write of the same region, then read the
       written sector
     - The first read uses v, the write v + 1, the final read passes
   * - ``cold_triple_advance``
     - Read of a cold region, three advances, a read after each
     - The third advance stalls the intake until the fill is back. Each read
       uses its own version and the cached version ends at v + 3.
   * - ``handles_full``
     - Every miss-table entry holds a region with reads around two advances,
       then a miss to one more region
     - No handle is reused before its fill answer. The new miss waits at the
       intake.
   * - ``install_neighbour``
     - A lookup of a missing region launched so that it is decided in the
       cycle before that region's install, and one in the cycle after
     - The first parks and is resumed by the fill answer, the second hits
   * - ``advance_before_fill_answer``
     - A cold region with one waiting read, and an advance of it launched
       while the fill's first answer is in the pipeline
     - Two fill answers (v and v + 1), installed as v + 1
   * - ``free_entry_edge``
     - One free miss-table entry, then lookups of two new regions on
       successive cycles
     - ``lkp_ready`` lets only the first through until it is decided
   * - ``word_neighbour``
     - Alternate lookups and advances of two regions in the two sets of one
       SRAM word, back to back
     - No update of either set is lost
   * - ``spill_then_refill``
     - Evict a dirty region under a stream of clean misses, then read it again
     - The refill waits for its spill and returns the spilled version
   * - ``tamper_shared_node``
     - Corrupt a leaf shared by two regions, then fill one and spill the other
     - Both walks fail, the integrity error is set, no read passes

Running the models
------------------

``make model`` copies each model to ``build/murphi/``, generates the verifier
with rumur (two threads, deadlock detection on stuck states), compiles it and
runs it with a five-minute limit. A run fails when the verifier reports an
error or an unreached cover, when it does not report "No error found", or when
it times out. ``messages_wide`` and ``pipeline_pair`` are made from
``messages.m`` and ``pipeline.m`` by editing their constants. All four take
about six minutes together.

Each model has fault constants that are 0 in the checked model. ``make model
MURPHI_FAULT=name`` sets one of them to 1 in the copies, and the run must then
fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Result
   * - ``FAULT_ADVANCE_CAP`` (intake ignores the two-advance cap)
     - ``messages``
     - A third advance reaches a missing region (assertion "third advance
       waits on a missing region")
   * - ``FAULT_FREE_RULE`` (intake ignores the free-entry rule)
     - ``messages_wide``, ``pipeline``, ``pipeline_pair``
     - A miss is decided with the miss table full. ``messages`` passes (3.7
       million states), since two regions never need more than two entries.
   * - ``FAULT_OPEN_SLOT`` (launch on its way not counted)
     - ``pipeline``, ``pipeline_pair``
     - A miss is decided with the miss table full, as described above
   * - ``FAULT_NO_FORWARD`` (no forwarding)
     - ``pipeline``, ``pipeline_pair``
     - A lookup finds a pending way without a miss entry, or a miss entry
       whose way the tags do not show

Every faulty run stops within a second, after a few hundred to a few thousand
states. The count changes from run to run because the two threads share the
search.
