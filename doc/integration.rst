Integration notes
=================

``mie_top`` is the memory integrity engine of one HBM3E pseudo-channel. The
GPU places 128 copies, one beside each pseudo-channel's memory controller.
The block is a hard macro of 220.32 x 467.64 um (2.12 to 1) with its long
edges east and west. The controller ports face the memory
controller on the east edge, and the crossbar's return bus passes through
the block from the south edge to the north edge at matching positions, so
that copies can stand in a column with the bus running through them. The
block uses every layer up to M9, with signals on M1 to M7 and its own power
grid on M8 and M9.

The block is delivered in two revisions, the base revision and the ECO
revision. They have the same pins, registers, resets and constraints at the
pins, and differ only inside each slice (see ECO revision below).

Views
-----

The views are built from the repository and are not committed.
``make handoff`` builds every level through routing and writes one folder
per revision, ``build/handoff/base`` and ``build/handoff/eco``, with a list
of the SHA-256 sums of its files beside it (``build/handoff/base.sha256``
and ``build/handoff/eco.sha256``).

.. list-table:: Files of one revision
   :header-rows: 1

   * - Files
     - Contents
   * - ``mie_top.gds``
     - Layout of the top with the partitions' layouts merged in
   * - ``mie_top.lef``
     - Abstract with the outline, the signal pins and the M9 supply pins
   * - ``mie_top_SS.lib``, ``mie_top_TT.lib``, ``mie_top_FF.lib``
     - Timing models at the slow (0.63 V, 100 C), typical and fast corners
   * - ``mie_top.v``, ``mie_slice.v``, ``mie_version.v``
     - Gate netlists of the top and of both partitions, which the top
       instantiates (four slices and one version partition)
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics of each of the three levels. One set of RC rules serves
       every corner, so the three files of a level are one extraction under
       three names.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each level in the functional and the scan shift mode

The chip's floorplan and top-level timing use the LEF and the Liberty
models. The models are written from the routed top with its extracted
parasitics, one corner per session so that each keeps its own
clock-to-output times, and from an SDC without ``set_driving_cell`` so that
the driver of the clock port is not counted into every arc. They therefore
carry the block's clock insertion delay. The SRAMs inside the partitions
have one typical Liberty view (0.7 V, 25 C), derated by 10% each way at
every corner, so the SS and FF views, and every slack quoted here for a
path through an SRAM, are estimates until the memories' own slow and fast
models are used. The GDS, the netlists, the SPEF
and the SDC are for the chip's merge, equivalence check and flat sign-off.

Each SDC stands alone. ``flow/scripts/write_mode_sdc.tcl`` reads the
project's constraints of the mode on the level's final database, with its
clock tree and parasitics, and writes them out again as plain commands. The
project's files call a helper for the clock's mean arrival (see Port
budgets), and the written file holds its result as a named reference pin,
so it needs nothing beside the netlist. ``scripts/check_sdc_alone.py`` then
fails the hand-off on any file that sources another file, calls a helper or
holds a command outside the plain SDC set. The final stage of the flow sets
the GDS time stamps to one fixed date, so a rebuild of the same layout
gives the same file and the same sum.

``make views-LEVEL`` (``LEVEL`` is ``mie_slice``, ``mie_version`` or
``mie_top``) builds the views of one level under ``build/LEVEL/views``: GDS,
LEF, Liberty at SS, TT and FF, netlist, one SPEF and the SDC of the routed
database. The top's build and sign-off read the partitions' views from
there. The SDC in these folders is the layout flow's functional file alone,
and the top's asks for 100 ps more hold on the ``axi_`` inputs and on
``scan_in[6]`` than the sign-off does, so the chip should take its
constraints from the hand-off.

Pins
----

The flow places each group of pins inside a region of its edge, given below
as fractions of the edge from south to north on the east and west edges and
from west to east on the south and north edges (Floorplan, Pins). Buses keep
bit order and are placed in groups of 64 pins, each of which may land on
either pin layer of its edge. The LEF gives the exact position and layer of
every pin.

