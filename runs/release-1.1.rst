Release 1.1
===========

Release 1.1 is the top laid out again by the scripts of ``runs/top-hold.rst``,
which take its repair cells out at their causes, with the slices and the
version partition at release 1.0.1's layouts. The RTL, the ECO patch of the
RTL, the constraints that the sign-off reads, the block's and the
partitions' pins and the partitions' layout scripts are release 1.0.1's.
Both revisions are built from commit ``4e2ccf3`` by ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone (run ``signoff-8``), and ``make
release`` (run ``release-3``) and ``make handoff`` (run ``handoff-3``) ran
on that build.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Files
   * - The top's layout scripts: one delay cell on the stem of each data
       input of the controller, table and register ports, the table port's
       response registers on an early branch of the tree, hold left to the
       routed repair (setup pass, the SDC read again on extracted wires,
       hold pass with the kit's delay cells, 5 ps of hold in hand), power
       recovery after the global route's repair, an inverter held in a port
       buffer's place
     - ``flow/mie_top/``, ``tools/route_post_mie_top.tcl``,
       ``tools/flow.mk``
   * - The tops' power goal bounds power at release 1.0.1's figure of each
       revision (131.50 and 131.53 mW) over the same window; the aim of
       130.0 mW is listed in ``signoff/pending`` under ``top_power_aim``
     - ``signoff/mie_top.toml``, ``signoff/mie_top_eco.toml``,
       ``signoff/pending``
   * - The flat timing check runs in OpenSTA under the SDC that the top's
       sign-off timed each mode and corner with (see Own checks below)
     - ``checks/checks.mk``, ``checks/flat_timing.tcl``,
       ``tests/cases/checks_flat_units/``
   * - Records and documents
     - ``runs/``, ``README.rst``, Checks document, integration notes,
       specification (Measured size)

Own checks before the clean run
-------------------------------

``make checks`` and ``make checks-eco`` ran first on the build of run
``top-hold-27`` (the same top as ``signoff-8``, with release 1.0.1's
partitions; run ``checks-top-hold-27``). Scan shift, reset from X, SLVT
share, utilization, channels and clock insertion delay passed in both
revisions. Flat timing failed in both:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -6.2 ps (5 ``xb_out_data`` outputs)
     - -20.4 ps (327 ``mc_req_*`` inputs)
   * - func, FF
     - +164.9 ps
     - -18.9 ps (587 ``mc_req_*`` inputs)
   * - shift, SS
     - +863.8 ps
     - -22.3 ps
   * - shift, FF
     - +935.2 ps
     - -18.6 ps

Every failing path started or ended at a port of the block. Two causes were
read from the paths, each on the top alone and flat:

* The flat check ran in the router's timer, and the sign-off in OpenSTA.
  With the top's netlist, parasitics and SDC alone, the router's timer read
  the output budget of ``xb_out_data[56]`` at SS as -6.17 ps and OpenSTA
  +27.88 ps, as the sign-off did (``output_setup/func/SS``). The router
  took the reference pin's early latency with reconvergence credit (274.1
  ps and 20.6 ps) where OpenSTA takes its late latency (328.7 ps).
* Flat, the mode's SDC picked its reference pins again over every register
  of the block, the partitions' 30,431 flops among them, where the
  sign-off picks them over the top's own registers, the partitions being
  macros there. At FF the ``core_clk`` reference moved from
  ``u_intake.answer_ticket[2]`` (255.6 ps) to a flop in ``u_slice1`` (231.9
  ps). ``mc_req_data[211]`` has +4.9 ps of hold against the first and
  -18.8 ps against the second. In OpenSTA, against the pins picked flat,
  570 inputs miss at FF (up to 18.8 ps) and 327 at SS in func, and 5 in
  shift (``mc_tbl_req_ready`` and its like, up to 21.4 ps at SS).

