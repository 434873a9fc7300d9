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

The second sign-off of the top (``top-route-3``, stopped before its DRC
check, since the layout was about to change) found three misses:

- hold at the fast corner on 24 inputs of the table port, 1.8 ps short
  after three hold buffers each (16.9 ps in all). The routed repair after
  detailed routing now keeps 20 ps of hold in hand.
- static drop of 4.6% on VDD and 3.3% on VSS at the middle of the version
  partition, against the top's 2%. M8 and M9 straps now come every 10.8 um
  instead of 21.6, which also puts two feed points of each pad on the M9
  straps of its rail.
- 180 ps of slew at the typical corner on the divider's clock pin, which
  ``clock_sources.tcl`` moves up the core tree to balance ``reg_clk``. The
  pin hung at the end of a long wire from its new net; a BUFx6f beside the
  divider now drives it.

With those three changes ``top-route-4`` passes every sign-off check.

Rebuild from a clean checkout
-----------------------------

``top-route-4`` was built in a fresh clone of the repository, from
synthesis on, with ``make final-mie_top`` (which builds both partitions and
their views first). Its slice and version partition came out with the same
DEF, byte for byte, as the layouts signed off in ``slice-route-5`` and
``version-route-4``. Their GDS files differ in their time stamps, though, and
sign-off's levels check asks for a passing run of each partition on the very
GDS that the top reads, so the top's run fails that one check::

    FAIL  levels       0 of 2 items passed, 0 s
            fail mie_slice: no run of its own has judged this GDS; see 'signoff help levels'
            fail mie_version: no run of its own has judged this GDS; see 'signoff help levels'

Both partitions were then run again on this build and passed again, with
the same figures (SIGNOFF PASS, ``runs/signoff.csv`` unchanged). The levels
check alone (``signoff run signoff/mie_top.toml --only levels``) then
passes. A second whole run of the top had not ended when this record was
written, so the top has no SIGNOFF PASS on record yet.

.. list-table:: Sign-off of the final layouts
   :header-rows: 1

   * - Level, run
     - Setup at SS, ps
     - Hold at FF, ps
     - DRC, router
     - IR drop
     - Utilization
     - SLVT
     - Verdict
   * - ``mie_slice``, ``slice-route-5``
     - +64.8 func, +4,295 shift
     - +10.7 func and shift
     - 0, 0
     - 0.26%
     - 56.9%
     - 0.3%
     - SIGNOFF PASS
   * - ``mie_version``, ``version-route-4``
     - +41.3 func, +4,271 shift
     - +12.2 func and shift
     - 0, 0
     - 0.35%
     - 52.2%
     - 1.0%
     - SIGNOFF PASS
   * - ``mie_top``, ``top-route-4``
     - core +44.5, crossbar +26.4, register +277.9 func; +824.7 shift
     - +19.2 func and shift
     - 0, 0
     - 1.29%
     - 73.7%
     - 23.4%
     - every check passes but levels (see below)

TNS is 0 at every level, mode and corner. Setup in shift mode is against
the 10 ns scan clock. ASAP7 has no antenna rules, so sign-off's antenna
check does not apply at any level. The DRC deck ran on windows of each die
(36 of 126 for the slice), and markers in the rules that stock blocks also
break were counted but not judged (17,410 in the slice, 22,684 in the
version partition).

Sign-off report excerpts
------------------------

``make signoff-mie_slice`` on ``slice-route-5``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  lvs          7 of 7 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  routing      6 of 6 items passed, 240 s
    PASS  crossings    2 of 2 items passed, 326 s
    PASS  parasitics   3 of 3 items passed, 352 s
    PASS  electrical   13 of 13 items passed, 353 s
    PASS  slack        36 of 36 items passed, 353 s
    PASS  corners      11 of 11 items passed, 353 s
    PASS  macros       7 of 7 items passed, 363 s
    PASS  power        3 of 3 items passed, 1006 s
    PASS  ir           2 of 2 items passed, 1241 s
    PASS  exceptions   3 of 3 items passed, 1245 s
    PASS  clocks       10 of 10 items passed, 1246 s
    PASS  constrained  19 of 19 items passed, 1246 s
    PASS  sdc          20 of 20 items passed, 1249 s
    PASS  bench        15 of 15 items passed, 1309 s
    PASS  coverage     3 of 3 items passed, 1358 s
    PASS  rtl          6 of 6 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 1571 s
    PASS  gatesim      24 of 24 items passed, 1599 s
    PASS  mutants      2 of 2 items passed, 1847 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mie_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``make signoff-mie_version`` on ``version-route-4``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 208 s
    PASS  parasitics   3 of 3 items passed, 263 s
    PASS  electrical   13 of 13 items passed, 263 s
    PASS  slack        36 of 36 items passed, 264 s
    PASS  corners      11 of 11 items passed, 264 s
    PASS  crossings    2 of 2 items passed, 317 s
    PASS  rtl          6 of 6 items passed, 412 s
    PASS  macros       7 of 7 items passed, 428 s
    PASS  equiv        6 of 6 items passed, 477 s
    PASS  power        3 of 3 items passed, 887 s
    PASS  bench        15 of 15 items passed, 1105 s
    PASS  routing      6 of 6 items passed, 1252 s
    PASS  coverage     3 of 3 items passed, 1392 s
    PASS  ir           2 of 2 items passed, 1455 s
    PASS  drc          3 of 3 items passed, 1533 s
    PASS  gatesim      24 of 24 items passed, 1538 s
    PASS  mutants      2 of 2 items passed, 1726 s
    PASS  clocks       10 of 10 items passed, 1741 s
    PASS  exceptions   3 of 3 items passed, 1741 s
    PASS  constrained  19 of 19 items passed, 1741 s
    PASS  sdc          20 of 20 items passed, 1741 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mie_version: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``make signoff-mie_top`` on ``top-route-4``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 156 s
    PASS  electrical   13 of 13 items passed, 156 s
    PASS  slack        36 of 36 items passed, 156 s
    PASS  corners      11 of 11 items passed, 160 s
    PASS  grid         7 of 7 items passed, 167 s
    PASS  rtl          6 of 6 items passed, 241 s
    PASS  bench        16 of 16 items passed, 602 s
    PASS  crossings    4 of 4 items passed, 658 s
    PASS  macros       11 of 11 items passed, 730 s
    PASS  routing      6 of 6 items passed, 998 s
    PASS  gatesim      24 of 24 items passed, 1022 s
    PASS  exceptions   3 of 3 items passed, 1046 s
    PASS  clocks       19 of 19 items passed, 1078 s
    PASS  constrained  19 of 19 items passed, 1079 s
    PASS  power        4 of 4 items passed, 1081 s
    PASS  sdc          21 of 21 items passed, 1085 s
    PASS  coverage     3 of 3 items passed, 1087 s
    PASS  ir           2 of 2 items passed, 1385 s
    PASS  mutants      2 of 2 items passed, 1820 s
    PASS  lvs          7 of 7 items passed, 2016 s
    PASS  drc          3 of 3 items passed, 4478 s
    FAIL  levels       0 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mie_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

What was not run
----------------

Each level had one whole sign-off run on its final layout, in the default
draw of DRC windows and mutants; no other seed was drawn. The top's DRC ran
on 217 of its 1,081 windows, and took 75 minutes of the top's run.
