Version partition placement
===========================

Runs ``version-place-1`` and ``version-place-2`` place the synthesized
version partition (about 23,400 cells, 4,579 flops, six 256x128 SRAMs) on the
172.8 x 141.21 um die. The six SRAMs stand along the south edge in three
pairs around three channels, with the tags in the middle one.

The placer put the store's read-modify-write and compare logic into the
middle and east channels and the replacement state and table walker into the
band north of the macros. The west channel, between the SRAMs of ways 0 and
1, stays nearly empty, since its read data goes east to the version select.
After ``repair_design`` two ends missed by 5 ps, and ``repair_timing`` closed
them.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair
     - WNS (ns)
     - TNS (ns)
     - Failing ends
   * - ``version-place-1``
     - ``repair_design``
     - -0.005
     - -0.005
     - 2
   * - ``version-place-2``
     - ``repair_design``, ``repair_timing``
     - 0.057
     - 0.000
     - 0

``version-place-3`` repeats the second run with the scan chain ordered to
end beside its scan output, at 0.053 ns, with 25,642 cells.

The placement check fails on all three runs, for a fault of the netlist and not of
the layout::

    FAIL: outputs without a driver (a constant left as an assignment):
      {tbl_req_addr[0]} {tbl_req_addr[1]} {tbl_req_addr[2]} {tbl_req_addr[3]} {tbl_req_addr[4]}

The table address is 32-byte aligned, so its low five bits are constant
zero. The netlist writes them as assignments, which leave the ports without
a driver in the layout. They need tie cells from synthesis, or the bits
must leave the port. The floorplan and scan targets are met (utilization
51.8%, 4,579 flops on one chain, macro orientations as planned).

Each run took about a minute on 8 threads and at most 0.81 GB. Not run: clock
tree and routing.

Table port pins
---------------

A trial global route of ``version-place-3`` overflowed 638 times, 412 of them
on M6, with the worst spot at the east edge beside the east-most SRAM::

    M6              380974        133231           34.97%             3 /  0 / 412
    Total          2328603        497983           21.39%             5 /  9 / 638
    [INFO GRT-9011] Tightest area (168.7, 65.0) (171.0, 67.3) um: 126% of what detailed routing can fill

The ``tbl_`` pins then ran from 0.44 to 0.98 of the east edge, so those
below the SRAM's top (0.61) could only reach the walker on M6 across the
SRAM. In ``version-place-4`` they stand from 0.63 to 0.99, above the
macros, and ``ver_`` and ``lkp_`` take the space below.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - WNS, placement (ns)
     - WNS, routed wires (ns)
   * - ``version-place-3``
     - 638
     - 0.053
     - -0.020
   * - ``version-place-4``
     - 96
     - 0.052
     - 0.040
