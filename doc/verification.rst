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
refused. Resets are tested alone in mid-traffic, at their minimum length,
together, and around transfers between the clocks.

Every finding of the Design review that shows at the ports, and every bench
test listed by the protocol models, is a named case. A case prints ``CASE <id>
<test> PASS`` once its checks are done without a new error, and ``FAIL``
otherwise, which also fails the run. One test prints several lines when it
covers several ids (see Review cases).

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
   * - ``+test=workload``
     - 64 warm regions, then 13,000 writes and reads on version hits with
       ``mc_rsp_ready`` high. Prints ``FIGURE sectors_per_kcycle`` over a window
       of 10,000 cycles, with the design's ring of six round units (R8).
       Last, ``FIGURE workload_end_ns`` marks the end of this traffic, where
       the sign-off's power window ends (see Power of the two revisions).
   * - ``+test=latency``
     - 60 uncontended hits, one at a time. Prints ``FIGURE hit_latency_cycles``.
       Then 12 advances of cached regions after idle gaps, whose shortest and
       longest response times are printed (8 to 9 cycles on the current RTL).
       Last, six misses into one untouched set, one at a time, and a re-read
       of two of them, whose victims follow the pseudo-LRU bits of the Version
       partition document (section Replacement). Then eight advances after
       idle gaps of 8 to 15 cycles, four cached and four not, each answered no
       earlier than the 8th edge (``advance_answer``), and 400 hits sent at
       one per cycle, each answered by the 40th edge (``stream_latency``).
   * - ``+test=basic``
     - Requests before arming, the register map (SLVERR cases, read-back,
       write-only key, writes refused while enabled), arming, wrong tag, data
       and address, RANGE (address bits 39:32, opcode 3), R9 (advances of
       aliases above 4 GiB leave the region alone, the last region of the
       table is filled and spilled), replay after an
       advance, advance on a hit and on a cold region, 400 random requests,
       six requests that reuse the ID of an outstanding one, six requests in
       flight under one ID, twice, in opposite orders (``shared_id``),
       ``CTRL.ENABLE``
       cleared on an armed engine, counters, and last a read of an all-zero
       sector with an all-zero stored tag at version 0, first on a fill and
       then on a hit, which the base revision must fail
       (``scrubbed_read``; the ECO revision's bench expects it to pass, so
       the difference between the revisions is tested both ways)
   * - ``+test=directed``
     - R1, three advances of a cold region back to back and with reads
       between them (S1), R5 (five advanced regions in one set), a miss on an
       all-pending set, R2 (lookups every cycle while fills install, at table
       delays 2 to 9), lookups and advances launched at every second cycle
       after the fill reads the top node, reads around two advances in every
       free miss-table entry, two misses back to back with one free miss-table
       or spill-queue entry, lookups and advances of the two sets of one SRAM
       word, stray table responses with nothing outstanding through fills,
       spills and refills (``stray_response``), 24 rounds of sectors parked on a fill in every slice that resume
       while hits keep coming, deals back to back into one slice while six
       sectors parked on a fill read their data (the burst sent at every second
       cycle from 0 to 46 after the fill reads the top node, four rounds at
       each delay so that every slice takes it), a
       fill while a lookup arrives every cycle (S5), and a hit on every cycle
       behind 20 to 32 sectors that resume together from one slow fill, at
       table delays of 20 and 30 (``ready_turns``), and advances of a cached
       region at 14 offsets after a fill's top-node read, at three phases
       each, with a write of the region right behind (``advance_at_install``)
   * - ``+test=evict``
     - R3 (miss stream over four sets whose ways are all dirty), re-reads of
       the evicted regions, R4 (re-read of an evicted dirty region under 40
       clean misses, at four table timings; it must finish within 6,000 cycles
       and before the clean stream), heavy back-pressure on both ports, S2 (a
       miss waiting for a way in a set of four pending advances, with misses
       into all-dirty sets around the installs, at three table delays), C1 (a
       new miss of the same set after each fill, at five delays after the
       top-node read, with the waiting miss in miss-table entries 4 to 7 and
       a miss of an idle set behind it), a waiting miss in entries 0 to 3 with
       a miss of an idle set behind it that must finish within 8,000 cycles,
       a retried miss whose slot meets a lookup of every ticket
       (``retry_ticket``), a newer miss of a set sent 18 to 23 cycles after
       each of three top-node reads while a miss of that set waits in entry 3
       (``waiting_order``), and ``STATUS.BUSY`` through the write-back of a
       region evicted by an answered read (``busy_after_spill``)
   * - ``+test=tamper_fill``
     - R7 on the fill path: a changed leaf, then a changed top node. Reads
       waiting on the walk fail, ``STATUS.INTEGRITY`` is set, later requests are
       refused, and a core reset clears the error.
   * - ``+test=tamper_spill``
     - R7 on the spill path: a changed level-1 node over a dirty region that is
       then evicted. S3: a spill reads and writes each of its ten nodes once,
       and a whole path replayed from an older spill is caught at the root. A
       leaf shared by a dirty and a cold region changed under a spill, and
       after a core reset under a fill.
   * - ``+test=core_reset``
     - Core reset in mid-traffic, the first request after it, R6 (replay after a
       core reset, key write refused while enabled, re-arming with a new key),
       core reset during a register read, back-to-back minimum-length resets,
       C2 (a request and a table request held valid while the pin falls at
       0.1, 0.5 and 0.99 ns after an edge), and a ``KEY3`` write completing on
       the first and on the second core edge after the pin falls
       (``key_write_at_core_reset``)
   * - ``+test=reg_reset``
     - Register reset in mid-traffic asserted 50 ps before a ``reg_clk_out``
       edge, and 10 ps and 200 ps before and 10 ps after one (S6), register
       reset during a spill with a parked read (S4), register reset during a
       register read, the first register access after it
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