.. list-table:: East edge
   :header-rows: 1

   * - Ports
     - Region
     - Layers
   * - ``mc_rsp_valid``, ``mc_rsp_ready``, ``mc_rsp_id``, ``mc_rsp_status``,
       ``mc_rsp_tag``
     - 0.18 to 0.30
     - M4, M6
   * - ``mc_req_valid``, ``mc_req_ready``, ``mc_req_op``, ``mc_req_id``,
       ``mc_req_addr``, ``mc_req_tag``, ``mc_req_data``
     - 0.31 to 0.47
     - M4, M6
   * - ``core_clk``, ``core_rst_n``
     - 0.48 to 0.50
     - M4, M6
   * - ``mc_tbl_req_valid``, ``mc_tbl_req_ready``, ``mc_tbl_req_write``,
       ``mc_tbl_rsp_valid``, ``mc_tbl_req_addr``, ``mc_tbl_req_data``,
       ``mc_tbl_rsp_data``
     - 0.51 to 0.80
     - M4, M6

.. list-table:: West edge
   :header-rows: 1

   * - Ports
     - Region
     - Layers
   * - Every ``axi_`` port, ``reg_clk_out``, ``reg_rst_n``
     - 0.20 to 0.75
     - M4, M6
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 0.78 to 0.90
     - M4, M6

.. list-table:: South edge
   :header-rows: 1

   * - Ports
     - Region
     - Layers
   * - ``xbar_clk``, ``xbar_rst_n``
     - 0.03 to 0.06
     - M7
   * - ``xb_in_data[287:0]``
     - 15.42 to 180.66 um, in nine pieces of 32 bits, each 18.36 um wide,
       bits 0 to 31 westmost
     - M7

.. list-table:: North edge
   :header-rows: 1

   * - Ports
     - Region
     - Layers
   * - ``xb_out_data[287:0]``
     - The same nine pieces as ``xb_in_data``
     - M7

The supply pins, ``VDD`` and ``VSS``, are the block's M9 straps (see Supply
and bumps).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Insertion delay cap at SS
   * - ``core_clk``
     - Pin in the middle of the east edge
     - 1.0 GHz
     - 550 ps
   * - ``xbar_clk``
     - Pin at the west end of the south edge, asynchronous to ``core_clk``
     - 1.1 GHz (0.909 ns)
     - 400 ps
   * - ``reg_clk``
     - Made inside by dividing ``core_clk`` by two, forwarded on
       ``reg_clk_out`` (west edge)
     - 500 MHz
     - 690 ps

The block was timed with a setup uncertainty of 3% of each period, a hold
uncertainty of 8 ps and derates of 5% each way. It has no path between
``xbar_clk`` and the other two clocks. In scan shift every clock pin runs at
100 MHz, and ``test_mode`` bypasses the divider, so ``reg_clk_out`` is then
``core_clk``. ``reg_clk_out`` stays low while the core domain is in reset.

The integrator balances three things:

- The ``mc_`` budgets count from the mean arrival of ``core_clk`` at the
  block's registers, not from its pin. The controller's registers must be
  balanced to that arrival, which the Liberty models carry in their arcs.
- The ``xb_`` budgets count likewise from the mean arrival of ``xbar_clk``,
  and ``xbar_clk`` must reach the registers that drive ``xb_in_data`` and
  capture ``xb_out_data`` (in a column, the neighbouring copies) balanced to
  that arrival.
- The AXI4-Lite master must be clocked from ``reg_clk_out``, which stops
  during a core reset and restarts in a phase that the end of the reset
  sets. The ``axi_`` ports are timed at the pin against it. The delay of the chip's tree from that pin to the master's registers
  is spent within the ``axi_`` budgets.

The insertion delay caps and how they were derived are in Floorplan, Clock
plan.

Resets
------

