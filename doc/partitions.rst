Partition ports
===============

The block has three levels: four copies of ``mie_slice``, one ``mie_version``
and the top, ``mie_top``. Every partition port is driven by a flip-flop inside
the partition and every partition input is captured by a flip-flop close to the
pin, except the clock, the scan ports and ``key``/``cfg_`` inputs, which are
static while the engine is armed. So no combinational path crosses a partition
edge, and each side of a boundary gets half of the period for wire and pin
delays.

All partition ports are on ``core_clk``. Each partition has ``core_clk``,
``core_rst_n`` (active low, already synchronized in the top and repeated by a
register of the top beside the partition, used as a synchronous reset), ``scan_en``, ``scan_in`` and ``scan_out``.

Cycle numbers below count rising edges of ``core_clk``. "Launched at edge e"
means the driving flip-flop loads at edge e, so the value is seen by the far
side's flip-flop at edge e+1.

Lookup port (top to ``mie_version``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir at version
     - Width
     - Description
   * - ``lkp_valid``
     - in
     - 1
     - A lookup or an advance
   * - ``lkp_advance``
     - in
     - 1
     - 1 advance, 0 sector lookup
   * - ``lkp_region``
     - in
     - 20
     - Region number, address bits 31:12
   * - ``lkp_ticket``
     - in
     - 6
     - Returned with the answer
   * - ``lkp_ready``
     - out
     - 1
     - The top may launch a lookup at the edge that ends a cycle in which this
       is 1
   * - ``lkp_advance_ready``
     - out
     - 1
     - The same for an advance. Never 1 while ``lkp_ready`` is 0.

The version partition drives ``lkp_ready`` and ``lkp_advance_ready`` from
flip-flops and counts the lookups that the top may launch in flight. It lowers
``lkp_ready`` for the free-entry rule (every miss has a miss-table and a
spill-queue entry when it is decided), to leave its pipeline a free cycle for a
fill answer, an install or a retried miss, and while an integrity error is set.
It lowers ``lkp_advance_ready`` while an advance is in its pipeline or a region
has two advances waiting.

Answer port (``mie_version`` to the slices and the top)
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir at version
     - Width
     - Description
   * - ``ver_valid``
     - out
     - 1
     - An answer
   * - ``ver_fill``
     - out
     - 1
     - 0 lookup answer (for ``ver_ticket``), 1 fill answer (for ``ver_handle``)
   * - ``ver_ticket``
     - out
     - 6
     - Ticket of the lookup answered
   * - ``ver_hit``
     - out
     - 1
     - Lookup answer: 1 the version is in ``ver_version``, 0 the lookup missed and
       waits for the fill of ``ver_handle``
   * - ``ver_handle``
     - out
     - 4
     - Miss handle
   * - ``ver_version``
     - out
     - 64
     - The version on a hit or a fill answer. Zero on a miss. For an advance
       that hits, the version before the increment.
   * - ``ver_fail``
     - out
     - 1
     - Fill answer: the fill failed its check, every sector waiting on the handle
       fails

Lookup answers leave in lookup order, a fixed number of cycles after the lookup
is captured (two in the plan: lookup captured at edge 2, answer launched at
edge 4). A fill answer leaves from the install point of the lookup pipeline,
so it follows every lookup answer that carries the same handle. A handle is
used again only after its fill answer. An advance gets a lookup answer too
(the top turns it into the advance's response) and never a sector.

Deal port (top to one slice)
----------------------------

The top drives one shared payload north (slices 2 and 3) and one south (slices
0 and 1), with a valid and a credit for each slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir at slice
     - Width
     - Description
   * - ``deal_valid``
     - in
     - 1
     - A sector for this slice
   * - ``deal_read``
     - in
     - 1
     - 1 read check, 0 write
   * - ``deal_addr``
     - in
     - 40
     - Byte address
   * - ``deal_id``
     - in
     - 8
     - Controller ID
   * - ``deal_ticket``
     - in
     - 6
     - Ticket of the sector's lookup
   * - ``deal_tag``
     - in
     - 64
     - Stored tag (read)
   * - ``deal_data``
     - in
     - 256
     - Sector data
   * - ``deal_credit``
     - out
     - 1
     - One-cycle pulse: one credit returned

A slice starts with 12 credits after reset (the top's count). One credit covers
a sector from the deal until its result has left the slice: its entry, its
in-flight SRAM words and its place in the result queue. A sector's deal
reaches the slice at least two cycles before the lookup answer with its ticket.
The answer bus carries the answers of every slice and of advances, so the top
keeps the ticket of every lookup in flight distinct from the tickets of all
sectors that still wait for their answer, in any slice.

Result port (slice to top)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir at slice
     - Width
     - Description
   * - ``res_valid``
     - out
     - 1
     - A result
   * - ``res_ready``
     - in
     - 1
     - Result taken on this edge if valid
   * - ``res_id``
     - out
     - 8
     - Controller ID
   * - ``res_fail``
     - out
     - 1
     - 1 FAIL, 0 OK (status 1 or 0 at the controller port)
   * - ``res_tag``
     - out
     - 64
     - Tag for a write with status 0, else zero
   * - ``res_read``
     - out
     - 1
     - 1 for a read check, 0 for a write (for the top's counters)

Because the result queue has a place for every credit, a stalled ``res_ready``
never stops a ring.

Key and configuration
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Width
     - Description
   * - ``key``
     - slice, version
     - 128
     - The key captured by the core domain when the engine was armed
   * - ``cfg_integrity``
     - slice
     - 1
     - The integrity error. While it is 1 every result of the slice has status
       FAIL and a zero tag, and parked sectors leave with FAIL without waiting
       for a fill.
   * - ``cfg_table_base``
     - version
     - 35
     - Table base address bits 39:5, captured when armed

Table port (``mie_version`` to top)
-----------------------------------

``tbl_req_valid``, ``tbl_req_ready``, ``tbl_req_write``, ``tbl_req_addr[39:5]``,
``tbl_req_data[255:0]``, ``tbl_rsp_valid`` and ``tbl_rsp_data[255:0]``, with the
meaning of the ``mc_tbl_`` ports. The node address leaves out bits 4:0, which
are zero for every 32-byte node. The top puts one register stage each way
between them and the east port.

Status (``mie_version`` to top)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``stat_integrity``
     - 1
     - Sticky integrity error, cleared only by reset
   * - ``stat_miss``
     - 1
     - Pulse: a lookup missed
   * - ``stat_fill``
     - 1
     - Pulse: a fill completed
   * - ``stat_spill``
     - 1
     - Pulse: a spill completed
   * - ``stat_busy``
     - 1
     - The miss table, spill queue or walker holds work
