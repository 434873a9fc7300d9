The top's hold cells, port registers and repair margins
=======================================================

Release 1.0.1's top carries 5,698 hold repair cells among its 22,027 placed
cells (``make census`` on ``signoff-5``; ``signoff-7`` has the same
layout). This record traces them and gives the runs that took them out. The
plan that came of it, with the insertion delays that sign-off measured, is in
the Floorplan document (Port registers and hold).

Where the hold cells were
-------------------------

Each hold cell of the release 1.0.1 layout was traced through the buffers
around it to the pin or register that starts its path and to the pins that
it ends on. Four groups held 4,543 of them:

.. list-table:: Hold cells of the release 1.0.1 top, by path
   :header-rows: 1

   * - Path
     - Cells
     - Sign-off's hold slack at FF, with the cells
   * - ``u_version``'s ``tbl_req_`` pins to the table port's request registers
     - 1,032
     - 78 ps on ``mc_tbl_req_data[100]`` with 3 cells (about 47 ps)
   * - Request registers to the ``mc_tbl_req_`` outputs
     - 1,026
     - 102 ps on ``mc_tbl_req_data[100]`` with 4 cells
   * - ``mc_tbl_rsp_data`` to the response registers
     - 782
     - 33 ps on bit 100 with 3 cells
   * - ``mc_req_`` data, tag, address, id and op to the skid and head registers
     - 1,703
     - 28 ps on ``skid_data[100]`` with 3 cells

The first two groups need no cells at sign-off. They came from the global
route's repair, which added 2,758 of the hold cells with 10 ps in hand:
its SDC carried the reference pin that the clock tree stage had chosen
(``u_dealer.south_tag[39]``), and its estimate put the top's registers 45 ps
late at the fast corner (mean arrival 283 ps against sign-off's 239 ps)
while the partitions' latency comes from their views. The other two groups
need one or two cells a bit at sign-off, for the derates' spread between the
reference pin and the register, not for a late clock: the gated port
registers were 5 to 10 ps before the mean at the fast corner.

Runs
----

Each run starts from the same netlist and partition views as release
1.0.1 and changes only the top's layout scripts. Cells are counted on the
final database as sign-off counts them; slack is sign-off's (``signoff run
--only slack``, both modes, three corners) on that layout. The runs were
judged at the clock tree and global route first; those that the table shows
without sign-off figures were stopped there.