Project cases
~~~~~~~~~~~~~

The testbench files are held equal to a locked copy, so cases that the
project adds stand beside them in ``tb/own``: ``tb/own/mie_tb.patch`` adds
``tb/own/mie_tb_own_tests.svh`` and its test names to a copy of the bench,
and ``make bench-own`` runs the entries of ``tb/own/runs.txt`` on that copy
in both simulators, judged like ``make bench``. CI runs them in the
four-state simulator. These runs are not among the sign-off's twelve, so the sign-off's bench,
coverage and mutant figures do not include them.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
   * - ``+test=busy_after_error``
     - R7 with several miss-table entries in use (``busy_after_error``). At a
       table delay of 20 cycles, a read whose leaf was changed, then reads of
       four regions in other sets, which wait in the entries above it for
       their fills. Each must get FAIL. With every request answered,
       ``STATUS.BUSY`` must read 0 within 50 reads 20 cycles apart (interface
       document, Registers: BUSY covers requests in flight and table work
       left, and the walker stops at the error) with ``INTEGRITY`` set, the
       table port must then stay idle for 100 cycles, the counters must agree,
       and a core reset clears ``STATUS``.

Bad input: ``make test-bench-own-fault`` runs the case on a copy of the RTL
with ``tests/cases/bench_busy_after_error/first_entry.patch``, where the miss
table's scan takes the lowest free entry as the first entry in use (the
``if (entry_valid[i])`` of ``first_entry`` inverted in ``mie_version``). It
passes only if the run fails with the case's ``STATUS.BUSY`` message. The
bench's twelve runs pass on that RTL in Verilator (run ``tb-first-entry-0``):
after the error the version partition steps a free entry again and again,
and the entries that hold misses stay in use. Their requests are still
answered FAIL, since the slices fail parked sectors at the integrity error
themselves, so only ``STATUS.BUSY`` shows the fault, and the twelve runs do
not check that bit after an error. Run ``bench-own-fault-1``: the case fails
in both simulators, ``STATUS`` reading 0x0000000f after 50 reads; run
``bench-own-1``: it passes in both, ``BUSY`` reading 0 at the first read.

ECO revision
~~~~~~~~~~~~

