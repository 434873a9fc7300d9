Table walker
============

``mie_version_walker`` fetches a region's version from the table (a fill) and
writes one back (a spill), and keeps the on-chip root of the hash tree. It
takes one operation at a time. Every operation walks the ten nodes on the
region's path, from the leaf at level 0 to the top node at level 9, and reads
each node exactly once. The node layout and the MAC are those of Table layout
in the interface document. The walker has a single Ascon round unit, which runs
one round per cycle, so a node MAC takes 24 cycles.

Ports
-----

The walker runs on ``core_clk``, and ``core_rst_n`` is its synchronous reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``key``
     - in
     - 128
     - MAC key, static while the engine is armed
   * - ``cfg_table_base``
     - in
     - 35
     - Table base address bits 39:5, static while armed
   * - ``op_valid``
     - in
     - 1
     - An operation is offered
   * - ``op_ready``
     - out
     - 1
     - The walker is idle and not stopped. An operation is taken on an edge at
       which ``op_valid`` and ``op_ready`` are both 1.
   * - ``op_spill``
     - in
     - 1
     - 1 spill, 0 fill
   * - ``op_region``
     - in
     - 20
     - Region number
   * - ``op_version``
     - in
     - 64
     - Version to write (spill)
   * - ``done_valid``
     - out
     - 1
     - One-cycle pulse when an operation ends
   * - ``done_spill``, ``done_region``
     - out
     - 1, 20
     - Kind and region of the operation that ended
   * - ``done_version``
     - out
     - 64
     - Fill: the stored version. Spill: the version written.
   * - ``done_fail``
     - out
     - 1
     - With ``done_valid``: a check failed and the walker has stopped
   * - ``tbl_req_valid``, ``tbl_req_ready``
     - out, in
     - 1
     - Table request handshake
   * - ``tbl_req_write``
     - out
     - 1
     - 1 write the node, 0 read it
   * - ``tbl_req_addr``
     - out
     - 35
     - Byte address bits 39:5 of the node
   * - ``tbl_req_data``
     - out
     - 256
     - Node for a write
   * - ``tbl_rsp_valid``
     - in
     - 1
     - One-cycle response pulse
   * - ``tbl_rsp_data``
     - in
     - 256
     - Node for a read

The ``done_`` outputs other than the pulses are read with ``done_valid`` and
keep their values while the walker is idle. Every output comes from a
flip-flop, except ``op_ready``, which is decoded from the control state.

The table port follows the ``mc_tbl_`` rules of the interface document. The
walker has at most one request outstanding, holds a request unchanged until it
is taken, and waits for the response to every request, a write included. It
counts a request as outstanding from the edge on which the table port stage
takes it, which may be before the request transfers at ``mc_tbl_``, and takes
any response that comes after that edge as its answer. The table port stage
passes on only the response to a request that has transferred, so a response
with nothing outstanding at ``mc_tbl_`` never reaches the walker (see Top level,
Table port stage).

Node addressing
---------------