.. list-table:: Top runs
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Placed cells
     - Cell area, um2
     - Setup, hold slack (sign-off)
   * - ``signoff-7``
     - release 1.0.1
     - 5,698
     - 22,027
     - 2,900.72
     - +13.1, +10.5 ps
   * - ``top-hold-1``
     - hold repaired on the placement's estimate, delay cells allowed in hold repair
     - 2,133
     - 18,463
     - 2,566.2
     - +28.7, +11.4 ps
   * - ``top-hold-2``
     - each port gate (head, skid, dealer, response) on a buffer of its own higher up the tree
     - 1,449 after the tree, against 1,255
     - not routed
     - not routed
     - not run
   * - ``top-hold-3``
     - gates in two groups, each on one buffer: 125 ps of lead at SS instead of 45
     - 838 at global route
     - not routed
     - not routed
     - not run; global route read -53 ps setup and -75 ps hold
   * - ``top-hold-4``
     - estimates from the kit's extraction rules, SDC read again at every estimate and on the routed wires
     - 3,586
     - 19,982
     - 2,650.9
     - +24.7, +19.1 ps
   * - ``top-hold-5``
     - 4, with the intake, dealer and response registers on early branches (lead 40 ps at SS)
     - 2,764
     - 19,179
     - 2,526.0
     - +15.2, +4.3 ps
   * - ``top-hold-6``
     - 5, hold margin 0 ps before routing and 10 ps after
     - 2,020
     - 18,435
     - 2,525.5
     - +13.1, -2.4 ps (shift, FF: ``scan_in[6]``)
   * - ``top-hold-7``
     - 5, hold margin 10 ps before routing and after
     - 2,429
     - 18,844
     - 2,505.8
     - +15.1, +4.3 ps
   * - ``top-hold-8``
     - 6, with only the response registers on an early branch
     - 2,113
     - 18,506
     - 2,572.8
     - +33.9, +9.8 ps
   * - ``top-hold-9``
     - 8, ``scan_in[6]`` padded for shift in the flow's SDC
     - 2,088
     - 18,484
     - 2,568.1
     - +22.5, +9.9 ps
   * - ``top-place-1``
     - 9, with the extraction rules in placement too
     - 5,304 setup cells at placement, against 5,256
     - not counted
     - not counted
     - +13.5, +9.8 ps
   * - ``top-hold-10``
     - ``top-place-1``'s placement, no hold repair before routing
     - 1,537
     - 18,267
     - 2,561.5
     - +35.7, +7.1 ps
   * - ``top-hold-11``
     - 9, no hold repair before routing, one delay cell on the stem of each data input
     - 879
     - 17,511
     - 2,499.0
     - +39.3, +6.6 ps
   * - ``top-hold-12``
     - 11, with power recovery after the global route's repair (30 ps of setup kept)
     - 877
     - 17,475
     - 2,449.5
     - +20.5, +7.1 ps
   * - ``top-hold-13``
     - 12, with the crossbar's repeater chains taken out after the tree (702 cells)
     - not counted
     - not counted
     - not counted
     - not run; stopped in detailed routing
   * - ``top-hold-14``
     - 13, a held buffer at the pin of every port that lost its own, ``walker_rsp_valid`` off the early branch, finishing pass before extraction
     - 883
     - 16,683
     - 2,452.7
     - whole sign-off stopped: slew 352 ps on three crossbar inputs, shift hold -18.8 ps on ``axi_bready``
   * - ``top-hold-15``
     - 14, slew and load repaired after the crossbar's chains come out, ``axi_`` and ``scan_in[6]`` padded by 100 ps for shift
     - 1,535
     - 17,463
     - 2,489.2
     - +1.0, -0.3 ps (func, FF: ``mc_tbl_req_ready``); electrical failed, slew on 22 pins (the divider's clock source buffer among them)
   * - ``top-hold-16``
     - 11, with 14's buffer at the pin of every port whose first cell is no buffer (83), ``walker_rsp_valid`` off the early branch, the finishing pass, 15's padding of 100 ps; no power recovery, crossbar chains kept
     - 1,116
     - 17,589
     - 2,519.2
     - slack passed; electrical failed, slew 366 ps at four crossbar output buffers; clocks stopped
   * - ``top-hold-17``
     - 11, with 14's finishing pass and ``walker_rsp_valid`` off the early branch, an inverter at a port held as a buffer is
     - 892
     - 17,514
     - not read
     - shift hold -4.2 ps (``axi_bready``); electrical failed, slew 360 ps at the clock mux behind ``test_mode``'s new held buffer
   * - ``top-hold-18``
     - 17, no buffer put at ``test_mode`` or ``scan_en``, ``axi_`` and ``scan_in[6]`` padded by 100 ps for shift
     - 1,354
     - 17,655
     - 2,524.8
     - +33.5, +5.9 ps (setup: xbar_clk, +37.0 on core_clk); electrical passed; clocks failed, port skew 50.8 ps at SS on 59 response registers (at most 50)
   * - ``top-hold-19``
     - 18, the response registers' lead 25 ps instead of 40
     - 1,354
     - 17,655
     - 2,524.8
     - the same DEF as 18: the branch's nearest net gave 55 ps of lead on the placement's estimate, and one delay buffer took it under 25
   * - ``top-hold-20``
     - 19, the early branch's delay buffer tried from BUFx2 to BUFx12f, no hold repair after placement, the routed repair in two passes (hold last, with the delay cells), power recovery keeping 30 ps (12 threads)
     - 1,475
     - 17,868
     - 2,482.4
     - +14.9, +7.0 ps; electrical passed; clocks passed, port skew 33.5 ps; own power 11.87 mW
   * - ``top-hold-21``
     - 20 without power recovery (8 threads, as every run after it)
     - 1,272
     - 17,704
     - 2,522.9
     - +21.3, +1.0 ps; electrical and clocks passed (port skew 34.0 ps)
   * - ``top-hold-22``
     - 21 with power recovery keeping 50 ps
     - 1,393
     - 17,820
     - not counted
     - not read; own power 12.43 mW
   * - ``top-hold-23``
     - 21 with the routed repair keeping 5 ps of hold instead of 10
     - 1,343
     - 17,770
     - not counted
     - not read
   * - ``top-hold-24``
     - 23 with power recovery keeping 30 ps
     - 1,226
     - 17,619
     - 2,466.1
     - +14.9, +2.4 ps; electrical and clocks passed (port skew 33.6 ps); own power 11.86 mW
   * - ``top-hold-25``
     - 24 with every net priced exactly in the hold pass's extraction
     - 1,226
     - 17,614
     - not counted
     - not read
   * - ``top-hold-26``
     - 24 with the SDC read again on extracted wires between the routed repair's setup and hold passes (4 threads, from 24's global route)
     - 883
     - 17,271
     - not counted
     - not read; the same DEF as 27
   * - ``top-hold-27``
     - 26 at 8 threads, the flow's count
     - 883
     - 17,271
     - 2,444.5
     - see the whole sign-off below

