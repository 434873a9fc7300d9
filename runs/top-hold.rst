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

Open after ``top-hold-18``
--------------------------

* Port skew: the response registers' early branch put 59 of them 50.8 ps
  before the mean at sign-off's slow corner, over the limit of 50 ps. The
  branch moves in coarse steps: the nearest net above the gate gave 55 ps
  of lead on the placement's estimate, and one BUFx2 in series took it
  under the plan's lead, so a lead of 25 ps gave the same layout as 40 ps
  (``top-hold-19``). A finer delay step, or the response registers back
  on the tree (the stems already give their inputs the delay), is the next
  change to judge.

* Hold repair cells: 1,354 against the bound of 1,200. 686 are the stems'
  delay cells, 287 the routed repair's, and 390 come from the stock repair
  after placement, which repairs hold with ideal clocks before there is a
  tree; with the ``axi_`` inputs padded by 100 ps for shift it added 390
  where it had added 177 with 60 ps. Leaving hold out of that step is the
  next change to judge.
* Power: the top's own cells take about 12 mW (sign-off's power check), so
  the block reads about 131 mW against 130.0 mW (``signoff/pending``).
* The whole sign-off of both tops on ``top-hold-18``, the before and after
  table of the whole runs (wire length, IR drop, power of both revisions),
  and the release itself.
