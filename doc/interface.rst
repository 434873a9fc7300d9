Sassafras-MIE interface
=======================

Sassafras-MIE tags every 32-byte sector that the memory controller writes and
checks every sector that it reads, with a 64-bit keyed MAC bound to the
sector's address and to the version of its 4 KiB region. This document gives
what is seen at the top-level ports and registers of ``mie_top``. The inside of
the block is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz. Every ``mc_`` port is sampled and driven on its rising edge.
   * - ``reg_clk_out``
     - out
     - Register clock, ``core_clk`` divided by two (2.0 ns), forwarded for the
       AXI4-Lite master. Every ``axi_`` port is sampled and driven on its rising
       edge. In test mode it is ``core_clk``.
   * - ``xbar_clk``
     - in
     - Crossbar clock, 1.1 GHz (0.909 ns), asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core-domain reset, active low.
   * - ``reg_rst_n``
     - in
     - Register-domain reset, active low.
   * - ``xbar_rst_n``
     - in
     - Crossbar-domain reset, active low.
   * - ``test_mode``
     - in
     - 1 in scan test. Bypasses the clock divider. Held at 0 in functional mode.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs (see Scan).
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs.

Each reset may be asserted at any time, independently of its clock. Assertion
and release both pass through a two-stage synchronizer in their own domain, so
a reset takes effect on the second rising edge of the domain's clock after the
pin falls, and ends on the second rising edge after it rises. The register
clock is produced by a divider in the core domain, which the core reset clears,
so ``reg_clk_out`` stays low while the core domain is in reset.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it covers
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - 2 synchronizer stages, one cycle in which every core register clears
       (synchronous reset), and margin for the divider to stop
   * - ``reg_rst_n``
     - 8 ``reg_clk_out`` cycles while ``reg_clk_out`` runs
     - 2 synchronizer stages and the AXI4-Lite handshake registers. When
       ``core_rst_n`` is low at the same time, the count starts when
       ``reg_clk_out`` restarts.
   * - ``xbar_rst_n``
     - 8 ``xbar_clk`` cycles
     - 2 synchronizer stages and both crossbar stages

The second edge after the pin falls is the last on which a port of the
domain can complete a transfer, and such a transfer counts as in flight when
the reset starts. A register read or write in flight at a register reset gets
no response, and the write may or may not take effect. From the cycle after it the domain is in reset, and its ports
accept nothing: ``mc_req_ready`` is low
during a core reset, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low
during a register reset, and the crossbar stages output zeros during a
crossbar reset. Outputs that carry a valid are low in reset. During a core
reset ``reg_clk_out`` stops, so the register port makes no transfer, and its
outputs keep their values (random at power-up until the register reset has
been seen).

What each reset does alone:

- Core reset: clears the version cache, the miss table, the spill queue, the
  table walker, the on-chip root (to zero, the root of a scrubbed table), every
  slice, the counters, the integrity error and the armed flag. Requests and
  table-port transfers in flight are lost: no response is given for them. The
  register domain keeps its registers, but the engine must be armed again
  (see Arming).
- Register reset: clears ``CTRL``, the key registers, ``TBL_BASE`` and the
  AXI4-Lite state. Clearing ``CTRL.ENABLE`` stops the intake. Work already
  accepted completes with the key and table base that the core domain captured,
  so no response is lost. The armed flag stays, so setting ``CTRL.ENABLE``
  again resumes with the captured key.
- Crossbar reset: clears both crossbar stages. No other domain is touched.

Controller port (``mc_``, east edge, ``core_clk``)
---------------------------------------------------

Requests and responses use valid/ready handshakes: a transfer happens on a
rising edge at which both valid and ready are high. While valid is high and
ready is low, the sender holds every payload bit.

.. list-table:: Request channel
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mc_req_valid``
     - in
     - 1
     - Request valid
   * - ``mc_req_ready``
     - out
     - 1
     - Request accepted on this edge if valid
   * - ``mc_req_op``
     - in
     - 2
     - 0 write (tag a sector), 1 read (check a sector), 2 advance (new version
       for the region), 3 reserved
   * - ``mc_req_addr``
     - in
     - 40
     - Byte address of the sector (bits 4:0 are ignored by the region logic but
       are part of the MAC), or any address in the region for an advance
   * - ``mc_req_id``
     - in
     - 8
     - Transaction ID, returned with the response
   * - ``mc_req_data``
     - in
     - 256
     - Sector data (write and read); ignored for advance
   * - ``mc_req_tag``
     - in
     - 64
     - Stored tag of the sector (read); ignored otherwise

.. list-table:: Response channel
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mc_rsp_valid``
     - out
     - 1
     - Response valid
   * - ``mc_rsp_ready``
     - in
     - 1
     - Response taken on this edge if valid
   * - ``mc_rsp_id``
     - out
     - 8
     - ID of the request
   * - ``mc_rsp_status``
     - out
     - 2
     - See below
   * - ``mc_rsp_tag``
     - out
     - 64
     - The sector's tag for a write with status 0, else zero

