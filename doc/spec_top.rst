Top level
=========

The top holds the east spine that connects the controller port to the five
partitions, the register block on the west edge, the clock and reset logic,
and the two crossbar stages. Requests enter the intake, which checks them,
issues their lookups to the version partition and hands sectors to the dealer.
The dealer sends each sector to a slice on one of two shared deal buses. The
merge collects the slices' results and the intake's own responses and drives
the east response register. The control unit keeps the armed flag, the
captured key and table base, the integrity error and the counters.

.. list-table:: Units of ``mie_top``
   :header-rows: 1

   * - Instance
     - Module
     - Contents
     - Flip-flops
   * - ``u_clocks``
     - ``mie_top_clocks``
     - divider, test clock mux, three reset synchronizers
     - 7
   * - ``u_intake``
     - ``mie_top_intake``
     - east request register and skid, checks, tickets, lookup issue, advance
       register, refusal queue
     - 825
   * - ``u_dealer``
     - ``mie_top_dealer``
     - credits, round-robin choice, south and north deal buses
     - 776
   * - ``u_merge``
     - ``mie_top_merge``
     - four result slots, arbiter, east response register
     - 384
   * - ``u_control``
     - ``mie_top_control``
     - KEY_LOADED flags, armed flag, key and base capture, status, counters
     - 438
   * - ``u_regs``
     - ``mie_top_regs``
     - AXI4-Lite slave, CTRL, key words, TBL_BASE, read decode
     - 251
   * - ``u_table_port``
     - ``mie_top_table_port``
     - one register stage each way on the table port
     - 556
   * - ``u_xbar_stage1``, ``u_xbar_stage2``
     - ``mie_top_xbar_stage``
     - 288-bit crossbar stages
     - 576

The flip-flop counts come from a first synthesis of the top with the
partitions as black boxes. That run gave about 9,700 cells and 15 clock gates
for the top's own logic, against the planned 10,000.

The partitions are ``u_slice0`` to ``u_slice3`` and ``u_version``. Slices 0
and 1 hang on the south deal bus and slices 2 and 3 on the north bus. Scan
inputs 0 to 3 go to the slices and input 4 to the version partition. Chains 5
to 7 (core, register and crossbar domains of the top) are stitched in the
layout flow, so in the RTL ``scan_out[7:5]`` is tied low and ``scan_in[7:5]``
is not read. ``scan_en`` goes to every partition and to the test enable of
every clock gate.

Clocks and resets
-----------------

``reg_clk`` is produced by a flip-flop in the core domain that toggles on every
``core_clk`` edge. The synchronized core reset clears it, so ``reg_clk`` stops
low during a core reset and its first rising edge after the reset is the first
core edge at which the reset is no longer seen. In test mode the clock mux
(``u_clocks/u_clock_mux``) selects ``core_clk`` instead of the divider, and its
output is both ``reg_clk`` and the ``reg_clk_out`` port.

Each reset pin passes through a two-flop synchronizer clocked by its own
domain's clock. The synchronizer output is the synchronous reset of that
domain. The core one also feeds five registers in ``u_clocks``
(``partition_reset_n``), one for each partition, which drive the partitions'
``core_rst_n`` a cycle later. The placer puts each beside its partition's pin:
from the one synchronizer output the net to the farthest slice missed setup by
46 ps at global route (run top-grt-2). The partitions therefore enter and
leave reset one ``core_clk`` cycle after the top's own logic. Nothing reaches
a partition in that cycle, because a core reset disarms the engine and arming
needs a register write and the eight-cycle settle count first (see Control
and arming).

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Output
     - Used by
   * - ``u_clocks/u_core_reset_sync``
     - ``core_clk``
     - ``core_reset_n``
     - intake, dealer, merge, control, table port, divider, and the
       partitions through ``partition_reset_n``
   * - ``u_clocks/u_register_reset_sync``
     - ``reg_clk``
     - ``register_reset_n``
     - register block, KEY_LOADED flags
   * - ``u_clocks/u_xbar_reset_sync``
     - ``xbar_clk``
     - ``xbar_reset_n``
     - crossbar stages

A reset pin that falls is seen by the domain on the second rising edge, and
every flip-flop of the top that has a reset clears on the third. Release works
the same way. The top therefore needs three cycles of its domain's clock with
the pin low. The minimum lengths in the interface document (Sassafras-MIE
interface, Clocks and resets) are eight cycles for each reset, which leaves the
rest for the partitions and for margin. The register reset is counted in
``reg_clk_out`` cycles while that clock runs, because its synchronizer has no
clock during a core reset.

At power-up the register domain holds random state until its reset has been
seen, and the register clock only starts after the core reset ends. Two rules
in the control unit keep that state from reaching the core domain:

- The KEY_LOADED flags clear while ``register_reset_n`` is low, as seen by the
  core domain. The register domain has cleared three ``reg_clk_out`` cycles
  after the clock restarts if its reset pin is low by then, which the
  eight-cycle rule covers.
- Arming waits until eight core cycles have passed since the core reset ended
  (the settle count). By then the register reset has cleared ``CTRL.ENABLE``.