The port budgets are the sign-off's, and the hand-off's SDC names the
sign-off's kind of reference pin, so the check now times the block flat in
OpenSTA under the SDC that the top's sign-off run timed each mode and corner
with (its effective SDC, read in ns as written). It no longer reads the
parasitics again after the SDC: that SDC asks for no arrival, and in a
trial, reading them again after it gave -142.6 ps on paths inside the
version partition at SS where the sign-off's timing of that partition has
+41.3 ps. A case feeds it that SDC with its periods in ps and sees it fail.
With the change, on the ``top-hold-27`` build (run ``checks-top-hold-27b``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base: setup, hold
     - ECO: setup, hold
   * - func, SS
     - +14.9 ps, +16.3 ps
     - +14.9 ps, +16.3 ps
   * - func, FF
     - +176.2 ps, +0.4 ps
     - +176.2 ps, +0.4 ps
   * - shift, SS
     - +863.8 ps, +26.6 ps
     - +863.8 ps, +26.6 ps
   * - shift, FF
     - +935.3 ps, +3.5 ps
     - +935.3 ps, +3.5 ps

The worst flat hold, +0.4 ps at FF, is at the partitions' pins:
``u_version/u_walker.node[70]`` to ``u_table_port.mc_tbl_req_data[70]``,
where the sign-off read +2.4 ps on the version partition's Liberty view.
The same check on release 1.0.1's build gives +23.2 ps of setup and +13.0
ps of hold in func (+21.9 ps and +13.0 ps with the old check). No layout
script changed for it, and no miss was left to fix.

Against the pins picked over every register, the 570 inputs above stay
under hold; this is listed as open in the README, and the integration notes
tell the chip to take the reference pins from the hand-off's SDC.

The clock-path slew at each corner and mode has no own check: no SDC of
the project sets a clock-path slew limit. The sign-off's clocks check reads
the clock-pin slew at TT (29.2 ps at most, limit 60 ps, in
``top-hold-27``), and its electrical check reads every pin's slew against
the Liberty and SDC limits at every corner and mode.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``signoff-8``
     - In a clean clone beside the locked files, with ``build/`` a fresh
       link under ``/var/cache``: first the partitions' layouts and views
       (``make views-mie_slice views-mie_version views-eco-mie_slice``,
       12:06 to 12:09, on commit ``931bb53``, whose partition inputs equal
       ``4e2ccf3``'s), then on ``4e2ccf3`` ``make signoff
       SIGNOFF_ARGS=--record``, which found the partitions' stages up to
       date by the content of their inputs, built the top and the ECO top,
       ran the sign-off on all five configurations and then ``make checks``
       and ``make checks-eco``
     - SIGNOFF PASS at all five configurations and every own check passed
       in both revisions; 12:56:00 to 15:47:44
   * - ``release-3``
     - The targets of ``make release`` (``build/signoff-release/NAME.status``)
       on the ``signoff-8`` build: the partitions' release runs with 2 cores
       each while the tops' whole runs went on, then the tops' with 8 and 6
     - SIGNOFF PASS at all five configurations, each record check comparing
       the run's figures with ``runs/signoff.csv``; mutants at the tops 30 of
       30 and 20 of 20; 13:48:39 to 17:09:29
   * - ``handoff-3``
     - ``make handoff`` on the ``signoff-8`` build
     - Both revisions' views under ``build/handoff``, every SDC standing
       alone; 15:50:54 to 15:52:05

The partitions were rebuilt from the committed files. Their views (GDS,
LEF, Liberty, netlist, SPEF, SDC) and final DEFs are bit for bit those of
release 1.0.1's build (``signoff-7``), the ECO slice's too, and every figure
in their sign-off reports equals release 1.0.1's: 88 of 89 for the slice
and for the version partition and 94 of 95 for the ECO slice, the one
exception being the run time of the RTL simulation (slice 27.9 s against
22.2 s, version 28.4 s against 20.2 s, ECO slice 26.1 s against 29.0 s, on
a shared machine). The ``--record`` run rewrote ``runs/signoff.csv`` and
left the partitions' rows as they were. The top's views
and final DEF are bit for bit those of run ``top-hold-27``.

Summary lines
-------------

From ``build/signoff/NAME.log`` (``signoff-8``)::

    SIGNOFF PASS mie_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mie_version: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mie_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mie_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

From ``build/signoff-release/NAME.log`` (``release-3``)::

    SIGNOFF PASS mie_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_version: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mie_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

A whole run with ``--record`` counts one check fewer than a release run,
because its record check writes the figures instead of comparing them.

The tops' goals (``signoff-8``): cell area 2,444.48 um2 (at most 2,600),
power 130.85 mW (at most 131.50) and 130.87 mW in the ECO top (at most
131.53), setup +14.9 ps at SS (at least +13.1), hold +2.4 ps at FF in both
modes (at least 0; +21.8 ps at SS, +11.7 ps at TT). ``lock`` passed in every
configuration. ``antenna``, ``rebuilt`` and ``faults`` had nothing to judge,
as in release 1.0.1. Every figure of the tops' reports equals that of
``top-hold-27``'s whole runs (99 of 100 in the base top, 104 of 105 in the
ECO top), the RTL simulation's run time aside. DRC ran on 217 of each top's
1,081 windows; 199,703 markers (199,837 at the ECO top) lie in 14 rules that
stock blocks break too and are not judged (release 1.0.1: 202,620 and
202,757). The ECO top's ``frozen`` check found no change in its 24 items
against the base top.

Own checks of ``signoff-8``
---------------------------

``make checks`` and ``make checks-eco``, the last steps of ``signoff-8``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - slice 6,456 flops, version 4,607, top chains of 2,984, 255 and 578;
       ECO slice 6,481
   * - Reset from X
     - all nine control outputs known through 200 cycles, in both revisions
   * - Clock insertion delay at SS
     - slice 207.1 to 285.9 ps, version 225.6 to 296.3 ps, top ``core_clk``
       160.1 to 526.0 ps (cap 550), ``reg_clk`` 483.4 to 522.6 ps (cap 690),
       ``xbar_clk`` 285.8 to 323.2 ps (cap 400); ECO slice 207.2 to 285.4 ps
   * - SLVT share
     - slice 0.3%, version 1.0%, top 5.6%, ECO slice 0.3%
   * - Utilization, channels
     - slice 54.4%, version 51.7%; channels 7.02 to 11.34 um (at most 12)
   * - Flat timing, func
     - base +14.9 ps setup at SS, +0.4 ps hold at FF; ECO the same
   * - Flat timing, shift
     - base +863.8 ps setup at SS, +3.5 ps hold at FF; ECO the same

``make census`` on the ``signoff-8`` build: the top has 883 hold repair
cells (bound 1,200) and 17,271 placed cells as sign-off counts them (bound
18,000), and both bounds pass.

Before and after
----------------

Release 1.0.1's top (``signoff-7``) against release 1.1's (``signoff-8``),
both revisions; cells by ``make census`` on the ``signoff-8`` build, which
groups the slew and load buffers with setup repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (``signoff-7``)
     - Release 1.1 (``signoff-8``)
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
   * - Power, base revision (the top's own cells)
     - 131.50 mW (12.49 mW)
     - 130.85 mW (11.83 mW)
   * - Power, ECO revision
     - 131.53 mW
     - 130.87 mW
   * - Setup slack at SS, func: ``core_clk``, ``xbar_clk``, ``reg_clk``,
       ``reg_clk_out``
     - +13.1, +32.8, +260.2, +653.8 ps
     - +27.1, +14.9, +204.4, +647.4 ps
   * - Setup slack at SS, shift
     - +840.6 ps
     - +863.8 ps
   * - Hold slack at FF, func: ``core_clk``, ``xbar_clk``, ``reg_clk``,
       ``reg_clk_out``
     - +16.4, +19.7, +19.9, +38.2 ps
     - +2.4, +11.5, +19.3, +38.4 ps
   * - Hold slack at FF, shift: ``core_clk``, ``xbar_clk``
     - +10.5, +19.7 ps
     - +2.4, +11.5 ps
   * - Hold slack at SS, both modes
     - +39.9 ps
     - +21.8 ps
   * - ECO top: setup at SS, hold at FF (both modes)
     - +12.9 ps; +16.4 ps (func), +10.5 ps (shift)
     - +14.9 ps; +2.4 ps
   * - Port skew at SS (at most 50 ps)
     - 26.3 ps
     - 33.6 ps
   * - Flat timing, func: setup at SS, hold at FF (the check of release 1.1)
     - +23.2 ps, +13.0 ps
     - +14.9 ps, +0.4 ps
   * - Flat timing, shift: setup at SS, hold at FF
     - +840.6 ps, +13.0 ps
     - +863.8 ps, +3.5 ps
   * - ``core_clk`` insertion delay at the top, SS
     - 148.3 to 467.1 ps
     - 160.1 to 526.0 ps
   * - Wire length (M7)
     - 633,623 um (182,872 um)
     - 624,506 um (184,747 um)
   * - Vias
     - 301,456
     - 274,640
   * - IR drop, VDD and VSS
     - 1.62% (11.37 mV), 1.29%
     - 1.62% (11.37 mV), 1.38%
   * - SLVT share at the top
     - 7.9%
     - 5.6%

Run time
--------

On 15 cores. The partitions' layouts and views took 3 minutes (12:06:32 to
12:09:29). ``signoff-8`` took 2 h 52 min (12:56:00 to 15:47:44): the
partitions' whole runs 45 to 48 minutes with 4 cores each, while the top
and the ECO top were built, then the tops' whole runs side by side, 1 h 39
min (8 cores) and 1 h 55 min (6 cores), then the own checks, 8 minutes.
``release-3`` ran the partitions' release runs from 13:48:39 to 15:19:39
with 2 cores each beside the tops' whole runs, and the tops' from 15:39:36,
1 h 15 min (8 cores) and 1 h 30 min (6 cores, to 17:09:29), beside the own
checks, ``handoff-3`` (1 minute) and a CI run. From the first layout to the
last release run: 5 h 3 min. DRC took most of each top's run (217 of 1,081
windows).
