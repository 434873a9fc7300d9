Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it, working concrete cases through it. A second set of cases came from a later
reading of the plan and the requirements. Each finding below changed the plan
or the specification, and names the test or run that covers it. No requirement
was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read of a cold region misses, an advance of the region waits, and a
       write to the region joins the same handle. The fill resumes both at the
       old version, so the write is tagged at v and fails when read at v+1.
     - high
     - An advance closes the miss handle. The fill answers the handles in order
       with v, v+1, and installs the last value dirty. At most two advances wait
       for a region.
     - ``cold_advance_split`` in the directed run
   * - R2
     - A lookup reads the tags one cycle before a fill's install, misses and
       joins the handle after its fill answer has gone. The sector waits on an
       answered handle and later resumes with another region's version.
     - medium
     - Fill answers leave from the install point of the lookup pipeline, after
       every miss answer of the handle, and a handle is reused only after its
       fill answer.
     - ``fill_edge`` and the table-delay sweep in the directed run; pipeline model
   * - R3
     - Every cached way is dirty and reads keep missing. Fills always win, the
       spill queue fills, and the next install can't evict while the walker
       waits on that install.
     - high
     - The victim and its spill entry are taken when the miss is decided, under
       the free-entry rule, and the oldest spill runs when the spill queue is
       full.
     - ``all_dirty_stream`` in the evict run; message model
   * - R4
     - An evicted dirty region is read again. Its fill must wait for its spill,
       but a stream of clean misses keeps the walker on fills.
     - high
     - A spill that a fill waits for runs before any other fill, so the wait is
       bounded.
     - ``spill_then_refill`` in the evict run; bounded wait in the message model
   * - R5
     - Two misses in one set pick the same way, and the second install
       overwrites the first's new dirty version without a spill. A miss with a
       full miss table has no answer either.
     - high
     - Tag entries have a pending bit, victims are chosen among ways that are
       not pending, and the intake issues a lookup only while the miss table and
       spill queue each have more free entries than lookups in flight.
     - ``set_overflow`` in the directed run; pipeline model
   * - R6
     - After a core reset alone the key survives and every version is zero
       again, so old data and tags replay.
     - high
     - An armed flag, cleared by core reset, is set only by a key written since
       that reset. The key can't be written while enabled, and an unarmed intake
       refuses every request.
     - ``replay_after_core_reset`` in the core-reset run
   * - R7
     - A spill of a dirty region fails its check on a tampered node. If the
       spill were dropped, the region would refill at an older version.
     - medium
     - Any failed check sets a sticky integrity error that stops the walker,
       fails every waiting and later read and refuses new work until a core
       reset and a new key.
     - ``tampered_fill`` and ``tampered_spill`` runs
   * - R8
     - At N = 5 absorption and the last round fall mid-ring, so a slot is busy
       25 cycles and the rate drops.
     - high
     - N is 4, 6 or 8, with absorption at the head for 4 and 6 and at unit 5
       for 8.
     - ``runs/first-synthesis.rst``; workload run (1,000 sectors per 1,000 cycles)
   * - R9
     - The table covered fewer regions than the cache tag and the address, so two
       regions shared a table slot and could refill at each other's version.
     - medium
     - The table covers 2^20 regions (4 GiB), the tag is region bits 19:9, and an
       address at or above 4 GiB gets a RANGE result.
     - ``out_of_range`` in the basic run
   * - R10
     - A 24 um spine carried about 960 vertical wires on 875 usable tracks.
     - medium
     - One shared deal bus north and one south, with a valid and a credit for
       each slice, and a 36 um spine that may use M7.
     - trial global route of the top (``runs/top-place.rst``, ``runs/top-crossbar.rst``)
   * - R11
     - Counting macros, a version partition of the first size left room for
       half the planned flops at 52% utilization.
     - medium
     - Utilization is cell plus macro area over core area from the synthesized
       netlist, and sizes come from flop counts and hold buffers.
     - utilization in the floorplan check and ``make check-util-LEVEL``; ``runs/slice-place.rst``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Three advances of a cold region arrive back to back. The third is issued
       before the second is decided, so the cap of two can't stop it, and the
       fill installs v+2 instead of v+3.
     - high
     - An advance is issued only when no other advance is in the lookup
       pipeline and no region has two advances waiting.
     - ``triple_advance`` in the directed run; message model with the cap removed fails
   * - S2
     - A miss that waited for a way takes the last spill entry when a way frees,
       although that entry was counted for a lookup already in flight, whose
       dirty victim then has no place.
     - high
     - A waiting miss goes through the lookup pipeline again when a way frees,
       under the same free-entry rule, counted as a lookup in flight.
     - ``retry_with_spill`` in the evict run; pipeline model
   * - S3
     - A spill reads the path to check it and again to rewrite it. An attacker
       returns an old upper node on the second read and the new root seals it.
     - high
     - A spill reads each node once, from leaf to root, computes its old and new
       MACs from that copy, and writes the new root only if the old root
       matches.
     - ``spill_read_once`` and ``stale_path`` in the tamper-spill run; the walker reads each node once
   * - S4
     - A register reset alone clears the key and table base under a running
       walker, so its remaining writes land at base 0 under a zero key.
     - high
     - The key and table base are captured in the core domain when the engine
       is armed and kept until the next core reset.
     - ``reg_reset_during_spill`` in the register-reset run
   * - S5
     - With a lookup every cycle, a fill answer has no free cycle on the answer
       bus and waits as long as the stream lasts.
     - medium
     - The version partition lowers ``lkp_ready`` for a cycle to make room for
       each fill answer and install.
     - ``fill_under_stream`` in the directed run
   * - S6
     - A reset pin that falls just before an edge reaches synchronous-reset
       flops of a running domain at an arbitrary time, so two flops can see
       different values.
     - medium
     - Both assertion and release pass through each domain's synchronizer, and
       its delay counts in the minimum reset length.
     - ``reg_reset_near_edge`` in the register-reset run; ``make check-reset-x``