The ECO revision's bench is the base bench with ``eco/bench.patch``, which
``make eco-bench`` applies to a copy and runs on the patched RTL in both
simulators. It keeps the base bench's 12 runs with the same plusargs, so a
design description of the ECO revision lists the same runs as the base. The
scoreboard takes the scrubbed-read rule and checks every response of every
run with it. The ECO cases are placed in these runs, and each prints ``CASE
id PASS``:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Covers
   * - ``scrubbed_unarmed``
     - ``basic``
     - A scrubbed read before arming is refused.
   * - ``scrubbed_read``
     - ``basic``
     - As in the base bench, now expected to pass.
   * - ``scrubbed_hit``
     - ``basic``
     - 36 scrubbed reads of cached regions at version 0 pass, with no new
       misses.
   * - ``scrubbed_data_bit``
     - ``basic``
     - A read with one sector bit set (bits 0, 128 and 255) and a zero tag
       fails, on a hit and on a fill.
   * - ``scrubbed_tag_bit``
     - ``basic``
     - A read of a zero sector with one stored-tag bit set (bits 0, 32 and
       63) fails, on a hit and on a fill.
   * - ``scrubbed_write``
     - ``basic``
     - All-zero writes at versions 0 and 1 return their computed MAC.
   * - ``scrubbed_fill``
     - ``directed``
     - Eight scrubbed reads on one fill, a fill through a leaf that a
       neighbour's spill wrote, and reads before and after an advance of a
       cold region.
   * - ``scrubbed_advanced``
     - ``directed``
     - At version 1, cached after an advance and refilled after a spill, a
       scrubbed read fails and a zero sector with its MAC passes.
   * - ``scrubbed_rows``
     - ``directed``
     - Four bursts of 48 reads, each burst parked on one fill of a cold
       region behind a table delay of 40 cycles, so the 48 sectors fill the
       12 rows of all four slices: zero sectors with zero tags at version 0
       pass, and at version 1, with one data bit or with one tag bit set they
       fail. See Reaching every table row.
   * - ``scrubbed_integrity``
     - ``tamper_fill``
     - After the R7 cases, a scrubbed read of a cached region passes, reads
       waiting on a tampered fill fail, and later ones are refused. They are
       still refused after the core reset and pass again once the engine is
       armed.
   * - ``scrubbed_workload``
     - ``workload``
     - After the rate figure, 13,000 more requests at full rate on the same
       64 regions, half of them advanced to version 1. A quarter are
       scrubbed reads and a tenth are reads with one bit set or zero sectors
       with their MAC. The rate of this mix is printed as ``scrubbed mix
       rate`` and must also reach 990 sectors per 1,000 cycles.

``FIGURE sectors_per_kcycle`` still comes from the plain workload window.

With ``+response_trace`` the ``workload`` run also prints a trace of the
scrubbed mix to its log, one ``TRACE`` line for the key, each accepted
request and each response, because the sign-off's design check allows a
bench no file writes. ``tb/run.sh`` always gives this option, takes the
``TRACE`` lines from the log and replays them through the reference model
with its ECO option (``check_trace.py`` of the patched bench), and the
replay's verdict joins the run's. Without the option the run
prints that the replay is left to ``tb/run.sh`` and is judged by the
scoreboard alone, which is how the sign-off runs the bench.

The ECO bench passes on the ECO RTL (12 runs in both simulators). Run on
the base RTL, its ``basic``, ``directed``, ``tamper_fill`` and ``workload``
runs fail, as they must, at ``scrubbed_read``, ``scrubbed_hit``,
``scrubbed_fill``, ``scrubbed_integrity`` and ``scrubbed_workload``, and its
other eight runs pass. The base bench's ``basic`` run fails on the ECO RTL
at ``scrubbed_read``. In ``workload`` both rates are 1,000 sectors per 1,000
cycles, and all 13,032 responses of the mix, about 1,600 of them scrubbed
reads at version 0, match the model.

Reaching every table row
^^^^^^^^^^^^^^^^^^^^^^^^

Rows cannot be seen at the ports, so the bursts of ``scrubbed_rows`` are
built so that the allocation rules leave one outcome. Each burst starts from
a drained engine, where every slice has 12 credits and 12 free rows. The 48
reads go to one cold region at a table delay of 40 cycles, so all of them
miss, park on the same fill and hold their rows until it returns. A sector
is dealt only against a credit and no row frees before the fill, so the 48
sectors take the 48 rows. The dealer goes round the slices, and a slice
takes its lowest free row, so sector ``i`` lands in row ``i div 4`` of slice
``(p + i) mod 4``, where ``p`` is the dealer's pointer at the start. Every
row of every slice gets one sector for any ``p``. The case checks what this
argument needs: all 48 reads answer with the expected status, and the first
answers more than 28 cycles after the last was accepted (a deal follows its
acceptance within 3 cycles and a result leaves the ring 25 cycles after the
fill). The gap measured 585 to 589 cycles. With the burst's region warmed
first, as a bad input, the reads hit, rows are reused and the check fails
with a gap of -14 cycles.

Before each burst four reads of another cold region park in row 0 of every
slice and resume alone, so each slice offers the burst's rows to the ring
from row 1 on. Rows 7 to 11 then enter the ring about 25 cycles later,
while 24 reads of a cached region at the other version are dealt, so a row
whose version register loads in every cycle takes a wrong version.

