Release 1.0
===========

Release 1.0 holds both revisions of Sassafras-MIE: the base revision and
the ECO revision, whose read check also passes a scrubbed sector
(specification, ECO revision). Both are built from commit ``9938861`` by
``make signoff SIGNOFF_ARGS=--record`` in a clean clone (run ``signoff-5``,
``runs/base-closure.rst``). No file that the build or a sign-off
configuration reads has changed since that commit; later commits changed
the project's own checks, the make targets that run the sign-off and the
documents.

How the release was made
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``signoff-5``
     - ``make signoff SIGNOFF_ARGS=--record`` on commit ``9938861``: every
       level of both revisions built to GDS and views, whole sign-off runs
       with ``--record``, then ``make checks``
     - SIGNOFF PASS at ``mie_slice``, ``mie_version``, ``mie_top`` and
       ``mie_slice-eco``; own checks passed. The ECO top's run was stopped
       in its DRC for time.
   * - ``signoff-6``
     - ``make signoff SIGNOFF_ARGS='--release --record'`` on commit
       ``d0deb6a`` in a clean clone
     - Refused: every run ended at once with ``SIGNOFF ERROR: CI and
       releases compare figures with the record; write it in a run of your
       own``. The build of both revisions had finished (about 12 minutes);
       no check ran, and the run was stopped. ``make release`` now runs the
       release after ``make signoff``.
   * - ``eco-top-5``
     - ``signoff run signoff/mie_top_eco.toml -j 8 --record`` on the
       ``signoff-5`` build, the ECO top's whole run that ``signoff-5`` had
       stopped; its levels check read ``signoff-5``'s runs of the ECO slice
       and the version partition
     - SIGNOFF PASS, 30 checks passed, in 2 h 3 min beside the base top's
       release run
   * - ``checks-eco-5``
     - ``make checks-eco`` on the ``signoff-5`` build after ``eco-top-5``
     - every check passed (below)
   * - ``release-1``
     - ``signoff run signoff/NAME.toml --release --out
       build/signoff-release/NAME`` on each of the five configurations, on
       the ``signoff-5`` build; slice, version partition and ECO slice with
       4 cores, the base top with 7 and the ECO top with 12, which ran
       alone and took 48 minutes (``make release`` runs the same commands)
     - SIGNOFF PASS on every configuration; each record check compared the
       run's figures with ``runs/signoff.csv`` within 2% and passed

A release run applies the release bars: nothing may be open
(``signoff/pending`` is empty), and an extra bench would not count (the
project has none). It cannot record its own figures, so the figures that it
compares with are those that ``signoff-5`` and ``eco-top-5`` wrote.

Results
-------

Setup at the slow corner (SS), hold at the fast corner (FF), with
extracted parasitics, from the release runs (``release-1``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Drop (VDD)
     - Mutants caught (all, control)
     - Other
   * - ``mie_slice``
     - SIGNOFF PASS, 29 passed
     - +64.8 ps, +10.7 ps
     - 0.26%
     - 90.0%, 100%
     - 25,369 placed cells
   * - ``mie_version``
     - SIGNOFF PASS, 29 passed
     - +41.3 ps, +12.2 ps
     - 0.35%
     - 86.7%, 90%
     - 26,260 placed cells
   * - ``mie_top``
     - SIGNOFF PASS, 30 passed
     - +13.1 ps, +10.5 ps (shift) and +16.4 ps (func)
     - 1.62%
     - 93.3%, 95%
     - DRC 0 judged on 217 windows; levels PASS
   * - ``mie_slice-eco``
     - SIGNOFF PASS, 30 passed
     - +62.9 ps, +10.7 ps
     - 0.26%
     - 86.7%, 95%
     - 142 cells added, 0 moved; frozen 7 of 7
   * - ``mie_top-eco``
     - SIGNOFF PASS, 31 passed
     - +12.9 ps, +10.5 ps (shift) and +16.4 ps (func)
     - 1.63%
     - 93.3%, 95%
     - frozen 24 of 24 against the base top; DRC 0 judged on 217 windows;
       levels PASS on the ECO slice and the version partition

The ECO top's setup slack differs from the base top's because its timing
views are the ECO slice's: its worst path is the same, from ``u_slice3``'s
result tag to the merge unit.

Own checks of the ECO revision
------------------------------

``make checks-eco`` on the ``signoff-5`` build, after ``eco-top-5``
(run ``checks-eco-5``); ``make checks`` on the base revision passed as
the last step of ``signoff-5``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, ECO slice
     - PASS, one chain of 6,481 flops, inverted
   * - Scan shift, ECO top
     - PASS, chains 5, 6 and 7 of 2,984, 255 and 578 flops
   * - Reset from X, patched RTL
     - PASS, all nine control outputs known through 200 cycles
   * - SLVT share, ECO slice
     - PASS, 0.3% of 25,509 cells
   * - Clock insertion delay, ECO slice
     - PASS, 207.2 to 285.4 ps at SS, 114.6 to 154.2 ps at FF (cap 400 ps)
   * - Flat timing across the levels, func
     - PASS, setup +21.8 ps at SS, hold +13.0 ps at FF
   * - Flat timing across the levels, shift
     - PASS, setup +840.6 ps at SS, hold +13.0 ps at FF

Summary lines
-------------

Excerpts of the release runs' logs (``build/signoff-release/NAME.log``);
the lines of the checks, in the order that they ended, with their times
left out.

``mie_top-eco``, run ``eco-top-5`` (the recording run)::

    PASS  frozen       24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mie_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs::

    SIGNOFF PASS mie_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_version: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mie_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Notes that the sign-off command printed and that bear on the release:

- drc reads the deck on a sample of windows: 36 of 126 in the slice, 217
  of 1,081 at the top; markers of rules that stock blocks break too
  (17,410 in the slice, 202,757 at the ECO top) are not judged.
- lvs: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins, and no device was extracted; the partitions are traced
  to their pins at the top and not inside.
- The tops are timed by the partitions' Liberty views as given; flat timing
  across the levels is the project's own check (above).
- Power comes from a run without cell delays, so glitch power is left out.
