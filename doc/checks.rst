Own checks
==========

Sign-off judges most of what a level must meet, but a few targets of the plan
lie outside its checks: whether every scan chain shifts, whether the top comes
out of reset with known control outputs, the share of SLVT cells, the
utilization and channel widths of the floorplan, the clock insertion delay of
each level and the timing of the whole block flat across its levels. These
checks cover exactly those. None of them repeats a check that sign-off makes:
the skew of the port registers and the clock skew are judged by sign-off's
clocks check. No SDC of the project limits the slew on clock paths, so there
is no clock-pin slew check of our own either.

Each check is a make target in ``checks/checks.mk``. It prints one ``PASS`` or
``FAIL`` line per item and exits non-zero on any ``FAIL``. A check that can't
run fails as well: a missing file or tool, a crash, an unread log or a log
without a result all end in a ``FAIL`` line, never in a pass. ``make checks``
runs them all, ``make checks-eco`` runs those that the ECO can change on the
ECO revision (see ECO revision below), and ``make test-checks`` runs each
check on its bad input (see Bad inputs below). Work files go to
``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
   * - ``check-scan-LEVEL``
     - Shift of a random pattern through every chain of the level's placed
       netlist, in four-state simulation
     - Every chain shifts the pattern out after exactly as many cycles as it
       has flops, with the inversion that its wiring gives
   * - ``check-reset-x``
     - Control outputs of ``mie_top`` after all three resets, from an all-X
       start
     - Known from the release of the resets through 200 idle cycles
   * - ``check-vt-LEVEL``
     - Share of SLVT cells among the standard cells of the layout
     - At most 32%
   * - ``check-util-mie_slice``, ``check-util-mie_version``
     - Utilization as the Floorplan document (Sizing) defines it
     - 54% and 52%, each within 1 point
   * - ``check-channels``
     - Width of each channel between the blocks of the top
     - At most 12 um
   * - ``check-clocks-LEVEL``
     - Clock insertion delay at the slow and fast corners, after the clock
       tree
     - The caps of the Floorplan document (Clock plan): 400 ps in a
       partition, 550 ps for the top's core clock, 690 ps for its register
       clock, 400 ps for the crossbar clock
   * - ``check-flat-timing``
     - Setup and hold of the top flat, with all five partition copies, in both
       modes at both corners
     - No negative slack

Scan shift
----------

The netlist is written from the level's placed database (the routed one once
it exists), so it holds the scan flops and the chains as the flow stitched
them. ``checks/scan_chains.py`` builds a bench around it with ``scan_en`` and
``test_mode`` at 1, every clock port on one 10 ns clock and the resets
inactive. Each cycle it drives a random bit into every ``scan_in`` of the
level's chains and records every ``scan_out``. The simulation runs from X with
the kit's cell models, so a chain's output stays unknown until the first bit
arrives. The kit only ships RVT models, so the bench wraps each LVT and SLVT
cell around its RVT twin, and the SRAMs take the project's own models. At the
top the partitions are replaced by blocks whose outputs are unknown, so a
chain of the top that ran through a partition would also show up as unknown.

The verdict looks for the delay at which the output repeats the input, bit for
bit and to the last cycle, either straight or inverted. That delay must equal
the number of scan flops that the netlist clocks from the chain's clock root
(spare flops aside), and the inversion must match the parity of flops and
inverters on the wired path. The ``SDFH`` flops have only ``QN``, so every
stage inverts. For example, the slice's chain of 6,456 flops passes through 38
inverters that repair added, and comes out straight.

.. list-table:: Chains and clock roots
   :header-rows: 1

   * - Level
     - Ports
     - Clock root
   * - ``mie_slice``, ``mie_version``
     - ``scan_in``, ``scan_out``
     - ``core_clk``
   * - ``mie_top``
     - ``scan_in[5]``, ``scan_out[5]``
     - ``core_clk``
   * - ``mie_top``
     - ``scan_in[6]``, ``scan_out[6]``
     - ``u_clocks.u_clock_mux.u_cell``
   * - ``mie_top``
     - ``scan_in[7]``, ``scan_out[7]``
     - ``xbar_clk``

A chain that is cut, shorter or longer than its flop count, or whose output
stays unknown, fails. So does a plain flop left in the netlist, or a scan flop
whose clock belongs to no chain.