Power of the two revisions
^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO bench's ``workload`` run goes on after the base traffic with the
scrubbed mix, so over the whole run its activity is not the base's. The
power settings of all five sign-off configurations end the power window at
``FIGURE workload_end_ns``, which both benches print at the end of the base
traffic (29,645 ns), so both revisions are measured on the same requests
from the same start.

Review cases
------------

Each id of the Design review and each bench test of the protocol models
(Protocol models, "Bench tests") maps to one named test. A line of this table
is printed as ``CASE <id> <test> PASS`` by the run that holds the test. R10 and
R11 concern the floorplan and are not checked by the bench. The row
``table_port`` checks a rule of the interface document.

.. list-table::
   :header-rows: 1

   * - Id
     - Test
     - Run
     - What it checks
   * - R1, ``cold_advance_split``
     - ``cold_advance_split``
     - ``directed``
     - A write joined behind an advance of a missing region is tagged at v + 1
       and reads back, the read before it stays at v
   * - R2, ``install_neighbour``
     - ``fill_edge``
     - ``directed``
     - Two reads launched 0 to 38 cycles after the fill reads the top node,
       with an advance waiting, both pass. Also lookups every cycle at table
       delays 2 to 9.
   * - ``advance_before_fill_answer``
     - ``fill_edge``
     - ``directed``
     - An advance launched 0 to 38 cycles after the top-node read of a region
       with one waiting read. The read after it uses v + 1, and the region
       refills at v + 1 after it is evicted.
   * - R3
     - ``all_dirty_stream``
     - ``evict``
     - 24 misses into four sets of dirty ways complete, at least 8 spills
   * - R4, ``spill_then_refill``
     - ``spill_then_refill``
     - ``evict``
     - The re-read of an evicted dirty region finishes within 6,000 cycles and
       before 40 clean misses, its leaf is read only after the spill wrote it,
       and it passes
   * - R5
     - ``set_overflow``
     - ``directed``
     - Five advanced regions of one set all read back at version 1
   * - R6
     - ``replay_after_core_reset``
     - ``core_reset``
     - After a core reset an old tag is refused until a new key is armed, and
       fails under the new key
   * - R7
     - ``tampered_fill``, ``tampered_spill``
     - ``tamper_fill``, ``tamper_spill``
     - A changed leaf, top node or level-1 node is caught by the walk that
       reads it
   * - R8
     - ``ring_rate``
     - ``workload``
     - At least 990 sectors per 1,000 cycles with six round units
   * - R9
     - ``out_of_range``
     - ``basic``
     - Advances and writes above 4 GiB give RANGE and leave the aliased region
       at its version; region 0xFFFFF works and spills inside the table
   * - S1
     - ``triple_advance``
     - ``directed``
     - Three advances of a cold region on successive cycles give version 3,
       in the cache and after a refill
   * - ``cold_triple_advance``
     - ``triple_advance``
     - ``directed``
     - Reads between three advances of a cold region use v to v + 3, and the
       intake stalls behind the third advance until the fill is back
   * - S2
     - ``retry_with_spill``
     - ``evict``
     - A miss that waited for a way in a set of four pending advances passes
       while misses with dirty victims are in flight, and every region of the
       five sets refills at its version
   * - S3
     - ``spill_read_once``, ``stale_path``
     - ``tamper_spill``
     - A spill reads and writes each node of its path once. A whole path
       replayed from an older spill sets ``STATUS.INTEGRITY``, and every later
       read of the region and of regions under that path is refused.
   * - S4
     - ``reg_reset_during_spill``
     - ``reg_reset``
     - The parked read passes, ``STATUS.KEY_LOADED`` and ``TBL_BASE`` read 0,
       and the region later refills at its version from the captured base
   * - S5
     - ``fill_under_stream``
     - ``directed``
     - A fill completes within 1,500 cycles under a write every cycle
   * - S6
     - ``reg_reset_near_edge``
     - ``reg_reset``
     - Register resets falling 50 ps, 10 ps and 200 ps before and 10 ps after
       a ``reg_clk_out`` edge lose and repeat no response
   * - C1
     - ``waiting_miss``
     - ``evict``
     - With four reads pending in a set and a fifth waiting, a new miss of the
       set follows each top-node read at delays of 16 to 32 cycles. The
       waiting read, and a miss of an idle set sent behind it, must finish
       before the third new miss.
   * - C2
     - ``reset_under_request``
     - ``core_reset``
     - With a request and a table request held valid, nothing is taken and
       ``mc_tbl_req_valid`` is low from the third edge after the pin falls
   * - ``handles_full``
     - ``handles_full``
     - ``directed``
     - Eight regions with reads around two advances each, then one more
       miss. Every read uses its own version, and the last miss is taken only
       after a fill has come back.
   * - ``free_entry_edge``
     - ``free_entry_edge``
     - ``directed``
     - Two misses on successive cycles with one free miss-table entry, then
       with about one free spill-queue entry. All pass and every dirty region
       refills at its version.
   * - ``word_neighbour``
     - ``word_neighbour``
     - ``directed``
     - 48 alternating advances and lookups of two sets of one SRAM word, warm
       and cold. Both regions read back and refill at their versions.
   * - ``table_port`` (interface, Table port)
     - ``stray_response``
     - ``directed``
     - Single ``mc_tbl_rsp_valid`` pulses with random data, each with nothing
       outstanding and ``mc_tbl_req_ready`` low on its edge, on a fifth of the
       cycles that allow one (at least 200), through advances, writes,
       evictions and refills of four regions. Every request gets its expected
       response and ``STATUS.INTEGRITY`` stays 0.
   * - ``tamper_shared_node``
     - ``shared_leaf``
     - ``tamper_spill``
     - A leaf shared by a dirty and a cold region is changed. The spill of the
       dirty region, and after a core reset the fill of the cold one, set
       ``STATUS.INTEGRITY``, and no later read of either passes.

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
   * - Every hit of ``ready_turns`` answered within 150 cycles of the edge
       that accepted it. The head takes the ready rows of a slice in turn
       (Slice, section Sector table), so a ready sector waits for at most the
       eleven other rows, 44 cycles at six round units.
     - ``directed``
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
       AXI ready and response valid outputs low. A reset takes effect on the
       second edge after the pin falls, so outputs are judged from the third
       edge, which samples the first cycle in reset (``reg_clk_out`` from the
       fourth, because the divider clears on the third). In the power-up reset
       the registers hold no value before they clear, so there the outputs are
       judged one edge later.
     - Testbench top
   * - ``STATUS.BUSY`` set while a miss waits on a slow table, clear when idle;
       ``STATUS.KEY_LOADED`` only after all four key words
     - ``directed``, ``basic``

