The top's added cells
=====================

The top synthesizes to 9,770 cells and was signed off in ``top-route-4`` with
36,139 placed cells (taps and end caps not counted), half of them repair
buffers, and an SLVT share of 23.4% against 0.3% and 1.0% in the
partitions. We counted the final database's cells by origin and traced each
repair cell, through the buffers around it, to the partition pins and
ports that it serves (``make census``, ``scripts/cell_census.py``). A cell
that serves no pin or port is put to the units of the registers at its
ends.

Where the cells came from
-------------------------

.. list-table:: Top, ``top-route-4``, cells by origin and stage
   :header-rows: 1

   * - Origin
     - Cells
     - Stage that added most of them
   * - Setup repair
     - 10,485
     - placement (about 10,250 before the clock tree)
   * - Slew and load repair
     - 8,315
     - global route: 8,131 buffers in 7,882 nets
   * - Hold repair
     - 6,561
     - clock tree (3,660) and global route (2,518)
   * - Port buffers
     - 1,215
     - placement
   * - Clock tree
     - 178
     - clock tree
   * - Taps and end caps
     - 8,072
     - floorplan

The global route's repair names the cause of its 8,131 buffers in its log
(excerpt in ``tools/logs/top-route-4-grt.txt``): 320 nets broke a slew
limit and 1,591 were long, but 8,424 nets into or over the blocks were
taken for the router's noise cure.

The noise cure sharpens the edges of every net that enters a hardened
block or runs over one, against crosstalk, and no limit of the sign-off
asks for it: slew and capacitance
are held by their own limits, which the repair keeps with 15% in hand. At
the top nearly every net enters a partition or crosses one, so the cure
touched almost all of them. It also weighs on setup repair at placement,
which with the cure off inserted 5,339 buffers before the clock tree
instead of 10,253.

Cells by bus
------------

.. list-table:: Top, ``top-route-4``, repair cells by the pins and ports they serve
   :header-rows: 1

   * - Bus
     - Setup, slew and load
     - Hold
     - Cause
   * - Deal (``deal_``, two buses of 376 bits, each to two slices)
     - 5,490
     - 0
     - floorplan: the dealer sits at the middle of the spine, 130 to 200 um from the deal pins of the four slices
   * - Crossbar (pins, and stage to stage)
     - 4,432
     - 90
     - floorplan: three hops of 140 to 160 um over the blocks on M7
   * - Key and configuration (``key``, ``cfg_``)
     - 1,723
     - 0
     - floorplan and pins: 128 key bits from the strip to the west pins of five partitions, 440 um from end to end
   * - Merge (``res_``)
     - 1,769
     - 162
     - floorplan: four slices' results along the spine to the merge unit
   * - Lookup and answer (``lkp_``, ``ver_``)
     - 1,638
     - 29
     - floorplan: answers from the version partition to four slices
   * - Controller port (``mc_req_``, ``mc_rsp_``) and the intake
     - 111
     - 3,501
     - clocking, see below
   * - Table port (``mc_tbl_``, ``tbl_``)
     - 304
     - 1,702
     - clocking, see below
   * - Register port (``axi_``) and the register unit
     - 37
     - 352
     - short paths between the two clocks' registers
   * - Inside the top (control, dealer, merge, crossbar stages)
     - 1,849
     - 706
     - short paths between registers on unlike leaves, long ones between units
   * - Clocks and resets, scan, status
     - 1,447
     - 19
     - the crossbar reset's fan-out to 578 flops, scan paths

Hold on the controller and table ports comes from the port budgets: an
input may change at the mean arrival of the clock at the port registers
(``-min 0``), and the port registers behind clock gates (the intake's skid
registers, the table port's response registers) see the clock about 40 ps
after that mean. Each input bit then needs that lateness, the hold time, 8
ps of uncertainty and the flow's 20 ps hold margin in delay, four to six
buffers at the fast corner. The floorplan does not cause it.

The floorplan causes the setup and slew buffers of the deal, crossbar,
key, merge and answer buses. The blocks stand in one column 440 um tall,
and every bus of the top runs along it.

Fix
---

The cause that the layout scripts can remove is the noise cure. The top's
hook before global placement (``tools/place_pre.tcl``) now turns it off,
and the setting stays in the database for every later stage. We judged it
at global route and then routed it (run ``top-noise-1``, from the same
netlist and views), and ran sign-off's timing and electrical checks on it.
Slack passed, but the slew check failed on the scan enable's tree::

    fail slew/func/SS: 19 pins over; worst rebuffer1860/A 0.3407 ns (at most 0.32)

Repair leaves the nets of ports that the SDC holds constant with all their
loads, and ``scan_en`` is held at 0 in the functional SDC that the flow
reads. The noise cure had sharpened that tree as a net into the
partitions, and nothing else did. Telling the routed repair to take such
nets changed nothing, because it only repairs where it finds a limit
broken. The clock tree stage now repairs them for slew with the same 15%
margin (``tools/case_ports.tcl``, 35 buffers in 21 nets), and in
``top-noise-2`` placement, electrical, slack, clocks and routing passed.

.. list-table:: Top before and after (global route figures from the flow, placed cells from the final database)
   :header-rows: 1

   * - Figure
     - ``top-route-4``
     - ``top-noise-2``
   * - Setup repair (with slew and load)
     - 18,800
     - 5,388
   * - Hold repair
     - 6,561
     - 5,630
   * - Port buffers
     - 1,215
     - 1,564
   * - Placed cells, as sign-off counts them
     - 36,139
     - 22,112
   * - Buffers of the global route's repair
     - 8,131
     - 7
   * - Global route: core_clk, xbar_clk WNS at SS
     - +28 ps, -8 ps
     - +35 ps, +25 ps
   * - Global route overflow
     - 7
     - 2
   * - SLVT share (``make check-vt-mie_top``)
     - 23.4%
     - 9.6%

.. list-table:: Setup, slew and load buffers by bus, before and after
   :header-rows: 1

   * - Bus
     - ``top-route-4``
     - ``top-noise-2``
   * - Deal
     - 5,490
     - 1,361
   * - Crossbar
     - 4,432
     - 1,451
   * - Key and configuration
     - 1,723
     - 876
   * - Merge
     - 1,769
     - 465
   * - Lookup and answer
     - 1,638
     - 559

The port buffers rose by 349, because with the cure off the repair keeps a
buffer at each crossbar pin instead of one of its own further in. Hold
repair fell by 931 cells, and with fewer cells to speed up, setup repair
swapped far fewer cells to SLVT. The clean rebuild of ``base-signoff-3``
gave this same layout (the same cell counts). The closure run
``signoff-5`` has M8 and M9 straps twice as dense, for the drop at the
version partition, which moved the route a little: its top has 22,027
placed cells and an SLVT share of 7.9% (``runs/base-closure.rst``). Setup slack at the slow
corner is smaller than before (+14.4 ps on ``core_clk`` against +44.5 ps),
on the result tags from ``u_slice3`` to the merge unit, 200 um along the
spine.

Tried and dropped
-----------------

Before the log pointed at the noise cure, the deal buses were given the
M6 and M7 layers, as the result buses have (run ``top-deal-layers``). At
placement the deal bus then took 2,781 setup buffers against 2,714, so
the layers were not the cause, and the change was dropped.

Not done
--------

The hold buffers on the controller and table ports stay. They would need
the gated port registers to be balanced with the other port registers in
the clock tree, which this revision leaves alone.
