Release 1.2
===========

Release 1.2 mends the table port stage, so that a table response with no
request outstanding is ignored, as the interface says. The table port is
in the top, so the top is laid out again by release 1.1's scripts, with one
setting added; the slices, the version partition and the ECO slice keep
their layouts. Both revisions are built from commit ``17c09de`` by ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone (run ``signoff-9``), and
the release runs of ``make release`` (run ``release-4``) and ``make
handoff`` (run ``handoff-4``) ran on that build.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Files
   * - The table port stage passes a table response to the walker, and
       opens the response data's clock gate, only while a request that has
       transferred at ``mc_tbl_`` is outstanding: one flip-flop, set on the
       transfer and cleared by the response (specification, RTL freeze)
     - ``rtl/top/mie_top_table_port.v``
   * - The testbench's directed run sends stray table responses with
       nothing outstanding (case ``table_port stray_response``), as the
       locked bench does
     - ``tb/mie_table_memory.sv``, ``tb/mie_tb_tests.svh``
   * - The top's routed repair keeps 20 ps of setup in hand
       (``MIE_ROUTED_SETUP_MARGIN``), against the goal of +13.1 ps
     - ``flow/mie_top/config.mk``, ``tools/route_post_mie_top.tcl``
   * - The flat timing check derates the SRAM cells of every partition copy
       by 10% each way, as the partitions' constraints do
     - ``checks/``, ``tests/cases/checks_flat_sram/``
   * - The interface and the integration notes: seven corrections; figures
       that rest on the SRAMs' typical-only model are marked as estimates
     - ``doc/``, ``README.rst``
   * - Records
     - ``runs/``

The mend and its test
---------------------

On the RTL of release 1.1 the directed run fails in both simulators, with
the stray-response case's writes answered FAIL and every later request
REFUSED (run ``tb-stray-1``: Verilator and the four-state simulator, the
RTL of commit ``cad5a00`` with the new bench). With the mend both pass, the
case sending 1,567 stray pulses in Verilator and 1,480 in the four-state
simulator (run ``tb-stray-2``). The three rows that the locked pending list
holds for this failure are not in the project's list, since nothing fails
under them.

Layout of the top
-----------------

The top's layout scripts are release 1.1's. The layout moved with the new
flip-flop, and the first run missed setup at the top:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed repair's end
     - Sign-off (``--only``)
   * - ``top-port-0``
     - Release 1.1's top rebuilt from commit ``cad5a00``, for comparison;
       its picture equals release 1.1's byte for byte
     - setup +8.8 ps
     - not run
   * - ``top-port-1``
     - The mended RTL, release 1.1's scripts (5 ps of setup in hand)
     - setup +5.6 ps, hold +5.1 ps
     - setup -0.3 ps at SS (``u_control.key[99]`` to ``u_slice0``'s key
       pin), hold +2.8 ps at FF; 951 hold cells, 16,984 placed cells; the
       top's own power 11.58 mW
   * - ``top-port-2``
     - 20 ps of setup in hand after routing
     - setup +21.1 ps, hold +5.1 ps
     - setup +18.7 ps, hold +2.7 ps; 951 hold cells, 16,987 placed cells;
       11.58 mW
   * - ``top-port-3``
     - 20 ps of setup in hand also after the tree and at global route
     - setup +25.3 ps, hold +5.2 ps
     - not run; 805 hold cells, 17,176 placed cells