Counters of misses, fills and spills depend on the cache state. They are
checked exactly in ``latency``, and the spill count of ``evict`` must reach 8.
Elsewhere they are only printed. In ``latency`` three cold regions give three
misses, three fills and no spill, and hits add nothing. Six regions A to F of
one untouched set then take six more misses. A to D fill the free ways 0 to 3,
which leaves the pseudo-LRU bits at zero, so E replaces A and F replaces C. A
re-read of D must hit and a re-read of C must miss, for ten misses and ten
fills in all.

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
   * - Longest hit of ``ready_turns``
     - 87 cycles
     - ``+test=directed``, Verilator and four-state simulator
   * - Time of all twelve runs
     - 25.5 s
     - Verilator, as the sign-off's bench check measured it in the slice's
       run of ``signoff-9`` while other sign-off runs shared the machine
       (``rtl_simulation_s``; 22.2 s in release 1.0.1's run ``signoff-7``)
   * - Time of all twelve runs
     - 14.8 s
     - Four-state simulator, as reported by ``tb/run.sh``
   * - Advance answered, block otherwise idle
     - 8 to 10 cycles
     - ``+test=latency`` (``advance_answer``), against at least 8
   * - Longest response in a full-rate hit stream
     - 38 cycles
     - ``+test=latency`` (``stream_latency``), against at most 40
   * - Last response to ``STATUS.BUSY`` read as 0 after one spill
     - 544 cycles
     - ``+test=evict`` (``busy_after_spill``), table delay 12 cycles
   * - Mutants caught
     - see Mutants
     - Sign-off mutant checks of ``signoff-9``
   * - Line coverage
     - 100 % (1,051 of 1,051; 1,056 of 1,056 on the ECO RTL)
     - Sign-off coverage check of the tops, all twelve runs, ``signoff-9``
   * - Branch coverage
     - 100 % (563 of 563, also on the ECO RTL)
     - Sign-off coverage check of the tops, all twelve runs, ``signoff-9``

The coverage check lists nothing as uncovered, and the sign-off configuration
has no coverage exclusions. Two points in constant functions are not counted.
Coverage and the top's mutants run in CI (``make ci``, step
``signoff-mie_top``), and the whole sign-off runs of ``slice-route-5``,
``version-route-4`` and ``top-route-4`` measured the same 100% of lines and
branches and the same mutant counts.

