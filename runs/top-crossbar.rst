Crossbar paths at the top
=========================

In ``top-place-6`` the crossbar missed by up to 58 ps (15 ends, -0.381 ns in
all), every one from ``u_xbar_stage2`` to the north pins ``xb_out_data``.
The worst path, bit 190::

    u_xbar_stage2.data_out[190]$_SDFF_PP0_  (122.0, 303.5)  SDFHx1      61.26
    rebuffer2784  (121.5, 304.0)  BUFx4f                                93.01
    _09943_       (112.9, 375.3)  INVxp67                              155.92
    output1515    (76.0, 378.8)   BUFx3                                239.31
    rebuffer15679 (20.9, 378.8)   BUFx2                                293.90
    rebuffer15680 (9.0, 402.8)    BUFx2                                345.69
    rebuffer13510 (9.0, 447.4)    HB1xp67                              399.95
    rebuffer15993 (27.5, 449.0)   BUFx3                                448.40
    xb_out_data[190] (68.4, 450.3)                                     460.02
    slack (VIOLATED)                                                   -58.32

The flop stood 54 um east of its pin, and the wire, 319 um for 200 um of
distance, went west along channel 3 into the register strip and north there.
The pins were the cause. Each bus was one pin region with ordered groups of
64, and the pin placer packed every group at the M7 track pitch (0.128 um)
wherever it found room: bits 0 to 127 at 15.5 to 31.9 um, 128 to 191 at 60
to 68 um, 192 to 287 at 168 to 181 um. The fences assume one bit every
0.574 um from 15.42 to 180.66 um. Pricing the bus nets on M7 alone
(``set_net_routing``) changed this path by only 4.6 ps, so the wire layer
was not the cause.

Fixes, in order of the runs:

``top-place-7``
  Each 32-bit piece of ``xb_in_data`` and ``xb_out_data`` gets a pin region
  of the x range of its fence, and the bus nets, from each pin to the first
  cell that is not a buffer or inverter, are kept to M6 and M7. Worst
  crossbar slack after placement +75 ps, with the new RTL.

``top-place-10``
  With barred cells kept out of the last repair (see the record of the
  current RTL), the crossbar met after placement by 28 ps but missed on
  routed wires by 59 ps. Bit 245's flop stood under its pin, but its
  buffers went 20 um east into the spine and back, because the fences
  covered the whole channel and no repair buffer may stand inside a
  fence::

      u_xbar_stage2.data_out[245]$_SDFF_PP0_ (160.9, 301.9) SDFHx1_R  109.78
      rebuffer2946  (181.3, 301.9)  BUFx2                             189.33
      rebuffer2947  (184.3, 332.1)  BUFx2                             255.08
      ...
      xb_out_data[245] (160.9, 450.3)                                 461.07
      slack (VIOLATED)                                                -59.37

  The flop was also an ``SDFHx1`` in RVT at 110 ps, since the list of barred
  cells then also kept repair from resizing scan flops.

``top-place-11``
  Each fence now holds 11 rows on the side of its channel that faces its
  stage's pins (stage 1 south, stage 2 north), which its 32 flops fill to
  about a quarter, and repair may resize ``SDFH`` flops.

.. list-table:: ``xbar_clk`` at the slow corner, ideal clocks
   :header-rows: 1

   * - Run
     - WNS, placement (ns)
     - TNS, placement (ns)
     - WNS, routed wires (ns)
     - Overflow
   * - ``top-place-6`` (earlier RTL)
     - -0.058
     - -0.381
     - not run
     - 2
   * - ``top-place-7``
     - 0.075
     - 0.000
     - not run
     - not run
   * - ``top-place-8``
     - 0.086
     - 0.000
     - -0.018
     - 7
   * - ``top-place-9``
     - 0.101
     - 0.000
     - 0.028
     - 4
   * - ``top-place-10``
     - 0.028
     - 0.000
     - -0.059
     - 73
   * - ``top-place-11``
     - 0.134
     - 0.000
     - 0.081
     - 3
   * - ``top-place-12``
     - 0.065
     - 0.000
     - 0.024
     - 1

``top-place-12`` changes only the constraints of the partitions' scan
inputs, and the placement moved with it. In ``top-place-11`` the worst end from stage 2 to the north pins has 134 ps
and the worst from the south pins to stage 1 has 151 ps after placement.
``top-place-8`` and ``top-place-9`` differ from ``top-place-7`` in their
constraints only (the record of the current RTL). The crossbar paths still
run about 1.5 times their straight distance on routed wires (212 um for
150 um at bit 245 in ``top-place-10``), because the repeaters stand only in
channel 3 and the edge band, so the routed margin is about half of the
placed one. Not run: clock tree and detailed routing of the top.