Each reset may be asserted at any time, independently of its clock, and has
no timing against any clock at the pin. Assertion and release both pass
through a two-stage synchronizer in the reset's own domain, so a reset takes
effect on the second rising edge of the domain's clock after the pin falls
and ends on the second rising edge after it rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears alone
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - The version cache, miss table, spill queue, table walker, on-chip root
       (to zero), every slice, the counters, the integrity error and the armed
       flag. Requests and table-port transfers in flight are lost without a
       response. The engine must be armed again.
   * - ``reg_rst_n``
     - 8 ``reg_clk_out`` cycles while ``reg_clk_out`` runs
     - ``CTRL``, the key registers, ``TBL_BASE`` and the AXI4-Lite state.
       Accepted work completes with the captured key and table base, and the
       armed flag stays.
   * - ``xbar_rst_n``
     - 8 ``xbar_clk`` cycles
     - Both crossbar stages, which output zeros during the reset

Release ``core_rst_n`` first. The divider is cleared by the core reset, and
``reg_clk_out`` restarts only after the core domain leaves reset. When both
resets are low together, the eight ``reg_clk_out`` cycles of ``reg_rst_n``
count from that restart, so ``reg_rst_n`` is released after them.
``xbar_rst_n`` is independent of both. During a reset the domain's ports
accept nothing, and outputs that carry a valid are low. The controller must
reset or drain its side of the table port together with ``core_rst_n``,
because a response to an abandoned table request that arrived after the
engine is armed again would be taken as the answer to a new read and set a
false integrity error. The details are in Sassafras-MIE interface, Clocks
and resets.

Port budgets
------------

A budget is the time taken outside the block, as the minimum and maximum
input or output delay. Every input is modelled as driven by
``BUFx2_ASAP7_75t_R`` and every output as driving 5 fF.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Counted from
     - Input delay, ps
     - Output delay, ps
   * - ``mc_*``
     - ``core_clk``
     - Mean arrival
     - 0 to 400
     - 0 to 400
   * - ``xb_*``
     - ``xbar_clk``
     - Mean arrival
     - 0 to 480
     - 0 to 480
   * - ``axi_*``
     - ``reg_clk_out``
     - The ``reg_clk_out`` pin
     - 0 to 1000
     - 0 to 1000
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - Mean arrival
     - 0 to 500
     - 0 to 500
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``reg_clk``
     - Mean arrival
     - 0 to 1000
     - 0 to 1000
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``xbar_clk``
     - Mean arrival
     - 0 to 455
     - 0 to 455

The mean arrival is the average latency of the clock at the top's own
registers. The partitions are macros at the top, and their registers are
not counted. The sign-off helper picks the register clock pin whose latency
lies nearest that mean, and the hand-off's SDC names it with
``-reference_pin`` on every such input and output delay, so the budget
counts from the edge as that register sees it. For ``core_clk`` that pin is
``u_intake.answer_ticket[2]$_DFF_P_/CLK``, 255.6 ps after the clock pin at
FF in release 1.1. A chip that times the block flat and lets the helper
pick the pin again counts the partitions' 30,431 flops as well, and the
reference moves to a partition's flop 23.7 ps earlier: 570 ``mc_req_*``
inputs then read up to 18.8 ps of hold short at FF, against at least +2.4
ps with the hand-off's pins. Take the reference pins from the hand-off's
SDC. The ``axi_`` budgets count
from the forwarded clock's edge at the ``reg_clk_out`` pin, so they see only
the spread of the register tree behind the pin.

In functional mode ``test_mode`` and ``scan_en`` are held at 0. In scan
shift the ``mc_``, ``xb_`` and ``axi_`` ports keep the same budgets in ps,
because the logic outside does not slow down with the test clock, and the
``axi_`` ports count from the mean arrival of ``core_clk``, on which the
register domain then runs. The scan ports, ``scan_en`` and ``test_mode`` get
5000 ps each way in shift, chain 7 against ``xbar_clk`` and the rest against
``core_clk``. The reset pins have no budget (see Resets). The reasons for
each figure are in Constraints, Top ports.

Supply and bumps
----------------

The top's supply pins are its M9 straps, 1.6 um wide, running north to south
over the core, with the straps of each rail every 5.4 um. M8 carries straps
of the same width and pitch below them. The partitions are fed from the
top's grid over their own M6 supply pins.

