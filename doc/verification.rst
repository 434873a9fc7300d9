Verification
============

We verify ``mie_top`` at its ports only. A self-checking testbench (top module
``mie_tb``) drives the controller port, the table port, the crossbar bus and the
register port, and predicts every response from the rules in the Sassafras-MIE
interface document. It never looks inside the design, so the same bench runs on
the RTL and on every netlist. The tests were written from the interface document
and the Sassafras-MIE specification, not from the RTL.

Reference model
---------------

``model/mie_model.py`` is plain Python 3.11 with the standard library. It holds
the Ascon permutation (Ascon v1.2, Submission to NIST, section 2.6), the sector
MAC and the node MAC, the version rules of the controller port, and the version
table with its tree of node MACs and the on-chip root. Running it executes a
self-test:

- p12 of the Ascon-Hash IV ``0x00400c0000000100`` must give the published
  initial state, and the Ascon-Hash of the empty message must be
  ``7346bc14...0d251f91``.
- A scrubbed table fills every region at version 0, a spill followed by a fill
  returns the spilled version, and a changed leaf or a written node under a zero
  slot fails its check on both the fill and the spill path.
- Writes, reads, advances, out-of-range addresses and opcode 3 give the
  statuses of the interface document.

``model/gen_vectors.py`` writes ``tests/cases/mac_vectors.hex`` (64 sector MACs
with key, address, version, data and tag) and ``tests/cases/node_vectors.hex``
(32 node MACs). Every run of the bench first checks its own SystemVerilog MAC
functions against these files and against the Ascon-Hash initial state. A
missing or short file fails the run.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/mie_tb_pkg.sv``
     - MAC functions, table numbering, and the version model shared by the agents
   * - ``tb/mie_mc_agent.sv``
     - Controller port driver, response monitor and scoreboard. Predicts status
       and tag when a request is accepted, matches responses by ID, measures
       latency and counts responses for the counter checks.
   * - ``tb/mie_table_memory.sv``
     - Sparse DRAM model of the version table (32-byte nodes, all zero at start),
       with a programmable response delay, random ``mc_tbl_req_ready`` stalls,
       tamper hooks and a trace (``+trace_table``)
   * - ``tb/mie_xbar_checker.sv``
     - Drives random words on ``xb_in_data`` and checks ``xb_out_data``
   * - ``tb/mie_axi_master.sv``
     - AXI4-Lite master on ``reg_clk_out``. It samples on the rising edge and
       drives 100 ps after it.
   * - ``tb/mie_tb.sv``, ``tb/mie_tb_tests.svh``
     - Clocks, resets, the design, register helpers, and the test sequences
   * - ``tb/runs.txt``
     - The plusargs of every run, one run per line
   * - ``tb/run.sh``
     - Builds the bench and runs every line of ``tb/runs.txt`` in Verilator and
       in the four-state simulator, with output under ``build/tb``. The
       simulator command is taken from ``tools/``.
   * - ``tb/bench.mk``
     - ``make bench`` (both simulators), ``bench-verilator``,
       ``bench-four-state``, ``model-test`` and ``vectors``

``core_clk`` runs at ``+period_ns`` (1.0 ns) and ``xbar_clk`` at 0.909 ns.
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0. Every run starts with
all three resets low, releases them after their minimum length, and ends with
``BENCH PASS`` or ``BENCH FAIL``. A watchdog (``+watchdog_ns``, 400 us by
default) ends a stuck run with ``BENCH FAIL``.

Test plan
---------

The scoreboard keeps one version per region and applies each advance when the
advance is accepted. A write is then expected to return the MAC under the
captured key with the version of its region at acceptance, and a read to pass
exactly when that MAC equals the tag it carries. This is the ordering rule of
the interface document (section Versions and ordering), and it does not depend
on what is cached or being filled. So the same prediction covers hits, misses,
fills, spills and advances of cold regions, and a re-read of an evicted region
must come back from the table with the version that the bench holds.