The key registers sit behind their capture clock gate and a two-level
branch, and their paths into the slices' key pins are four cells long; the
routed repair's quick extraction read them about 6 ps better than the
sign-off. ``top-port-2``'s setting was taken, since it met every goal with
the fewest placed cells; ``top-port-3`` was not judged further. The top of
``signoff-9`` is ``top-port-2``'s, bit for bit (final DEF, netlist and
Liberty views).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``signoff-9``
     - In a clean clone beside the locked files, with ``build/`` a fresh
       link under ``/var/cache``: first the partitions' layouts and views
       (``make views-mie_slice views-mie_version views-eco-mie_slice``,
       00:16 to 00:19, on commit ``cad5a00``, whose partition inputs equal
       ``17c09de``'s), then on ``17c09de`` ``make signoff
       SIGNOFF_ARGS=--record``, which found the partitions' stages up to
       date by the content of their inputs, built the top and the ECO top,
       ran the sign-off on all five configurations and then ``make checks``
       and ``make checks-eco``
     - SIGNOFF PASS at all five configurations and every own check passed
       in both revisions; 00:59:40 to 03:32:24
   * - ``cases-9``
     - ``make test-check-flat_sram test-check-flat_units
       test-check-flat_timing`` on the ``signoff-9`` build
     - each check failed on its bad input with the expected line
   * - ``release-4``
     - The targets of ``make release`` (``build/signoff-release/NAME.status``)
       on the ``signoff-9`` build: the partitions' release runs with 2 cores
       each while the tops' whole runs went on, then the base top's with 8
       cores once its whole run had ended, and the ECO top's with 6
     - SIGNOFF PASS at all five configurations, each record check comparing
       the run's figures with ``runs/signoff.csv``; mutants at the tops 30 of
       30 and 20 of 20; 01:41:56 to 04:51:50
   * - ``handoff-4``
     - ``make handoff`` on the ``signoff-9`` build
     - Both revisions' views under ``build/handoff``, every SDC standing
       alone; 03:31:04 to 03:32:03

The partitions were rebuilt from the committed files. Their rows in
``runs/signoff.csv``, which the ``--record`` runs wrote again, are
unchanged, and their layout pictures (``make layout-images``) equal the
committed ones byte for byte. The top's final DEF, netlist and Liberty views
are those of run ``top-port-2``, byte for byte.

Summary lines
-------------

From ``build/signoff/NAME.log`` (``signoff-9``)::

    SIGNOFF PASS mie_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mie_version: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mie_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mie_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

From ``build/signoff-release/NAME.log`` (``release-4``)::

    SIGNOFF PASS mie_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_version: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mie_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

A whole run with ``--record`` counts one check fewer than a release run,
because its record check writes the figures instead of comparing them.

The tops' goals (``signoff-9``): cell area 2,435.9 um2 (at most 2,600),
power 130.59 mW (at most 131.50) and 130.62 mW in the ECO top (at most
131.53), setup +18.7 ps at SS in both revisions (at least +13.1), hold
+2.7 ps at FF in func and +3.2 ps in shift (at least 0; +16.6 ps at SS,
+10.5 ps at TT). ``lock`` passed in every configuration, with the locked
bench files copied unchanged and none of the locked pending list's rows in
the project's. ``antenna``, ``rebuilt`` and ``faults`` had nothing to
judge, as in release 1.1. Mutants at the tops: 30 of 30 and 20 of 20 in
both revisions; one drawn mutant of the new flip-flop's logic
(``outstanding`` stuck at 0 in its hold term) was caught by the
``tamper_fill`` run. Coverage 100% of lines (1,051; 1,056 on the ECO RTL)
and branches (563). DRC ran on 217 of each top's 1,081 windows; 196,943
markers (197,079 at the ECO top) lie in 14 rules that stock blocks break
too and are not judged. The ECO top's ``frozen`` check found no change in
its 24 items against the base top.

Own checks of ``signoff-9``
---------------------------

``make checks`` and ``make checks-eco``, the last steps of ``signoff-9``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - slice 6,456 flops, version 4,607, top chains of 2,985, 255 and 578;
       ECO slice 6,481
   * - Reset from X
     - all nine control outputs known through 200 cycles, in both revisions
   * - Clock insertion delay at SS
     - slice 207.1 to 285.9 ps, version 225.6 to 296.3 ps, top ``core_clk``
       170.9 to 498.1 ps (cap 550), ``reg_clk`` 493.1 to 529.9 ps (cap 690),
       ``xbar_clk`` 281.0 to 306.0 ps (cap 400); ECO slice 207.2 to 285.4 ps
   * - SLVT share
     - slice 0.3%, version 1.0%, top 2.0%, ECO slice 0.3%
   * - Utilization, channels
     - slice 54.4%, version 51.7%; channels 7.02 to 11.34 um (at most 12)
   * - Flat timing, func (SRAM cells derated 10% each way)
     - base +20.6 ps setup at SS, +2.7 ps hold at FF; ECO the same
   * - Flat timing, shift
     - base +829.2 ps setup at SS, +9.2 ps hold at FF; ECO the same

The flat timing check now gives the SRAM cells inside every partition copy
the partitions' derate of 10% each way, read from their constraints; each
session prints the cells it derated (4 of ``fakeram7_64x256``, 6 of
``fakeram_256x128``). No miss was found, so ``signoff/pending`` gains no
row for it. The worst flat setup path is the crossbar's input
``xb_in_data[144]`` into its first stage (+20.6 ps), then the key
registers into the first round unit of slices 3 and 2 (+21.8 ps, +23.1
ps); the worst hold path is ``mc_req_valid`` into the intake's head at FF
(+2.7 ps). None of the worst ten paths of any group at SS in func runs
through an SRAM. A first trial of the changed check on ``top-port-1``'s
layout, with the partitions' parasitics from their flow in place of their
sign-off runs' (run ``flat-probe-1``), read +3.2 ps of setup at SS on a key
path into a slice's ring and +2.8 ps of hold at FF. All flat figures are
estimates, as the README says (Targets and results).

``make census`` on the ``signoff-9`` build: the top has 951 hold repair
cells (bound 1,200) and 16,987 placed cells as sign-off counts them (bound
18,000), and both bounds pass.

Before and after
----------------

Release 1.1's top (``signoff-8``) against release 1.2's (``signoff-9``).
The cells by bus and by port are counted over every row of ``make census``
that names the bus or the port, on ``signoff-9``'s build and on
``top-port-0``'s (release 1.1's top rebuilt); slew and load buffers count
with setup repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``signoff-8``)
     - Release 1.2 (``signoff-9``)
   * - Placed cells, as sign-off counts
     - 17,271
     - 16,987
   * - Setup, slew and load repair cells
     - 5,454
     - 4,986
   * - of them on the deal, crossbar, key, lookup and merge buses
     - 1,610, 1,492, 814, 585, 475
     - 1,491, 1,369, 726, 562, 450
   * - Port buffers
     - 1,531
     - 1,551
   * - Hold repair cells
     - 883
     - 951
   * - of them on the controller, table and register ports
     - 394, 318, 141
     - 370, 256, 125
   * - Clock tree cells
     - 276
     - 234
   * - Cell area
     - 2,444.48 um2
     - 2,435.9 um2
   * - Power, base revision (the top's own cells)
     - 130.85 mW (11.83 mW)
     - 130.59 mW (11.58 mW)
   * - Power, ECO revision
     - 130.87 mW
     - 130.62 mW
   * - Setup slack at SS, func: ``core_clk``, ``xbar_clk``, ``reg_clk``,
       ``reg_clk_out``
     - +27.1, +14.9, +204.4, +647.4 ps
     - +18.7, +20.6, +118.7, +591.1 ps
   * - Setup slack at SS, shift
     - +863.8 ps
     - +829.2 ps
   * - Hold slack at FF, func: ``core_clk``, ``xbar_clk``, ``reg_clk``,
       ``reg_clk_out``
     - +2.4, +11.5, +19.3, +38.4 ps
     - +2.7, +12.7, +10.5, +38.3 ps
   * - Hold slack at FF, shift: ``core_clk``, ``xbar_clk``
     - +2.4, +11.5 ps
     - +3.2, +12.7 ps
   * - Hold slack at SS, both modes
     - +21.8 ps
     - +16.6 ps
   * - ECO top: setup at SS, hold at FF
     - +14.9 ps; +2.4 ps
     - +18.7 ps; +2.7 ps (func), +3.2 ps (shift)
   * - Port skew at SS (at most 50 ps)
     - 33.6 ps
     - 32.8 ps
   * - Flat timing, func: setup at SS, hold at FF
     - +14.9 ps, +0.4 ps (without the SRAM derate)
     - +20.6 ps, +2.7 ps
   * - Flat timing, shift: setup at SS, hold at FF
     - +863.8 ps, +3.5 ps
     - +829.2 ps, +9.2 ps
   * - ``core_clk`` insertion delay at the top, SS
     - 160.1 to 526.0 ps
     - 170.9 to 498.1 ps
   * - Largest ``mc_`` hold value in the Liberty views, FF and SS, read by
       one script on ``top-port-0``'s views for release 1.1 and on
       ``signoff-9``'s
     - 260.5 ps, 464.0 ps
     - 250.2 ps, 459.9 ps
   * - ``core_clk``'s clock tree path arcs at FF, smallest minimum to
       largest maximum, read the same way
     - 120.9 to 331.1 ps
     - 139.4 to 319.0 ps
   * - Wire length (M7)
     - 624,506 um (184,747 um)
     - 622,560 um (183,267 um)
   * - Vias
     - 274,640
     - 265,057
   * - IR drop, VDD and VSS
     - 1.62% (11.37 mV), 1.38%
     - 1.62% (11.37 mV), 1.25%
   * - SLVT share at the top
     - 5.6%
     - 2.0%

Run time
--------

On 15 cores. The partitions' layouts and views took 4 minutes (00:16 to
00:19). ``signoff-9`` took 2 h 33 min (00:59:40 to 03:32:24): the
partitions' whole runs 39 to 42 minutes with 4 cores each, while the top
and the ECO top were built (11 minutes), then the tops' whole runs side by
side, 1 h 27 min (8 cores) and 1 h 44 min (6 cores), then the own checks, 7
minutes. ``release-4`` ran the partitions' release runs from 01:41:56 to
03:02:15 with 2 cores each beside the tops' whole runs, the base top's from
03:09:52, 1 h 6 min (8 cores), and the ECO top's from 03:30:59, 1 h 21 min
(6 cores, to 04:51:50), beside the own checks, ``handoff-4`` and two CI
runs. From the first layout to the last release run: 4 h 36 min. DRC took
most of each top's run (217 of 1,081 windows).
