Room for hold buffers beside the SRAMs
======================================

The fakeram inputs need about 50 ps of hold at every corner, about five
buffers per input, and hold repair comes only after the clock tree. Runs
``slice-place-4``, ``version-place-5`` and ``top-place-6`` keep room for them
with a soft placement blockage beside each SRAM's pins, past its keep-out,
that global placement fills to 50% at most. The strip is 4.32 um wide in the
slice (264 inputs, 97 um\ :sup:`2` of buffers) and 2.16 um in the version
partition (138 inputs per SRAM, 50 um\ :sup:`2` each).

A hard blockage with a density limit failed legalization, because the tap and
end cells of the cut rows lie inside it::

    [WARNING DPL-9532] 174 of them are fixed and lie under a placement blockage,
    first PHY_EDGE_ROW_4_1_Right_3. Make the blockage -soft, or leave these cells out of it.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

With a soft blockage the slice's strip west of the SRAM came out 19% full,
against 68% in the same band just west of it, which leaves about
165 um\ :sup:`2` free for the 97 um\ :sup:`2` of hold buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS, placement (ns)
     - WNS, routed wires (ns)
     - Overflow
   * - ``slice-place-3``, no strip
     - 0.049
     - 0.033
     - 20
   * - ``slice-place-4``
     - 0.050
     - 0.024
     - 9
   * - ``version-place-4``, no strip
     - 0.052
     - 0.040
     - 96
   * - ``version-place-5``
     - 0.058
     - -0.010
     - 85

The top was placed again on the new views (``top-place-6``). Its slack moved
by up to 0.1 ns against ``top-place-5`` with no change to the top's own
floorplan, so a single top run tells little below that::

    clock          WNS (ns)     TNS (ns)    failing
    core_clk          0.040        0.000          0
    reg_clk           0.372        0.000          0
    reg_clk_out       0.690        0.000          0
    xbar_clk         -0.058       -0.381         15

All 15 failing crossbar ends are the segment from stage 2 to the north pins
(``xb_out_data[133]`` to ``[219]``), which has 402 ps for about 150 um. On
routed wires the top reads -0.047 ns on ``core_clk`` and -0.046 ns on
``xbar_clk``, with an overflow of 2.

Not run: the clock tree and hold repair that the strips are for, so whether
they hold all the buffers is not known yet.
