Sassafras-MIE specification
===========================

Sassafras-MIE is the memory integrity engine for one HBM3E pseudo-channel. It
sits beside the memory controller, computes a 64-bit keyed-Ascon MAC for every
32-byte sector that the controller writes, and recomputes and compares it for
every sector that the controller reads. The MAC binds the sector's address and
the version of its 4 KiB region, so data replayed from an older version fails.
Versions are cached on chip, 4-way in 512 sets, and spill to a table in DRAM
whose integrity is held by a hash tree with its root on chip. The GPU carries
128 copies, one per pseudo-channel.

The block is built in ASAP7 at 1.0 GHz as three levels: four copies of the
slice partition (``mie_slice``), one version partition (``mie_version``) and
the top (``mie_top``). What is seen at the ports and registers is given in the
interface document (Sassafras-MIE interface), and the ports between the levels
in Partition ports. This document gives the inside.

How a sector is handled
-----------------------

A write or read arrives on the controller port and is registered. On the next
edge the intake issues a lookup of the sector's region to the version
partition and deals the sector to a slice that has a credit. The slice writes
the data into its in-flight SRAM and waits in its entry queue for the lookup's
answer. On a hit the answer carries the version, and the sector enters the
slice's ring of round units: the head loads the Ascon state from the domain
word, the key, the address and the version, and the sector runs 24 rounds,
absorbing its data before round 13. The finish logic takes the tag after
round 24, compares it with the stored tag for a read, and queues the result,
which the top merges back to the controller port, out of order and matched by
ID.

On a miss the answer carries a handle instead, and the sector waits in its
row of the slice's sector table. The version partition
fetches the region's version from the table in DRAM through the table walker,
which checks every node on the path against the on-chip root, and then
broadcasts a fill answer with the handle and the version, which resumes every
sector that waits on that handle.

Units and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - Planned cells
   * - ``mie_slice`` (4 copies)
     - sector table
     - one row for each credit: sectors waiting for their version, a fill or a ring slot
     - 2,500
   * -
     - ring
     - N round units, one Ascon round each per cycle, the last feeding 320 bits back to the head
     - 16,000
   * -
     - in-flight SRAM
     - ``fakeram7_64x256``: sector data from arrival until absorption
     - macro
   * -
     - finish
     - tag extraction, compare with the stored tag, result queue
     - 1,500
   * - ``mie_version``
     - lookup
     - tag and version SRAM reads, 4-way compare in the tag read cycle, pseudo-LRU,
       read-modify-write with forwarding
     - 8,000
   * -
     - miss and spill
     - miss table with handles, spill queue of evicted dirty versions
     - 3,000
   * -
     - table walker
     - fills and spills through the hash tree, one iterated round unit, the root
     - 6,000
   * - ``mie_top``
     - intake, dealer, merge
     - east port registers, lookup issue, deal buses, result arbitration
     - 4,500
   * -
     - registers
     - AXI4-Lite on the register clock, arming, counters
     - 2,500
   * -
     - crossbar stages
     - two 288-bit flop stages on the crossbar clock
     - 1,500
   * -
     - clocks and resets
     - divider, test clock mux, reset synchronizers
     - 200

The version partition holds two tag SRAMs and four version SRAMs
(``fakeram_256x128``), so the block has ten SRAMs.

The planned cells are estimates of each unit's synthesized netlist. Each
level's sign-off limits set its ``cells`` figure at twice the level's own
estimate, because synthesis settings alone move the count by half, and the
size check holds the synthesized netlist under that ceiling.

Measured size
~~~~~~~~~~~~~

The block measures about 145,000 placed cells, counted as sign-off counts
them (every placed cell but taps, end caps and fillers). This is the planned
size from here on. The estimate of about 117,000 that the plan started from
left out repair buffers, the clock trees and the port buffers, which add
21,541 cells to the 123,192 of synthesis. The table gives the counts of
the final layouts of the base revision (``make census``) of release 1.2
(run ``signoff-9``; its partitions are those of release 1.1, 1.0.1 and 1.0,
bit for bit), with release 1.1's top (``signoff-8``) beside it. Setup
repair includes the buffers for slew and load, and port buffers are counted
apart.

