Placement of the current RTL
============================

The slices' result port now carries ``res_fail`` and ``res_read`` in place
of ``res_status``, the table address of the version partition and the top is
``[39:5]``, the top gates its valid and ready outputs with the synchronized
reset, and the version partition holds a miss that waits for a way. All three
levels were synthesized again and placed from scratch.

.. list-table:: Synthesized netlists
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Estimated slack at synthesis (ps)
   * - ``mie_slice``
     - 22,601
     - 6,456
     - 83
   * - ``mie_version``
     - 22,990
     - 4,607
     - 73
   * - ``mie_top``
     - 9,757
     - 3,812
     - 50

The faults that the placement check found before are gone with the RTL. The
version partition has no output without a driver, and the top has no
register loaded with a constant (``u_merge`` status bits and the low five
bits of ``mc_tbl_req_addr``). What remained were the three reset
synchronizers' first stages, which the constraints now handle (see the
Constraints document, Resets).

Constraints lost after the scan swap
------------------------------------

With the reset bound naming the first stages, the top's floorplan log
warned that both reset exceptions were dropped, because the pin
``u_clocks.u_xbar_reset_sync.stage1$_DFF_P_/D`` that they end on was gone.

The scan swap makes every flop anew, so an exception on a flop's pins goes
with the old flop, and the floorplan writes the constraints for all later
stages without it. The same held for the new lines on the scan flops'
``SE`` and ``SI`` pins, which match nothing in synthesis. So the placement
repair and the partitions' timing views ran without them, while the
placement check, which reads the SDC afresh, had them. ``scan_swap.tcl`` now
reads the SDC again after the swap, and the placement check fails on that
warning in any stage after it (the message is named in ``tools/flow.mk``).
Shown failing on the logs of ``top-place-8``::

    FAIL: a stage of mie_top dropped a constraint

Barred cells in the last repair
-------------------------------

In ``top-place-9`` the trial global route found ``core_clk`` 147 ps late,
where placement had 88 ps to spare::

    u_slice3/res_id[0] (mie_slice)              253.25
    rebuffer3327/Y (HB1xp67_ASAP7_75t_L)        317.62
    ... 11 more HB1xp67 ...
    u_merge.g_slot[3].id[0]$_DFF_P_/D          1058.31
    slack (VIOLATED)                           -147.00

The 218 um from ``u_slice3`` to the merge unit ran through 13 ``HB1xp67``
delay cells at about 60 ps each, 3.7 ns/mm against 0.32 for good repeaters.
The step that repairs timing after legal placement reads no list of barred
cells, so its setup repair used the ``*xp*`` cells that every other step
bars. It had put 736 of them into the top, 471 into the slice and 591 into
the version partition. ``flow/scripts/dont_use.tcl`` now sets the flow's list
before that repair. The list then also barred resizing the scan flops
(``SDF*``), so it names ``SDFL*`` instead, and repair may size the ``SDFH``
flops that the swap puts in. With both, no level holds an ``HB1xp67`` and
the top's ``core_clk`` met on routed wires again (15 ps).

Results
-------

Slack is at the slow corner with ideal clocks. Routed figures come from the
trial global route.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - WNS, placement (ns)
     - WNS, routed wires (ns)
     - Hold (ns)
     - Overflow
     - Cells (and taps)
     - Utilization
   * - ``mie_slice``
     - ``slice-place-6``
     - 0.050
     - 0.021
     - 0.003
     - 3
     - 24,388 (1,471)
     - 55.2%
   * - ``mie_version``
     - ``version-place-6``
     - 0.054
     - 0.016
     - 0.012
     - 66
     - 25,335 (2,900)
     - 51.6%
   * - ``mie_top``
     - ``top-place-12``
     - 0.065 (``xbar_clk``)
     - -0.066 (``core_clk``)
     - 0.006
     - 1
     - 21,794 (7,688)
     - 75.2%

Utilization here is the placed cell area, with repair buffers, and the
macros over the core.

.. list-table:: Top clocks in ``top-place-12``, WNS in ns
   :header-rows: 1

   * - Clock
     - Placement
     - Routed wires
   * - ``core_clk``
     - 0.080
     - -0.066
   * - ``reg_clk``
     - 0.425
     - 0.422
   * - ``reg_clk_out``
     - 0.589
     - 0.584
   * - ``xbar_clk``
     - 0.065
     - 0.024

``top-place-12`` differs from ``top-place-11`` (``core_clk`` 0.057 and
0.015 ns, ``xbar_clk`` 0.134 and 0.081 ns) only by the setup cut at the
partitions' ``scan_in`` pins in the top's func file, which took the path
from ``scan_in[0]`` into ``u_slice0`` (57 ps) off the list of worst paths.
Its ``core_clk`` miss on routed wires is again the result bus from
``u_slice3`` to the merge unit, 211 um through 13 ``BUFx2`` in RVT::

    u_slice3/res_id[4] (mie_slice)                 216.97
    rebuffer10490/Y (BUFx2_ASAP7_75t_R)            305.16
    ... 11 more BUFx2 ...
    u_merge.g_slot[3].id[4]$_DFF_P_/D              982.93
    slack (VIOLATED)                               -65.91

That is 3.6 ns/mm where good repeaters give 0.32. The buffers stand in a
line along the west side of the spine, two pairs of them side by side.
Placement timed the chain with 130 ps to spare, so the repair after
placement left it, and on routed wires the load of its stages rose from
about 3 to 6 to 10 fF, which cost 196 ps over the 13 stages. Five ends of
``res_id`` miss, 236 ps in all. This is open: the next run should give the
``res_`` nets of the slices the upper layers of the spine, as the crossbar
bus has, or repair them against routed wires. Every placement check and floorplan
check passes at all three levels. The version partition's overflow of 66 is
at the east edge beside the east-most SRAM, as before (114% of capacity in
one spot).

Each level took under two minutes on 4 threads, the top three with both
partitions' views. Not run: the clock tree of the version partition and the
top, detailed routing, and the static drop of the grid.