Mutants
-------

The mutant check of the sign-off configuration draws 30 mutants over all
modules and 20 in control logic, with the default seed, against bars of 26 and
14. The slice and the version partition are checked where they stand in this
bench, so their mutants are drawn inside ``u_slice0`` and ``u_version`` and
every run is repeated on each of them. The ECO configurations draw from the
patched RTL, so their draws differ from the base's in a few mutants and in
numbering.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 1.0, all modules
     - Release 1.0, control logic
     - Release 1.0.1, all modules
     - Release 1.0.1, control logic
   * - ``mie_top``
     - 28 of 30
     - 19 of 20
     - 30 of 30
     - 20 of 20
   * - ``mie_slice``
     - 27 of 30
     - 20 of 20
     - 27 of 30
     - 20 of 20
   * - ``mie_version``
     - 26 of 30
     - 18 of 20
     - 29 of 30
     - 19 of 20
   * - ``mie_slice-eco``
     - 26 of 30
     - 19 of 20
     - 27 of 30
     - 20 of 20
   * - ``mie_top-eco``
     - 28 of 30
     - 19 of 20
     - 30 of 30
     - 20 of 20

The release 1.0 figures are from the release runs (``release-1``), the
release 1.0.1 figures from the sign-off runs of ``signoff-7``. Each
configuration's ``mutants/mutants.csv`` lists every mutant with its place,
change and verdict, and ``mutants/runs/N.log.cmd`` repeats its last run.

Survivors answered by a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every survivor of release 1.0 was repeated on a mutant bench rebuilt from
the new testbench with the sign-off's own mutated RTL. Each of these failed
there, and with no mutant selected all twelve runs passed. Numbers are those
of the release runs' draws.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes at the ports
     - Caught by
   * - ``mie_top`` 5, ``mie_top-eco`` 5: ``answer_valid`` stuck at 1 in the
       intake's ``answer_match``
     - While the version pipeline is idle the answer lines carry the ticket
       counter, so the intake matches an advance's ticket in the cycle after
       it launches the lookup. The OK then leaves 4 to 6 cycles after
       acceptance instead of 8 to 10. Results are the same.
     - ``latency``, case ``advance_answer``. Eight advances after idle gaps,
       four of cached and four of uncached regions, must each be answered no
       earlier than the 8th edge (rule in the interface document, Latency
       and rate). With the mutant all eight fail.
   * - ``mie_top`` 13, ``mie_top-eco`` 13: dealer ``pointer[1]`` stuck at 1
     - Slices 2 and 3 take every sector while they have credit, twice their
       share in a full-rate stream, and their sectors wait for the ring.
       Results and the sustained rate are the same.
     - ``latency``, case ``stream_latency``. 400 hits at one request per
       cycle must each be answered by the 40th edge (interface document,
       Latency and rate). The longest is 38 cycles without the mutant and
       73 with it.
   * - ``mie_top`` 94, ``mie_top-eco`` 95: bit 1 of the reset value of
       ``u_control.settle`` inverted
     - The key strobes are taken on the first core edge after a core reset.
       A key write whose ``axi_bvalid`` rises on the first or second core
       edge after ``core_rst_n`` falls then counts toward ``KEY_LOADED``,
       because the register clock stops before its strobe drops.
     - ``core_reset``, case ``key_write_at_core_reset``. ``KEY3`` is written
       so that it completes on edge 2, then on edge 1, and after each reset
       ``KEY0`` to ``KEY2`` must leave ``KEY_LOADED`` at 0 (interface
       document, Arming). With the mutant ``STATUS`` reads 0x4 both times.
   * - ``mie_version`` 13: ``~advance_in_s1`` stuck at 1 in ``step_ok``
     - The term is not redundant, as this document used to say. An advance
       reaches stage 1 two cycles after its launch, when
       ``advance_ready_delayed`` is low again. If a fill completes in the
       cycle before the launch, its install follows the advance into stage
       2 and reloads the write buffer before the advance's write is stored,
       so the new version is lost and later writes of the region are tagged
       with the old one.
     - ``directed``, case ``advance_at_install``. A cached region is
       advanced at 14 offsets after a fill's top-node read, at three phases
       each, with a write of the region right behind, whose tag the
       scoreboard checks.
   * - ``mie_version`` 10: ``s2_kind == KIND_LOOKUP`` stuck at 1 in
       ``s2_lookup``
     - A retried miss also sends a lookup answer with ticket 0 and
       ``ver_hit`` at 0, one cycle ahead of the answer to the lookup launched
       in the retry's slot. If that lookup has ticket 0, its sector parks on
       the retried miss's handle and is resumed with the other region's
       version.
     - ``evict``, case ``retry_ticket``. One set keeps four misses pending
       and one waiting, so every install lets the waiting miss retry while
       writes of a cached region at version 1 stream past. Each of 64 rounds
       launches 41 lookups, so the lookup in the retry's slot takes every
       ticket once, and the write with ticket 0 gets the wrong tag.
   * - ``mie_version`` 22: miss-table entry 3's compare in ``set_waiting``
       stuck at 0
     - A waiting miss in entry 3 is not seen, so a newer miss of its set can
       take the way that an install frees, between the install and the
       waiting miss's retry. After three such overtakes the newer read is
       answered first, which breaks the ordering rule for a set whose ways
       are all pending (interface document, Versions and ordering).
     - ``evict``, case ``waiting_order``. Misses of other sets are placed so
       that the waiting miss takes entry 3 with five entries in use, and a
       newer miss of the set is sent 18 to 23 cycles after each of the first
       three top-node reads. C1 could not catch it, because its waiting miss
       is never in entry 3 and its six busy entries hold the newer lookup
       back until after the retry.
   * - ``mie_version`` 108: the value after ``if (!core_rst_n)`` stuck at 0
       in ``stat_busy``
     - ``STATUS.BUSY`` reads 0 while a dirty region evicted by an answered
       read is still being written back.
     - ``evict``, case ``busy_after_spill``. After the evicting read's
       response ``STATUS.BUSY`` must read 1, then 0, after which the table
       port stays idle and ``CNT_SPILLS`` has grown by one (interface
       document, Registers). The first read of 0 comes 544 cycles after the
       last response.
   * - ``mie_slice-eco`` 22: ``row[10].zero_version`` stuck at 1
     - A scrubbed read finishing in row 10 passes at any version.
     - ``directed``, case ``scrubbed_rows_version``. Sector 40 of the burst
       at version 1 lands in row 10 of slice 0 and passes.
   * - ``mie_slice-eco`` 105: ``hit_here`` stuck at 1 in the enable of
       ``row[11].u_version_gate``
     - Row 11 loads its version and ``zero_version`` in every cycle from the
       shared answer bus, so a read in row 11 is checked at another region's
       version. The base bench catches the same mutant in ``basic`` only
       because its random traffic happens to pass another version's answer
       while a row-11 hit waits. The ECO cases shift that traffic.
     - ``directed``, cases ``scrubbed_rows_pass`` and
       ``scrubbed_rows_version`` (see Reaching every table row). Sector 44,
       in row 11 of slice 0, gets the wrong status in both.

