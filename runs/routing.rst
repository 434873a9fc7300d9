Routing of the partitions and global route of the top
=====================================================

The slice and the version partition were routed from their trees
(``make route-LEVEL``, then ``make final-LEVEL``), and the top was routed
globally on the partitions' views from their trees. Each run below starts
from the databases of ``runs/clock-trees.rst`` with the fixes listed here.

Faults found on the way
-----------------------

The first final slice failed the workload on its netlist and equivalence
at the SRAM's clock pin, which was on a gated leaf (see the record of the
clock trees). A later final of the slice again failed equivalence, now on
``res_tag``::

    Found difference for PO: res_tag[0]
    suspect: u_ring.absorb_read$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R) net _06451_
    suspect: _25064_ (INVx2_ASAP7_75t_R) net _06770_, may have to be the
    golden's u_ring.absorb_read

The placement was equivalent and the tree's database was not. The chain's
last flop fed the scan output through an inverter that also fed logic, and
the second stitch moved that inverter's input to the new last flop. It now
moves only buffers and inverters that drive nothing but the way to the
port. Run on the same placement alone, the new stitch is equivalent. The
final netlists of both partitions are equivalent to their RTL (scan enable
held low, scan output left out).

Sign-off of the final slice found ``scan_out`` and then ``res_ready``
without a port buffer. The first stitch hangs ``scan_out`` on a flop after
the ports got their buffers, so the second stitch now gives it one. The
input buffer of ``res_ready`` was already gone after global placement,
where the placer's timing-driven repair keeps its changes, so the slice's
placer now only weights nets (``GPL_KEEP_OVERFLOW = 0``). The version
partition and the top still place as before.

The filler cells in the SRAM's hold-room strip read as out of their rows
in a fresh session (1,819 of them), because the strip's blockage was still
in the final database. It is removed before the final database is written.

The top's global route stopped at pin access::

    [ERROR DRT-0073] No access point for u_slice2/res_tag[54] (mie_slice).
    540 pins have none ... 540 pins of blocks lie on no track of their layer

All 540 were slice pins on M6. ``u_slice0`` and ``u_slice2`` stand at y
origins that are odd multiples of 4.32 um, half an M6 pitch (0.064 um) off
the top's tracks. The slice now has its pins on M4 alone, whose pitch
divides 4.32 um.

Results
-------

.. list-table:: Partitions, slow corner setup and fast corner hold, global route estimate
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router DRC
     - Hold buffers (tree, global route)
   * - ``slice-route-1`` (SRAM on a gated leaf)
     - 0.030
     - 0.013
     - 7
     - 0
     - 1,248, 385
   * - ``slice-route-2`` (pins on M4, scan output buffer)
     - 0.029
     - 0.015
     - 15
     - 0
     - 2,052, 381
   * - ``slice-route-3`` (placer leaves the netlist alone)
     - 0.028
     - 0.012
     - 13
     - 0
     - 1,614, 478
   * - ``slice-route-4`` (SRAM clock 50 ps ahead of its leaf)
     - 0.018
     - 0.011
     - 18
     - 0
     - 1,264, 389
   * - ``version-route-1``
     - 0.055
     - 0.010
     - 21
     - 2
     - 814, 290

The version partition's overflow sits in the channel between
``u_store.u_version2`` and ``u_store.u_version3`` (113% of capacity at
(139, 8) um), where both SRAMs' pins and their hold buffers meet, and the
router ends with two markers there. The slice's final files are those of
``slice-route-4``, whose SRAM clock pin left the leaf after sign-off found
that leaf's slew too slow (see the record of the clock trees). Its final
netlist is equivalent to the RTL, and the project's clock check reads
227 to 356 ps at the slow corner.

``top-grt-1`` stopped at pin access, as above. ``top-grt-2`` is the top
routed globally on the tree views of ``slice-route-2`` and of the version
partition before its SRAM lead, which were current when it started.

.. list-table:: ``top-grt-2``, global route on the partitions' tree views
   :header-rows: 1

   * - Clock
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
   * - ``core_clk``
     - -0.046
     - -0.046
     - 0.010
   * - ``xbar_clk``
     - -0.030
     - -0.050
     - 0.011
   * - ``reg_clk``
     - 0.201
     - 0.000
     - 0.017
   * - ``reg_clk_out``
     - 0.625
     - 0.000
     - 0.038

The top's overflow is 13. With the slices' ``res_`` nets kept to M6 and M7
from the pin to the first gate, the result bus is no longer among the five
worst ``core_clk`` ends on routed wires (the fifth has 17 ps), where it
missed by 66 ps before. The one ``core_clk`` miss is the synchronized reset
from ``u_clocks`` in the west strip to ``u_slice3/core_rst_n``, and the
``xbar_clk`` misses are two ends of ``xb_out_data`` (bits 243 and 285), whose
stage 2 flops went through seven buffers to the north pins.

Sign-off of the final slice
---------------------------

``signoff run signoff/mie_slice.toml`` with ``--only layout`` and then
``--only timing`` on the files of ``slice-route-4``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, routing, antenna, power, ir
     - every item passes but the pending row of the check
   * - parasitics, slack, corners, electrical, sdc, constrained, exceptions
     - every item passes but the pending row of the check
   * - clocks
     - ``port_skew/func/SS/core_clk`` fails, the rest pass

Figures: setup slack 38 ps, hold slack 11 ps, cell area 4,658 um\ :sup:`2`,
wire 244 mm, power 14.6 mW. The one failure::

    fail port_skew/func/SS/core_clk: 0.074602 ns (at most 0.05),
    u_table.row[5].state[0]$_SDFFE_PP0P_/CLK at 0.3357, mean 0.2611;
    33 of 928 port registers over

These are registers behind the entry table's clock gates, whose branches the
builder balances only coarsely against the free ones. The earlier final
(``slice-route-2``, SRAM pin on its leaf) also failed the clock slew at the
seven registers of the SRAM's leaf (158 ps against 60), which the lead
cleared. The exceptions check notes that the SI setup cut in
``constraints/scan_func.sdc`` needs the project's proof or assertion.

Not run: detailed routing of the top, the version partition's sign-off and
the top's views from the routed partitions.