.. list-table:: Response status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - Write tagged, read check passed, or advance done
   * - 1
     - ``FAIL``
     - Read check failed: the tag does not match, or the region's version could
       not be proved (integrity error). Also a write whose version could not be
       proved.
   * - 2
     - ``RANGE``
     - Address at or above 4 GiB (``mc_req_addr[39:32]`` not zero), or opcode 3.
       No state is touched.
   * - 3
     - ``REFUSED``
     - The engine is not armed, or an integrity error is set. No state is
       touched. This takes precedence over ``RANGE``.

Every accepted request gets exactly one response. Responses leave in any order
and are matched by ID. The controller keeps IDs of outstanding requests
distinct; with duplicates, each request still gets its own response, and which
one leaves first is free.

The intake accepts a request when the core domain is out of reset, there is
room for its response, and either the engine is not armed or an integrity error
is set (the request is then refused at once), or ``CTRL.ENABLE`` is 1 and the
slices and version partition have room. With ``CTRL.ENABLE`` at 0 and the
engine armed, ``mc_req_ready`` stays low.

MAC
~~~

The MAC is keyed Ascon (Ascon v1.2, Submission to NIST, section 2.6, the
permutation p with 12 rounds). The state is five 64-bit words x0 to x4. For a
sector with byte address A, data D (word i is ``D[64*i+63:64*i]``) and region
version V, under key K (``K[127:0]``):

#. x0 = ``64'h80400C0C00000001``, x1 = ``K[127:64]``, x2 = ``K[63:0]``,
   x3 = A zero-extended to 64 bits, x4 = V.
#. Twelve rounds of p.
#. x0 ^= D word 0, x1 ^= D word 1, x2 ^= D word 2, x3 ^= D word 3, x4 ^= 1.
#. Twelve rounds of p.
#. The tag is x0.

A write returns this tag with the version in effect for its region. A read
passes when this tag, computed with the version in effect for its region,
equals ``mc_req_tag``.

Read check of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is delivered in two revisions, the base revision and the ECO
revision, with the same ports, registers, resets and timing. The ECO revision
differs in one rule: a read also passes (status 0) when the version in effect
for its region is zero and both ``mc_req_data`` and ``mc_req_tag`` are all
zeros, whatever its MAC. So memory that software has scrubbed to zeros, data
and tags alike, can be read after arming without a tagging pass.
``CNT_PASSES`` counts such a read as passed.

Every other response is the same in both revisions. A write still returns its
MAC in ``mc_rsp_tag``, also for zero data at version zero. A read with any bit
of ``mc_req_data`` or ``mc_req_tag`` set, or whose region's version is not
zero, passes only when the MAC equals ``mc_req_tag``. After an integrity error
a read gets FAIL or REFUSED as described under Table layout, and an engine
that is not armed refuses it.

Versions and ordering
~~~~~~~~~~~~~~~~~~~~~

The region of an address is ``A[31:12]``. Every region's version starts at zero
after the table is scrubbed. An advance increments its region's version by one
(modulo 2^64). The version that a write or read uses is the one in effect when
it was accepted: every request sees exactly the advances accepted before it,
and none accepted after it, whatever is cached or being filled. So a read of
data written before an advance fails, and data written after the advance
passes.

Where requests meet on one resource:

- Same sector or region, write and read: each is computed independently with
  its own version. The engine stores no data, so a read before or after a write
  of the same sector is checked only against the tag that the controller
  presents.
- Advance against a write or read of the same region: order of acceptance, as
  above. The advance's response may leave before or after responses of earlier
  requests.
- Two advances of one region: both apply, in order. At most two advances of a
  region that is not cached wait for its version; a third stalls the intake
  until the fill has come back.
- Requests to regions that share a cache set: no effect on results, only on
  latency. A set holds four regions, so a fifth region's request waits until a
  way is free, behind any earlier request of the set that is already waiting.
- Requests that miss on one region while its fill is outstanding: each gets
  the version in effect at its acceptance (so after an advance, the later
  requests get the advanced version), and their responses may leave in any
  order.
- A region evicted while dirty and requested again (fill against spill): the
  request waits until the region's version has been written to the table, and
  then gets that version. It never sees the table's older value.
- Regions that share a tree node: the walker does one table operation at a
  time, each reading the nodes as the operations before it left them, so no
  result depends on how their fills and spills interleave, only the latency.
- Key write against traffic: the key is refused while ``CTRL.ENABLE`` is 1, and
  the engine uses the key captured when it was armed.

Latency and rate
~~~~~~~~~~~~~~~~