Level L has 2^(18-2L) nodes. The region r sits in level L node r >> (2+2L), in
word (r >> 2L) & 3 of that node. The level offset (the number of nodes below
level L) has its set bits at positions 18, 16 and so on down to 20-2L, all
above the widest node index of level L. So the node number is the offset ORed
with the index, and no adder is needed. The byte address is
``{cfg_table_base, 5'b0}`` plus 32 times the node number.

For region ``20'h12345`` the path is:

.. list-table::
   :header-rows: 1

   * - Level
     - Node index
     - Node number
     - Word on the path
   * - 0
     - ``48D1``
     - ``048D1``
     - 1
   * - 1
     - ``1234``
     - ``41234``
     - 1
   * - 2
     - ``48D``
     - ``5048D``
     - 0
   * - 3
     - ``123``
     - ``54123``
     - 1
   * - 4
     - ``48``
     - ``55048``
     - 3
   * - 5
     - ``12``
     - ``55412``
     - 0
   * - 6
     - ``4``
     - ``55504``
     - 2
   * - 7
     - ``1``
     - ``55541``
     - 0
   * - 8
     - ``0``
     - ``55550``
     - 1
   * - 9
     - ``0``
     - ``55554``
     - 0

Node number and word are loaded into registers when a level starts, from a
decode of the next level, so the first round of a MAC does not wait for the
decode. The base is added in two steps, the low 19 bits in the first cycle of
the level and a carry into bits 34:19 in the second, so the carry chain stays
short. The read goes out at the end of the second cycle.

Node MAC
--------

The first 12 rounds of a node MAC depend only on the key and the node number.
We therefore start them in the first cycle of the level, together with the
read, and absorb the node in round 13. When the node has not arrived by then,
the round unit waits. The MAC is x0 after round 24, with zero replaced by one.

A fill level, counted in edges from the edge e that starts it (the edge that
takes the operation, or the edge that ends the level below):

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - e
     - Level, node number and word registered
   * - e+1
     - Round 1 (from the key state), low address bits
   * - e+2
     - Round 2, high address bits, ``tbl_req_valid`` launched
   * - e+3
     - Request taken, when ``tbl_req_ready`` is 1
   * - e+12
     - Round 12. The response must have been sampled by this edge.
   * - e+13
     - Round 13 with the node absorbed, check against the level below
   * - e+24
     - Round 24
   * - e+25
     - MAC registered, next level starts (this is the next e)

So the read costs nothing while its response comes back within 9 cycles of
the edge that takes the request, and a level takes 25 cycles.

Fill
----

At each level the node is read, hashed and checked. A node at level L > 0 is
checked in its absorb cycle: the word on the path must equal the old MAC of the
level L-1 node, or be zero while that node was all zeros. The walker keeps the
MAC and a zero flag of the level below for this check, and the leaf's word on
the path as the version. After level 9 the top node's MAC is checked against
the root in the same way, and the fill ends with ``done_version`` set to the
leaf word.

A fill ends 25 x 10 cycles after it is taken: ``done_valid`` is launched on the
250th edge after the edge that took the operation. With a table latency of 2
cycles and no stalls, that is below the 10 x (24 + 2) cycles of a walk that
would wait for each read before hashing.

Spill
-----

A spill makes one pass from the leaf to the top. For each node:

#. Read the node and hash it as a fill does (the old MAC). In the absorb cycle,
   check the word on the path against the old MAC of the level below.
#. In the same cycle, put the new value into the word on the path: the new
   version at level 0, the new MAC of the level below at the other levels.
   The node buffer now holds the new node, and its write is issued.
#. Hash the new node (the new MAC). Round 13 absorbs the node buffer, which
   the write left unchanged.
#. Wait for the write's response, then start the next level.

After level 9, if the old MAC of the top node matches the root (or the root is
zero and the old top node was all zeros), the root takes the new MAC of the top
node. Otherwise the spill fails and the root is unchanged.

Between levels the walker keeps only the current node, the old and new MACs of
the level below and the zero flag. A level takes 50 cycles (two MACs and two
registration cycles) when the write is answered within the second MAC, so a
spill ends on the 500th edge after the edge that took it.

Reading each node once matters. If the walker read a node a second time, for
example to rebuild it after the check, the table could return an older copy
the second time, and the new root would seal that older copy. With one read,
the node that is checked is the node that is modified.

Checks and stopping
-------------------

A failed check ends the operation at once with ``done_valid`` and ``done_fail``.
The walker then stays stopped and ``op_ready`` stays low until a core reset.
Nothing is outstanding on the table port at that point, because a level's check
runs after its read has returned and before its write is issued. A spill that
fails has already written the levels below the failed one. Those nodes no
longer match the old parents, so later reads of that path fail as well, which
is the intended outcome once the table has been found tampered.

Reset clears the root to zero, the root of a scrubbed table, and ends any
operation. A table response that arrives after the reset is ignored.

Size
----

.. list-table::
   :header-rows: 1

   * - Part
     - Flip-flops
   * - Ascon state
     - 320
   * - Node buffer
     - 256
   * - Old and new MAC of the level below
     - 128
   * - Root
     - 64
   * - Operation (kind, region, version)
     - 85
   * - Node address, node number and word
     - 56
   * - Control
     - about 20

The round logic and the muxes around it are the rest. The walker comes to about
6,000 cells.
