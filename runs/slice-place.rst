Slice placement
===============

Runs ``slice-place-1``, ``slice-fences`` and ``slice-place-2`` place the
synthesized slice (about 22,000 cells, 6,455 flops, one 64x256 SRAM) on the
172.8 x 66.42 um die of the Floorplan document, with the SRAM at the
south-east corner in R0. Slack is at the slow corner with ideal clocks,
estimated wires, scan flops and the project's SDC (5% derates, 30 ps setup
uncertainty).

In the first run the placer closed the six round units into a loop by itself,
with unit 0 beside unit 5, but the loop settled west of the entry table,
about 70 um from the SRAM's read port. Timing met after ``repair_design``::

    clock          WNS (ns)     TNS (ns)    failing
    core_clk          0.035        0.000          0

We then tried to pull the loop against the SRAM with inclusive fences, one
per unit, in a U whose head and tail stood beside the read port. Only flops
carry names in the netlist, so only they could join a fence. With the six
unit fences the slice still met (0.011 ns). Adding a seventh fence for the
finish logic left the units' round logic in a band between the fences, far
from its flops, and the slice missed by more than two cycles::

    Startpoint: u_ring.unit[0].u_unit.state_out[236]$_DFF_P_
    Endpoint: u_ring.unit[1].u_unit.state_out[197]$_DFF_P_
     639.51 1084.24 ^ _35253_/SN (FAx1_ASAP7_75t_R)
     599.80 2878.02 ^ _35255_/Y (INVx1_ASAP7_75t_R)
            -2233.31   slack (VIOLATED)

The fences were taken out. The last run also moved the scan ports to the west
edge (see the top's placement record) and added ``repair_timing`` after the
legal placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Fences
     - Repair
     - WNS (ns)
     - TNS (ns)
     - Failing ends
   * - ``slice-place-1``
     - none
     - ``repair_design``
     - 0.035
     - 0.000
     - 0
   * - ``slice-fences``
     - six units and the finish logic
     - ``repair_design``
     - -2.233
     - -1002.214
     - 1,420
   * - ``slice-place-2``
     - none
     - ``repair_design``, ``repair_timing``
     - 0.056
     - 0.000
     - 0

``slice-place-3`` repeats the last run with the scan chain ordered to end
beside its scan output (see the top's placement record), at 0.049 ns. It
holds 24,136 cells and 1,471 tap and end cells. Utilization by the plan's
definition is 54.2%, every flop is on the one scan chain (6,456 flops), and
both placement checks pass. Each run took
under a minute on 8 threads and at most 0.72 GB.

Not run: clock tree, global and detailed routing, so there is no overflow,
DRC count or propagated-clock hold figure yet. The netlist changed between
the runs as the RTL was written, by a few dozen cells.