The IR-drop figures of the sign-off assume that the top is fed from bumps
above its M9 straps in this pattern:

- Each rail has its bumps on a square grid of 43.2 um, eight times the M9
  strap pitch.
- The first ``VDD`` bump is centred 21.6 um from the die's south-west corner
  in both directions, and the ``VSS`` grid is offset by half a pitch in both
  directions, so every 21.6 um column of straps has bumps of one rail.
- A pad is 16 um square, and only whole pads inside the die count, which
  gives 55 ``VDD`` and 40 ``VSS`` bumps.
- Each pad feeds the M9 straps of its own rail that run under it, at points
  4 um apart.

``make power-sources`` runs ``scripts/power_sources.py`` on the top's routed
DEF and writes these points into the ``[power]`` block of
``signoff/mie_top.toml`` and ``signoff/mie_top_eco.toml``, where the
sign-off's drop analysis starts. A chip
that feeds the block more sparsely than this does not get the figures of
the sign-off. The static drop is limited to 1% inside each partition and 2%
at the top, 3% in all, and the analysis counts 5 mW for each 64x256 SRAM
and 6 mW for each 256x128 SRAM. The measured drops, with the runs that
measured them, are in the README (Targets and results).

Scan
----

The block has eight scan chains, each within one clock domain and one
level. Chains 0 to 4 are the partitions' own chains, reached through the
top's ports of the same number, and chains 5 to 7 run through the top's
own flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Passes through
     - Clock
     - Flops
   * - 0 to 3
     - ``u_slice0`` to ``u_slice3``
     - ``core_clk``
     - 6,456 each
   * - 4
     - ``u_version``
     - ``core_clk``
     - 4,607
   * - 5
     - The top's core domain
     - ``core_clk``
     - 2,979
   * - 6
     - The register domain
     - ``reg_clk``, which is ``core_clk`` in shift
     - 255
   * - 7
     - The crossbar stages
     - ``xbar_clk``
     - 578

In shift, ``test_mode`` and ``scan_en`` are 1 and every clock pin runs at
100 MHz. ``test_mode`` bypasses the divider, so the register domain and
``reg_clk_out`` run on ``core_clk``. The scan flops have only an inverted
output, so each chain inverts at every stage. The flow stitches the chains
in the order of the clock tree's leaves, and that order is in the hand-off's
netlists. The slices' spare flops are on no chain. In the ECO revision each
slice has 25 more flops, stitched into its chain, so chains 0 to 3 are 25
flops longer and test patterns must be made from each revision's own
netlists. The stitching is described in Floorplan, Scan.

Bring-up
--------

#. Hold all three resets low for at least their minimum lengths, with
   ``core_clk`` and ``xbar_clk`` running, and release them in the order
   given under Resets.
#. Scrub the version table in DRAM to zeros (2^20 regions need 349,525
   nodes of 32 bytes, about 11 MiB of table).
#. Write ``TBL_BASE_LO`` and ``TBL_BASE_HI``, then ``KEY0`` to ``KEY3``.
#. Set ``CTRL.ENABLE``. ``STATUS.ARMED`` reads 1 once the key has been
   captured.

A new key needs a core reset and a fresh scrub, because the table's MACs and
the root are bound to the key. After a core reset the engine refuses every
request with status REFUSED until it is armed again. The registers and
arming are described in Sassafras-MIE interface, Registers and Arming.

ECO revision
------------

The ECO revision adds one rule to the read check. A read also passes
(status OK) when the version in effect for its region is zero and both
``mc_req_data`` and ``mc_req_tag`` are all zeros, whatever its MAC. So
memory that software has scrubbed to zeros, data and tags alike, can be read
after arming without a tagging pass. The bring-up steps are the same.
Writes, reads with any bit set or at another version, the integrity error,
the refusals and RANGE behave as in the base revision. Note that at version
zero the engine then no longer detects a sector and tag replaced by zeros,
until the region has been advanced once.

