First synthesis and the ring size
=================================

The ring size N is set from the first synthesis of every level. We
synthesized the RTL as it stood at commit ``7075bf0`` (``make synth-LEVEL``,
SS corner, RVT and LVT cells, four threads), and the slice also at N = 4 and
N = 8 with ``SYNTH_PARAMS_mie_slice=ROUND_UNITS=N``. SRAMs are not counted.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - N
     - Slice (flops)
     - Four slices + version (23,416) + top (9,770)
   * - 4
     - 17,907 (5,286)
     - 104,814
   * - 6
     - 22,463 (6,456)
     - 123,038
   * - 8
     - 26,707 (7,630)
     - 140,014

Placement adds taps, repair buffers and, later, the clock trees and hold
buffers. After placement at N = 6 the levels held 24,288, 25,565 and 22,498
cells (runs ``slice-place-3``, ``version-place-3``, ``top-place-3``), about
145,000 for the whole block, of which about 10,000 are the top's repair
buffers on its long buses.

We build N = 6. The rule of bringing the placed total nearest 117,000 would
pick N = 4, at an estimated 125,000 placed cells, but N = 4 completes only
two sectors every three cycles (667 per 1,000), against the specified goal
of 990 per 1,000 cycles on version hits. N = 6 is the smallest size that meets
that goal, and the testbench's workload run measured 1,000 sectors per 1,000
cycles at it.

The total is above the requirement's figure of about 117,000 cells for three
reasons, each larger than planned:

- Each slice keeps a table row for every credit (12 rows of 191 bits) and a
  write buffer for six sectors (1,560 flops), where the plan parked missed
  sectors in the SRAM. The slice came out at 6,456 flops.
- The version partition holds its pseudo-LRU bits and a valid bit for every
  set in flops (2,048 flops) with their 512-way read multiplexers.
- The top's buses run up to 450 um, and placement repair buffered them.

The deviation is listed as open in the sign-off's pending list.
