Version partition
=================

``mie_version`` keeps the versions of recently used regions in a 4-way cache of
512 sets and fetches the others from the table through the table walker. Every
lookup from the top is answered exactly once, in lookup order, two edges after
it is captured: with the version on a hit, or with a miss handle on a miss. A
miss is later closed by a fill answer, which carries the handle and the
version. All cache and miss state changes in one pipeline stage, one operation
per cycle, so the next operation always sees the result of the one before it.

The partition contains the lookup pipeline with its six SRAMs, the miss table,
the spill queue and the walker (``u_walker``, described in Table walker). The
top module instantiates these units:

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``mie_version``
     - input register, compare and decision stage, miss table, handles,
       ``lkp_ready`` and slot control, walker scheduling, status
   * - ``mie_version_store``
     - two tag SRAMs, four version SRAMs, write buffer and its bypass
   * - ``mie_version_replacement``
     - pseudo-LRU bits and tags-valid bits of every set
   * - ``mie_version_spill_queue``
     - evicted dirty versions, oldest first
   * - ``mie_version_walker``
     - fills and spills through the hash tree

Cache organization
------------------

A region number R (address bits 31:12) is split into the set index R[8:0] and
the tag R[19:9]. Each set has four ways. Tag SRAM t holds ways 2t and 2t+1,
and version SRAM w holds way w. One 128-bit word covers the two sets that
differ only in bit 0, so a read of all six SRAMs at address R[8:1] returns the
four tags and four versions of the set.

.. list-table:: Tag SRAM word (tag SRAM t)
   :header-rows: 1

   * - Bits
     - Entry
   * - 31:0
     - even set, way 2t
   * - 63:32
     - even set, way 2t+1
   * - 95:64
     - odd set, way 2t
   * - 127:96
     - odd set, way 2t+1

.. list-table:: Tag entry
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - tag, region bits 19:9
   * - 11
     - valid
   * - 12
     - dirty: the version differs from the table's
   * - 31:13
     - zero

The version SRAM word holds the even set's version in bits 63:0 and the odd
set's in bits 127:64.