Reset from X
------------

``checks/reset_x_bench.sv`` runs the RTL of ``mie_top`` (the files that
``design.json`` lists, with the project's SRAM and cell models) in the
four-state simulator from its default all-X start. Every input other than the
clocks and resets is held at 0. The resets are applied for the minimum lengths
of the Interface document (Clocks and resets): ``core_rst_n`` and
``xbar_rst_n`` for 8 cycles of their clocks from time 0, and ``reg_rst_n``
until ``reg_clk_out`` has made 8 rising edges after the core reset ends. From
the moment the last reset is released, the bench samples the control outputs
on every edge of ``core_clk`` and ``xbar_clk`` for 200 core cycles. The
outputs are ``reg_clk_out``, ``mc_req_ready``, ``mc_rsp_valid``,
``mc_tbl_req_valid``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_arready`` and ``axi_rvalid``. The scan outputs are left out. One
unknown sample of an output fails it.

Threshold voltage, utilization and channels
-------------------------------------------

``checks/layout_figures.py`` reads the level's DEF (the routed one once the
flow writes it, else the placed one).

The SLVT share is the number of cells whose master ends in ``_SL`` over all
standard cells, tap, filler and decap cells aside. It is counted at every
level, the top without its partitions.

Utilization follows the Floorplan document (Sizing): the synthesized netlist's
cell area with every plain flop counted at the size of its scan twin, the hold
allowance of five ``BUFx2`` cells per SRAM input, and the SRAM area, all over
the core area. The core is the outline of the DEF's rows. The figure after
placement (placed standard cells and macros over the same core) is printed for
reference and is not judged.

Channels are the gaps in y between the five blocks of the top, taken from
their positions in the top's DEF and their heights in the partitions' own
DEFs. Two blocks that don't share a column, or a block count other than five,
fail.

Clock insertion delay
---------------------

``checks/clock_tree.tcl`` reads a level's final database, the slow and fast
libraries (at the top, the partitions' views), the functional SDC and the
extracted parasitics that sign-off reads, one file for both corners because
one set of RC rules serves them. It takes the SDC's 5% derates off again,
so the figures are the tree's own. It reports for every clock the earliest
and latest arrival at its register clock pins, SRAMs included, and the skew
of its worst launch and capture pair (clock gates included, without the
uncertainty), at the slow and the fast corner, and fails where the latest
arrival exceeds the clock's cap. The caps are given per level as
``NAME=PS`` in ``CHECKS_LATENCY_TARGETS_LEVEL``. A clock without a cap
fails with "no target is stated", a database without tree buffers with "no
clock tree", and a missing parasitics file fails too.

Skew within a level and the skew of the port registers are sign-off's
(``clocks``), and are not checked here. Skew across the levels shows in the
flat timing run, whose report ends with the clock latency over all registers
of the block.

Flat timing
-----------

Sign-off times each level alone, the top against its partitions' views. The
flat run times the top with every partition copy as netlist and parasitics,
so that paths across a partition edge see the real clock arrival at both
ends. ``checks/flat_timing.tcl`` runs once for each mode (``func`` and
``shift``) and corner (``slow`` and ``fast``), in a session of its own. It
reads the cell libraries and both SRAM libraries of the corner, the final
netlists that the sign-off run of each level writes
(``build/signoff/LEVEL/layout/final.v``), links ``mie_top``, and reads that
run's parasitics of the corner (``build/signoff/LEVEL/parasitics/SS.spef`` or
``FF.spef``), the top's plainly and each partition's once for each copy with
``read_spef -path`` (``u_slice0`` to ``u_slice3``, ``u_version``). Then it
reads the SDC that the top's sign-off run timed that mode and corner with
(``build/signoff/mie_top/timing/MODE/SS/effective.sdc`` or ``FF``), with
propagated clocks. The SRAM cells of every partition copy then get the derate
that the partitions' constraints give them, 10% each way (Constraints
document, Derates), where the top's SDC would give them the 5% of other
cells: the factors are read from ``constraints/partition.sdc`` and each
partition's SRAM cell from its mode SDC, and a named cell with no instance in
the block fails the check. Then it prints the worst and total negative setup
and hold slack. The paths are written to ``build/checks/flat/MODE_CORNER/paths.rpt``.
The four sessions run side by side (about 3 GB and 4 minutes each).

