Slice
=====

A slice computes the keyed-Ascon MAC of the sectors that the top deals to it.
For each sector it waits for the version of the sector's region on the answer
bus, runs the 24 rounds of the MAC in a ring of round units, checks the tag of
a read, and returns the result to the top. The block has four
slices. Their ports are given in Partition ports (sections Deal port, Answer
port, Result port, and Key and configuration).

The ring has ``ROUND_UNITS`` round units, 6 in the built design. The RTL also
builds at 4 and 8, the other sizes at which round 24 ends at the last unit.

.. list-table:: Slice modules
   :header-rows: 1

   * - Module
     - Contents
   * - ``mie_slice``
     - Deal and answer port registers, the submodules
   * - ``mie_slice_table``
     - Sector table (one row per credit), answer matching, head offer, waiting results
   * - ``mie_slice_store``
     - In-flight SRAM, deal write buffer, port arbitration
   * - ``mie_slice_ring``
     - Head multiplexer, absorption, round constants, slot metadata
   * - ``mie_slice_round_unit``
     - One Ascon round and its 320-bit state register
   * - ``mie_slice_finish``
     - Tag compare, result register, credit pulse

Sector flow
-----------

A sector's life in the slice, for a hit without contention, in edges of
``core_clk`` counted as in the top's latency budget (the east port register is
edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 3 at the latest
     - The deal register captures the sector. In the next cycle the lowest free
       table row takes its metadata, and its data is written to the SRAM word of
       that row (or queued in the write buffer).
   * - 5
     - The answer register captures the lookup answer. Its ticket is compared
       with every row waiting for an answer.
   * - 6
     - The head loads x0 to x4 and registers round 1.
   * - 7 to 29
     - Rounds 2 to 24. The SRAM read for absorption is captured at edge 17
       with round 12, and round 13 at edge 18 includes the absorbed data.
   * - 30
     - The result register is loaded and ``res_valid`` is launched.

From the deal register to ``res_valid`` this is 27 edges when the answer
arrives two cycles after the deal, and 25 edges from the answer register.
With hits and ``res_ready`` high the slice completes one sector every
24/``ROUND_UNITS`` cycles: every 4 cycles at 6 units.

Ring
----

Round r (1 to 24) of a sector runs in unit (r-1) mod ``ROUND_UNITS``, in lap
(r-1) div ``ROUND_UNITS``. Each unit registers the state after its round, with
the slot metadata beside it: a valid bit, the lap and the table row of the
sector. The round constant of round r is ``{~i, i}`` on 4-bit i = (r-1) mod 12,
which is ``8'hF0 - i*8'h0F``, so the second permutation reuses the constants of
the first.

The head (unit 0) takes the tail's state while that sector has laps left.
When the tail is empty or has just finished round 24, the position is free and
the head loads a new sector in the same cycle, with x0 = ``64'h80400C0C00000001``,
x1 and x2 the key, x3 the zero-extended address and x4 the version. So a
position that frees at the tail is refilled at once, and a full ring stays full.

Absorption happens on the way into round 13: x0 to x3 take data words 0 to 3
(word i is ``data[64*i+63:64*i]``) and x4 takes the final-block bit.

.. list-table:: Ring timing by size
   :header-rows: 1

   * - Units
     - Laps
     - Round 13 (absorption)
     - Round 24
     - Sectors per cycle
   * - 4
     - 6
     - unit 0, lap 3
     - unit 3, lap 5
     - 1/6
   * - 6
     - 4
     - unit 0, lap 2
     - unit 5, lap 3
     - 1/4
   * - 8
     - 3
     - unit 4, lap 1
     - unit 7, lap 2
     - 1/3

The absorbing unit XORs the SRAM output straight into its input, so the SRAM
read must be captured with round 12. We decide that read from the unit that
holds round 10 and register it, so that the SRAM address and enable, and the
absorb mask of the next cycle, come from flip-flops. The longest paths of the
slice end in the head register. One runs from the SRAM output (about 220 ps
after the edge) or the tail through the absorb XOR, the head multiplexer and a
round. The other runs from the table through the choice of a new sector and
its address multiplexer into round 1. Every select on these paths except the
new sector's comes from a flip-flop.

The tag is x0 of the tail after round 24.

In-flight SRAM
--------------

The slice has one ``mie_sram_64x256``. Word s (0 to 11) holds the data of the
sector in table row s, from its deal until its absorption. Words 12 to 63 are
not used.

