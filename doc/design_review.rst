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
     - @R1@
   * - R2
     - A lookup reads the tags one cycle before a fill's install, misses and
       joins the handle after its fill answer has gone. The sector waits on an
       answered handle and later resumes with another region's version.
     - medium
     - Fill answers leave from the install point of the lookup pipeline, after
       every miss answer of the handle, and a handle is reused only after its
       fill answer.
     - @R2@
   * - R3
     - Every cached way is dirty and reads keep missing. Fills always win, the
       spill queue fills, and the next install can't evict while the walker
       waits on that install.
     - high
     - The victim and its spill entry are taken when the miss is decided, under
       the free-entry rule, and the oldest spill runs when the spill queue is
       full.
     - @R3@
   * - R4
     - An evicted dirty region is read again. Its fill must wait for its spill,
       but a stream of clean misses keeps the walker on fills.
     - high
     - A spill that a fill waits for runs before any other fill, so the wait is
       bounded.
     - @R4@
   * - R5
     - Two misses in one set pick the same way, and the second install
       overwrites the first's new dirty version without a spill. A miss with a
       full miss table has no answer either.
     - high
     - Tag entries have a pending bit, victims are chosen among ways that are
       not pending, and the intake issues a lookup only while the miss table and
       spill queue each have more free entries than lookups in flight.
     - @R5@
   * - R6
     - After a core reset alone the key survives and every version is zero
       again, so old data and tags replay.
     - high
     - An armed flag, cleared by core reset, is set only by a key written since
       that reset. The key can't be written while enabled, and an unarmed intake
       refuses every request.
     - @R6@
   * - R7
     - A spill of a dirty region fails its check on a tampered node. If the
       spill were dropped, the region would refill at an older version.
     - medium
     - Any failed check sets a sticky integrity error that stops the walker,
       fails every waiting and later read and refuses new work until a core
       reset and a new key.
     - @R7@
   * - R8
     - At N = 5 absorption and the last round fall mid-ring, so a slot is busy
       25 cycles and the rate drops.
     - high
     - N is 4, 6 or 8, with absorption at the head for 4 and 6 and at unit 5
       for 8.
     - @R8@
   * - R9
     - The table covered fewer regions than the cache tag and the address, so two
       regions shared a table slot and could refill at each other's version.
     - medium
     - The table covers 2^20 regions (4 GiB), the tag is region bits 19:9, and an
       address at or above 4 GiB gets a RANGE result.
     - @R9@
   * - R10
     - A 24 um spine carried about 960 vertical wires on 875 usable tracks.
     - medium
     - One shared deal bus north and one south, with a valid and a credit for
       each slice, and a 36 um spine that may use M7.
     - @R10@
   * - R11
     - Counting macros, a version partition of the first size left room for
       half the planned flops at 52% utilization.
     - medium
     - Utilization is cell plus macro area over core area from the synthesized
       netlist, and sizes come from flop counts and hold buffers.
     - @R11@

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
     - @S1@
   * - S2
     - A miss that waited for a way takes the last spill entry when a way frees,
       although that entry was counted for a lookup already in flight, whose
       dirty victim then has no place.
     - high
     - A waiting miss goes through the lookup pipeline again when a way frees,
       under the same free-entry rule, counted as a lookup in flight.
     - @S2@
   * - S3
     - A spill reads the path to check it and again to rewrite it. An attacker
       returns an old upper node on the second read and the new root seals it.
     - high
     - A spill reads each node once, from leaf to root, computes its old and new
       MACs from that copy, and writes the new root only if the old root
       matches.
     - @S3@
   * - S4
     - A register reset alone clears the key and table base under a running
       walker, so its remaining writes land at base 0 under a zero key.
     - high
     - The key and table base are captured in the core domain when the engine
       is armed and kept until the next core reset.
     - @S4@
   * - S5
     - With a lookup every cycle, a fill answer has no free cycle on the answer
       bus and waits as long as the stream lasts.
     - medium
     - The version partition lowers ``lkp_ready`` for a cycle to make room for
       each fill answer and install.
     - @S5@
   * - S6
     - A reset pin that falls just before an edge reaches synchronous-reset
       flops of a running domain at an arbitrary time, so two flops can see
       different values.
     - medium
     - Both assertion and release pass through each domain's synchronizer, and
       its delay counts in the minimum reset length.
     - @S6@