.. list-table::
   :header-rows: 1

   * - Cells
     - ``mie_slice`` (one copy)
     - ``mie_version``
     - ``mie_top``
     - ``mie_top``, release 1.1
     - Block
   * - Synthesized
     - 22,602
     - 22,996
     - 9,788
     - 9,770
     - 123,192
   * - Placed logic
     - 22,533
     - 21,935
     - 9,264
     - 9,126
     - 121,331
   * - Setup repair
     - 609
     - 2,363
     - 4,986
     - 5,454
     - 9,785
   * - Port buffers
     - 662
     - 691
     - 1,551
     - 1,531
     - 4,890
   * - Hold repair
     - 1,193
     - 1,050
     - 951
     - 883
     - 6,773
   * - Clock tree
     - 339
     - 227
     - 234
     - 276
     - 1,817
   * - Placed, as sign-off counts
     - 25,370
     - 26,266
     - 16,987
     - 17,271
     - 144,733
   * - Taps and end caps
     - 1,471
     - 2,900
     - 8,072
     - 8,072
     - 16,856
   * - Spare cells
     - 34
     - 0
     - 0
     - 0
     - 136
   * - Fillers
     - 32,297
     - 53,456
     - 102,006
     - 101,747
     - 284,650

Placed logic is the synthesized netlist after the flow's resizing and
buffer removal. Port buffers include each level's scan output buffer. The
spare cells are counted among the placed cells, as sign-off counts them.
The causes of the top's added cells, and the fix that took about 14,000 of
them out, are recorded in ``runs/top-added-cells.rst``; the hold cells,
port delay cells and repeater chains that release 1.1 took out, in
``runs/top-hold.rst``. The top's hold repair counts one delay cell on the
stem of each data input of the controller, table and register ports (686
of its 951), and the block column counts the new top. At the top ``make
census`` bounds the hold repair cells at 1,200 and the placed cells at
18,000.

Ring size and rate
~~~~~~~~~~~~~~~~~~

N, the number of round units in a ring, sets the size of the block. We build
4, 6 or 8, the values for which a sector's 24th round ends at the ring's tail.
At 5 or 7 the last lap would end mid-ring, so a slot would be busy 25 cycles
(at N = 5, 0.80 sectors per cycle instead of 0.83). Each ring slot holds one
sector for 24 cycles, so a slice completes N/24 sectors per cycle and four
slices complete N/6, capped at one by the controller port. So N = 6 gives one
sector per cycle (32 GB/s) and N = 4 two sectors every three cycles. The
sustained-rate goal of 990 sectors per 1,000 cycles needs N = 6 or 8.

N was chosen from the first synthesis so that the placed total of four
slices, the version partition and the top came nearest 117,000 cells, among
the values that meet the rate goal. N = 4 would have come nearer but
completes 667 sectors per 1,000 cycles, so N = 6. The counts and the choice
are recorded in the run records, and the measured size in Measured size.

Hit latency
~~~~~~~~~~~

Edges of ``core_clk`` are counted from the edge that accepts a request into the
east port register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - east port register
   * - 1
     - lookup and deal launched from the top
   * - 2
     - lookup register in the version partition
   * - 3
     - SRAM read with the 4-way tag compare
   * - 4
     - version select, answer launched on ``ver_``
   * - 5
     - the slice's entry has the version
   * - 6 to 29
     - ring: round 1 at the head at edge 6, absorption before round 13, round 24 at edge 29
   * - 30
     - finish, ``res_`` launched
   * - 31
     - merge register
   * - 32
     - east response register, ``mc_rsp_valid`` launched

The controller first samples the response on edge 33, so the hit latency is
33 cycles against the limit of 36. The testbench measures it.

Version cache and table
-----------------------

Addresses are local to the pseudo-channel. The MAC binds all 40 address bits,
but a request at or above 4 GiB gets a RANGE result and touches no state,
because HBM3E pseudo-channels are 1.5 GiB or less. The region is address bits
31:12, the set index region bits 8:0 and the tag region bits 19:9.

The rules that keep every answer exact come from the review of the plan
(design review table) and the protocol models:

- A miss chooses its victim at once among ways that are not pending, marks the
  way pending in the miss table, writes the new tag, and queues a dirty victim
  for spilling in the same step. A miss whose set has every way pending waits without a way and goes
  through the lookup pipeline again when a way frees.
- The intake issues a lookup only while the miss table and the spill queue each
  have more free entries than there are lookups in flight, so every miss has
  room when it is decided.
- An advance of a missing region closes its miss handle, and the fill answers
  the handles in order with v, v+1 and so on. At most two advances wait for a
  region, and an advance is issued only when no other advance is in the
  pipeline, so a third back-to-back advance can't overrun the cap.
- Fill answers leave from the install point of the lookup pipeline, after every
  miss answer of the same handle, in a cycle that the version partition keeps
  free by lowering ``lkp_ready``, so fills are never starved by lookups.
- The walker serves fills ahead of spills, except that a spill of a region that
  a fill waits for runs first, and the oldest spill runs when the spill queue is
  full. A spill reads each node of its path once, from leaf to root, so a node
  returned differently on a second read can't be sealed into the new root.
- Any failed check sets a sticky integrity error. The walker stops, every
  waiting and later read check fails, and the intake refuses work until a core
  reset and a new key.