.. list-table:: Port use
   :header-rows: 1

   * - Access
     - When
     - Priority
   * - Absorption read
     - Fixed, the cycle in which round 12 of the sector runs
     - First
   * - Deal write
     - Any other cycle, oldest deal first
     - Second

A deal whose cycle is free and finds the write buffer empty is written straight
from the deal register. Otherwise it waits in the write buffer, which has
``ROUND_UNITS`` entries. The buffer grows only in read cycles, and each ring
position reads at most once in 24 cycles, so at most ``ROUND_UNITS`` reads fall
in any window shorter than 24 cycles. Over longer windows the 12 credits keep
the deals well below the free cycles, because a sector lives at least 28
cycles. The worst case at 6 units is six sectors loaded in six consecutive
cycles, which read in six consecutive cycles 11 cycles later, while the six
remaining credits deal into exactly those cycles: the buffer then holds six.

A row is offered to the head only after its data has been written, so a
buffered deal is never overtaken by its own absorption read.

Sector table
------------

The table has one row per credit (12). A row is taken at the deal and freed
when its result is loaded into the result register, so the slice always has
at least as many free rows as the top has credits.

.. list-table:: Row fields
   :header-rows: 1

   * - Field
     - Bits
     - Written at
   * - State
     - 3
     - Every event below
   * - Ticket, read flag, ID, address
     - 6, 1, 8, 40
     - Deal
   * - Tag
     - 64
     - Deal (stored tag), finish (computed tag of a result that waits)
   * - Version
     - 64
     - Hit answer or fill answer
   * - Miss handle
     - 4
     - Miss answer
   * - Data written
     - 1
     - SRAM write of the row's data
   * - Zero sector, zero version (ECO revision)
     - 1, 1
     - Deal, and hit answer or fill answer

.. list-table:: Row states
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - ``FREE``
     - No sector
     - Deal
   * - ``WAIT``
     - Waiting for the lookup answer
     - Hit (``READY``, or ``RUN`` when the head takes it at once), miss (``PARKED``)
   * - ``PARKED``
     - Missed, waiting for the fill of its handle
     - Fill (``READY``), failed fill or integrity error (``FAIL``)
   * - ``READY``
     - Version known, waiting for a ring position
     - Head load (``RUN``)
   * - ``RUN``
     - In the ring
     - Round 24: result register (``FREE``), or ``PASS`` / ``FAIL`` when the result waits
   * - ``PASS``, ``FAIL``
     - Result waiting for the result register
     - Result register load (``FREE``)

A lookup answer (``ver_valid`` with ``ver_fill`` low) is matched by ticket
against the ``WAIT`` rows. The answer bus carries the answers of every slice
and of advances, and a slice can't tell them apart, so the top must give every
lookup a ticket that no sector waiting for its answer holds, in any slice. At
most one row then matches. A fill answer is matched by handle
against the ``PARKED`` rows and resumes all of them with ``ver_version``, or
fails all of them when ``ver_fail`` is 1. Because a fill answer always follows
the miss answers that carry its handle, and a handle is reused only after its
fill, a parked row can't miss its fill or take another region's.

A missed sector stays parked in its own row. Every credited sector may be
waiting for its lookup answer at the same time (answers can lag their deals
while lookups stall), so the table needs a row per credit in any case. Moving
a missed sector's metadata into the SRAM would free nothing and would take
port cycles from the deals.

The head is offered the ``READY`` rows in turn, starting after the row it took
last. When no row is ready, it is offered the row whose hit is in the answer
register in that cycle, which is how an uncontended hit loads at edge 6. The
ticket compare and the one-hot address select of that bypass are the longest
part of the head path for a new sector.

Finish and results
------------------

