ECO revision
============

The ECO revision adds the scrubbed-read rule (specification, ECO revision)
to the frozen design. Its RTL and testbench changes are patches in
``eco/``, which make applies to copies (``build/eco/rtl``,
``build/eco/tb``). The slice's layout change is a scripted stage on the base
revision's final slice database (``make eco-mie_slice``), and the ECO top is
the base top's layout with the ECO slice merged in (``make eco-mie_top``).

The slice stage
---------------

``eco/slice_patch.py`` compares the base's final netlist with the
resynthesized patched slice and writes the patch: 25 new registers under
their synthesis names, the zero detects and the one-bit prefetch mux, and
one pin of the finish compare, which now takes ``~expected_read |
expected_scrub``. Where the base already has a net of the same function, the
patch reuses it, so the sector's data bits and the slot decode are taken
from the existing registers. A random simulation of the patched base
against the ECO netlist checks every register's next state before any
layout work.

``eco/slice_eco.tcl`` places each new cell where its connections pull it,
uses six spare cells (two spare flops become registers), puts each new
flop on the clock leaf and ``scan_en`` net of a register of the same clock
gate and into the scan chain beside it, clears fill only around the new
cells, routes the 603 touched nets again and refills.

.. list-table:: ECO slice, run ``signoff-5``
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (sign-off's frozen check)
     - 142
   * - Cells moved
     - 0
   * - Cells added plus moved (goal at most 300)
     - 142
   * - Router markers after the stage
     - 0
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +62.9 ps, +10.7 ps (base +64.8 ps, +10.7 ps)
   * - Static drop
     - 0.26%
   * - Mutants caught
     - 26 of 30, 19 of 20 in control logic
   * - Verdict
     - SIGNOFF PASS

.. image:: ../doc/images/mie_slice_eco_changes.png
   :width: 600

The picture (``make layout-image-eco`` on the ``signoff-5`` build) shows in
red the 142 cells of the ECO slice that the base slice does not have, over
the base's cells in grey, the SRAM at the right. The 69 cells in the middle
sit by the table and the finish compare: the 24 row flags (``zero_sector``
and ``zero_version``, two a row), ``expected_scrub`` in the finish logic,
and the gates that load and select them (the version detect among them).
The 73 at the top right form the all-zero detect of the deal register's
data and tag (``deal_zero``), beside that register. Given the base's DEF
as both inputs, the script fails, since no cell differs.

The first run of this configuration (``eco-slice-1``, outside a clean
build) failed on parasitics, with 80 nets of the new registers
unannotated, and was stopped. The script had named the new registers with plain
brackets, while the database keeps the brackets of such names escaped, so
the names read back from DEF did not match the extracted parasitics. The
script now escapes them (``register_name``). The ECO's final netlist of
``signoff-5`` is proved equal to the patched RTL by ``make
eqcheck-final-eco-mie_slice`` (exit 0, excerpt in
``tools/logs/eco-eqcheck.txt``), and sign-off's equiv and rtl checks pass. After the fix, a whole run on
that build (``eco-slice-2``) passed every check but record, which asks for
a row in ``runs/signoff.csv`` that only a run with ``--record`` writes, as
``signoff-5`` then did.
On two bad netlists (the base's, and the ECO's with the compare change
undone) the same target ended without an answer, which fails it.

The top
-------

The ECO top's configuration freezes the whole top against the base top's
routed database before fill (``build/eco/mie_top/start``), because the
sign-off refuses a start that is the final layout itself, and the ECO top's
final layout is the base's unchanged. Its frozen check passed 24 of 24
items with no cell added, removed, resized or moved and no net rerouted.

In ``signoff-5`` the ECO top passed 26 checks, among them frozen, equiv,
rtl, bench, coverage, slack, ir, lvs and gatesim, and its run was stopped
before its drc, mutants, levels and goals checks: with four jobs beside the
base top's run its DRC went at about 14 of 217 windows in ten minutes.

The whole run was then made again on the ``signoff-5`` build, with eight
jobs and ``--record`` (run ``eco-top-5``): SIGNOFF PASS, 30 checks passed.
Setup +12.9 ps on ``core_clk`` (from ``u_slice3``'s result tag to the merge
unit, as in the base top), +32.8 ps on ``xbar_clk``, +260.2 ps on
``reg_clk`` at SS; hold +16.4 ps (func) and +10.5 ps (shift) at FF; drop
1.63% on VDD and 1.29% on VSS; DRC 0 judged on 217 windows; mutants 28 of
30 and 19 of 20; levels passed on the ECO slice's and the version
partition's runs of ``signoff-5``; goals passed. Its release run and those
of the other four configurations passed too (``runs/release-1.0.rst``).

The version partition is one layout in both revisions: its base run serves
both, and the ECO top's levels check reads it.

Hand-off
--------

``make handoff`` on the ``signoff-5`` build wrote 23 files for each
revision, and all twelve SDC files stand alone (``scripts/check_sdc_alone.py``).
Between the revisions only the slice's netlist, parasitics and SDC files and
the top's GDS and Liberty models differ, by their SHA-256 lists; the LEF and
every pin are the same.
