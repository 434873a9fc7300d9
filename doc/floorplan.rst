Floorplan
=========

The engine is laid out as three levels. The slice (``mie_slice``) and the
version partition (``mie_version``) are hardened once each, and the top
(``mie_top``) places four copies of the slice and one version partition as
blocks in a single column, with its own logic in a spine along the east edge,
a register strip along the west edge and the channels between the blocks.

.. figure:: images/mie_top_place.png
   :width: 40%

   Placement of the top. Colours mark the intake, dealer, merge, table port
   and control in the spine, the registers in the west strip and the two
   crossbar stages in the channels beside the version partition.

Sizing
------

Utilization is the standard-cell area plus the macro area over the core area,
taken from the synthesized netlist before placement. Every plain flop is
counted at the size of its scan twin, because the flow swaps all of them
after the floorplan. To this we add room for hold buffers on the SRAM inputs.
The fakeram inputs need about 50 ps of hold at every corner (an estimate, on
the SRAMs' typical-only model; see Constraints, Derates), which is about
five ``BUFx2`` cells (0.073 um\ :sup:`2` each) per input. The core is then
sized for the target utilization.

.. list-table:: Partition sizes from the synthesized netlists
   :header-rows: 1

   * - Item
     - ``mie_slice``
     - ``mie_version``
   * - Flops (all scan flops)
     - 6,456
     - 4,607
   * - Cell area, um\ :sup:`2`
     - 4,313
     - 3,534
   * - SRAM inputs, hold allowance in um\ :sup:`2`
     - 264, 97
     - 6 x 138, 304
   * - SRAM area, um\ :sup:`2`
     - 1,556 (one 64x256)
     - 8,427 (six 256x128)
   * - Target utilization
     - 54%
     - 52%
   * - Core, um
     - 170.64 x 64.26
     - 170.64 x 139.05
   * - Die, um
     - 172.80 x 66.42
     - 172.80 x 141.21
   * - Utilization
     - 54.4%
     - 51.7%

Both partitions have the same width so that they stack in one column. The
width follows from the shape of the die. The column holds a core area of
4 x 10,965 + 23,727 = 67,587 um\ :sup:`2`. Around it the die adds about
50 um of width (strip, spine and margins) and about 54 um of height
(partition margins, four channels and two edge bands). A die exactly twice
as tall as it is wide would need a partition core width near 173 um. We take
170.64 um (3,160 sites), so that with a 1.08 um margin between core and die
every partition die is 172.8 um wide. That is a multiple of 1.728 um, the
common pitch of the placement site and the M3, M5 and M7 tracks, and the die
came out 2.04 to 1. Wider edge bands for the crossbar's buffers (see Top)
later made it 2.12 to 1. Rows are 0.27 um high, so core heights are whole
rows.

Plan figures from before synthesis were 158 x 56 um for a slice and
158 x 140 um for the version partition. The slice came out larger because it
holds 6,456 flops, so its height grew to 66.42 um and all widths to 172.8 um.

Top
---

The die is 220.32 x 467.64 um, 2.12 to 1, with its long edges east and west
and a 1.08 um margin to the core. From west to east it holds the register
strip, the partition column and the spine.

.. list-table:: Top floorplan, x from the die's west edge and y from its south edge
   :header-rows: 1

   * - Region
     - x, um
     - y, um
     - Contents
   * - Register strip
     - 1.08 to 10.37
     - full height
     - AXI4-Lite logic, divider, key registers
   * - ``u_slice0``
     - 10.37 to 183.17
     - 12.96 to 79.38
     -
   * - Channel 0
     -
     - 79.38 to 86.40 (7.02)
     - repair buffers
   * - ``u_slice1``
     -
     - 86.40 to 152.82
     -
   * - Channel 1
     -
     - 152.82 to 164.16 (11.34)
     - ``u_xbar_stage1`` in the south 11 rows, repair buffers
   * - ``u_version``
     -
     - 164.16 to 305.37
     -
   * - Channel 2
     -
     - 305.37 to 315.36 (9.99)
     - ``u_xbar_stage2`` in the north 11 rows, repair buffers
   * - ``u_slice2``
     -
     - 315.36 to 381.78
     -
   * - Channel 3
     -
     - 381.78 to 388.80 (7.02)
     - repair buffers
   * - ``u_slice3``
     -
     - 388.80 to 455.22
     -
   * - North band
     -
     - 455.22 to 466.56 (11.34)
     - repair buffers of ``xb_out_data``
   * - South band
     -
     - 1.08 to 12.96 (11.88)
     - repair buffers of ``xb_in_data``
   * - Spine
     - 183.17 to 219.24 (36.07)
     - full height
     - port registers, intake, dealer, merge, table port, control

The edge bands were 3.24 and 2.7 um at first. The crossbar bus then had its
repair buffers, 344 on ``xb_out_data`` alone, packed into the north band and
pushed west along it, and detailed routing left 54,401 violations there
(run top-route-1). At 11.88 and 11.34 um each bit's buffers have rows under
its own pin.

Every partition origin lies on a 4.32 um grid in y, the common multiple of
the row height and the M4 pitch, and on the site grid in x, so the blocks'
rows and M4 pins line up with the top's tracks. The M6 pitch (0.064 um)
needs 8.64 um, which ``u_slice0`` and ``u_slice2`` miss by half a pitch, so
the slice puts its pins on M4 alone. The version partition stands on the
8.64 um grid and keeps pins on M4 and M6. No channel is wider
than 12 um. The crossbar stages are held in channels 1 and 2 by fences, nine of
32 bits each per stage, in bit order under the bus pins, so that every bit
runs straight north. Each fence is 18.36 um wide (32 bits at 0.574 um, the
width of the bus from 15.42 to 180.66 um over 288 bits), and the pins of its
32 bits on the south and north edges are held to the same x range. A fence
covers only the 11 rows on the side of its channel that faces its stage's
pins (y 153.90 to 156.87 for stage 1, 311.31 to 314.28 for stage 2), which
the 32 flops fill to about a quarter. The placer keeps every other cell out
of a fence, repair buffers included, so the rest of each channel is left to
the buffers and gates of the bus. With fences of the full channel height,
the buffers after stage 2 went to the spine and back, about 40 um out of
the way. The spine and the strip need no fence, because with the
blocks in place they are the only wide rows, and the placer fills them from
the ports.

The top routes signals on M2 to M7. Over the blocks only M7 is free, and it
runs north to south, so every east-west wire of the top stays in a channel,
the strip or the spine. The crossbar bus enters on the south edge, runs on
M7 over ``u_slice0`` and ``u_slice1`` to stage 1, over ``u_version`` to
stage 2, and over ``u_slice2`` and ``u_slice3`` to the north edge. Its nets,
from each pin to the first cell that is not a buffer or inverter, are kept to
M6 and M7 (``net_layers`` in ``flow/mie_top/plan.tcl``), so the router and
timing repair treat them as the long M7 wires they are, with the turns in the
channels on M6. M8 and M9 carry only power.

Pins
----

Each partition faces the spine with its data pins and takes its static
inputs on the opposite edge. Pins are placed by ``place_pins`` inside the
regions that ``flow/scripts/pins.tcl`` sets from each level's
``flow/LEVEL/plan.tcl``. Buses keep bit order, in groups of 64 bits that may
go on M4 or M6 (M7 on the top's north and south edges). Regions are given
as fractions of the edge, from south to north or from west to east. Note
that a group is packed at the track pitch wherever the placer finds room in
its region. With one region for the whole crossbar bus, the 288 pins of
``xb_out_data`` stood in three tight blocks, and bit 190 left its flop 54 um
east of its pin, so the bus now has one region per 32-bit piece.

.. list-table:: Pin sides
   :header-rows: 1

   * - Level
     - East
     - West
     - South
     - North
   * - ``mie_slice``
     - ``res_`` 0.02 to 0.17, ``ver_`` 0.18 to 0.33, ``core_clk`` and
       ``core_rst_n`` 0.34 to 0.38, ``deal_`` 0.39 to 0.98
     - ``key`` and ``cfg_`` 0.10 to 0.90, scan ports 0.92 to 0.98
     -
     -
   * - ``mie_version``
     - clock and reset, ``stat_``, ``lkp_``, ``ver_`` 0.04 to 0.60,
       ``tbl_`` 0.63 to 0.99, above the macros
     - ``key`` and ``cfg_`` 0.10 to 0.90, scan ports 0.92 to 0.98
     -
     -
   * - ``mie_top``
     - ``mc_rsp_``, ``mc_req_``, ``core_clk`` at 0.49, ``mc_tbl_``
     - ``axi_``, ``reg_clk_out``, ``reg_rst_n``, test and scan ports
     - ``xbar_clk``, ``xbar_rst_n`` at 0.03 to 0.06, ``xb_in_`` in nine
       pieces of 32 bits, each over its stage 1 fence
     - ``xb_out_`` in nine pieces of 32 bits, each over its stage 2 fence

The partitions' scan ports sit on the west edge, next to the top's scan
pins, because a scan path that crossed the block to the east edge cost
0.5 ns at the top (see ``runs/``).

Macros
------

Macros are placed by ``flow/scripts/macros.tcl``, which finds each one by its
instance name and puts it at a gap from named core edges. Corners snap to
the site grid in x and, in y, to a multiple of 2.16 um, the common multiple
of the row height and the M4 pitch, so that the M4 pins of the fakerams stay
on track. Rows within 1 um of a macro are cut (``MACRO_ROWS_HALO_X`` and
``_Y``), and that is the keep-out. All fakeram pins are on the macro's west
edge in R0, and on its east edge in MY. Beside the pins, past the keep-out,
a soft placement blockage keeps a strip for the hold buffers that repair adds
after the clock tree. Global placement fills it to 50% at most. It is
4.32 um wide in the slice, for 97 um\ :sup:`2` of buffers, and 2.16 um
beside each SRAM of the version partition, for 50 um\ :sup:`2` each.

In the slice the SRAM (``u_store.u_sram.u_macro``) stands at the south-east
corner, R0, at (133.056, 2.16), with 5.4 um of rows between it and the east
edge for the port registers and the SRAM's write path. Its read port faces
west, towards the ring. The placer closes the ring of six round units into a
loop by itself, with head and tail side by side. The loop sits west of the
entry table, so the read data travels about 70 um to the absorbing unit,
which still leaves slack. Fences on the units' flops were tried to pull the
loop against the SRAM, and they made the slice miss by 2.2 ns, because the
units' logic, which carries no names, stayed outside the fences.

.. figure:: images/mie_slice_place.png
   :width: 90%

   Placement of the slice. The six round units are coloured from unit 0
   (red) to unit 5 (blue), the finish logic is magenta, the entry table grey
   and the store brown.

In the version partition the six fakerams stand upright along the south
edge in three pairs, each pair's pins facing one channel. The tag SRAMs
face the middle channel, where the compare logic sits, and the version
SRAMs of ways 0 and 1 and of ways 2 and 3 face the outer channels. A macro
is 310 sites wide and the channels are 433, 433 and 434 sites (23.4 um). The
55 um band north of the macros holds the replacement state, the miss and
spill queues and the table walker, next to the ``tbl_`` pins.

.. list-table:: Macros of the version partition (origin from the die's south-west corner)
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin, um
   * - ``u_store.u_version0.u_macro``
     - MY
     - (1.080, 2.16)
   * - ``u_store.u_version1.u_macro``
     - R0
     - (41.202, 2.16)
   * - ``u_store.u_tag0.u_macro``
     - MY
     - (57.942, 2.16)
   * - ``u_store.u_tag1.u_macro``
     - R0
     - (98.064, 2.16)
   * - ``u_store.u_version2.u_macro``
     - MY
     - (114.804, 2.16)
   * - ``u_store.u_version3.u_macro``
     - R0
     - (154.980, 2.16)

Spare cells
-----------

Each slice carries 34 spare cells for functional changes made in metal only.
``flow/scripts/spares.tcl`` creates them after global placement, before
detailed placement, in two clusters of 16 cells and a tie cell: one at the
centre of the finish logic's registers (``u_finish.*``) and one at the centre
of the ring's slot registers (``u_ring.unit_slot*`` and
``u_ring.absorb_slot*``). Detailed placement makes them legal. Every input
is tied low through the cluster's ``TIELOx1``. The gates and tie cells are
``dont_touch``, so no repair removes or resizes them. The flops are left
free, because the clock tree builder refuses a ``dont_touch`` sink. Their
clock pins are on ``core_clk``, so they are on the clock tree, and they stay
off the scan chains until a change uses them. The placement checks list
their pins apart and pass them.

.. list-table:: Spare cells of the slice, lower-left corners in um after placement
   :header-rows: 1

   * - Cells
     - Type
     - Positions
   * - ``spare_finish_0`` to ``_2``
     - ``NAND2x1``
     - (99.52, 23.76), (102.49, 24.03), (103.41, 24.03)
   * - ``spare_finish_3`` to ``_5``
     - ``NOR2x1``
     - (108.49, 24.03), (109.40, 24.30), (112.97, 24.57)
   * - ``spare_finish_6`` to ``_7``
     - ``AOI22x1``
     - (99.47, 24.84), (102.11, 24.30)
   * - ``spare_finish_8``
     - ``OAI21x1``
     - (104.49, 24.03)
   * - ``spare_finish_9`` to ``_10``
     - ``XOR2x1``
     - (108.86, 24.03), (109.57, 24.03)
   * - ``spare_finish_11`` to ``_12``
     - ``INVx2``
     - (113.29, 24.57), (100.01, 24.84)
   * - ``spare_finish_13``
     - ``BUFx2``
     - (102.01, 24.84)
   * - ``spare_finish_14`` to ``_15``
     - ``SDFHx1``
     - (104.92, 24.84), (107.14, 24.84)
   * - ``spare_finish_tie``
     - ``TIELOx1``
     - (108.16, 24.57)
   * - ``spare_ring_0`` to ``_2``
     - ``NAND2x1``
     - (89.37, 51.03), (93.42, 51.03), (95.90, 51.03)
   * - ``spare_ring_3`` to ``_5``
     - ``NOR2x1``
     - (99.04, 51.03), (102.65, 51.03), (103.36, 51.30)
   * - ``spare_ring_6`` to ``_7``
     - ``AOI22x1``
     - (89.69, 51.03), (93.04, 51.30)
   * - ``spare_ring_8``
     - ``OAI21x1``
     - (95.47, 51.03)
   * - ``spare_ring_9`` to ``_10``
     - ``XOR2x1``
     - (98.17, 51.84), (102.33, 51.57)
   * - ``spare_ring_11`` to ``_12``
     - ``INVx2``
     - (103.52, 51.03), (89.59, 51.57)
   * - ``spare_ring_13``
     - ``BUFx2``
     - (93.47, 51.57)
   * - ``spare_ring_14`` to ``_15``
     - ``SDFHx1``
     - (95.69, 51.57), (98.12, 52.38)
   * - ``spare_ring_tie``
     - ``TIELOx1``
     - (98.98, 52.11)

The positions are those of the last slice placement recorded in ``runs/``.
Each placement moves them a little, and the flow reports the centre of each
cluster (FLW-0953) when it makes them.

Power grid
----------

``flow/scripts/pdn.tcl`` builds the grid of every level. Standard cells get
rails on M1 and M2 along the rows. A partition adds M5 straps (0.12 um wide)
and M6 straps (0.288 um wide), each every 5.4 um, and its M6 straps are its
supply pins, so a partition uses nothing above M6. The fakeram supply pins
run east-west on M4, so each SRAM gets its own M5 straps every 2.7 um, joined
to the M4 pins below and to the M6 straps above.

The top repeats M5 and M6 every 10.8 um in the spine, strip and channels,
and adds M7 (0.544 um, every 10.8 um), and M8 and M9 (1.6 um, every 5.4 um,
with 1 um spacing as the spacing table asks for straps of this length). M8
is limited to 2 um of width, so the straps get closer instead of wider. The
top's supply pins are on M9. Over each block an M7 strap grid lands on the
block's M6 pins and joins M8. Vias from M6 to M7 and from M8 to M9 get an
explicit cut pitch (0.078 and 0.114 um), because the default via arrays
break the V6 and V8 spacing rules. The static drop is budgeted at 1.0%
inside each partition and 2.0% at the top, with 5 mW for each 64x256 SRAM
and 6 mW for each 256x128.

M8 and M9 were every 21.6 um at first, and the top's first sign-off read
4.6% of drop on VDD, worst at the middle of the version partition, which
draws 61 mW. Every 10.8 um they gave 2.18% (15.3 mV) on VDD once the
sign-off counted each partition with the power of its own run
(``base-signoff-3``), and every 5.4 um 1.62% (11.4 mV) on VDD and 1.29% on
VSS (run ``top-ir-1``). The sign-off draws a partition's current at its
pins along its middle, so the version partition loads the top's grid at a
line of nodes, and the drop there is set by the M8 and M9 straps that
spread it to the bumps.

The top is fed from bumps above its M9 straps. Each rail has its bumps on a
square grid of 43.2 um, eight times the M9 strap pitch, with the first VDD bump
21.6 um from the die's south-west corner and the VSS grid offset by half a
pitch in both directions, so every 21.6 um column of straps has bumps of one
rail. A pad is 16 um square and feeds the M9 straps of its own rail that
run under it, at points 4 um apart. ``scripts/power_sources.py`` reads the
straps from the top's DEF and writes these points into the top's sign-off
configuration (``[power]``), where sign-off's drop analysis starts from
them. A partition is fed over its M6 supply pins.

Clocks
------

``core_clk`` enters the top at the middle of the east edge, and each
partition's ``core_clk`` pin is on its east edge, facing the spine.
``xbar_clk`` enters at the west end of the south edge, next to the first
crossbar stage's channel. The register clock is made by the divider and the
test clock mux in ``u_clocks`` and forwarded on ``reg_clk_out`` at the west
edge, beside the AXI4-Lite pins. Placement runs with ideal clocks.

Every level's tree is built by the stock builder (``make cts-LEVEL``), the
partitions first, because the top reads their views. Before it,
``flow/scripts/cts_pre.tcl`` prices clock wires as M5 and takes the SRAMs'
clock pins off their nets, because the builder would otherwise give the
SRAMs a tree of their own, balanced apart from the registers. After it,
``flow/scripts/cts_post.tcl`` reads the SDC again with the tree built, so
that the port budgets count from the mean arrival, hangs each SRAM's clock
pin back on the register tree, stitches the scan chains again in leaf order
(see Scan) and repairs setup and hold with a hold margin of 10 ps. The
top's own hooks change that step and the later ones (see Port registers and
hold, below).

An SRAM's clock pin goes on the tree of the flop nearest to it, among the
flops on the SRAM's own clock net, so that a clock gate never lies between
them. It takes the net of that flop's branch whose arrival is nearest to a
lead before the flop's leaf, set per level in ``plan.tcl``, through a
BUFx12f of its own. Hung straight on a branch net, the pin's 25 fF slowed
every leaf below that net by about 70 ps at the slow corner, and port
registers on those leaves broke the port skew limit. The fakeram
inputs need about 50 ps of hold (an estimate, as above). In the version partition the pins came 50
to 90 ps after the registers on their leaves, so they take a lead of 50 ps,
one buffer up the branch, which cut the hold buffers from 1,852 to 1,104.
The slice takes the same lead. On its leaf the SRAM's pin loaded that leaf
so much that its seven registers saw a clock slew of 158 ps at the typical
corner, where sign-off allows 60 ps.

Clock plan
~~~~~~~~~~

Each partition is a block of 170 um by 64 or 139 um with 4,600 to 6,500
flops. The builder gives it six or seven buffer levels, about 300 ps at the
slow corner. Derates of 5% each way cost up to a tenth of the part of the
tree that two registers do not share, so we cap each partition's insertion
delay at 400 ps at the slow corner, which holds that cost to 40 ps, the
setup uncertainty plus 10 ps. The cap covers every clock pin, SRAMs and the
registers behind clock gates included.

At the top, the views of the partitions come from their routed databases
with extracted parasitics (``make abstract-LEVEL`` reads ``6_final.odb``
and ``6_final.spef``, one corner a session), so they carry each
partition's insertion delay, and the builder balances the top's own
registers to the partitions' registers behind their pins. A top register
therefore sits at the partition's insertion delay plus the top's trunk to
the partition pins. The trunk from the east port to the far slices is about
220 um and four levels, about 150 ps, so ``core_clk`` at the top is capped at
400 + 150 = 550 ps. ``xbar_clk`` drives only the 578 crossbar flops in
channels 1 and 2, 160 um apart. The builder balances both channels in one
tree of six levels, and we cap it at the partitions' 400 ps.

``reg_clk`` has a cap of its own, from the paths that it times. It is
``core_clk`` divided by two, so every edge of it falls on a ``core_clk``
edge, and data crosses between the two domains in one core period either
way. Both insertion delays count from the ``core_clk`` port, ``L_r`` at a
register clock pin and ``L_c`` at a core register.

* Register to core, setup at SS. The launch takes the late derate and the
  capture the early one: ``1.05 L_r + d <= 1000 + 0.95 L_c - 30 - t_setup``.
  These transfers are the AXI4-Lite decode into the control and intake
  registers, and the longest runs from the register strip to the spine:
  ``d`` = 689 ps from ``u_regs.write_address`` to ``u_intake.request_ready``,
  whose clock arrives at ``L_c`` = 501 ps, with ``t_setup`` = 24 ps (run
  ``top-route-4``, extracted wires). So ``L_r <= 698`` ps.
* Core to register, setup at SS. A later ``reg_clk`` only adds time.
* Core to register, hold at FF. A ``reg_clk`` that arrives after the
  launching core register by more than the shortest transfer less hold
  time and 8 ps of uncertainty (about 40 ps) costs hold buffers, not a
  failure. The counters' read-back into ``axi_rdata`` carries them.
* Register to core, hold at FF. A later ``reg_clk`` only adds margin.
* ``reg_clk_out`` and the AXI4-Lite budget. The forwarded clock is a branch
  of ``reg_clk``'s own tree, and the port budgets count from that pin, so
  they see the tree's spread between the pin and the registers, not its
  insertion delay.

We therefore cap ``reg_clk`` at 690 ps at the slow corner, a little under
the 698 ps that the register-to-core transfer allows. The cap of 550 ps
that an earlier plan gave ``reg_clk`` was ``core_clk``'s and covered no path
of its own. The check measures nominal insertion delay, without the 5%
derates, on the extracted parasitics of the final layout.

.. list-table:: Insertion delay caps at the slow corner (``CHECKS_LATENCY_TARGETS_*``)
   :header-rows: 1

   * - Level
     - Clock
     - Cap, ps
   * - ``mie_slice``
     - ``core_clk``
     - 400
   * - ``mie_version``
     - ``core_clk``
     - 400
   * - ``mie_top``
     - ``core_clk``
     - 550
   * - ``mie_top``
     - ``reg_clk``
     - 690
   * - ``mie_top``
     - ``xbar_clk``
     - 400

The register clock is made from ``core_clk`` by a divider flop, its
feedback inverter and the test clock mux, and ``reg_clk``'s own tree starts
at the mux. The builder clocks the divider at a leaf like any other
register, which left ``reg_clk``'s registers about 550 ps after
``core_clk``'s, and the feedback inverter, an ``INVxp33`` that also drives
the mux 67 um away, took 260 ps of that. ``flow/scripts/clock_sources.tcl``
sizes that inverter up and moves the divider's clock pin up its branch of
the ``core_clk`` tree by the difference of the two clocks' median register
latencies (the plan's ``clock_sources``). The divider's output is then a
clock source, which repair never pads, so its scan successor is fed through
a buffer of its own.

Port registers and hold
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets (Constraints, Top ports) let an input of the controller
and table ports change at the mean clock arrival of the top's ``core_clk``
registers (``-min 0`` at the reference pin, the register nearest that
mean), with 8 ps of hold uncertainty at every corner and the 5% derates.
A register that captures an input at the mean therefore needs, in delay on
the input's path, the derates' spread between the reference pin's early
arrival and its own late one, the uncertainty and its hold time. The table
gives the insertion delays that sign-off measured (mean of early and late,
from the sign-off's extraction; median of each group).

.. list-table:: ``core_clk`` insertion delay at the top's port registers, ps
   :header-rows: 1

   * - Registers
     - FF, release 1.0.1 (``signoff-7``)
     - FF, ``top-hold-11``
     - SS, release 1.0.1
     - SS, ``top-hold-11``
   * - Mean of the 3,239 registers
     - 239.4
     - 237.4
     - 437.9
     - 434.6
   * - Reference pin, early and late
     - 223.1, 255.7
     - 219.6, 255.3
     - 402.8, 472.0
     - 401.2, 468.0
   * - Intake head registers (372, behind ``u_head_gate``)
     - 234.1
     - 234.8
     - 434.2
     - 434.7
   * - Intake skid registers (372, behind ``u_skid_gate``)
     - 233.8
     - 234.8
     - 434.6
     - 435.6
   * - Table port response registers (256, behind ``u_response_gate``)
     - 229.0
     - 216.9
     - 417.5
     - 391.6
   * - Table port request registers (292, behind ``u_request_gate``)
     - 227.1
     - 228.5
     - 416.5
     - 418.8
   * - Dealer registers (750, behind ``u_south_gate`` and ``u_north_gate``)
     - 237.1
     - 238.1
     - 442.4
     - 445.2

So the gated port registers do not see the clock later than the mean: in
release 1.0.1 they were 5 to 10 ps before it at the fast corner. What an
input bit needs is the derates' spread, which does not depend on where the
register hangs: at the fast corner the reference pin's early arrival came
32 ps before its late one, and the path from a controller input to a skid
register needed about 45 ps in all (uncertainty and hold time included)
against the 13 ps of its port buffer. Release 1.0.1 gave it three or four
buffers a bit, on each branch of the bit behind the port buffer's fan-out.

Where the port registers take their clock. ``flow/mie_top/early_gates.tcl``
moves a group of gates or registers onto a clock buffer of its own, higher
up the tree, until the group's mean arrival comes the plan's lead before
the mean of all registers. The intake's head and skid registers must move
with the dealer's, which take their data over paths with 20 to 50 ps of
hold slack at the fast corner; the three groups are 46% of ``core_clk``'s
registers, so the mean, and the reference with it, moved about half way
with them. With the group 42 ps ahead at the slow corner on the placement's
estimate (run ``top-hold-5``), the response registers were at the
reference at the fast corner, and the registers left behind, such as the
merge unit's response registers on ``mc_rsp_ready``, took more hold cells.
The intake therefore stays on the tree. The table port's response
registers are 8% of the registers and feed only the version partition,
whose pins had 62 ps of hold slack at the fast corner, so they take a
branch of their own. With a lead of 40 ps at the slow corner on the
placement's estimate they were 20.5 ps before the mean at the fast corner
and 43 ps at the slow corner in ``top-hold-11``, but 50.8 ps at the slow
corner in ``top-hold-18``, over sign-off's port skew limit of 50 ps. A
lead of 25 ps gave the same layout (``top-hold-19``): the nearest net above
the gate gave 55 ps on the placement's estimate, and one BUFx2 in series
took 30 ps of it, under the lead, so it was taken out again. Each delay
buffer is now tried from BUFx2 up to BUFx12f until the lead holds. With a
lead of 25 ps a BUFx4f stays, the group is 32 ps before the mean on the
placement's estimate, and sign-off read 33.6 ps at the slow corner
(``top-hold-27``).

The delay that the other inputs need is given once per bit:
``flow/mie_top/port_delays.tcl`` puts one delay cell (``HB4xp67``, 34 to
41 ps at the fast corner) on the stem of each listed data input, between
the port buffer and its loads, after the tree. Hold repair then adds only
what a branch still lacks. In ``top-hold-10``, without the stems, hold
repair gave the controller port's request 900 cells on the branches of its
370 bits; with them (``top-hold-11``) the 686 stems left the routed repair
17 cells to add. The stems count as hold repair in the census.

Where hold is repaired. Three things in the flow gave the top hold cells
that sign-off did not need:

* The SDC written at the clock tree stage carried that stage's reference
  pin to the end. On the global route's estimate that pin lay 40 ps from
  the mean, and the routed repair judged the port budgets from it too. Each
  repair now reads the SDC again on its own wires
  (``flow/mie_top/hold_repair.tcl``, ``tools/route_post.tcl``).
* The global route's estimate, on the platform's average layer values, put
  the top's registers 45 ps late at the fast corner (mean 283 ps against
  sign-off's 239 ps), while the partitions' latency comes from their views,
  so the paths from a partition into the top's registers missed hold there:
  ``u_version``'s ``tbl_req_`` pins to the request registers had 1 ps at
  global route and 31 ps at sign-off without their three buffers. The top's
  estimates now read the kit's extraction rules, the file that sign-off
  extracts with (``tools/estimates.tcl``).
* Hold repair before routing, with 10 ps in hand after the tree and at
  global route and 20 ps after routing, padded every endpoint in those
  bands. The routed repair's margin was 20 ps after a miss of 1.8 ps that
  came from the reference pin above. With the SDC read again on extracted
  wires, sign-off's hold slack at the fast corner was at most 6.4 ps under
  the routed repair's for every endpoint under 35 ps (5,602 endpoints), and
  at most 0.9 ps under it for the 4,084 under 25 ps (run ``top-hold-4``;
  at the slow corner sign-off read 14 ps or more above it). The routed
  repair therefore keeps 10 ps in hand, and hold is repaired after routing
  alone: with repair after the tree and at global route at 0 ps in hand,
  those stages added 1,804 cells (``top-hold-8``); without it the layout
  had 1,537 hold cells against 2,113 (``top-hold-10``).
* The stock repair after placement repairs hold as well as setup, with
  ideal clocks, before there is a tree. It gave 390 hold cells in
  ``top-hold-18``, and the top's hook before it now makes that step repair
  setup alone (``flow/mie_top/repair_pre.tcl``).

The routed repair runs in two passes (``tools/route_post_mie_top.tcl``):
setup, slew and load first with the flow's cell list, then hold with the
kit's delay cells (``HB1xp67`` to ``HB4xp67``) allowed, which the list bars
because setup repair strung them as repeaters. Between the passes the SDC
is read again on extracted wires: the setup pass changes the tree and the
wires, and on the reference from before it the hold pass gave every bit of
the controller port's request a second cell that sign-off did not need
(1,226 hold cells in ``top-hold-24``, 883 with the SDC read again in
``top-hold-27``). It keeps 5 ps of hold in hand on the top
(``MIE_ROUTED_HOLD_MARGIN``). By the correlation above that leaves about
4 ps at sign-off; in ``top-hold-27`` the repair ended at 5.2 ps and
sign-off read 2.4 ps, so the two differ by up to 2.8 ps on the endpoints
that decide it.

Both passes keep 20 ps of setup in hand (``MIE_ROUTED_SETUP_MARGIN``), for
the goal of +13.1 ps at sign-off. With the table port's new flip-flop the
layout moved, and with 5 ps the repair ended at +5.6 ps while sign-off read
-0.3 ps from ``u_control.key[99]`` to ``u_slice0``'s key pin, a path that
the repair's quick extraction read about 6 ps short (``top-port-1``). With
20 ps the repair ended at +21.1 ps and sign-off read +18.7 ps, with the same
951 hold cells and the top's own power at 11.58 mW (``top-port-2``).

Scan chain 6 starts in the register domain; its input counts from
``reg_clk``'s mean arrival in functional mode and from ``core_clk``'s in
shift. With 10 ps in hand, sign-off found its first flop 2.4 ps short of
hold in shift at the fast corner (``top-hold-6``), so the flow's SDC pads it
for shift, as it pads the ``axi_`` inputs. The flow times functional mode
alone, where these inputs count from ``reg_clk``; in shift the register
tree hangs below the test clock mux. In ``top-hold-14`` that tree came 81 ps
after ``core_clk``'s reference pin at the fast corner, and the ``axi_``
inputs missed hold in shift by up to 19 ps with 60 ps of padding (4 ps in
``top-hold-17``); with 100 ps (``top-hold-15`` and ``top-hold-16``) they
passed, so the padding is 100 ps for both.

Power of the top's own cells. Over the base traffic of the ``workload``
run, the top's own cells took 12.49 mW in release 1.0.1 and 12.12 mW in
``top-hold-11`` (sign-off's power step, its instance table; the partitions'
power comes from their own sign-off runs and is the same 119.01 mW). The
crossbar took 4.6 mW of it: its repair cells 3.1 mW and its 447 port
buffers 1.4 mW, because its 288 bits change at every ``xbar_clk`` edge in
that traffic. Each crossbar hop is 140 to 160 um of M7 over a partition,
and the placement's timing repair strung two to four inverters or buffers
on it, where sign-off then read 295 ps of setup slack (stage 1 to stage 2,
bit 100, slow corner). Three steps were tried:

* Power recovery after the global route's repair (``repair_timing
  -recover_power 100`` keeping 30 ps of setup slack, ``MIE_RECOVER_POWER``
  and ``MIE_RECOVER_SETUP_MARGIN``; the stock flow's ``RECOVER_POWER`` step
  stops on a session with two corners). It sizes the crossbar's stage
  flops and repeaters down (259 ``SDFHx4`` flops fell to 22) and took the
  top's own cells to 11.70 mW in ``top-hold-12`` and to 11.83 mW in
  ``top-hold-27``, with setup at +14.9 ps at sign-off. Keeping 50 ps of
  setup gained nothing (12.43 mW, ``top-hold-22``). It is on in the flow.
* ``flow/mie_top/unchain.tcl`` takes the crossbar's chains out after the
  tree (an even number of inverters, so the logic stays; the plan's
  ``unchain_crossbar``). With setup repair alone after it, three stage 2
  inputs read 352 ps of slew against 320 ps (``top-hold-14``); with the
  repair of slew and load after it, 22 pins were over, the divider's clock
  source buffer among them (``top-hold-15``). It is off.
* Fewer hold cells (883 against 1,354). Hold cells take under 0.1 mW,
  since they sit on inputs that change seldom.

What is left is mostly wire and clock. In ``top-hold-27`` the top's own
11.83 mW are 3.8 mW in the nets of setup repair cells and 1.5 mW in those
of port buffers (nearly all switching power on the crossbar's and the
deal's wires), 3.4 mW in the flops (their clock pins), 1.5 mW in the clock
tree and 1.4 mW in logic. The crossbar's 288 bits run from the south pins
to the north pins, 467 um, and change at every edge. The target needs
10.99 mW of the top's own cells, 0.84 mW under ``top-hold-27``.

The top's power target therefore stays open (see ``signoff/pending``).

Port buffers. The placement's timing repair can take a port's buffer into
a repeater chain of its own, and ``flow/scripts/port_buffers.tcl`` holds
only buffers: in ``top-hold-11`` an inverter stood at ``xb_in_data[74]``,
the repair after placement rebuilt it into an AND gate, and sign-off's
electrical check failed on the port meeting logic. The top's hook before
that repair (``flow/mie_top/repair_pre.tcl``) now holds an inverter that
stands in a port buffer's place as the levels' step holds a buffer, and
puts a buffer at the pin of a port whose first cell is logic, but for the
clocks and the test ports that the SDC holds constant (``test_mode`` and
``scan_en``). Putting a buffer at every port whose first cell was an
inverter instead (83 ports, ``top-hold-16``) moved the crossbar's output
buffers, and four of them broke the slew limit; a held buffer at
``test_mode`` left the clock mux's input 360 ps of slew (``top-hold-17``).

Port skew. Sign-off keeps every port register within 50 ps of the mean
arrival. The response registers' branch gives them 33.6 ps at the slow
corner (``top-hold-27``). The response flag ``walker_rsp_valid``, which
``top-hold-11`` put on that branch without the gate's delay, came 151 ps
early and failed the check, so it stays on the tree.

The runs are recorded in ``runs/top-hold.rst``.

Scan
----

``flow/scripts/scan_swap.tcl`` swaps every ``DFFHQNx*`` for the ``SDFHx*`` of
the same drive and threshold voltage after the floorplan and ties its SE pin
to ``scan_en``. Both cells have only QN, so D, CLK and QN carry over and the
chain inverts at each stage. After the first global placement,
``flow/scripts/scan_stitch.tcl`` sorts the flops by the clock root that their
clock pins trace back to, through buffers, inverters and clock gates, and
stitches each chain over bands 5.4 um high, counted from the scan ports. On
each side of the ports the chain runs out through every other band and back
through the rest, crossing each band in turn, so that it starts beside its
scan input and ends beside its scan output. A chain never ends on a
synchronizer's first stage. The scan output port, tied low in the netlist,
is moved onto the last flop's output. Clock gates with a test enable are
already in the RTL.

Once the tree is built, ``flow/scripts/scan_leaf_order.tcl`` stitches each
chain again, with the flops of each leaf net next to each other and the
leaves taken over the same bands by their centres. The functional SDC keeps
the hold check on SI, and a hop between two leaves carries their skew into
it, so a chain in band order cost the slice 1,091 hold-padded hops. In leaf
order a leaf costs at most one such hop. Buffers that drove only a scan
input of the old order are removed, and a scan output that the first stitch
hung straight on a flop gets a buffer.

.. list-table:: Scan chains stitched by the flow
   :header-rows: 1

   * - Chain
     - Level
     - Ports
     - Clock root
     - Flops
   * - 0 to 3
     - ``mie_slice``
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 6,456
   * - 4
     - ``mie_version``
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 4,607
   * - 5
     - ``mie_top``
     - ``scan_in[5]``, ``scan_out[5]``
     - ``core_clk``
     - 2,979
   * - 6
     - ``mie_top``
     - ``scan_in[6]``, ``scan_out[6]``
     - register clock mux in ``u_clocks``
     - 255
   * - 7
     - ``mie_top``
     - ``scan_in[7]``, ``scan_out[7]``
     - ``xbar_clk``
     - 578

Checks
------

After placement the flow runs two checks, and the build fails if either does.
``flow/scripts/check_place.tcl`` reads the project's SDC against the placed
design and fails on an unconstrained endpoint or clock, an output without a
driver, an SDC line that matches nothing, an exception that a stage dropped,
a macro off the site grid, outside the core or overlapping another, an
illegal placement, an unconnected supply pin or a broken supply net, a plain
flop, a scan flop without a scan input, and a scan flop whose ``SE`` pin is
not driven from ``scan_en`` (see the Constraints document). A data pin that
only a ``set_max_delay`` reaches passes if its bound is met, and the pins of
spare cells pass. It also reports the worst and total negative slack of each
clock at the slow corner. ``scripts/check_floorplan.py`` holds the placed DEF
and the level's ``config.mk`` to the targets of this document: utilization
as defined above within 2 points, pin sides, macro count, orientation and
position (inside the core, on the site grid), keep-outs, supply connections
of every cell, complete scan chains, ``MAX_ROUTING_LAYER`` (M6 in a
partition, M7 at the top) and the top supply layer (M6 and M9).

Each check is run once on a faulty copy of the slice's placement
(``make test-place-faults``, ``make test-floorplan-check`` and
``make test-place-check``, all but the last in ``make flow-ci``):

.. list-table::
   :header-rows: 1

   * - Case in ``tests/cases``
     - Fault
     - Checks that must fail
   * - ``floorplan_faults``
     - SRAM turned to MX, ``deal_data[0]`` on the west edge
     - floorplan
   * - ``unconnected_supply``
     - one scan flop's VDD pin left open
     - placement, floorplan
   * - ``illegal_macro_position``
     - SRAM moved 6.027 um east, off the site grid and across the core edge
     - placement, floorplan
   * - ``stray_scan_enable``
     - one scan flop's ``SE`` pin driven from its ``D`` net
     - placement
   * - ``sdc_matches_nothing``
     - an SDC line that names a pin that does not exist
     - placement

A global route of the placement, before the clock tree, gives the
congestion and the slack on routed wires (``flow/scripts/global_route_trial.tcl``).
Its database is not kept, and it stops no build.

Routing
-------

After the tree, ``make grt-LEVEL`` routes globally and repairs setup and
hold on the global route's parasitics, and ``grt.rpt`` in the level's build
folder holds the congestion and the slack per clock and corner. Detailed
routing (``make route-LEVEL``, with antenna repair) should start only when
that report shows no overflow to speak of and setup nearly met.
``make final-LEVEL`` fills, writes the final database, netlist and DEF and
streams the GDS, to ``build/LEVEL/final/``, where the sign-off
configuration looks for them.

At the top, repair keeps 15% of each slew limit in hand (``SLEW_MARGIN``),
because sign-off once read 347 ps on a net that the flow had at 320 ps. The
router's own noise cures are turned off there (``tools/place_pre.tcl``).
They sharpen every net that enters a partition or runs over one, against
crosstalk that no limit of the sign-off asks for, and at the top they had
added about 13,000 buffers (``runs/top-added-cells.rst``). Without them
nothing sharpened the scan enable's tree, which repair leaves alone while
the functional SDC holds ``scan_en`` constant, so the clock tree stage
repairs the nets of such ports for slew (``tools/case_ports.tcl``, asked
for by the plan's ``repair_case_ports``). The SRAMs' hold-room blockages are removed
before the final database, because a fresh session reads every filler in
them as out of its row.
