Closure of the base revision
============================

The base revision was closed by ``make signoff SIGNOFF_ARGS=--record`` in a
clean clone, with ``build/`` a fresh link to a cache folder. The command
builds every level from the committed files to GDS and its views, judges
the slice and the version partition while the top is built, judges the top
after both on the same GDS files, and then runs the project's own checks.
Five such runs were made, the last of both revisions.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``base-signoff-1``
     - ``0e5a3d1``
     - Slice and version partition SIGNOFF PASS. The top's run was stopped
       once the cause of its added cells was found (``runs/top-added-cells.rst``).
   * - ``base-signoff-2``
     - ``def61a4``
     - The design check failed at every level: the bench had a thirteenth
       run (``scrubbed``), and the limits allow twelve. The case moved into
       the ``basic`` run. The top's other checks passed until the run was
       stopped in its DRC.
   * - ``base-signoff-3``
     - ``744617b``
     - Slice and version partition SIGNOFF PASS. The top failed ir only, at
       2.18% on VDD against 2%, and the run was stopped in its DRC.
   * - ``signoff-4``
     - ``cf91405``
     - Stopped after ten minutes: with three jobs, the three partition runs
       held every job of make and the top's flow would have waited behind
       them. ``make signoff`` now runs four jobs.
   * - ``signoff-5``
     - ``9938861``
     - SIGNOFF PASS at ``mie_slice``, ``mie_version`` and ``mie_top``, own
       checks passed. Of the ECO revision, the slice passed, and the top's
       run was stopped before its DRC (``runs/eco-revision.rst``).

The top's drop was 1.29% in ``top-route-4``, but that run had counted the
partitions with what their Liberty states, which is nothing, because their
own runs had judged other GDS files. From ``base-signoff-3`` on, the
partitions' runs sit beside the top's on the same GDS, and the top's
analysis counts each slice with its 14.6 mW and the version partition with
its 60.5 mW::

    fail drop/VDD: 2.1826 % (at most 2), 15.3 mV at u_version (96.768, 233.624)

The analysis draws a partition's current at its pins along its middle, so
the version partition loads the top's grid along one line, and the current
spreads to the bumps over the M8 and M9 straps (0.401 ohm per square in the
sign-off's model, 1.6 um wide). M8 is limited to 2 um of width, so the
straps of both layers moved from every 10.8 um to every 5.4 um. They carry
only power at the top, so no signal lost a track. Run ``top-ir-1`` (the
top from the same netlist and views, with sign-off's power and ir checks)
then read 1.62% (11.4 mV) on VDD and 1.29% on VSS, with setup +13.1 ps and
hold +10.5 ps.

Reproducible GDS
----------------

The GDS writer stamps the library and every structure with the time of
writing, so two builds of one layout gave files that differed in 1,224
bytes, and the top's levels check, which compares the GDS that each
partition's sign-off judged with the one the top reads, failed on a
rebuild. The final stage now sets every stamp to one fixed date
(``scripts/gds_stamps.py``). The slice's final stage run twice on two copies
of one build (``slice-gds-repro``) wrote the same file, SHA-256
``b609456e01a80030...``, and the clean builds of ``base-signoff-1`` to
``signoff-5`` wrote that same file again. The script refuses a stream
cut short (``make test-check-gds_stamps``).

Outline goals
-------------

The locked limits gained a goal on ``die_area_um2`` at every level. Sign-off
measured 11,477 um2 for the slice (goal 11,250 to 11,600), 24,401 um2 for
the version partition (23,900 to 24,650) and 103,030 um2 for the top (at
most 104,000), and the goals check passes at every level.

Sign-off summary lines
----------------------

The last lines of each level's run in ``signoff-5`` (``build/signoff/LEVEL.log``)::

    SIGNOFF PASS mie_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mie_version: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mie_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

antenna is not applicable because ASAP7 has no antenna rules, and frozen,
rebuilt and faults have nothing listed for the base revision. record wrote
the figures to ``runs/signoff.csv`` (``--record``). At the top, levels and
goals passed, and the DRC ran on 217 of the die's 1,081 windows with no
marker in a judged rule (202,620 markers in rules that stock blocks break
too).

.. list-table:: Figures of ``signoff-5`` (SS setup, FF hold, extracted parasitics, 5% OCV)
   :header-rows: 1

   * - Figure
     - ``mie_slice``
     - ``mie_version``
     - ``mie_top``
   * - Setup slack, func
     - +64.8 ps
     - +41.3 ps
     - +13.1 ps (``core_clk``), +32.8 ps (``xbar_clk``), +260.2 ps
       (``reg_clk``), +653.8 ps (``reg_clk_out``)
   * - Hold slack
     - +10.7 ps
     - +12.2 ps
     - +10.5 ps (shift), +16.4 ps (func)
   * - Setup slack, shift
     - +4,294.8 ps
     - +4,271.3 ps
     - +840.6 ps
   * - Static drop
     - 0.26%
     - 0.35%
     - 1.62% (VDD), 1.29% (VSS)
   * - Utilization, routed
     - 56.9%
     - 52.2%
     - 72.3%
   * - Mutants caught
     - 27 of 30, 20 of 20 in control
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Port skew
     - 14.7 ps
     - 9.9 ps
     - 26.3 ps


Own checks
----------

``make checks``, the last step of ``signoff-5``, passed every item (41
PASS lines, no FAIL):

- scan shift: the slice's chain of 6,456 flops, the version partition's of
  4,607, and the top's chains of 2,984, 255 and 578 flops;
- reset from X: all nine control outputs known;
- SLVT share: 0.3%, 1.0% and 7.9%;
- utilization of the synthesized netlists: 54.4% and 51.7%;
- channels: 7.02, 11.34, 9.99 and 7.02 um;
- clock insertion delay on the extracted parasitics, nominal, slow corner:
  slice 207.1 to 285.9 ps, version 225.6 to 296.3 ps (cap 400), top
  ``core_clk`` 148.3 to 467.1 ps (cap 550), ``reg_clk`` 495.6 to 535.0 ps
  (cap 690), ``xbar_clk`` 272.2 to 296.3 ps (cap 400);
- flat timing: func setup +21.9 ps at SS and hold +13.0 ps at FF, shift
  +840.6 ps and +13.0 ps.

``make test-checks`` on the same build, after the run at commit
``9b8dd07``, saw every one of its twelve cases rejected, as it must.

Not run or open
---------------

- The ECO top's whole run and the own checks of the ECO revision (``make
  checks-eco``), which was added after ``signoff-5``, were left out of the
  run; both were run later on its build and passed (runs ``eco-top-5`` and
  ``checks-eco-5``, ``runs/release-1.0.rst``).
- ``make handoff`` was run on the ``signoff-5`` build after the run, not as
  part of it: 23 files per revision, every SDC standing alone.
