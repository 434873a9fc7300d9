Slice spare cells and clock tree
================================

Spare cells
-----------

``slice-place-5`` added two clusters of spare cells after global placement
(see the Floorplan document, Spare cells). Both placement checks failed on
it::

    unconnected supply pin spare_finish_0/VDD
    FAIL: 68 supply pins unconnected

Cells made after the floorplan's ``global_connect`` are on no supply net, so
``spares.tcl`` now runs ``global_connect`` once it has made them. The early
sign-off then found the spare flops unclocked (``spare_finish_14/CLK`` and
three more, "register clock pins have no clock"), because the script tied
only pins of signal type and a clock pin is of type CLOCK. Their clock pins
are now on ``core_clk``, and the builder takes them as four more sinks
(6,460). In ``slice-place-6`` the slice meets by 50 ps after placement with
the 34 spares, as it did without them.

Clock tree
----------

``slice-cts-1`` builds the tree from ``slice-place-6`` with the stock
builder, clock wires priced on M5, the SRAM's clock pin held off the tree
and hung afterwards on the leaf net of the nearest register (2.2 um away),
then setup and hold repair with the SDC read again for the built tree and a
hold margin of 10 ps. The router notes that it prices clock trunks by the
layers they will use, so the M5 wire setting may not reach the trunks. The
builder reported a latency of 278 to 296 ps, a skew of 18 ps, a largest slew
of 45 ps at a register and 14.6 mm of clock wire::

    [INFO CTS-0018]     Created 381 clock buffers.
    [INFO CTS-0102]  Path depth 6 - 7
    [INFO RSZ-0046] Found 1610 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2344 hold buffers.

.. list-table:: After repair, estimated wires
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Register clock latency, least to most (ps)
     - 268 to 302
     - 142 to 161
   * - Mean register latency (ps)
     - 278
     - 150
   * - Spread of the registers' latencies (ps)
     - 34
     - 19
   * - SRAM clock pin latency (ps)
     - 328
     - 175

The latencies are the mean of early and late arrival, with the 5% derates.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS, both corners (ns)
     - Cells
   * - ``slice-place-6``, ideal clocks
     - 0.050
     - 0.000
     - 0.003
     - 24,388
   * - ``slice-cts-1``, built tree
     - 0.042
     - 0.000
     - 0.009
     - 27,095

The SRAM's clock arrives about 50 ps after the registers' mean, because its
clock pin adds load to one leaf net. Its read path still meets. Hold repair
took 2,344 buffers (the tree and both repairs added 266 um\ :sup:`2` of
cells), and 1,091 of the nets they sit on end
on a scan input: the chain hops between neighbouring flops on different
leaves. Stitching each chain in the order of the leaves after the tree would
save most of these, and has not been tried. Not run: the trees of the
version partition and the top, routing, and the slice's views from the tree.