A read or write whose region is cached, without contention, responds 33 cycles
after it is accepted: ``mc_rsp_valid`` is first sampled high on the 33rd rising
edge after the edge that accepted the request (the limit is 36). With reads
and writes that hit and ``mc_rsp_ready`` held high, the block accepts one
request every cycle (``mc_req_ready`` stays high with ``mc_req_valid`` high).
Advances, of cached regions too, and misses, fills and spills take longer and
may stall the intake.

Such a stream adds only a few cycles of latency. Sectors are dealt to the
four slices in turn, and each slice checks one sector every four cycles, so no
slice falls behind. In a stream of version hits at one request per cycle, with
``mc_rsp_ready`` held high, the response of every read and write is still first
sampled high by the 40th rising edge after the edge that accepted it.

An advance is answered when the version partition has taken its lookup, for a
cached region and an uncached one alike. Its OK is never sampled high before
the 8th rising edge after the edge that accepted it, and with the block
otherwise idle it is first sampled high on the 8th to 10th edge.

Table port (``mc_tbl_``, east edge, ``core_clk``)
-------------------------------------------------

The table walker reads and writes the version table in DRAM through this port.
It issues one request at a time and waits for its response.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mc_tbl_req_valid``
     - out
     - 1
     - Request valid
   * - ``mc_tbl_req_ready``
     - in
     - 1
     - Request accepted on this edge if valid
   * - ``mc_tbl_req_write``
     - out
     - 1
     - 1 write the node, 0 read it
   * - ``mc_tbl_req_addr``
     - out
     - 35
     - Byte address bits 39:5 of the 32-byte node
   * - ``mc_tbl_req_data``
     - out
     - 256
     - Node contents for a write
   * - ``mc_tbl_rsp_valid``
     - in
     - 1
     - One cycle pulse: response to the outstanding request
   * - ``mc_tbl_rsp_data``
     - in
     - 256
     - Node contents for a read; ignored for a write

Every request, read or write, gets exactly one response, at the earliest on
the edge after the one that transfers the request. A request is outstanding
from the edge on which it transfers until its response, and a response that
arrives with no request outstanding is ignored. A core reset abandons an
outstanding request, so the controller must reset or drain its side of this
port together with ``core_rst_n``: a response to the old request that arrived
after a new read had transferred would be taken as that read's answer and set
a false integrity error.

Table layout
~~~~~~~~~~~~

The table covers 2^20 regions (4 GiB). Level 0 holds the leaves: leaf i holds
the versions of regions 4i to 4i+3, word j of the node (bits 64j+63:64j) for
region 4i+j. Level L (1 to 9) node i holds the MACs of the four level L-1 nodes
4i to 4i+3, word j for child 4i+j. Level L has 2^(18-2L) nodes, so level 9 is
the single top node, and the on-chip root is the MAC of the top node. Node
number n of level L node i is i plus the count of all nodes in lower levels
(sum over l < L of 2^(18-2l)), and its byte address is ``TBL_BASE + 32*n``.
``TBL_BASE`` must leave the whole table (349,525 nodes) below 2^40.

A node's MAC is computed as a sector's, with x0 = ``64'h80400C0C00000002``, x3 =
n, x4 = 0 and the node's four words absorbed. A computed MAC of zero is
replaced by one. A node is valid against the MAC slot m that its parent (or the
root) holds for it when m equals its MAC, or when m is zero and the node is all
zeros (never written). So a table that software has filled with zeros, with the
root at zero after a core reset, needs no set-up pass.

A fill reads the ten nodes from leaf to top, checks each against its parent's
slot and the top node against the root, and gives the region's version. A
spill reads the same ten nodes once, leaf to top, checks each, writes each
node back with the new version or the new child MAC, and writes the new root
only if the old top node matched the root. Any failed check sets the integrity
error (``STATUS.INTEGRITY``), after which the walker stops, every waiting and
later read fails, and every new request is refused, until a core reset. In
detail: a read or write whose result leaves its slice from the second cycle
after the error is set gets FAIL with a zero tag, whether it was waiting for a
fill or already running. A request still waiting in the intake when the error
is set (at most the two accepted last) gets REFUSED, like every request
accepted after it. An advance that has left the intake gets its normal OK.

Crossbar stages (``xb_in``, ``xb_out``, ``xbar_clk``)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``xb_in_data``
     - in
     - 288
     - Crossbar return bus, south edge
   * - ``xb_out_data``
     - out
     - 288
     - The same bus two ``xbar_clk`` cycles later, north edge

``xb_out_data`` equals ``xb_in_data`` as sampled two rising edges of
``xbar_clk`` earlier. The bus carries no handshake of ours. The stages exchange
nothing with the other domains.

Register port (``axi_``, west edge, ``reg_clk_out``)
-----------------------------------------------------

