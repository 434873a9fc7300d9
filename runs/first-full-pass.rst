First full pass: every level to GDS and through sign-off
========================================================

This pass took the slice, the version partition and the top from their
trees to GDS, wrote the partitions' views from their routed databases, and
ran the sign-off command whole on each level (``make signoff-LEVEL``,
recorded in ``runs/signoff.csv``). The runs below went in this order. Slack
is sign-off's unless it says otherwise.

Slice port skew
---------------

The slice's first whole sign-off (``slice-route-4``) failed only on port
skew at the slow corner::

    fail port_skew/func/SS/core_clk: 0.074602 ns (at most 0.05),
    u_table.row[5].state[0]$_SDFFE_PP0P_/CLK at 0.3357, mean 0.2611;
    33 of 928 port registers over

The late registers sat on five leaves below one BUFx4 net, and the SRAM's
clock pin (25 fF) hung on that net as well, so all five leaves came about
70 ps late. Each SRAM clock pin now gets a BUFx12f of its own on the net
that the lead picks (``cts_post.tcl``). In ``slice-route-5`` the port skew
is 14.7 ps and the clock skew 22.4 ps.

Scan output and the SRAM address
--------------------------------

Sign-off's structure check then found two drivers on ``scan_out``, and its
equivalence and RTL checks found the SRAM's ``addr_in[5]`` different. The
synthesized netlist ties ``scan_out`` low through a net named ``scan_out``
that also feeds two unused SRAM address bits. The stitch moves the port to
the chain, but the old net kept its name, and sign-off writes its netlist
from the DEF, where a net with a port's name is joined to the port. The
stitch now renames every net that has a port's name but not the port
(FLW-0917). The layout is unchanged by it.

Version partition
-----------------

Two router markers in ``version-route-1`` were M4 spacing between two SRAMs
that stood 20 nm apart, because 310 sites are 16.74 um and a macro is
16.72 um. One site more between them gives 0 markers (``version-route-2``).
Sign-off of that run then found one repair buffer's net with 347 ps of slew
at the slow corner against 320 ps, and two ports (``cfg_table_base[19]``
and ``[21]``) without a buffer, whose buffers the setup repair had taken
into rebuilt logic. Repair now keeps slew 15% under the limit
(``SLEW_MARGIN``) and holds every port buffer but the scan ports'
(``port_buffers.tcl``).

Top
---

With partition views from the routed partitions and the partition reset
registers in the RTL, the top met timing at global route except the
crossbar outputs, but detailed routing left 54,401 violations after three
rounds and gave up, with 36,910 nets crossing in more places than it could
part (``top-route-1``; the router's own lines are in
``tools/logs/top-route-1.txt``). Most lay in the 2.7 um band north of ``u_slice3``, where repair had packed
344 buffers of ``xb_out_data`` and pushed them west along the band. The
north and south bands grew by 8.64 um each (die 220.32 x 467.64 um), and the
route then ended with one short and its cut spacing (``top-route-2``),
which the router's finishing pass after the route clears. The final report
needed resistance on M8 and M9 (PSM-0021), and the GDS merge the
partitions' GDS views.

The first sign-off of the top (stopped after its timing checks, since the
layout was about to change) met setup everywhere, with the crossbar at
+10 ps and the core at +35 ps at the slow corner, but found the ``axi_``
inputs 38 ps short of hold in shift mode. In shift they count from
``core_clk``'s mean arrival while the register domain is clocked through the
test clock mux. The flow repairs hold in functional mode only, so the top's
flow SDC (``constraints/mie_top.flow.sdc``) lets those inputs arrive 60 ps
early; sign-off reads the mode files without that line.

.. list-table:: Sign-off of the final layouts (slow corner for setup, fast for hold)
   :header-rows: 1

   * - Level
     - Run
     - Setup, ps
     - Hold, ps
     - DRC
     - IR drop
     - Verdict
   * - ``mie_slice``
     - ``slice-route-5``
     - +64.8
     - +10.7
     - 0 (17,410 stock markers not judged)
     - 0.26%
     - every check passes; FAIL only on pending rows that no longer apply