Earlier tests written for mutants:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - Miss-table entry 0's compare in ``set_waiting`` stuck at 1
     - ``evict``. A waiting miss is placed in entries 0 to 3 by first filling
       and freeing the low entries, and a miss of an idle set sent behind it
       never gets a way, so the wait for its response fails.
   * - Clock enable of store entry 5 in slice 2 stuck at 1
     - ``directed``. With three slices out of credit, a burst of deals into
       the fourth meets six parked sectors reading their data. Entry 5 is
       then overwritten while it still holds a deal, and that sector never
       gets a response.
   * - Turn pointer of the ready rows in slice 0 never loaded
       (``ready_any & head_free`` stuck at 0)
     - ``directed`` (``ready_turns``). The head then always takes the lowest
       ready row. Behind the resumed sectors the hit stream keeps more rows
       ready than the ring takes, so the highest rows wait until the stream
       ends (843 cycles against the limit of 150).
   * - Data-written flag of row 11 in slice 0 inverted
     - ``directed`` (``ready_turns``). Once the data is written the flag
       toggles in every cycle, so the row is offered to the head only in
       every second cycle. With the ring full its positions free every four
       cycles, and behind 32 resumed sectors at a table delay of 20 they all
       fall in cycles in which row 11 is not offered. Its hit waits 898
       cycles.
   * - Bit 2 of the pseudo-LRU bits stuck at 1 where they are read
     - ``latency``. F then replaces D instead of C in the untouched set, and
       the re-read of D gives a tenth miss where nine are expected.

Survivors
~~~~~~~~~