Review of the changes
---------------------

Five changes to the plan came out of the design work: the slice keeps a
table row for every credit instead of parking missed sectors in SRAM words,
the version partition keeps the pending mark in its miss table, an advance
that hits answers with the version it replaced, fills and retries go to the
oldest ready miss, and the key and table base are captured when the engine
is armed. They were reviewed in the same way, by a reviewer with no part in
them, working cases through the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Four regions of a set are pending and a fifth waits for a way. After
       each install a new miss of another region of the set arrives first and
       takes the freed way, so the waiting miss never gets one.
     - medium
     - A new miss whose set already has a miss waiting for a way waits too,
       and freed ways go to the waiting misses in age order.
     - ``waiting_miss`` in the evict run
   * - C2
     - A reset takes effect on the second edge after the pin falls, but the
       ready and valid flops of the controller and table ports clear one edge
       later, so a request could be accepted in that cycle and lost.
     - medium
     - The ports' ready and valid outputs are gated by the synchronized reset.
     - ``reset_under_request`` in the core-reset run, and the reset-sweep run
   * - C3
     - A core reset abandons an outstanding table read. Its late response,
       arriving after the engine is armed again, is taken as the first leaf of
       a new fill and raises a false integrity error.
     - low
     - The interface requires the controller to reset or drain its table port
       with the core reset.
     - interface document, Table port
   * - C4
     - A retried miss evicting a dirty way could take a spill entry promised to
       a lookup in flight. The RTL prevents it, but no document said so.
     - low
     - The version partition's section states the retry room rule.
     - ``retry_with_spill`` in the evict run; pipeline model
   * - C5
     - The rule for N picks the size nearest 117,000 placed cells, which is
       N = 4, and N = 4 misses the sustained-rate goal.
     - low
     - N = 6 from the rate goal, with the cell count listed as open.
     - ``runs/first-synthesis.rst``; the workload run
