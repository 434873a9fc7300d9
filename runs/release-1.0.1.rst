Release 1.0.1
=============

Release 1.0.1 is release 1.0 with a better testbench. Every mutant that
survived release 1.0's runs was either answered by a new case or kept with a
reason read from the logic, the bench's listed miss of more than two
requests with one ID is covered, and the power of the two revisions is
measured over the same traffic. The RTL, the ECO patch of the RTL, the
constraints and the layout scripts are those of release 1.0, and so is every
layout. Both revisions are built from commit ``f6d1c08`` by ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone (run ``signoff-7``), and ``make
release`` ran on that build (run ``release-2``).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Files
   * - New cases in the testbench for the surviving mutants, and the case
       ``shared_id`` with six requests in flight under one ID; the
       controller agent keeps a queue of requests per ID
     - ``tb/``, ``eco/bench.patch``
   * - ECO case ``scrubbed_rows``, whose passing and failing scrubbed reads
       reach every table row of every slice
     - ``eco/bench.patch``
   * - Rules that the new cases assert: response times of advances and of a
       full-rate hit stream, a key write in flight at a core reset, and
       ``STATUS.BUSY`` through table work after the last response
     - interface document
   * - The power window of every sign-off configuration ends at ``FIGURE
       workload_end_ns``, the end of the base traffic of the ``workload``
       run, so both revisions are measured on the same requests
     - ``signoff/*.toml``, ``tb/mie_tb_tests.svh``
   * - Mutants, runs and misses
     - verification document

How each survivor was answered is in the verification document (Mutants).
Each new case was shown to fail on its mutant: the release runs' repeat
command (``mutants/runs/N.log.cmd``) ended in BENCH PASS, and the same
command on a mutant bench rebuilt from the new testbench and the sign-off's
own mutated RTL ended in BENCH FAIL, while every run passed there with no
mutant selected.

.. list-table::
   :header-rows: 1

   * - Mutant (release 1.0 number)
     - Before (``release-1``)
     - After (rebuilt mutant bench)
   * - ``mie_top`` 5, ``mie_top-eco`` 5
     - survived
     - ``latency`` fails at ``advance_answer``: all eight advances answered
       after 4 to 6 cycles
   * - ``mie_top`` 13, ``mie_top-eco`` 13
     - survived
     - ``latency`` fails at ``stream_latency``: a hit answered after 73
       cycles (limit 40)
   * - ``mie_top`` 94, ``mie_top-eco`` 95
     - survived
     - ``core_reset`` fails at ``key_write_at_core_reset``: ``STATUS`` 0x4
       where 0x0 is expected, twice
   * - ``mie_version`` 13
     - survived
     - ``directed`` fails at ``advance_at_install``: writes of the advanced
       region tagged with the old version
   * - ``mie_version`` 10
     - survived
     - ``evict`` fails at ``retry_ticket``: a write tagged at the wrong
       version
   * - ``mie_version`` 22
     - survived
     - ``evict`` fails at ``waiting_order``: the newer miss answered first
       at offsets 19 to 23
   * - ``mie_version`` 108
     - survived
     - ``evict`` fails at ``busy_after_spill``: ``STATUS.BUSY`` 0 while the
       table port is busy
   * - ``mie_slice-eco`` 22
     - survived
     - ``directed`` fails at ``scrubbed_rows_version``: 44 of 48 reads with
       status 1
   * - ``mie_slice-eco`` 105
     - survived
     - ``directed`` fails at ``scrubbed_rows_pass`` and
       ``scrubbed_rows_version``: 44 of 48 reads with the right status

The slice's three survivors (``mie_slice`` 0, 3 and 20, ``mie_slice-eco``
0, 3 and 21) and two of the version partition's (16 and 95) stay, with the
reasons in the verification document. Mutant 3 of the slice changes no
output, and the reason that release 1.0 gave for it was wrong; mutant 13 of
the version partition was not redundant, as release 1.0 said, and a case now
catches it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``signoff-7``
     - ``make signoff SIGNOFF_ARGS=--record`` on commit ``f6d1c08`` in a
       clean clone with ``build/`` a fresh link under ``/var/cache``: every
       level of both revisions built to GDS and views, whole sign-off runs
       with ``--record``, then ``make checks`` and ``make checks-eco``
     - SIGNOFF PASS at all five configurations, every own check passed, in
       2 h 39 min on 15 cores (20:11 to 22:50, the partitions' release runs
       sharing the machine from 21:06)
   * - ``release-2``
     - ``make release`` commands on the ``signoff-7`` build: the partitions'
       release runs with 2 cores each while the tops' sign-off ran, the base
       top's with 9 cores once its sign-off had ended, the ECO top's with 14
       (00:00 to 00:43 the next day, on the same build, after a first start
       with 7 cores was stopped in its DRC at the end of a session)
     - SIGNOFF PASS at all five configurations, each record check comparing
       the run's figures with ``runs/signoff.csv``; mutants in the ECO
       top's release run 30 of 30 and 20 of 20

Setup at the slow corner (SS), hold at the fast corner (FF), with
extracted parasitics, from ``signoff-7``. Every figure here and every
figure in ``runs/signoff.csv`` other than power equals release 1.0's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``signoff-7``)
     - Setup, hold
     - Drop (VDD)
     - Mutants caught (all, control)
     - Power (TT, common window)
   * - ``mie_slice``
     - SIGNOFF PASS, 28 passed
     - +64.8 ps, +10.7 ps
     - 0.26%
     - 27 of 30, 20 of 20
     - 14.618 mW
   * - ``mie_version``
     - SIGNOFF PASS, 28 passed
     - +41.3 ps, +12.2 ps
     - 0.35%
     - 29 of 30, 19 of 20
     - 60.54 mW
   * - ``mie_top``
     - SIGNOFF PASS, 29 passed
     - +13.1 ps, +10.5 ps (shift) and +16.4 ps (func)
     - 1.62%
     - 30 of 30, 20 of 20
     - 131.50 mW
   * - ``mie_slice-eco``
     - SIGNOFF PASS, 29 passed
     - +62.9 ps, +10.7 ps
     - 0.26%
     - 27 of 30, 20 of 20
     - 14.624 mW
   * - ``mie_top-eco``
     - SIGNOFF PASS, 30 passed
     - +12.9 ps, +10.5 ps (shift) and +16.4 ps (func)
     - 1.63%
     - 30 of 30, 20 of 20
     - 131.53 mW

A whole run with ``--record`` counts one check fewer than a release run,
because its record check writes the figures instead of comparing them.

Power is measured from 0 to 29,645 ns of the ``workload`` run in both
revisions, where ``FIGURE workload_end_ns`` marks the end of the base
traffic. The ECO's cells add 0.006 mW per slice (sequential +0.004 mW,
combinational +0.002 mW) and 0.025 mW at the top. Release 1.0's ECO figures
(16.83 mW and 141.1 mW) were over the whole ECO run of 43,030 ns with its
scrubbed mix, and are not comparable.

Line and branch coverage are 100% at every level (the tops: 1,049 lines and
563 branches, 1,054 lines on the ECO RTL). The twelve runs took 22.2 s in
Verilator in the slice's bench check (29.1 s in ``release-1``).

Own checks
----------

``make checks`` and ``make checks-eco``, the last steps of ``signoff-7``,
gave the figures of release 1.0:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - slice 6,456 flops, version 4,607, top chains of 2,984, 255 and 578;
       ECO slice 6,481
   * - Clock insertion delay at SS
     - slice 207.1 to 285.9 ps, version 225.6 to 296.3 ps, top ``core_clk``
       148.3 to 467.1 ps; ECO slice 207.2 to 285.4 ps
   * - Flat timing, func
     - base +21.9 ps setup, +13.0 ps hold; ECO +21.8 ps, +13.0 ps
   * - Flat timing, shift
     - +840.6 ps setup, +13.0 ps hold in both
   * - SLVT share
     - slice 0.3%, version 1.0%, top 7.9%, ECO slice 0.3%

Summary lines
-------------

From ``build/signoff/NAME.log`` and ``build/signoff-release/NAME.log``::

    SIGNOFF PASS mie_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mie_version: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mie_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mie_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mie_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs::

    SIGNOFF PASS mie_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_version: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mie_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Not judged by the sign-off and left as in release 1.0: DRC reads 217 of
the top's 1,081 windows, and 202,620 markers (202,757 at the ECO top) of
rules that stock blocks break are not judged; ASAP7 has no LVS deck, so the
wiring is traced to the cells' pins; glitch power is left out. ``make
handoff`` was not run again on this build, since no layout changed.