The key write strobes are also ignored on the first core edge after a core
reset. A key write completed in the last register cycle before the reset
leaves its strobe high until the register clock restarts, and without this
rule it would count as written after the reset.

Paths between the core and register domains are ordinary synchronous paths.
Note that the register clock comes from a flip-flop, so in a zero-delay
simulation the register domain samples the core-domain values that were loaded
on the same edge, one core cycle newer than the hardware sees. Only the read
data of STATUS and the counters is affected.

Intake
------

A request accepted at the port is written into the head register, or into the
skid register when the head is still waiting. ``mc_req_ready`` comes from a
flip-flop, loaded with the complement of the skid's next state, so a request
is only accepted while the skid is empty. With hits flowing the head leaves on
every edge and the skid stays empty, so ``mc_req_ready`` stays high at one
request per cycle. Whether the request is out of range (opcode 3 or
``mc_req_addr[39:32]`` not zero) is worked out as it is accepted and stored
with it.

The head is decided on the edge after it arrives, with the rules below in
order. The decision uses the armed flag and integrity error as they are at
that time, not at acceptance.

.. list-table::
   :header-rows: 1

   * - Head
     - Leaves when
     - Action
   * - engine not armed, or integrity error set
     - the refusal queue has room
     - REFUSED response queued, whatever the opcode and address
   * - out of range
     - the refusal queue has room
     - RANGE response queued
   * - write or read
     - ``lkp_ready`` and a slice with a credit
     - ``lkp_valid`` (advance 0) and the deal launched on the same edge, with
       the same ticket
   * - advance
     - ``lkp_advance_ready`` and no advance held
     - ``lkp_valid`` with ``lkp_advance`` 1

``lkp_ready`` and ``lkp_advance_ready`` are used in the cycle in which they
arrive, as Partition ports (Lookup port) requires. The lookup payload follows
the head on every edge, so only ``lkp_valid``, the ticket counter and the
head and skid moves wait on them.

``CTRL.ENABLE`` only gates acceptance. With the engine armed and no integrity
error, ``mc_req_ready`` is low in every core cycle in which ENABLE is 0. To
make that exact, the intake also looks at the value that ENABLE takes at the
next register edge, so ready falls one core cycle before ENABLE does. Requests
already in the head or skid are still decided and complete, as the interface
requires after a register reset.

Own responses
~~~~~~~~~~~~~

RANGE and REFUSED responses wait in a two-entry queue (ID and one bit for the
status). The head pops into it only while it is not full, so room is checked
from flip-flops and the queue sustains one refusal per cycle when the merge
takes one per cycle. This is the room that the interface's acceptance rule
refers to for refused requests. The advance register holds the ID and ticket
of the one advance that may be in the version pipeline. When the lookup answer
with its ticket arrives (``ver_valid`` and not ``ver_fill``), the advance
becomes an OK response with a zero tag. The advance response is offered to the
merge ahead of the refusal queue, and no new advance is launched until it has
left. The intake's single response port therefore carries both.

Tickets
~~~~~~~

The ticket is a 6-bit counter that advances on every launched lookup, sector
or advance. Lookup answers leave the version partition in lookup order a fixed
number of cycles after the lookup is launched (three in the plan, captured at
edge 2 and answer launched at edge 4), and the top launches at most one lookup per cycle. A ticket comes
back into use only 64 lookups later, at least 64 cycles after its answer, so
every lookup in flight and every sector still waiting for its answer has a
distinct ticket. A slice must not match on a ticket after the lookup answer.
A parked sector waits on its miss handle.

Dealer and credits
------------------

The dealer keeps a 4-bit credit counter per slice, loaded with 12 by the core
reset. A deal takes one credit and a ``deal_credit`` pulse, registered at the
pin, gives one back. The next sector goes to the first slice with a credit
counting from a round-robin pointer, and the pointer moves past the chosen
slice. With every slice holding credits the pointer visits 0, 1, 2, 3 in turn,
so each slice takes every fourth sector. A sector waits in the head only when
no slice has a credit.

The south bus (slices 0 and 1) and the north bus (slices 2 and 3) each have
their own payload register (read flag, address, ID, ticket, tag and data, 375
bits), loaded through a clock gate only when a sector is dealt on that bus.
``deal_valid`` is one flip-flop per slice. The registers sit in the middle of
the spine so that the farthest slice is about 180 um away.

Merge
-----

Each slice's result is first caught in a one-entry slot beside its pins.
``res_ready`` is a flip-flop that is high while the slot will be empty at the
next edge, so a slice can deliver a result at most every second cycle. The
four slices together can deliver two per cycle, twice the port's rate.

A round-robin arbiter picks among the four slots and the intake's response
port. It loads the east response register whenever that register is empty or
being taken by ``mc_rsp_ready``. While ``mc_rsp_ready`` is low the register
holds, the slots stay full and ``res_ready`` stays low, so everything behind
waits and nothing is dropped. Results held back keep their credits, so the
dealer and then the intake stop in turn.

Control and arming
------------------