These survive, each for the reason given. None changes a result at the
ports, and no rule that a user of the block relies on depends on what they
change.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``mie_slice`` 0, ``mie_slice-eco`` 0: slice 0, row 0's ``written``
       stuck at 1 in ``hit_here & written`` (``fresh_rows``)
     - A hit on row 0 can then enter the ring while its deal data is still
       in the write buffer, but the absorption read never overtakes the
       write. The deal reaches the row at least one cycle before the
       version answer, because an answer matches only a waiting row. The
       read comes 11 cycles after the load, so the write has at least 12
       port cycles. The buffer holds at most six deals, its own included,
       and the five other ring positions read at most once each in those
       cycles, which leaves seven cycles for six writes. Only the response
       can leave earlier, and the interface document bounds hit latency from
       above only, which is all a controller needs.
   * - ``mie_slice`` 3, ``mie_slice-eco`` 3: slice 0, ``ver_fail_q`` stuck
       at 0
     - It changes no output, although the proof did not finish within the
       sign-off's time. The version partition sets ``ver_fail`` from its own
       integrity flag, and that flag reaches the rows through the top's
       control register and the slice's ``cfg_integrity_q``, two registers
       like the answer's. A failing fill answer and ``cfg_integrity`` so
       reach a parked row in the same cycle, and the ``cfg_integrity`` term
       fails the row before the resume is looked at. Both flags clear only
       in a core reset. Tried outside the runs with the mutation put in by
       hand, eight sectors parked on a failed leaf check, two in each slice,
       were answered in the same cycles with and without it. The reason
       that this document gave before (a later answer through the ring)
       was wrong.
   * - ``mie_slice`` 20, ``mie_slice-eco`` 21: slice 0, bit 7 of the reset
       value of the turn pointer ``last_load`` stuck at 1
     - After a core reset the first search of the ready rows starts at row 8
       instead of row 0, and from the first pick on the pointer loads as
       usual. Rows are taken lowest first, so rows 8 to 11 are in use only
       when eight rows are, and the change is one reordering among ready
       rows. The longest waits in ``ready_turns`` were 77, 64, 76, 78, 87,
       87, 66 and 66 cycles with it against 77, 64, 82, 82, 87, 87, 66 and 66
       without it (limit 150). Responses may leave in any order.
   * - ``mie_version`` 16: bit 1 of one partial sum of ``handles_used``
       stuck at 1
     - The count of busy handles reads two high whenever handles 0 to 9 hold
       0, 1, 4, 5, 8 or 9 busy ones, and lookups are held back a little
       earlier when handles run short. No response changes. The requests
       accepted before the first fill returned, at a table delay of 400
       cycles, were the same with and without the mutant in four patterns
       (10 of 10 reads of uncached regions, 8 of 10 regions with an advance
       and a read, 1 of 10 with two advances and a read, 8 of 40 in the
       ``handles_full`` pattern). The interface document says only that
       advances, misses, fills and spills may stall the intake. A
       figure for misses in flight would bind the handle pool, an internal
       size, and the stall point depends on the lookups in the pipeline, so
       a controller cannot plan on it, and no rule was added.
   * - ``mie_version`` 95 (control logic): ``table_hit`` stuck at 0 in
       ``hit``
     - Redundant. A region in the miss table missed when it was compared,
       so no way that was not pending held its tag then. Its tag is written
       to a way only by its own install, in the cycle in which its entry is
       freed. A way that still holds the region's old tag was taken as a
       victim by another miss and stays pending until that miss installs,
       which replaces the tag in the same cycle. So ``any_hit`` is never 1
       while ``table_hit`` is 1.

The sign-off runs of release 1.0.1 (``signoff-7``) left exactly these
survivors and no other.

Open questions in the specification
-----------------------------------

Where the interface document is silent, the bench tests the reading that a user
would expect:

- A request taken on the second edge after ``core_rst_n`` falls, the edge on
  which the reset takes effect, is treated as in flight: it may be lost. Only
  a transfer on a later edge is an error. The current design still takes a
  request and offers a table request on that edge when it has one.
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

All twelve runs pass against the base revision's RTL, in Verilator and in the
four-state simulator, with the register-reset check judging ``axi_bvalid`` and
``axi_rvalid`` from the third edge like the ready outputs.

These are not covered:

- The exact cycle of R2, a lookup in the cycle before a fill installs. The
  install cycle is not visible at the ports, so ``directed`` sweeps the table
  delay instead.
- The on-chip root, which is not visible. It is covered through the table
  writes, which must be valid against their children, and through re-reads of
  evicted regions, which must pass.
- Counter wrap, scan shift, ``test_mode`` and the clock gates in test, which
  need their own simulation.