AXI4-Lite with 32-bit data and a 12-bit byte address. ``axi_wstrb`` must be
``4'b1111``; a write with any other strobe changes nothing and gets SLVERR.
Read and write channels are independent. A write is accepted when both its
address and data have arrived (in either order), and its response is given
before the next write is accepted. Reads likewise take one at a time.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
   * - ``axi_awaddr``
     - in
     - 12
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
   * - ``axi_wdata``
     - in
     - 32
   * - ``axi_wstrb``
     - in
     - 4
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
   * - ``axi_bresp``
     - out
     - 2
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
   * - ``axi_araddr``
     - in
     - 12
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
   * - ``axi_rdata``
     - out
     - 32
   * - ``axi_rresp``
     - out
     - 2

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: the intake takes requests. Other bits read 0.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``ARMED``, bit 1 ``INTEGRITY`` (integrity error), bit 2
       ``KEY_LOADED`` (all four key words written since the last reset),
       bit 3 ``BUSY`` (requests in flight or table work left, see below).
       ``KEY_LOADED`` is cleared by a core
       reset and by a register reset, since both leave the key registers
       without the key that software wrote.
   * - 0x010 to 0x01C
     - ``KEY0`` to ``KEY3``
     - WO
     - 0
     - ``KEY0`` is ``K[31:0]``, ``KEY3`` is ``K[127:96]``. Reads return 0. A write
       while ``CTRL.ENABLE`` is 1 changes nothing and gets SLVERR.
   * - 0x020
     - ``TBL_BASE_LO``
     - RW
     - 0
     - Table base address bits 31:5 (bits 4:0 read 0). SLVERR while enabled.
   * - 0x024
     - ``TBL_BASE_HI``
     - RW
     - 0
     - Table base address bits 39:32 in bits 7:0, other bits read 0. SLVERR
       while enabled.
   * - 0x040
     - ``CNT_WRITES``
     - RO
     - 0
     - Writes tagged (status 0)
   * - 0x044
     - ``CNT_PASSES``
     - RO
     - 0
     - Reads passed
   * - 0x048
     - ``CNT_FAILS``
     - RO
     - 0
     - Responses with status 1
   * - 0x04C
     - ``CNT_ERRORS``
     - RO
     - 0
     - Responses with status 2 or 3
   * - 0x050
     - ``CNT_ADVANCES``
     - RO
     - 0
     - Advances done
   * - 0x054
     - ``CNT_MISSES``
     - RO
     - 0
     - Lookups that missed the version cache
   * - 0x058
     - ``CNT_FILLS``
     - RO
     - 0
     - Fills completed
   * - 0x05C
     - ``CNT_SPILLS``
     - RO
     - 0
     - Spills completed

Counters are 32 bits, wrap, and are cleared by a core reset (not by a register
reset). Any other offset reads 0 and gets SLVERR, and a write there gets
SLVERR. Writes to RO registers change nothing and get SLVERR.

``STATUS.BUSY`` also covers table work that outlives the requests. A read that
evicts a dirty region is answered once its own fill is done, and the evicted
version is written back to the table afterwards, which takes ten node reads and
ten node writes. ``BUSY`` stays 1 until that write-back and every other table
operation have finished. If no request has been accepted since the last
response, a read of 0 means that the table port has no request outstanding and
will issue none until the next request is accepted. Software can wait for this
before stopping ``core_clk`` or asserting ``core_rst_n``, so that no table
transfer is abandoned.

Arming
~~~~~~

After a core reset the engine is not armed and refuses every request. To arm
it, software writes all four key words (``STATUS.KEY_LOADED`` then reads 1),
fills the version table in DRAM with zeros, writes ``TBL_BASE`` and sets
``CTRL.ENABLE``. On the first core cycle in which ``ENABLE`` is 1 and
``KEY_LOADED`` is 1, the core domain captures the key and table base and sets
``ARMED``. It keeps both copies until the next core reset. Clearing and setting
``ENABLE`` again, or a register reset, does not change them. A new key takes
effect only after a core reset, because the table's MACs and the root are bound
to the key. Software must arm with a key that it has not used before the last
core reset, since versions restart at zero and a tag made earlier under the
same key would pass again.

A key write whose ``axi_bvalid`` rises on the first or second ``core_clk`` edge
after ``core_rst_n`` falls is in flight when the core reset starts. Its word is
stored, but it does not count toward ``KEY_LOADED``, so software must write
that word again after the core reset (for example, ``KEY3`` written in that
window followed by ``KEY0`` to ``KEY2`` after the reset leaves ``KEY_LOADED``
at 0).

Scan
----

Eight chains, each within one clock domain and one level: 0 to 3 the slices,
4 the version partition, 5 the top's core domain, 6 the register domain, 7 the
crossbar domain. In shift mode (``test_mode`` and ``scan_en`` at 1) every
clock port runs at 100 MHz and ``reg_clk_out`` is ``core_clk``.