Requests before arming must be refused, addresses at or above 4 GiB and opcode
3 must give RANGE, and after an integrity error every new request must be
refused. Each finding of the Design review (R1 to R9) that shows at the ports
has a directed sequence. Resets are tested alone in mid-traffic, at their
minimum length, together, and around transfers between the clocks.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
   * - ``+test=workload``
     - 64 warm regions, then 13,000 writes and reads on version hits with
       ``mc_rsp_ready`` high. Prints ``FIGURE sectors_per_kcycle`` over a window
       of 10,000 cycles.
   * - ``+test=latency``
     - 60 uncontended hits, one at a time. Prints ``FIGURE hit_latency_cycles``.
   * - ``+test=basic``
     - Requests before arming, the register map (SLVERR cases, read-back,
       write-only key, writes refused while enabled), arming, wrong tag, data
       and address, RANGE (address bits 39:32, opcode 3), replay after an
       advance, advance on a hit and on a cold region, 400 random requests,
       six requests that reuse the ID of an outstanding one, ``CTRL.ENABLE``
       cleared on an armed engine, counters
   * - ``+test=directed``
     - R1, three back-to-back advances of a cold region with writes between
       them, R5 (five advanced regions in one set), a miss on an all-pending set,
       R2 (lookups every cycle while fills install, at table delays 2 to 9), a
       fill while a lookup arrives every cycle
   * - ``+test=evict``
     - R3 (miss stream over four sets whose ways are all dirty), re-reads of
       the evicted regions, R4 (re-read of an evicted dirty region under 40
       clean misses, at four table timings; it must finish within 6,000 cycles
       and before the clean stream), heavy back-pressure on both ports
   * - ``+test=tamper_fill``
     - R7 on the fill path: a changed leaf, then a changed top node. Reads
       waiting on the walk fail, ``STATUS.INTEGRITY`` is set, later requests are
       refused, and a core reset clears the error.
   * - ``+test=tamper_spill``
     - R7 on the spill path: a changed level-1 node over a dirty region that is
       then evicted
   * - ``+test=core_reset``
     - Core reset in mid-traffic, the first request after it, R6 (replay after a
       core reset, key write refused while enabled, re-arming with a new key),
       core reset during a register read, back-to-back minimum-length resets
   * - ``+test=reg_reset``
     - Register reset in mid-traffic asserted 50 ps before a ``reg_clk_out``
       edge, register reset during a spill with a parked read, register reset
       during a register read, the first register access after it
   * - ``+test=xbar_reset +verilator+rand+reset+2``
     - Crossbar reset alone in mid-traffic, all three resets together at their
       minimum length, from a random start state
   * - ``+test=reset_sweep``
     - A reset in each cycle around a transfer between clocks: register reset
       around the ``CTRL.ENABLE`` write that arms the engine (0 to 9 cycles) and
       around a key write (0 to 7), core reset around a table-port transfer (0
       to 7), crossbar reset at nine phases of ``xbar_clk`` with core and
       register resets between
   * - ``+test=random +seed=3``
     - 1,200 random requests over 50 regions in 10 sets (five regions to a
       four-way set), with stalls on both ports, table delays of 1 to 10 cycles
       and idle gaps