A way that waits for a fill is pending. The pending mark is kept in the miss
table (the entry's way), not in the tag SRAM. Writing it into the SRAM would
take a write slot for every miss, and the pipeline has none to spare in a
stream of one lookup per cycle. A pending way never hits on its old tag and is
never chosen as a victim. Its old tag stays in the SRAM until the install
overwrites it.

Lookup pipeline
---------------

Edges are numbered as in Partition ports: the top launches a lookup at edge 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 2
     - stage 1 (input register)
     - lookup captured, or an internal operation loaded in a free slot. The
       SRAM address, the tags-valid and pseudo-LRU bits of the set are read.
   * - 3
     - stage 2 (compare)
     - SRAM data arrive about 220 ps after the edge (an estimate, on the
       SRAM's typical-only model). The tags are compared,
       the miss table is searched, and the victim is chosen. The miss table,
       the handles, the pseudo-LRU bits, the spill queue and the write buffer
       are updated at the end of the cycle.
   * - 4
     - answer register
     - ``ver_`` launched

The fixed latency is two cycles from capture (edge 2) to the answer (edge 4),
and the top samples the answer at edge 5. Stage 2 handles four kinds of
operation: a lookup or an advance from the top, and a fill step or a retried
miss that the partition injects itself.

The operations in stage 2 and what they answer:

.. list-table::
   :header-rows: 1

   * - Operation
     - Found
     - Answer
     - State change
   * - lookup
     - valid way with the tag
     - ``ver_hit`` = 1, version
     - pseudo-LRU
   * -
     - region in the miss table
     - ``ver_hit`` = 0, the region's current handle
     - none
   * -
     - neither
     - ``ver_hit`` = 0, a new handle
     - new miss table entry, victim, spill of a dirty victim
   * - advance
     - valid way with the tag
     - ``ver_hit`` = 1, the version before the advance
     - version + 1 and dirty written back, pseudo-LRU
   * -
     - region in the miss table
     - ``ver_hit`` = 0, the closed handle
     - handle closed, new current handle
   * -
     - neither
     - ``ver_hit`` = 0, the closed handle
     - new entry with one closed and one current handle, victim, spill
   * - fill step
     - the filled entry
     - ``ver_fill`` = 1, oldest handle
     - handle freed, install after the last handle
   * - retried miss
     - the waiting entry
     - none
     - victim, spill of a dirty victim

Write buffer and forwarding
---------------------------

The SRAMs have no write mask, so a write is a read-modify-write of whole words.
The read is the operation's own stage 1 read, and the merged words (both tag
words, and the version word of the written way) are loaded into a one-entry
write buffer at the end of stage 2. The buffer is written into the SRAMs in the
next cycle in which stage 1 holds no operation, because every read uses all six
macros. ``lkp_ready`` is lowered for a cycle to make such a cycle when none
comes by itself.

An advance loads the word that it read, with a flag, and the one is added at the
buffer's output, on the way to the SRAM and to the bypass. This keeps the 64-bit
adder out of the compare cycle, which is the longest path of the partition.

An operation that read the same word before the buffer reached the SRAMs takes
the buffer's word instead of the SRAM's data, per SRAM. For example, an advance
of region A in stage 2 and a lookup of A in stage 1 in the same cycle: the
lookup reads the old word, the advance loads the buffer, and in the next cycle
the lookup takes the buffer's word and answers with the new version.

Only advances that hit and installs write. We keep the buffer to one entry by
never letting two writers meet: an install is injected only when the buffer is
empty and no advance is in flight, and ``lkp_advance_ready`` stays low while
the buffer is full or an install is pending.

Replacement
-----------

Each set has three pseudo-LRU bits in flip-flops (512 x 3), read in stage 1
and updated at the end of stage 2, with a bypass when the next operation is in
the same set. Bit 0 points to the pair that holds the next victim (1 for ways
2 and 3), bit 1 chooses within ways 0 and 1, and bit 2 within ways 2 and 3. A
hit or a victim choice points the bits away from the way just used.

The victim is chosen only among ways that are not pending. An invalid way is
taken first (the lowest-numbered one). Otherwise the tree is followed, and a
branch with no candidate is skipped. When all four ways are pending, the miss
waits in the miss table without a way.

Miss table and handles
----------------------

The miss table has 8 entries, one for each missing region.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - region
     - the region number
   * - way, has way
     - the pending way, or none while the miss waits for a way
   * - handles 0 to 2
     - handle 0 is the oldest, and the current handle is handle ``advances``
   * - advances
     - number of closed handles (0 to 2)
   * - advanced
     - an advance was applied, so the install is dirty
   * - blocked
     - a spill of the region is queued or running
   * - retry
     - a way of the set was freed since the miss last looked
   * - started
     - the fill was given to the walker

The entries are kept in age order. Each pair of entries has one bit that is
written when either of the two is taken, so it tells which one was taken first
(28 bits in all). Fills and retries go to the oldest entry that is ready for
them. New misses take the lowest free entry, and with a lowest-first order a
steady stream of misses would keep recycling the lowest entries while the
others never get a fill.

There are 16 handles (4 bits). A handle is taken by a new miss or by an advance
of a missing region, and is freed only by its fill answer, so a handle is never
reused before the slices have seen its fill answer.

A miss that has no way is retried when an install frees a way of its set,
oldest entry first. The retry is injected into stage 1 like an internal
lookup, chooses a victim again, and may queue a spill, so it counts as a lookup
in flight for the free-entry rule. It is injected only while the spill queue
has more free entries than the lookups already committed, so its spill never
takes an entry that a lookup in flight was promised. A new miss whose set
already has a miss waiting for a way waits too, without a way, so freed ways
go to the waiting misses in age order and a stream of new misses can't keep
an older one out.

Advances
--------

An advance of a cached region reads the version and writes version + 1 back
with the dirty bit set. Lookups before it get the old version and lookups after
it the new one, through the write buffer. Its answer carries the version that
it replaced, because only the ticket of an advance answer is used (the top
turns it into the advance's response), and the old version needs no adder in
the compare cycle.

An advance of a missing region closes the current handle and opens a new one.
Lookups that joined before the advance keep the old handle, and later ones get
the new handle. The fill then answers the handles in order with v, v+1 and so
on, and installs the last value as dirty. For example, read A misses with
handle 3, an advance of the region closes handle 3, and write B gets handle 4.
The fill returns 7, so handle 3 is answered with 7 and handle 4 with 8, and
the cache installs 8 as dirty. An advance of a region that is neither cached
nor in the table takes a new entry with a closed handle and a current handle.

At most two advances wait for one region. ``lkp_advance_ready`` is 1 only when
no advance is in flight (from the cycle in which the top may launch it until
its compare cycle ends), no entry has two advances, no fill is being answered
and the write buffer is empty. This is stricter than needed, but a third
advance can never be launched before the second is decided.

Spill queue
-----------

A dirty victim is queued with its region and version in the compare cycle that
chooses it. The queue holds 6 entries and is served oldest first. Note that a
region has at most one spill queued or running, because it can't be evicted
again before its fill, and its fill waits for that spill.

Free-entry rule and lookup slots
--------------------------------

Every miss must find a free miss-table entry, a free spill-queue entry and a
free handle (two for an advance) when it is decided. ``lkp_ready`` is a
flip-flop, so the decision to raise it is made two cycles before the lookup
that it lets in reaches stage 1, and we count every lookup that may consume an
entry before the counts catch up:

- the operation in stage 2, unless it is a fill step,
- the operation in stage 1, unless it is a fill step,
- the operation entering stage 1 (a lookup if ``lkp_ready`` was 1 in the last
  cycle, or an injected retry),
- the lookup that the top may launch now (``lkp_ready`` is 1).

``lkp_ready`` rises only when the free miss-table entries and the free spill
entries are each more than this count, and the free handles more than the count
plus one (an advance that misses takes two handles). In a stream of one lookup
per cycle the count is 4, so the spill queue has 6 entries to keep the full
rate with one spill queued, and the full rate holds while at most 3 misses are
outstanding.

When ``lkp_ready`` was 0 in a cycle, stage 1 is free two edges later, and the
partition may inject an operation there. We lower ``lkp_ready`` for one cycle
whenever one of these needs a slot and no slot is already coming:

- the write buffer must drain,
- a fill step is waiting,
- a waiting miss has its retry flag set.

An install therefore costs two lookup cycles (its own slot and the buffer
drain), each older handle of an advanced region one more, and a retry one. A
stream of one lookup per cycle can't starve a fill.

Fill answers
------------

When the walker returns a fill, the version is held in the fill register and
the entry is answered by fill steps, one per slot, oldest handle first. A step
for a closed handle answers it with the held version, frees the handle and
increments the held version. The step for the last handle also installs the
region: it writes the tag (valid, dirty if the region was advanced) and the
version through the write buffer, frees the entry and sets the retry flag of
every waiting miss of the set. Because the steps leave from stage 2, a fill
answer follows every lookup answer that carries its handle. A lookup in stage 1
behind the install is answered as a hit from the write buffer.

The walker gets no new operation while a fill is held, and only one fill step is
in the pipeline at a time.

Walker scheduling
-----------------

The walker does one operation at a time. When it is idle and no fill is held,
the next operation is chosen in this order:

#. the oldest spill, when the spill queue is full,
#. the oldest spill, when an entry with a way is blocked by a spill of its
   region,
#. a fill of the oldest entry that has a way, is not blocked and was not
   started,
#. the oldest spill.

An entry is blocked when it is created while a spill of its region is queued or
running, and is released when that spill completes. So a fill of region R
never starts while a spill of R is queued or running, and rule 2 bounds its
wait by the depth of the queue.

Reset
-----

Reset clears the valid bits of the miss table, the handles, the spill queue,
the write buffer, the pipeline and the walker. The SRAMs keep their contents,
so every set has a tags-valid bit in flip-flops (512 bits), cleared by reset. A
set whose bit is clear reads as four invalid ways and its pseudo-LRU bits read
as zero. The first install into the set writes zero into the set's other three
tag entries in both tag SRAMs and sets the bit. The other set of the word is
written back as it was read.

``lkp_ready`` and ``lkp_advance_ready`` are 0 during reset and rise on the
first edge at which ``core_rst_n`` is high.

Integrity error
---------------

A fill or spill that fails its check (``done_fail``) sets the sticky
``stat_integrity``. The walker then stays stopped, ``lkp_ready`` stays low, the
spill queue is cleared and no other operation is given to the walker. Lookups
already in the pipeline are answered normally. Every handle that is still open
then gets a fill answer with ``ver_fail`` = 1, one per slot, entry by entry and
oldest handle first, and the entries are freed. ``stat_busy`` falls when the
miss table is empty. Only a core reset clears the error.

Size
----

Outside the walker the partition has about 3,680 flip-flops. The pseudo-LRU and
tags-valid bits take 2,048 of them, the spill queue 516, the write buffer 399
and the miss table with its handles and age bits 380. Clock gates, with ``scan_en`` as
their test enable, drive the write buffer's words, each spill-queue entry, the
walker's operation register and the fill register, which are loaded rarely.

Status
------

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``stat_miss``
     - one-cycle pulse for each lookup or advance that took a new miss-table entry
   * - ``stat_fill``
     - pulse when the walker returns a fill that passed its checks
   * - ``stat_spill``
     - pulse when the walker completes a spill that passed its checks
   * - ``stat_busy``
     - the miss table, the spill queue or the walker holds work
   * - ``stat_integrity``
     - the integrity error