One cycle before round 24, while the sector moves into the tail, the stored
tag, ID and read flag of its row are registered (in the ECO revision also the
row's scrub bit). The finish then compares x0 of the tail with the stored tag
and forms the result.

.. list-table:: Results
   :header-rows: 1

   * - Case
     - ``res_fail``
     - ``res_tag``
   * - Write
     - 0
     - The tag
   * - Read, tags equal
     - 0
     - 0
   * - Read, tags differ
     - 1
     - 0
   * - Failed fill (``ver_fail``)
     - 1
     - 0
   * - ``cfg_integrity`` is 1
     - 1
     - 0
   * - Read at version zero, data and stored tag all zero (ECO revision)
     - 0
     - 0

The result goes straight into the result register when that register is free
(empty, or taken on this edge) and no earlier result waits. Otherwise it waits
in its row as ``PASS`` or ``FAIL``, with the computed tag in the row's tag
field, and waiting rows are loaded into the result register in turn. Since
every credit has a row, ``res_ready`` held low never stops the ring.

``deal_credit`` is a one-cycle pulse launched on the edge after each transfer
on the result port (``res_valid`` and ``res_ready`` both high). The top starts
with 12 credits after reset.

``cfg_integrity`` is registered at the pin. From the cycle after it rises,
parked rows go to ``FAIL`` without waiting for their fill, and every result
loaded into the result register has status 1 and a zero tag. A result already
in the result register leaves unchanged.

Reset
-----

``core_rst_n`` is applied synchronously. It clears the valid bits of the port
registers, the registered integrity error, the ring and the result register, the credit pulse, every row state
(to ``FREE``), the turn pointers, and the write buffer pointers and count. Data
registers and the SRAM keep their contents, which are never read before they
are written again.

Clock gating
------------

Registers that load only on an event have their own clock gate, with
``scan_en`` as the test enable: the deal payload (``deal_valid``), the answer
payload (``ver_valid``), each row's deal fields, tag and version, each write
buffer entry, each unit's state (a valid sector entering the unit), the
registered stored tag, and the result payload.

Size
----

At 6 units the slice has about 6,500 flip-flops:

.. list-table::
   :header-rows: 1

   * - Part
     - Flip-flops
   * - Ring (6 x 320 state, slot metadata, absorption read)
     - 1,970
   * - Sector table (12 rows of 191 bits, turn pointers)
     - 2,320
   * - Write buffer (6 entries of 260 bits, pointers)
     - 1,570
   * - Port registers (deal and answer)
     - 450
   * - Finish (stored tag register, result register, credit)
     - 150

ECO revision
------------

In the ECO revision a read also passes when its region's version is zero and
both the sector data and its stored tag are all zeros. The slice knows all
three facts before the sector reaches the tail, so we keep them as flags in
the table and leave the ring, the SRAM and the head path alone. The rule joins
the compare as one more term:

``finish_fail = cfg_integrity | (expected_read & (tail_tag != expected_tag) & ~expected_scrub)``

.. list-table:: Signals of the ECO revision
   :header-rows: 1

   * - Signal
     - Module
     - Value
   * - ``deal_zero``
     - ``mie_slice_table``
     - 1 when ``deal_data`` and ``deal_tag`` of the deal register are all zero
       (one detect for all rows, ``deal_data`` is a new table input)
   * - ``ver_zero``
     - ``mie_slice_table``
     - 1 when ``ver_version`` of the answer register is zero (one detect for all rows)
   * - ``row[i].zero_sector``
     - ``mie_slice_table``
     - ``deal_zero``, loaded on the row's deal clock with ticket, read flag, ID
       and address
   * - ``row[i].zero_version``
     - ``mie_slice_table``
     - ``ver_zero``, loaded on the row's version clock with the version
   * - ``prefetch_scrub``
     - table to finish
     - ``zero_sector & zero_version`` of the row named by ``prefetch_slot``,
       selected like ``prefetch_tag``
   * - ``expected_scrub``
     - ``mie_slice_finish``
     - ``prefetch_scrub``, loaded with ``expected_tag``

The zero-sector flag is on the deal clock, not on the tag's clock, because the
tag field is loaded again at the finish when a result waits in its row. The
deal clock loads only at the deal, so the flag needs no select. The version
field is loaded only by the hit or fill answer that resumes the row, and not
again until the row is freed. The head takes the sector's version from that
field, or for an uncontended hit from ``ver_version`` in the cycle that loads
the field, so ``zero_version`` describes exactly the version in the sector's
MAC. A result
that waits in its row keeps the status decided at the finish as its state
(``PASS`` or ``FAIL``), so a scrubbed read that waits also leaves with status
0, and ``cfg_integrity`` still forces status 1 on every result, waiting or not.

The revision adds 25 flip-flops (two per row and ``expected_scrub``), all on
existing gated clocks: each row's deal and version clocks and the clock of the
registered stored tag. It adds no clock gate and changes no port of the slice.
The zero detects hang off the deal and answer registers, and the extra select
bit is short beside the 64-bit tag compare, so no path near the clock period
changes.