``top-hold-2`` loaded the trunk nets once for each moved gate and slowed
every other register below them, so the gates gained little against the
mean. ``top-hold-3`` overshot, and moved half of ``core_clk``'s registers:
the mean, and with it the reference pin, followed them, and the registers
left behind that take inputs (``u_table_port.request_full``,
``u_intake.request_ready``, ``head_valid``) missed hold by 60 to 66 ps at
global route. ``top-hold-5`` tuned the lead with delay buffers in series,
but the moved groups were still 54% of the registers; the reference moved
with them, so the response registers ended at the reference at the fast
corner, and the merge unit's response registers, which take
``mc_rsp_ready``, took more cells. Its hold slack at sign-off, 4.3 ps with
20 ps kept by the routed repair, was also the first sign that the
reference had drifted from what the routed repair saw. ``top-hold-4``
measured that (below). ``top-place-1`` put setup at sign-off at 13.5 ps,
with no fewer setup cells, and was dropped.

Routed repair and sign-off
--------------------------

With the SDC read again on extracted wires (``top-hold-4``), every endpoint
with less than 60 ps of hold slack at the fast corner was read in the
routed repair's session and at sign-off:

.. list-table:: Sign-off's hold slack less the routed repair's, fast corner, ``top-hold-4``
   :header-rows: 1

   * - Endpoints, by the routed repair's slack
     - Count
     - Least
     - 1st percentile
     - Median
   * - 0 to 25 ps
     - 4,084
     - -0.9 ps
     - +0.5 ps
     - +7.1 ps
   * - 0 to 30 ps
     - 5,050
     - -5.8 ps
     - -3.3 ps
     - +7.2 ps
   * - 0 to 35 ps
     - 5,602
     - -6.4 ps
     - -4.1 ps
     - +6.5 ps

At the slow corner sign-off read 14 ps or more above the routed repair on
every endpoint that both listed. Larger differences, up to 20 ps under,
were on endpoints with 37 ps or more in the routed repair's session (the
register port's ``axi_rdata`` registers, where a session with both corners
gives ``reg_clk`` the slow corner's latency up to its divider). The routed
repair therefore keeps 10 ps of hold in hand instead of 20 ps, which leaves
at least 3.6 ps at sign-off by this measure; ``top-hold-6`` to
``top-hold-11`` were routed that way. The margin does not cover shift mode,
which the flow does not time: ``top-hold-6`` missed by 2.4 ps there on
``scan_in[6]``, which the flow's SDC now pads.