A KEY_LOADED flag per key word is set by the register block's strobe for that
word and cleared by the core reset and while the register reset is active.
STATUS.KEY_LOADED is the AND of the four flags. On the first core cycle with
ENABLE and KEY_LOADED both 1 (after the settle count), the key and the table
base bits 39:5 are copied from the register block into capture registers
behind a clock gate, and ARMED is set. Both stay until the next core reset,
which also clears them to zero. The captured key drives ``key`` of every
partition and the captured base ``cfg_table_base``.

``stat_integrity`` is registered at the pin. The registered value is
STATUS.INTEGRITY, drives ``cfg_integrity`` of every slice and makes the intake
refuse.

Every counter is 32 bits, wraps, and is cleared by the core reset. The events
are registered once before they are counted.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - CNT_WRITES
     - responses leaving with status 0 from a slice with a non-zero tag
   * - CNT_PASSES
     - responses leaving with status 0 from a slice with a zero tag
   * - CNT_FAILS
     - responses leaving with status 1
   * - CNT_ERRORS
     - responses leaving with status 2 or 3
   * - CNT_ADVANCES
     - advance responses leaving (status 0)
   * - CNT_MISSES, CNT_FILLS, CNT_SPILLS
     - ``stat_miss``, ``stat_fill`` and ``stat_spill`` pulses

The result port does not say whether a result belongs to a write or a read, so
we tell them apart by the tag. A write whose tag is exactly zero (one chance in
2^64) is counted as a pass.

STATUS.BUSY is registered from the OR of: the head, skid, refusal queue,
advance register or lookup register holding work, any slice with a credit
out, any result slot or the east response register full, and ``stat_busy``.

Register block
--------------

The register block runs on ``reg_clk`` and is reset by the register reset.
``axi_awready`` and ``axi_wready`` are high while the address or data holding
register is empty and the domain is out of reset. A write is performed once
both are held and the previous write response has been taken, and bvalid rises
on that edge. A read is decoded from ``axi_araddr`` on the edge that accepts
it, and ``axi_arready`` stays low until the read response has been taken.

Offsets are decoded on all 12 bits, so an offset that is not one of the
registers of the interface document (an unaligned one included) is unmapped.
A write changes nothing and gets SLVERR when any of these holds:

- ``axi_wstrb`` is not ``4'b1111``
- the offset is unmapped or belongs to STATUS or a counter
- it writes a key word or TBL_BASE while ``CTRL.ENABLE`` is 1

A read of an unmapped offset returns 0 with SLVERR. Reads of the key words
return 0 with OKAY. Each key word sits behind its own clock gate, opened by
its write or by the reset.

Table port stage
----------------

The walker's request is captured into a register that drives ``mc_tbl_req_``
directly. ``tbl_req_ready`` to the walker is a flip-flop that is high only
while that register will be empty at the next edge, so a request is taken
exactly once and held until ``mc_tbl_req_ready``. This costs half the rate,
which does not matter because the walker has one request outstanding.
A flip-flop marks a request outstanding from the edge on which it transfers
(``mc_tbl_req_valid`` and ``mc_tbl_req_ready`` high) until its response.
``mc_tbl_rsp_valid`` while that flag is set is registered into
``tbl_rsp_valid``, and the response data is captured behind a clock gate on
the same edge. A response with nothing outstanding, including one on the edge
that transfers the request, neither reaches the walker nor loads the data
register. Each direction adds one cycle.

Crossbar stages
---------------

``u_xbar_stage1`` and ``u_xbar_stage2`` are two 288-bit registers in series on
``xbar_clk``. Both clear to zero from the crossbar reset, so ``xb_out_data`` is
zero from the third ``xbar_clk`` edge after ``xbar_rst_n`` falls. Out of reset
``xb_out_data`` equals ``xb_in_data`` as sampled two edges earlier. The stages
exchange nothing with the other domains.

Latency
-------

The top's share of a hit, in ``core_clk`` edges counted from the edge that
accepts the request:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register of the top
   * - 0
     - head register of the intake (east port)
   * - 1
     - lookup register and deal bus register
   * - 31
     - merge slot, capturing ``res_`` launched at edge 30
   * - 32
     - east response register, ``mc_rsp_valid`` first sampled on edge 33

The top adds one cycle on the way in (port register to lookup and deal) and
two on the way out (slot and east response register). A request that waits in
the skid, a result that waits for the arbiter and any backpressure add to
this. The table port adds one cycle each way and the crossbar two
``xbar_clk`` cycles.

Interface decisions
-------------------

These points go beyond what the interface document states, and the testbench
must expect them:

- A register reset also clears STATUS.KEY_LOADED. It clears the key words, so
  the flag would otherwise claim a key that is no longer there, and arming
  could capture a zero key. ARMED and the captured key are kept.
- CNT_WRITES and CNT_PASSES are told apart by the tag, as described above.
- An engine that is not armed, or has the integrity error set, answers
  REFUSED even to a request that is out of range, because the interface
  says that it refuses every request.
- Arming cannot happen in the first eight core cycles after a core reset.
- Tickets are distinct only until the lookup answer, as described above.