The four-state simulator starts the ``+verilator+rand+reset+2`` run from a random
state of ``mie_top`` instead, using the option in ``tools/``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - Status and tag of every response against the prediction; exactly one
       response per accepted request (two for an ID used twice); no response
       for an unknown ID. A wait
       for responses fails after 20,000 cycles without any response.
     - Scoreboard
   * - Response payload held while ``mc_rsp_ready`` is low; no unknown
       ``mc_rsp_valid`` or ``mc_req_ready`` after reset
     - Scoreboard
   * - Hit latency at most 36 cycles, counted from the accepting edge to the
       first edge at which ``mc_rsp_valid`` is sampled high with the ID
     - ``latency``
   * - At least 990 sectors per 1,000 cycles on version hits
     - ``workload``
   * - ``CNT_WRITES``, ``CNT_PASSES``, ``CNT_FAILS``, ``CNT_ERRORS`` and
       ``CNT_ADVANCES`` equal to the responses seen since the last core reset
     - Every run with traffic
   * - One table request at a time, node-aligned and inside the table, payload
       held while stalled
     - Table memory
   * - Every leaf word written holds a version that its region has had, and
       every upper node written is valid against its four children as stored
     - Table memory
   * - ``xb_out_data`` equal to ``xb_in_data`` two ``xbar_clk`` edges earlier,
       zero during a crossbar reset. Within five edges of a reset pin change
       either value is accepted, because the synchronizer decides the edge.
     - Crossbar checker
   * - No AXI response without a request, every register access completes.
       In ``basic`` the address and data channels start in either order and
       the response channels are back-pressured.
     - AXI master
   * - In a core reset, ``mc_req_ready``, ``mc_rsp_valid``,
       ``mc_tbl_req_valid`` and ``reg_clk_out`` low; in a register reset, the
       AXI ready and response valid outputs low. The synchronizer output
       falls on the second edge after the pin and the registers clear on the
       third, so outputs are judged from the fourth edge (``reg_clk_out`` from
       the fifth).
     - Testbench top
   * - ``STATUS.BUSY`` set while a miss waits on a slow table, clear when idle;
       ``STATUS.KEY_LOADED`` only after all four key words
     - ``directed``, ``basic``

Counters of misses, fills and spills depend on the cache state. They are
checked exactly in ``latency`` (three cold regions give three misses, three
fills and no spill, and hits add nothing), and the spill count of ``evict``
must reach 8. Elsewhere they are only printed.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``sectors_per_kcycle``
     - 1000
     - ``+test=workload``, Verilator and four-state simulator
   * - ``hit_latency_cycles``
     - 33
     - ``+test=latency``, Verilator and four-state simulator
   * - Time of all twelve runs
     - 8.6 s
     - Verilator, one thread each, without the build

Open questions in the specification
-----------------------------------

Where the interface document is silent, the bench tests the reading that a user
would expect:

- A request to an unarmed engine with an address at or above 4 GiB, or with
  opcode 3, is expected to be REFUSED, not RANGE, because the intake refuses at
  once when the engine is not armed.
- A register reset clears the key registers, but ``STATUS.KEY_LOADED`` is
  defined against the last core reset. The bench always writes all four key
  words again before it sets ``CTRL.ENABLE`` on an unarmed engine, so it does
  not depend on the answer.
- The cycle in which an integrity error takes effect is not visible. Between
  a tamper and the first read of ``STATUS.INTEGRITY`` as 1, the bench accepts
  the predicted result, FAIL or REFUSED (tag zero). It insists on FAIL for
  reads that wait on the failing fill, and on REFUSED afterwards.
- The status of an advance caught by an integrity error is not given. The bench
  accepts OK, FAIL or REFUSED in that window.
- A spill is taken to write its nodes from leaf to top, so each upper node is
  checked against its children as already written.
- ``TBL_BASE_HI`` bits 31:8 are not checked on read-back.
- The table memory keeps answering requests that were in flight at a core
  reset, relying on the rule that a response with no request outstanding is
  ignored.

Known misses
------------

None of the twelve runs fails against the current RTL, in Verilator or in the
four-state simulator. Each run was also repeated in Verilator from two more
random start states and from all ones, and passed.

These are not covered:

- More than two outstanding requests with one ID.
- The exact cycle of R2, a lookup in the cycle before a fill installs. The
  install cycle is not visible at the ports, so ``directed`` sweeps the table
  delay instead.
- The on-chip root, which is not visible. It is covered through the table
  writes, which must be valid against their children, and through re-reads of
  evicted regions, which must pass.
- Counter wrap, scan shift, ``test_mode`` and the clock gates in test, which
  need their own simulation.