Whole sign-off of ``top-hold-11``
---------------------------------

``top-hold-11`` was built again from the committed files (the same DEF) and
given the whole sign-off (``make signoff-mie_top``, 7 cores). It was stopped
after 49 minutes, with 24 checks passed (slack, power, IR drop, LVS,
mutants, bench, coverage, gatesim and the rest that had ended) and two
failed:

* ``electrical``: ``port_buffers``, ``xb_in_data[74]`` met logic with no
  buffer between: the placement's repair had turned its buffer into an
  inverter, and the repair after placement rebuilt that into an AND gate.
* ``clocks``: ``port_skew`` at every corner, ``walker_rsp_valid`` 151 ps
  before the mean at the slow corner (at most 50 ps): the response flag,
  put on the response registers' early branch without a gate's delay.

Both are mended in ``top-hold-14`` (Floorplan document, Port registers and
hold). Its own cells' power, from the run's power step, was 12.12 mW against
12.49 mW in release 1.0.1, so the top would read about 131.1 mW.

Whole sign-off of ``top-hold-14``
---------------------------------

``top-hold-14`` was given the whole sign-off in both revisions (``make
signoff-mie_top`` and ``make signoff-mie_top_eco``, 7 cores each, the ECO
top built from it by ``make views-eco-mie_top`` with release 1.0.1's ECO
slice). Both were stopped after 13 minutes, once two checks had failed in
each: ``electrical`` (slew at the slow corner, 352 ps on
``u_xbar_stage2.data_out[84]`` and two more stage 2 inputs, at most
320 ps) and ``slack`` (hold in shift at the fast corner, -18.8 ps from
``axi_bready`` to ``u_regs.write_response_full``, 29 endpoints). Placement,
size, structure, design, equiv, crossings, parasitics, corners and grid had
passed in both, and frozen in the ECO top. ``top-hold-15`` added the repair of slew and load after the chains came
out; that repair also changed the clock tree's cells (182 clock tree cells
against 250), sign-off read slew over the limit on 22 pins, the divider's
clock source buffer among them, and setup fell to +1.0 ps. The crossbar's
chain removal and the power recovery were then left off (``top-hold-16``).

Bus repeaters: what was done and what is open
---------------------------------------------

Only the crossbar's repeaters were taken on here: the chains that the
placement's timing repair strung on each hop, 140 to 160 um of M7 over a
partition, where sign-off read 295 ps of setup slack with four inverters
(``top-hold-11``). ``top-hold-14`` takes them out after the tree and lets
the setup repair put back what a hop needs: the crossbar's setup cells fell
from 1,162 (and 330 between its stages) to 744 (and 81).

