Integration notes
=================

These notes are for the GPU's chip integration. One ``mie_top`` serves one
HBM3E pseudo-channel, so the GPU places 128 copies, one beside each
pseudo-channel's memory controller. The block is a hard macro with its
own power grid on M8 and M9 and signals on M1 to M7.

Views
-----

The GPU top uses the block's LEF abstract, its Liberty models (slow, typical
and fast) and its SDC. The GDS, the gate netlist and the SPEF are for the
chip's merge, equivalence and sign-off. They are written from the routed
layout, one Liberty corner per session so that each view keeps its own
clock-to-output times, from an SDC without ``set_driving_cell`` so that
the driver of the clock port is not counted into every arc. ``make
views-mie_top`` writes them under ``build/mie_top/views``: ``mie_top.gds``,
``mie_top.lef``, ``mie_top_SS.lib``, ``mie_top_TT.lib``, ``mie_top_FF.lib``,
``mie_top.v``, ``mie_top.spef`` and ``mie_top.sdc``. The die is
220.32 x 467.64 um.

Placement and pins
------------------

The controller ports (``mc_``) are on the east edge, facing the memory
controller, with ``core_clk`` at the middle of that edge. The crossbar's return
bus enters on the south edge (``xb_in_data``) and leaves on the north edge
(``xb_out_data``) at matching positions, so that copies can stand in a column
with the bus passing through them. The AXI4-Lite ports and ``reg_clk_out`` are
on the west edge.

Clocks
------

``core_clk`` must reach the block at 1.0 GHz and ``xbar_clk`` at 1.1 GHz. The
block makes its register clock itself and forwards it on ``reg_clk_out``, so
the AXI4-Lite master must be clocked by ``reg_clk_out`` (or by a clock that is
balanced to it), since the ``axi_`` ports are timed at the pin against it. The
crossbar stages take two ``xbar_clk`` cycles. Their input and output are timed
against ``xbar_clk`` at the pins, with 480 ps outside on each side.

Bring-up
--------

#. Hold all three resets low for at least their minimum lengths (interface
   document, Clocks and resets), with ``core_clk`` and ``xbar_clk`` running, and
   release them.
#. Scrub the version table in DRAM to zeros (2^20 regions need about 11 MiB of
   table: 349,525 nodes of 32 bytes).
#. Write ``TBL_BASE_LO`` and ``TBL_BASE_HI``, then ``KEY0`` to ``KEY3``.
#. Set ``CTRL.ENABLE``. ``STATUS.ARMED`` reads 1 once the key has been captured.

A new key needs a core reset and a fresh scrub, because the table's MACs and
the root are bound to the key. After a core reset the engine refuses every
request with status REFUSED until it is armed again.

Test
----

In scan test, ``test_mode`` and ``scan_en`` are 1 and every clock runs at
100 MHz. The eight chains are listed in the interface document (Scan).