No pin, register, reset, clock or constraint at the pins changes, so the
chip's floorplan, routing and timing serve both revisions. The change lies
in each slice's sector table and finish logic and was made as a physical
ECO on the routed slice. In ``build/handoff/eco`` the files that describe the
inside of the slice therefore differ from the base set: the slice's netlist,
its parasitics and its functional SDC, which names every scan flop, and the
top's GDS, which merges the slice's layout. The two SHA-256 lists show
exactly which files differ. The rule is given in Sassafras-MIE
specification, ECO revision, and in Sassafras-MIE interface, Read check of
the ECO revision.

Release 1.1
-----------

Release 1.1 lays the top out again; the partitions and the block's pins
are release 1.0.1's (``runs/release-1.1.rst``). What changes for
integration is in the top's Liberty views and its clock tree (the SS and FF
views are estimates where a path passes through an SRAM; see Views):

- Hold at the controller port's inputs. The top has 404 hold cells on the
  ``mc_`` port where release 1.0.1 had 1,879, so the inputs' hold times in
  the Liberty views rose: the largest value in the ``mc_`` hold tables is
  259.5 ps at FF (221.1 ps in release 1.0.1) and 464.0 ps at SS (402.6 ps).
  The budget is unchanged (the input may change from the reference pin's
  edge on), and the sign-off's hold slack on these inputs is at least +2.4
  ps at FF.
- Insertion delay. ``core_clk`` reaches the top's registers 160.1 to 526.0
  ps after its pin at SS (90.0 to 288.7 ps at FF), ``xbar_clk`` 285.8 to
  323.2 ps and ``reg_clk`` 483.4 to 522.6 ps at SS, within the caps above.
  The table port's response registers are clocked from a branch of their own
  about 33 ps before the mean (Floorplan, Port registers and hold). The
  views' clock tree path arcs for ``core_clk`` at FF span 120.9 to 309.6
  ps (133.1 to 325.4 ps in release 1.0.1).

Release 1.2
-----------

Release 1.2 mends the table port stage and lays the top out again; the
partitions and the block's pins are release 1.1's
(``runs/release-1.2.rst``). What changes for integration:

- Table port behaviour. A response on ``mc_tbl_rsp_valid`` counts only
  while a request that has transferred is outstanding, at the earliest on
  the edge after its transfer; any other response is ignored (interface,
  Table port). Release 1.1 took a response on the edge that took the
  walker's request into the port stage, or while that request waited for
  ``mc_tbl_req_ready``, as the walker's answer.
- Hold at the controller port's inputs. The largest value in the ``mc_``
  hold tables of the Liberty views is 250.2 ps at FF and 459.9 ps at SS.
  The sign-off's hold slack on these inputs is at least +2.7 ps at FF.
- Insertion delay. ``core_clk`` reaches the top's registers 170.9 to 498.1
  ps after its pin at SS (96.7 to 276.1 ps at FF), ``xbar_clk`` 281.0 to
  306.0 ps and ``reg_clk`` 493.1 to 529.9 ps at SS, within the caps above.
  The views' clock tree path arcs for ``core_clk`` at FF span 139.4 to
  319.0 ps, the smallest of the minimum arcs to the largest of the maximum
  ones.
- The SS and FF views are estimates where a path passes through an SRAM
  (see Views).

Open items
----------

At release 1.2 two items are open: the top's power aim of 130.0 mW, and
the SRAMs' typical-only model, on which the figures of paths through the
SRAMs and the block's SS and FF views rest. The sign-off bounds power at
release 1.0.1's figure of each revision (131.50 and 131.53 mW), and the
aim is listed in ``signoff/pending`` under ``top_power_aim`` (README,
Release 1.2). Items that open later stand in
``signoff/pending`` and in the README, together with the runs that measured
them. Check both before taking a set of views.

What the sign-off does not judge, and integration should know: ASAP7 has no
LVS deck, so the layout's wiring is traced to the cells' pins and no device
is extracted, and the partitions are traced to their pins at the top; DRC
reads a sample of windows, and markers of rules that the kit's own blocks
break are not judged; the tops are timed by the partitions' Liberty views,
and flat timing across the levels is the project's own check; the power
figure leaves out glitch power.