By the kit's figures, a BUFx4f at the slow corner (1.6 kOhm of drive,
3.6 ps of output transition per fF) on M7 (12.5 Ohm and 0.147 fF per um,
the platform's layer values) keeps within the repair's slew aim (272 ps,
15% under the limit) up to about 250 um, with about 145 ps of delay. This
is an estimate, not a measurement: by it, a deal net (130 to 200 um, two
slices) needs at most one buffer after its register, a key bit (440 um from
end to end, five partitions) two or three, and a crossbar hop none or one.
``top-hold-14`` has 1,298 setup cells on the 752 deal nets and 845 on the
128 key bits, so most of those come from pin positions, the placement of
the top's units or fan-out, not from distance. Their fix in the top's
floorplan, placement and pin scripts (with the block's and the partitions'
pins kept where release 1.0.1 put them) is not done, and stays open.

Port skew, hold cells and power after ``top-hold-18``
-----------------------------------------------------

Port skew. The early branch's delay buffer is now tried from BUFx2 up to
BUFx12f until the lead holds. A BUFx4f stays, the response registers are
32 ps before the mean on the placement's estimate, and sign-off read 33.6
ps of port skew at the slow corner (``top-hold-20`` to ``top-hold-27``).

Hold cells. ``top-hold-20`` took hold out of the repair after placement,
which had added 390 cells with ideal clocks, and split the routed repair
into a setup pass and a hold pass with the kit's delay cells. That gave
more hold cells, not fewer: every bit of the controller port's request took
a second cell beside its stem, on the branch to its skid register. Sign-off
did not need them. For ``mc_req_data[101]`` in ``top-hold-21`` it read 27.3
ps at the fast corner with the second cell (an HB2xp67, 25.8 ps), and the
path without it would have had about 7 ps, since the stem's slower edge
lowers the register's hold time from 7.1 to 1.4 ps. The routed repair had
judged these inputs against the port budgets' reference that it read
before its setup pass, which then changed the tree and the wires. With
the SDC read again on extracted wires between the passes (``top-hold-26``,
``tools/route_post_mie_top.tcl``) the hold pass found 140 endpoints to
repair instead of 494, and the top has 883 hold cells: 686 stems, 197
from the routed repair. Pricing every net exactly in the hold pass's
extraction changed nothing (``top-hold-25``). The routed repair keeps 5 ps
of hold in hand (``top-hold-23`` on): it ended at 5.2 ps and sign-off read
2.4 ps in ``top-hold-27``, so the two differ by up to 2.8 ps there, more
than the 0.9 ps of ``top-hold-4``.

Power. Power recovery after the global route's repair, keeping 30 ps of
setup, is on again (``top-hold-20``, ``top-hold-24`` and after): the top's
own cells took 11.83 mW in ``top-hold-27`` against 12.38 mW in
``top-hold-18``, with setup at +14.9 ps at sign-off. Keeping 50 ps gained
nothing (``top-hold-22``, 12.43 mW). Of the 11.83 mW, 3.84 mW are in the
nets of setup repair cells and 1.51 mW in those of port buffers, almost all
switching power on the crossbar's and the deal's wires; 3.43 mW are in the
flops, 1.49 mW in the clock tree and 1.43 mW in logic, and hold cells take
0.05 mW. The target needs 10.99 mW or less of the top's own cells.

Runs ``top-hold-21`` and later were built at 8 threads, the flow's count;
``top-hold-26`` (4 threads) and ``top-hold-27`` (8 threads) gave the same
DEF.

Whole sign-off of ``top-hold-27``
---------------------------------

``top-hold-27`` was given the whole sign-off in both revisions on its own
build (``make signoff-mie_top`` and ``make signoff-mie_top_eco``, 8 and 6
jobs side by side, 09:34 to 11:06; the ECO top built from it by ``make
views-eco-mie_top`` with release 1.0.1's ECO slice, whose figures and
equivalence proof are unchanged). The partitions' runs were release
1.0.1's, copied into the build, as the tops' levels check reads them.

* Base top: 27 checks passed (slack, electrical, clocks, power, IR drop,
  DRC, LVS, routing, levels, mutants, gatesim, coverage and the rest). Goals
  open on ``power_mw``, 130.85 mW against 130.0 (pending), with the other
  six goals met: cell area 2,444.5 um2, setup +14.9 ps, hold +2.4 ps.
  ``record`` failed on one item: the cell area, 2,444.5 um2, is outside
  58 um2 of release 1.0.1's recorded 2,900.7 um2. The record is written by
  the release's ``make signoff SIGNOFF_ARGS=--record``, which was not run
  (see below). Verdict SIGNOFF FAIL.
* ECO top: 28 checks passed, ``frozen`` among them (no cell added, moved or
  resized against the new base top). Goals open on ``power_mw``, 130.87 mW;
  ``record`` failed on the cell area as in the base. Verdict SIGNOFF FAIL.

The sign-off logs' failing lines (the open row's reason shortened)::

    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 130.85 (at most 130) [open: listed in signoff/pending]
    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 2444.5, recorded as 2900.7 (within 58)
    SIGNOFF FAIL mie_top (not signed off): 27 passed; failed: record; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 130.87 (at most 130) [open: listed in signoff/pending]
    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 2444.5, recorded as 2900.7 (within 58)
    SIGNOFF FAIL mie_top-eco (not signed off): 28 passed; failed: record; open: goals; not applicable: lock, antenna, rebuilt, faults