Two choices decide what the check measures, both made for release 1.1 on
the layout of run ``top-hold-27``:

* The timer is OpenSTA (``sta``), the sign-off's own. On the top alone, with
  the same netlist, parasitics and SDC, the router's timer read the output
  budget of ``xb_out_data[56]`` at the slow corner as -6.2 ps where OpenSTA
  and the sign-off read +27.9 ps: the two count the reference pin's latency
  in an output delay differently (274.1 ps early with 20.6 ps of
  reconvergence credit, against 328.7 ps late).
* The port budgets count from the reference pins that the sign-off chose at
  the top (its effective SDC). The mode's SDC picks the register nearest the
  mean clock arrival, and at the top the sign-off leaves the partitions out of
  that mean, since they are macros there; the hand-off's SDC names the same
  kind of pin. Read afresh on the flat netlist, the SDC would count the
  partitions' 30,431 flops as well, and the reference would move to a
  partition's flop: at the fast corner from ``u_intake.answer_ticket[2]``
  (255.6 ps) to one 23.7 ps earlier (231.9 ps). Against that reference, 570
  inputs of the
  controller port (``mc_req_*`` into the intake's head and skid registers)
  miss hold by up to 18.8 ps at the fast corner (``mc_req_data[211]``: +4.9
  ps against the sign-off's reference), and in shift mode five
  inputs (``mc_tbl_req_ready`` and its like) by up to 21.4 ps at the slow
  corner, on ``top-hold-27``. This is listed among the open items of the
  README: a chip that times the block flat with a reference of its own choice
  must take the port budgets from the hand-off's SDC.

The effective SDC names its reference pins, so no clock arrival is asked
for while it is read, and the parasitics need not be read again after the
SDC's loads.

To run it, each level must first pass a whole sign-off run, so that its
final netlist and parasitics exist, and then ``make check-flat-timing``. Until
the layouts are routed it fails with "no routed layout to time yet" and the
list of missing files.

ECO revision
------------

The ECO changes the slice alone. The ECO slice is built under
``build/eco/mie_slice``, and the ECO top under ``build/eco/mie_top`` is the
base top's layout with the ECO slice's views in place of the base one's. The
version partition is the base's in both revisions. ``make checks-eco`` makes
a folder of links, ``build/eco/levels``, that the checks above read as a build
root, and then runs them there with ``CHECKS_BUILD_ROOT`` and
``CHECKS_RTL_ROOT`` set to that folder. Their work files go to
``build/eco/levels/checks/``.

.. list-table:: Links in ``build/eco/levels``
   :header-rows: 1

   * - Link
     - Target
   * - ``mie_slice``
     - ``build/eco/mie_slice``
   * - ``mie_top``
     - ``build/eco/mie_top``
   * - ``mie_version``
     - ``build/mie_version``
   * - ``rtl``
     - ``build/eco/rtl`` (the patched RTL)
   * - ``signoff/mie_slice``
     - ``build/signoff/mie_slice_eco``
   * - ``signoff/mie_top``
     - ``build/signoff/mie_top_eco``
   * - ``signoff/mie_version``
     - ``build/signoff/mie_version``

These checks run on the ECO revision:

* ``check-scan-mie_slice`` and ``check-scan-mie_top`` on the netlists written
  from the final databases of the ECO slice and the ECO top. At the top, the
  partition ports come from the ECO slice's synthesized netlist.
* ``check-reset-x`` on the files that ``design.json`` lists, taken from the
  patched RTL.
* ``check-vt-mie_slice`` on the ECO slice's final DEF.
* ``check-clocks-mie_slice`` on the ECO slice's final database and its
  extracted parasitics (``6_final.spef``).
* ``check-flat-timing`` on the final netlist and parasitics of the ECO top's
  sign-off run, with those of the ECO slice's run in each of the four slice
  copies and those of the version partition's run in ``u_version``.

Utilization and channels belong to the floorplan, which the ECO leaves as it
is, and the top's SLVT share and clock tree are those of the base top's
layout, so these are not repeated. The links are made whether or not their
targets exist, so a missing ECO file fails in the check that reads it, and no
check falls back on a file of the base revision. ``make signoff`` runs
``make checks-eco`` after ``make checks``.

``make checks-eco`` ran on the build of release 1.2's run ``signoff-9``
after the ECO top's whole run on it (run ``checks-9``), and every check
passed:

.. list-table:: ``make checks-eco``, run ``checks-9``
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, ``mie_slice``
     - PASS, one chain of 6,481 flops, inverted
   * - Scan shift, ``mie_top``
     - PASS, chains 5, 6 and 7 of 2,985, 255 and 578 flops
   * - Reset from X
     - PASS, all nine control outputs known through 200 cycles
   * - SLVT share, ``mie_slice``
     - PASS, 0.3% of 25,509 cells
   * - Clock insertion delay, ``mie_slice``
     - PASS, 207.2 to 285.4 ps at the slow corner and 114.6 to 154.2 ps at
       the fast corner (cap 400)
   * - Flat timing, func
     - PASS, setup +20.6 ps at SS, hold +2.7 ps at FF
   * - Flat timing, shift
     - PASS, setup +829.2 ps at SS, hold +9.2 ps at FF

Release 1.0's run ``checks-eco-5`` had given the same figures but for flat
timing (+21.8 ps and +13.0 ps, with the check of that time on release 1.0's
top).

An earlier trial on a copy of the build tree, before ``signoff-5``, had
failed the top's chain 7: repair had put a clock inverter (``CKINVDCx20``)
behind ``scan_in[7]``, and the trace in ``checks/scan_chains.py`` then
followed only ``BUF``, ``HB`` and ``INV`` cells. The trace now follows
clock inverters too, and the chain passes in both revisions.

Bad inputs
----------

Each check was seen to fail on a bad input, on the builds of earlier
releases' results and the ``eco_levels`` case on a trial build of the ECO
revision; the three flat timing cases ran again on the build of
``signoff-9`` (run ``cases-9``), where each failed with its line below. The inputs
are made afresh by the generators in ``tests/cases/checks_NAME/``, and
``make test-checks`` passes only if every check fails on its input with the
expected line.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Line seen
   * - ``scan_cut``
     - Slice netlist with the scan input of its middle flop tied low
     - ``FAIL: mie_slice: chain scan_in to scan_out: the pattern never came
       out whole (4281 of 6656 cycles unknown at the output), 6456 flops
       expected``
   * - ``scan_short``
     - Top netlist in which one flop of chain 6 is passed by
     - ``FAIL: mie_top: chain scan_in[6] to scan_out[6]: shifts through 254
       flops, not inverted, shorter than its 255 flops, ...``
   * - ``reset_x``
     - RTL copy in which ``response_full``, behind ``mc_rsp_valid``, has no
       reset
     - ``FAIL: mc_rsp_valid unknown at 842 samples, first at 24.600 ns``
   * - ``vt``
     - Slice DEF with every second RVT or LVT cell made SLVT
     - ``FAIL: mie_slice: SLVT share 50.2% of 24388 cells ..., limit 32%``
   * - ``util``
     - Slice netlist with every fourth cell doubled
     - ``FAIL: mie_slice: utilization 64.1% from the synthesized netlist,
       target 54% within 1 point``
   * - ``channels``
     - Top DEF with ``u_slice1`` moved 2.70 um south
     - ``FAIL: channel between u_slice1 and u_version: 14.04 um (y 141.48 to
       155.52), limit 12 um``
   * - ``clocks``
     - Copy of the slice's placed database
     - ``FAIL: mie_slice: no clock tree in placed.odb``
   * - ``clock_parasitics``
     - The slice's extracted parasitics with every capacitance twenty times
       too large
     - ``FAIL: mie_slice: core_clk at slow: insertion delay 888.8 to 1408.1
       ps, skew 793.3 ps, target 400 ps``
   * - ``flat_timing``
     - Synthesized netlists with no parasitics
     - ``FAIL: flat func slow: no routed layout to time yet, missing ...``
   * - ``flat_units``
     - The top's effective SDC of ``func`` at SS from its sign-off run, with
       every clock period written in ps, as an SDC in the project's units
       would give it
     - ``FAIL: flat func slow: core_clk reads a period of 1000000.000000 ps
       from .../effective_ps.sdc, where .../mie_top.func.sdc sets 1000 ps: the
       units were not read as the sign-off writes them``
   * - ``flat_sram``
     - The slice's mode SDC for ``func`` with its SRAM cell renamed to one
       that the block does not hold
     - ``FAIL: flat func slow: the SRAM cell fakeram7_64x256_absent that
       .../mie_slice.func.sdc names has no instance in mie_top``
   * - ``eco_levels``
     - Build root whose ECO slice sign-off run has lost its netlist, for the
       ECO revision's flat timing
     - ``FAIL: flat func slow: no routed layout to time yet, missing
       .../eco_levels/levels/signoff/mie_slice/layout/final.v``
   * - ``gds_stamps``
     - The slice's GDS cut after 100,000 bytes, for the script that sets
       the GDS time stamps
     - ``FAIL gds_stamps: ...: not a GDSII stream: record at byte 99958 has
       length 44``
   * - ``sdc_alone``
     - The slice's functional SDC, which sources other files, for the
       hand-off's SDC check
     - ``FAIL ...mie_slice.func.sdc: does not stand alone, 4 lines: ...``

The flat timing cases show that missing parasitics fail and that an SDC
read in the wrong units fails; no case shows a negative slack failing, which
the check takes from the timer's worst slack. ``flat_units`` needs the routed
levels and their sign-off runs, and so runs only on a full build.

On the ECO revision the checks run exactly the same recipes and scripts as on
the base revision, on other files, so the cases above stand for them too. The
patched RTL reaches the reset check through the same ``--root`` option of
``checks/rtl_files.py`` that the ``reset_x`` case uses. Only the link folder
is new, and the ``eco_levels`` case shows that a missing ECO file fails
and is named by its place in the link folder.

Results
-------

From ``make checks``, the last step of release 1.2's run ``signoff-9``
(commit ``17c09de``), on its final layouts and sign-off outputs (run
``checks-9``). The partitions' figures equal those of release 1.0's closure
run ``signoff-5``; the top is laid out again, and its figures in release
1.1's ``checks-8`` were 5.6% SLVT, 2,984 flops in chain 5, ``core_clk``
160.1 to 526.0 ps, ``reg_clk`` 483.4 to 522.6 ps, ``xbar_clk`` 285.8 to
323.2 ps, and flat +14.9 ps and +0.4 ps in func, +863.8 ps and +3.5 ps in
shift, without the SRAM derate. The flat figures are estimates (README,
Targets and results); none of the worst ten paths of any group at SS in
func runs through an SRAM.

.. list-table::
   :header-rows: 1

   * - Check
     - ``mie_slice``
     - ``mie_version``
     - ``mie_top``
   * - Scan shift
     - PASS, one chain of 6,456 flops
     - PASS, one chain of 4,607 flops
     - PASS, chains of 2,985, 255 and 578 flops
   * - SLVT share
     - PASS, 0.3%
     - PASS, 1.0%
     - PASS, 2.0%
   * - Utilization, synthesized
     - PASS, 54.4%
     - PASS, 51.7%
     -
   * - Channels
     -
     -
     - PASS, 7.02, 11.34, 9.99 and 7.02 um
   * - Clock insertion delay, slow corner
     - PASS, 207.1 to 285.9 ps (cap 400)
     - PASS, 225.6 to 296.3 ps (cap 400)
     - ``core_clk`` PASS, 170.9 to 498.1 ps (cap 550); ``reg_clk`` PASS,
       493.1 to 529.9 ps (cap 690); ``xbar_clk`` PASS, 281.0 to 306.0 ps
       (cap 400)
   * - Reset from X
     -
     -
     - PASS, all nine control outputs known
   * - Flat timing, func
     -
     -
     - PASS, setup +20.6 ps at SS, hold +2.7 ps at FF
   * - Flat timing, shift
     -
     -
     - PASS, setup +829.2 ps at SS, hold +9.2 ps at FF

The clock figures are nominal insertion delays on the extracted parasitics.
At the fast corner they are 114.5 to 154.0 ps (slice), 128.2 to 167.9 ps
(version), and 96.7 to 276.1 ps, 268.0 to 286.7 ps and 160.6 to 182.6 ps
for the top's three clocks.
