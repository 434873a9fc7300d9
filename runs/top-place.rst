Top placement
=============

Runs ``top-fences``, ``top-place-1`` and ``top-place-2`` place the top's own
netlist (9,770 cells, 3,821 flops) around the four slices and the version
partition, which stand as blocks in one column on the 220.32 x 450.36 um
die. The blocks' LEF and Liberty views come from their placed databases
(``3_place``, one corner a session, from an SDC without
``set_driving_cell``), so their timing rests on estimated wires and ideal
clocks. Slack is at the slow corner with ideal clocks.

The first run held the spine's units, the register strip and both crossbar
stages in fences. Fences in this placer keep all other cells out, and the
top's logic that carries no names had only the two narrow channels and the
edge bands left::

    [ERROR DPL-0036] Detailed placement failed, 7595 sites short: fixed cells,
    blockages and regions leave too few where these cells may stand.

Only the two crossbar fences were kept. The next run placed, and missed on
two clocks::

    clock          WNS (ns)     TNS (ns)    failing
    core_clk         -0.510      -71.891        453
    reg_clk           0.351        0.000          0
    reg_clk_out       0.625        0.000          0
    xbar_clk         -1.492      -23.845         33

The crossbar misses all start at ``u_clocks.u_xbar_reset_sync.stage2``, whose
synchronous reset reaches all 576 stage flops in two channels 150 um apart,
through a chain of ``BUFx2`` cells of 250 ps each. The worst core paths are
the same shape from ``u_core_reset_sync.stage2`` to the counters in
``u_control``, and from ``scan_in[1]`` to ``u_slice1``, whose scan input then
sat on the slice's east edge, 170 um from the top's scan pins on the west
edge, behind a 500 ps input delay and 197 ps of setup inside the slice.

For ``top-place-2`` the partitions' scan ports moved to their west edges and
the flow runs ``repair_timing`` after the legal placement at every level.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``top-place-1`` WNS (ns)
     - ``top-place-2`` WNS (ns)
     - ``top-place-2`` TNS (ns)
   * - ``core_clk``
     - -0.510
     - -0.017
     - -0.017
   * - ``reg_clk``
     - 0.351
     - 0.399
     - 0.000
   * - ``reg_clk_out``
     - 0.625
     - 0.676
     - 0.000
   * - ``xbar_clk``
     - -1.492
     - 0.086
     - 0.000

The one end left was ``u_slice0`` to ``scan_out[0]`` (-17 ps, 1.7% of the
period). In functional mode ``scan_en`` is held at 0, but the scan flops'
SI setup arcs are not conditional, so the chain is timed with half of the
period on each side of the slice's boundary. The stitch then ran as one
snake away from the scan input, so the slice's last flop sat at the far edge
from its scan output. For ``top-place-3`` the stitch goes out through every
other band and back through the rest, which ends each chain beside its scan
output. The slices and the version partition were placed again with it
(``slice-place-3`` at 0.049 ns, ``version-place-3`` at 0.053 ns), and every
clock of the top now meets.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``top-place-2`` WNS (ns)
     - ``top-place-3`` WNS (ns)
     - ``top-place-3`` TNS (ns)
   * - ``core_clk``
     - -0.017
     - 0.095
     - 0.000
   * - ``reg_clk``
     - 0.399
     - 0.496
     - 0.000
   * - ``reg_clk_out``
     - 0.676
     - 0.686
     - 0.000
   * - ``xbar_clk``
     - 0.086
     - 0.086
     - 0.000

The scan paths still need an exception in the functional SDC, or a budget for
the scan ports that is not half of the period, since their slack now rests on
where the chain happens to end.

The placement check still fails on 12 unconstrained endpoints, all of them
from the netlist or the SDC:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Cause
   * - ``u_clocks.u_*_reset_sync.stage1/D`` (3)
     - bounded by ``set_max_delay`` from the reset pins and cut for hold, and
       still listed as open by ``check_setup``
   * - ``u_merge.g_slot[0..3].status[1]/D`` (4)
     - register loaded with a constant
   * - ``u_table_port.mc_tbl_req_addr[0..4]/D`` (5)
     - register loaded with a constant (32-byte aligned address)

Crossbar stages and congestion
------------------------------

A trial global route of ``top-place-3`` overflowed 10,135 times, 2.3% of the
die above capacity, with the worst spot at the west end of channel 1::

    Total          5361129       1123589           20.96%            13 / 10 / 10135
    [INFO GRT-9011] Tightest area (11.4, 157.3) (13.7, 159.6) um: 178% of what detailed routing can fill

One fence per channel had let the 576 crossbar flops bunch at the channels'
west ends, so most of the bus ran east-west in the channels. In
``top-place-4`` each stage is held by nine fences of 32 bits, in bit order
under the bus pins, and the bus runs straight north on M7. ``top-place-5``
is the same floorplan with the version partition's new pin order.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - ``core_clk`` WNS (ns)
     - ``xbar_clk`` WNS (ns)
     - ``xbar_clk`` WNS, routed wires (ns)
   * - ``top-place-3``
     - 10,135
     - 0.095
     - 0.086
     - not measured
   * - ``top-place-4``
     - 69
     - 0.066
     - -0.036
     - -0.055
   * - ``top-place-5``
     - 5
     - 0.080
     - 0.042
     - -0.026

The crossbar's miss on routed wires is the segment from stage 2 to the north
pins, about 150 um over ``u_slice2`` and ``u_slice3`` with 480 ps outside,
which leaves 402 ps. It took 19 repeaters of about 19 ps each in
``top-place-4``. Before the clock tree this is within 3% of the period, but
it has no margin, and the bus nets may need their layer fixed to M7.

After ``top-place-5`` the top holds 22,258 cells, about half of them buffers
from timing repair, and 7,688 tap and end cells. Each run took one to three
and a half minutes on 8 threads and at most 0.85 GB.

Not run: clock tree, the flow's own global routing, detailed routing, and the
static drop of the grid. The trial routes ran on placed databases with ideal
clocks and are not kept.