``lock`` was not applicable in this build's worktree, which does not stand
beside the locked files; ``antenna``, ``rebuilt`` and ``faults`` were not
applicable in both, as in release 1.0.1's runs.

Before and after
----------------

Release 1.0.1's top (``signoff-7``) against ``top-hold-27`` (its whole
sign-off, both revisions; cells by ``make census``, which groups the slew
and load buffers with setup repair here).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (``signoff-7``)
     - ``top-hold-27``
   * - Placed cells, as sign-off counts
     - 22,027
     - 17,271
   * - Setup, slew and load repair cells
     - 5,294
     - 5,454
   * - of them on the deal, crossbar, key, lookup and merge buses
     - 1,559, 1,450, 851, 558, 471
     - 1,595, 1,492, 814, 585, 451
   * - Port buffers
     - 1,565
     - 1,531
   * - Hold repair cells
     - 5,698
     - 883
   * - of them on the controller, table and register ports, elsewhere
     - 1,879, 2,868, 316, 635
     - 404, 322, 150, 7
   * - Clock tree cells
     - 235
     - 276
   * - Cell area
     - 2,900.72 um2
     - 2,444.48 um2
   * - Wire length (M7)
     - 633,623 um (182,872 um)
     - 624,506 um (184,747 um)
   * - Vias
     - 301,456
     - 274,640
   * - IR drop
     - 1.62% (11.37 mV)
     - 1.62% (11.37 mV)
   * - Power, base revision (the top's own cells)
     - 131.50 mW (12.49 mW)
     - 130.85 mW (11.83 mW)
   * - Power, ECO revision
     - 131.53 mW
     - 130.87 mW
   * - Setup slack at SS, functional: ``core_clk``, ``xbar_clk``, ``reg_clk``, ``reg_clk_out``
     - +13.1, +32.8, +260.2, +653.8 ps
     - +27.1, +14.9, +204.4, +647.4 ps
   * - Hold slack at FF, functional: ``core_clk``, ``xbar_clk``, ``reg_clk``, ``reg_clk_out``
     - +16.4, +19.7, +19.9, +38.2 ps
     - +2.4, +11.5, +19.3, +38.4 ps
   * - Hold slack at FF, shift: ``core_clk``, ``xbar_clk``
     - +10.5, +19.7 ps
     - +2.4, +11.5 ps
   * - Port skew at SS (at most 50 ps)
     - 26.3 ps
     - 33.6 ps

Open after ``top-hold-27``
--------------------------

* Power: about 130.85 mW against 130.0 mW in both revisions
  (``signoff/pending``). Three steps were tried (power recovery, the
  crossbar's repeater chains taken out, fewer hold cells); what remains is
  the wires of the crossbar and the deal buses and the clock pins of the
  top's 3,817 flops.
* The bus repeaters and pins: the setup cells of the deal, key, lookup,
  merge and crossbar buses by their cause, and the fix of those that pin
  positions or the top's placement cause, are not done.
* Release 1.1 itself: with the power target open the release bars cannot
  pass, so ``make signoff SIGNOFF_ARGS=--record``, ``make release`` and
  ``make handoff`` in a clean clone were not run.

Release 1.1 was made from these scripts afterwards, with the power goal
turned into a bound at release 1.0.1's figure and the 130.0 mW aim kept
open (``runs/release-1.1.rst``). Its clean build gave this layout again, bit
for bit.
