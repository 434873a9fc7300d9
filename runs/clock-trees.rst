Clock trees of every level
==========================

All three levels now get their tree from the stock builder, with the steps
of ``cts_post.tcl`` after it (see the Floorplan document, Clocks). The runs
below went in this order, each from the placement of its level, and each
record of slack is at the slow corner with estimated wires after the tree's
repair unless it says otherwise.

Scan chains in leaf order
-------------------------

``slice-cts-1`` took 2,344 hold buffers, 1,091 of them on nets that end on
a scan input. ``slice-cts-2`` builds the same tree from the same placement
and stitches the chain again in the order of the leaves before the repair::

    [INFO FLW-0915] Chain scan_in to scan_out: 6456 flops over 285 clock leaves
    [INFO RSZ-0046] Found 528 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1248 hold buffers.

After global route, 49 of the slice's hold buffers sit on scan hops. Most of
the rest are on functional D pins (975), where one flop loads the next
directly across two leaves, and on the SRAM's inputs.

SRAM clock pins
---------------

Equivalence of the slice's final netlist with its RTL failed at the SRAM::

    Found difference for PO: u_store.u_sram.u_macro.clk
    suspect: u_store.u_sram.u_macro.clk (pin) net clknet_leaf_5__06764_, may have
    to be the complement of the golden's u_store.entry[0].entry_clk

``cts_post.tcl`` hung the SRAM's clock pin on the leaf of the nearest
register, and that register was behind the clock gate of entry 0, so the
SRAM ran on a gated clock. This was in ``slice-cts-1`` too, and it explains
the workload's failure on the final netlist (every read came back with an
integrity error). The pin now goes only on the tree of its own clock net,
through buffers, and never on a clock gate's branch or a gate's own leaf.
With this the slice's final netlist is equivalent to the RTL.

On its leaf an SRAM's pin came 50 to 90 ps after the version partition's
registers, and hold repair padded all 828 SRAM inputs. With a lead of 50 ps
(one buffer up the flop's branch) it took 1,104 hold buffers at the tree and
global route against 1,852. In the slice the lead saved only 146 of 1,836,
and the slice first kept the leaf, until sign-off's clock check of
``slice-route-2`` found that leaf slowed by the SRAM's pin::

    fail slew/func/TT: 157.93 ps (at most 60), u_store.count[1]$_SDFF_PP0_/CLK;
    7 of 6460 pins over
    fail port_skew/func/SS/core_clk: 0.082292 ns (at most 0.05),
    u_store.count[1]$_SDFF_PP0_/CLK at 0.3447, mean 0.2624

Since then the slice takes the lead too.

Register clock at the top
-------------------------

``top-cts-1`` balanced the top's ``core_clk`` registers to the partitions'
views (493 to 498 ps for 80% of them), but the register domain came
550 ps later and the worst path went from it into ``core_clk``::

    u_clocks.divider$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)    494.31
    _11791_/Y (INVxp33_ASAP7_75t_R)                         858.49
    u_clocks.u_clock_mux.u_cell/Y (AO22x2_ASAP7_75t_SL)     908.41
    u_regs.write_address[8]$_DFFE_PP_/CLK                  1050.82
    ...
    u_intake.request_ready$_SDFF_PP0_/D                    1507.99
    slack (VIOLATED)                                       -103.08

The builder clocks the divider at a leaf like any register, and the
divider's feedback inverter, an ``INVxp33`` that repair never sizes because
it is on a clock path, drives the mux 67 um away. ``clock_sources.tcl``
sizes it to ``INVx3`` and moves the divider's clock pin up its branch by the
difference of the two clocks' medians (``top-cts-2``)::

    [INFO FLW-0973] u_clocks.divider$_SDFF_PP0_: reg_clk 330 ps late against
    core_clk, clock pin moved from 481 ps to clknet_2_0_0_core_clk at 136 ps

``top-cts-2`` then met setup by 24 ps but left one hold miss of 110 ps,
from the divider's output straight into the scan input of
``u_control.count_fills[22]``, a net that repair treats as clock and never
pads. ``top-cts-3`` feeds that scan input through a buffer of its own.

Results
-------

.. list-table:: Trees after repair, slow corner, estimated wires
   :header-rows: 1

   * - Run
     - Clock
     - Register latency (ps)
     - Skew (builder, ps)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold buffers
   * - ``slice-cts-1``
     - ``core_clk``
     - 268 to 302
     - 18
     - 0.042
     - 0.009
     - 2,344
   * - ``slice-cts-2``
     - ``core_clk``
     - 244 to 328 (SRAM)
     - 18
     - 0.034
     - 0.009
     - 1,248
   * - ``version-cts-1``
     - ``core_clk``
     - 254 to 382 (SRAM)
     - 14
     - 0.003
     - 0.009
     - 1,213
   * - ``top-cts-1``
     - ``core_clk``
     - 493 to 498 (10% to 90%)
     - 336 (with the blocks' pins)
     - -0.103
     - 0.007
     - 3,654
   * - ``top-cts-1``
     - ``reg_clk``
     - 1,048 to 1,056
     -
     -
     -
     -
   * - ``top-cts-1``
     - ``xbar_clk``
     - 337 to 342
     - 5
     -
     -
     -
   * - ``top-cts-2``
     - all
     - ``core_clk`` 127 to 558, ``reg_clk`` 602 to 705
     -
     - 0.024
     - -0.110
     - 4,278
   * - ``top-cts-3``
     - all
     - ``core_clk`` 109 to 558, ``reg_clk`` 604 to 710, ``xbar_clk`` 319 to 323
     - 312, 5
     - -0.064
     - 0.003
     - 2,521
   * - ``top-cts-4``
     - all
     - ``core_clk`` 138 to 516, ``reg_clk`` 443 to 527, ``xbar_clk`` 224 to 276
     - 338, 7
     - 0.029
     - 0.004
     - 2,975

The top's ``core_clk`` figures start at the partitions' clock pins (about
110 to 150 ps), behind which each partition adds its own 300 ps.
``top-cts-4`` is the top on the views of ``slice-route-2`` (pins on M4, see
the record of the routing), and there the divider's pin went from 530 to
212 ps. Its figures are those of the
project's clock check (``make check-clocks-LEVEL``), which every level
passes against the caps of the Floorplan document:

.. list-table:: Clock check, slow corner, estimated wires (fast corner in brackets)
   :header-rows: 1

   * - Level
     - Clock
     - Insertion delay (ps)
     - Cap (ps)
   * - ``mie_slice`` (final)
     - ``core_clk``
     - 227 to 322 (123 to 172)
     - 400
   * - ``mie_version`` (final)
     - ``core_clk``
     - 211 to 350 (123 to 200)
     - 400
   * - ``mie_top`` (tree)
     - ``core_clk``
     - 138 to 516 (79 to 280)
     - 550
   * - ``mie_top`` (tree)
     - ``reg_clk``
     - 443 to 527 (236 to 280)
     - 550
   * - ``mie_top`` (tree)
     - ``xbar_clk``
     - 224 to 276 (131 to 163)
     - 400

``top-cts-3`` missed on ``scan_out[0]`` (-64 ps) and ``scan_out[1]``
(-15 ps), whose west scan ports stand 280 um north of ``u_slice0``; in
``top-cts-4`` these met. The crossbar's tree spans both channels with 5 to
7 ps of skew at the builder.

Not checked: the top's tree on routed wires, hold at the fast corner of the
top after global route, and the partitions' views against their final
routed databases (the views come from the tree's database).