.. include:: spec_version.rst

.. include:: spec_walker.rst

.. include:: spec_slice.rst

.. include:: spec_top.rst

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Used by
   * - ``core_clk``
     - port, east edge middle
     - 1.000 ns
     - slices, version partition, intake, dealer, merge, control
   * - ``reg_clk``
     - ``core_clk`` divided by two in the top
     - 2.000 ns
     - AXI4-Lite and registers, forwarded on ``reg_clk_out``
   * - ``xbar_clk``
     - port, south edge
     - 0.909 ns
     - the two crossbar stages only, asynchronous to the others
   * - shift
     - every clock port at 100 MHz
     - 10.000 ns
     - scan shift; ``test_mode`` bypasses the divider, so ``reg_clk`` is ``core_clk``

The register and core domains are related, since ``reg_clk`` is generated
from ``core_clk``, and paths between them are timed as ordinary synchronous
paths. The crossbar domain exchanges no data with the others.

Each reset pin passes through a two-stage synchronizer of plain flip-flops in
its own domain, for assertion as well as release, and the domain uses the
result as a synchronous reset. So every flip-flop has a scan twin, and a reset
pin that falls just before an edge can't reach two flip-flops of a running
domain as different values. The minimum reset lengths and what each reset does
alone are in the interface document (Clocks and resets).

A core reset loses the cache and the root. Old tags would then pass again at
version zero under the same key, so the core domain keeps an armed flag that a
core reset clears. Only a key written since the last core reset arms the
engine, and the key and table base are captured in the core domain when it is
armed, so a register reset can't change them under a running walker.

The modes are ``func`` and ``shift``. Scan flip-flops, clock gates with a test
enable and scan chains are in every level from the first placement. There are
eight chains, each within one clock domain and one level, and none ends on a
synchronizer's first stage.

.. include:: spec_protocol.rst

Floorplan
---------

The floorplan, the power grid and the clock plan are in Floorplan, and the
clock definitions, port budgets and exceptions in Constraints.

RTL freeze
----------

The RTL is frozen at commit ``dc3652e``, which added the partition reset
registers in ``u_clocks``. From there on an RTL change needs a reason from a
report, a review or a failing test, and is listed here with that reason. The
testbench, constraints and layout scripts may still change.

One RTL change has been made since:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The table port stage passes a table response to the walker, and opens
       the response data's clock gate, only while a request that has
       transferred at ``mc_tbl_`` is outstanding: one flip-flop, set on the
       transfer and cleared by the response (Top level, Table port stage).
     - A failing test: the testbench's directed case ``table_port
       stray_response``. A single ``mc_tbl_rsp_valid`` pulse with nothing
       outstanding, on the edge at which the stage took the walker's request
       or while that request waited for ``mc_tbl_req_ready``, was taken as
       the walker's answer. The fill's check then failed, set
       ``STATUS.INTEGRITY`` and refused every later request, where the
       interface says that such a response is ignored.

ECO revision
------------

The ECO revision adds one rule to the read check, so that memory which the
controller scrubbed to zeros at boot can be read before any tag has been
written for it. A read also passes when its region's version is zero and both
the sector data (all 256 bits) and the stored tag that comes with the read are
all zeros. Both revisions are delivered. The base revision's RTL stays frozen
as above, and the ECO revision is that RTL with the patch in ``eco/``, which
``make eco-rtl`` applies to a copy under ``build/eco/rtl``.

Only those reads change their result, from FAIL to OK. A write still gets its
computed MAC as its tag. A read at any other version, or with any bit of the
data or the stored tag set, is checked against the MAC as before. The
integrity error still fails every read and write that leaves a slice after it
is set, and the armed flag, the refusals and the RANGE results are untouched.
No port of any level changes, nor any register, clock or timing at the pins.

The change lies in each slice's sector table and finish logic. Every table row
gets two one-bit flags. The first is set when the deal register holds an
all-zero sector and an all-zero tag, and is loaded with the row's other deal
fields. The second is set when the version that the row receives from its hit
or fill answer is zero, and is loaded with the row's version field. That field
holds exactly the version that the MAC of the sector uses. One zero detect on
the deal register and one on the answer register serve all 12 rows. When the
sector enters the tail, the AND of its row's two flags is selected with the
stored tag and registered beside it, and the compare then takes no tag
mismatch of that read as a fail (see Slice, ECO revision). The new flip-flops sit on clock gates that the slice already has, so
the revision can be made as a physical ECO on the routed slice.

In a region that is still at version zero, an all-zero sector with an all-zero
tag is accepted whatever was written there, so the engine no longer detects a
replacement of such a sector's data and tag by zeros until its region has been
advanced once.
