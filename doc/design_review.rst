=============
Design review
=============

The plan was reviewed against the requirements before design work began. Rows
R1 to R13 are that review's findings, and rows S1 to S5 come from a second
review of the update protocol and the resets. Rows M1 to M3 are faults that
the protocol models found in the protocol as first written. Each fix is part
of the Specification and of Interfaces.

The last column names the check that covers each row, and what it has shown
so far:

- ``+test=NAME`` is a run of the top-level testbench on the full-size RTL. All
  ten runs (workload, reset_core, reset_ring, host_race, log_overflow, ecc,
  full_bucket, new_stations, filter_aging, issue_order) pass at sign-off's
  bench check.
- The development test is the directed test of the top that the RTL is
  developed against. It includes the M1 to M3 cases, each of which fails on
  the RTL before its fix.
- Update protocol model is the pair of models of that title. They found the
  counterexamples of rows M1 to M3, and with the fixes in place all five of
  their runs finish with no error at the sizes that document states.
- CI runs the early sign-off run (``signoff run --early``) on both levels and
  the floorplan and scan check (``checks/floorplan.tcl``) on every landing.
- Placement timing comes from the flow's own reports at the slow corner.
- Both levels' whole sign-off runs give SIGNOFF PASS in the release 1.0 run
  (commit 9298c79), IR among the top's checks, and the own check that shares
  each partition's current among its supply vias passes too. Flat timing
  across the hierarchy passes on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 33 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At line-rate learning a copy applies about 37 M updates/s and the ring
       drains at most 12.5 M records/s, so the log is full after about 84 us.
       A list of the changes dropped after that would take hundreds of
       kilobits, and refresh records at every epoch step make overflow
       routine.
     - blocker
     - Refreshes are not logged. A dropped change sets one bit per bank and
       bucket (1,024 bits), and a marked bucket is replayed as a snapshot of
       all its ways, empty ones included, with a fresh stamp.
     - ``+test=log_overflow`` passes. Of 2,400 records read, 208 are REPLAY
       records, and the host's mirror rebuilt from the log equals the table. Update
       protocol model (message model).
   * - R2
     - The command FIFO holds five applied commands. A core reset alone
       rewinds the core's read pointer and the core applies them again. A
       ring reset alone rewinds the write pointer, and the core reads 11
       entries from an 8-entry FIFO.
     - blocker
     - Each reset is synchronized into the other domain. All three crossing
       FIFOs are held empty on both sides while either domain is in reset.
       The log tail moves only on the host's acknowledge, and a ring reset
       returns the read pointer to it.
     - ``+test=reset_core`` and ``+test=reset_ring`` pass. Each reset is applied
       alone in mid-traffic with commands and log reads in flight, followed by
       an access in the first cycle after the reset ends. After the ring reset all 24 records
       held unacknowledged are sent again.
   * - R3
     - Bucket 17 of bank 0 has way 3 uncorrectable in copy A only. A learn
       then goes to way 3 in copy B and to another way in copy A, and every
       later decision in that bucket differs.
     - major
     - The first copy to search decides the bank and way, and the other copy
       follows the decision stored in the pending entry. An uncorrectable way
       counts as occupied. S1 adds the purge.
     - ``+test=ecc`` passes. A double error is injected into one copy,
       then learns go into that bucket, checked through both copies' lookups
       and the log.
   * - R4
     - Every candidate way of key K is valid and dynamic. A host add of static
       K is stamped and acknowledged, finds no free way, and writes nothing.
     - major
     - The add evicts the dynamic entry with the greatest age among its 64
       candidates and logs EVICT before ADD, or answers FULL when every
       candidate is static. The response follows the write.
     - ``+test=full_bucket`` passes, including keys whose buckets hold only
       static entries (FULL).
   * - R5
     - A 2.5 ns output budget on a ``clk`` chain's scan output leaves
       709 - 21 - 2,500 = -1,812 ps, and ``scan_en`` would be timed to every
       scan enable pin within 709 ps.
     - major
     - ``func`` holds ``scan_en`` at 0, excludes the scan ports with a written
       reason and bounds the resets at their synchronizers. The 2.5 ns budget
       applies in ``shift`` only.
     - Early sign-off run on both levels in CI. Sign-off timing of the
       partition passes in both modes at all corners (commit c8f9843), and
       both levels' pass in both modes at all corners in the release 1.0
       run (top: shift setup +103.2 ps, hold +9.6 ps).
   * - R6
     - Packets from new station S at cycles 0 and 1 raise two learns, which
       are issued one after the other and both logged. A station whose
       candidates are full raises a learn on every packet.
     - major
     - A hardware request matching a queued or pending one is dropped on
       entry, a learn that finds its key at search does nothing, and an
       8-entry filter holds the keys of failed learns.
     - ``+test=new_stations`` passes. It sees one LEARN record per station,
       and UPDATES equals the 90 logged changes. Update protocol model (pipeline
       model).
   * - R7
     - The host adds static K while a packet from K has already missed. The
       learn issues after the add and turns K dynamic. A removal likewise
       deletes a station refreshed just before it.
     - major
     - Each hardware update carries the state it was raised on and is dropped
       at search if that state has changed. Hardware never changes a static
       entry, and a host write cancels queued hardware updates of its key.
     - ``+test=host_race`` passes. Static host writes stand against learning
       from another port, and aged stations are learned again after removal
       races refresh. Update protocol model (message model).
   * - R8
     - A line-rate run offers exactly 880 Gb/s, so with the pipeline fill the
       served rate over the run is just below 880 Gb/s.
     - major
     - Throughput is measured in a full-load phase with a lookup on both
       buses in every cycle, as lookups per cycle times 672 bits over the
       period. Power comes from the line-rate phase.
     - ``+test=workload`` passes and measures 947.8 Gb/s at a fixed latency of
       13 cycles. The sign-off goal on served throughput checks the same
       figure.
   * - R9
     - With VDD bump columns at 25 + 100k um and pin edges at x = 295 and
       425 um, the mirrored west instance sees VDD at 70, 170 and 270 um from
       its pin edge and the east instance at 0, 100 and 200 um, so the columns
       need different grids.
     - major
     - The bump map is mirror-symmetric about the spine's centre line, which
       lies on a bump column. The columns stand symmetrically about it, and
       strap pitches divide the 100 um period.
     - The top's floorplan script stops unless the bump columns are symmetric
       about the spine's centre line, the line lies on a bump column and each
       west instance mirrors its east partner. It runs in every CI flow run.
       Sign-off's IR check of the top passes in the release 1.0 run (VDD
       0.915%, VSS 0.583% against 1.6%), and ``make check-ir`` and
       ``make check-ir-distributed`` restate every instance at 1.25 x peak
       (at most 1.144% and 1.899% against 3%).
   * - R10
     - With ``clk`` entering at the south edge, the tree latency to the stage
       12 registers seemed to exceed the 320 ps output budget.
     - none
     - Not a fault. Budgets count from the mean clock arrival at the port
       registers, so insertion delay cancels. Those registers get one balanced
       branch and stay within 30 ps of their mean.
     - The constraint checks of the early sign-off run in CI. Sign-off's clock
       check passes on both levels in the release 1.0 run: port registers
       within 13.9 ps of their mean in the partition and 10.4 ps in the top.
       Flat timing across the hierarchy (``make check-flat``) passes with
       setup +1.1 ps and hold +9.7 ps.
   * - R11
     - A write can take an idle slot only after its search result has come
       back, about 10 cycles later, so a copy applies about 37 M updates/s,
       not 50 M.
     - minor
     - The Specification derives the rate from the delay between search and
       write, about 34 M/s with the 13-stage pipeline, and sizes the log and
       queue on it.
     - Planned. The workload run does not yet report applied updates per
       second.
   * - R12
     - The top's port and spine registers alone are about 2,400 flops, so
       eight chains, one of them on ``ring_clk``, exceed 400 flops each.
     - minor
     - Each level has ceil(F / 400) chains per clock, set from the flops of
       synthesis.
     - The floorplan and scan check in CI (chain length and one clock per
       chain), and the scan shift simulation in CI, which passes through all
       15 chains of the placed partition and all 162 chains of the placed
       top.
   * - R13
     - At 8 ways the SRAM row holds 7 macros and the partition comes out near
       1.1:1.
     - minor
     - If ``WAYS`` goes below 16, the floorplan is derived again for about
       2:1 and 1.2:1.
     - Not exercised, since ``WAYS`` is 16. The floorplan check in CI holds
       utilization and channel widths, which a wrong outline would fail.
   * - S1
     - Key K is in bank 2, way 3 of both copies. Copy A's word takes a double
       error, so copy A misses K. The station moves, copy A decides the learn
       and places K in another bank, and copy B, following that decision,
       ends with two valid entries for K.
     - major
     - An update whose deciding search finds an uncorrectable way becomes a
       PURGE of that way in both copies and is logged. The original update is
       dropped, and a host write gets RETRY. Lookups that see an
       uncorrectable way raise PURGE (narrowed by M1).
     - ``+test=ecc`` passes. Copies agree after the purge and no key is in
       two banks. Update protocol model (message model).
   * - S2
     - A station whose learn failed once stays in the failed-learn filter. If
       no other failed learn pushes it out, it is never learned, even after
       ways free up.
     - major
     - The filter is emptied whenever a REMOVE, PURGE or HOST_DELETE is
       applied and at every epoch step.
     - ``+test=new_stations`` passes. Exactly one learn follows once a delete
       frees a way.
   * - S3
     - Replayed records of empty ways carry no key, so the host cannot tell
       which bucket they describe.
     - major
     - Every log record carries the 8-bit bucket index.
     - ``+test=log_overflow`` passes.
   * - S4
     - The host sends add K, delete K, add K. The duplicate rule drops the
       second add as a match of the first, still queued, and K ends deleted.
     - major
     - The duplicate rule applies to hardware requests only. Host writes
       always enter the queue and wait in the command FIFO while it is full.
     - ``+test=host_race`` passes. Add, delete and add of one key back to
       back are stamped in command order.
   * - S5
     - After a reset of one domain, responses are matched to the wrong
       commands.
     - major
     - Every response carries the host tag. After a ring reset the core drops
       responses to commands accepted before it. After a core reset the core
       sends one RESTARTED response when the clear ends, and the host treats
       every command without a response as not applied and the table as
       empty. The core keeps no record of commands across its own reset, so
       it cannot answer each of them.
     - ``+test=reset_core`` and ``+test=reset_ring`` pass. A core reset gives
       one RESTARTED response and leaves no command without a response.
   * - M1
     - Way w of a bucket is empty in copy A and uncorrectable in copy B. A
       destination lookup raises PURGE of way w. Before it issues, a host add
       of static K is decided by copy A, which sees way w free, and both
       copies write K there. The PURGE then empties way w in both copies, and
       the host's static entry is gone with no error left.
     - major
     - A PURGE raised by a lookup carries the copy that saw the error. Only
       that copy's search decides it, it is dropped if the way is no longer
       uncorrectable there, and the other copy waits for the decision. Its
       record key is 0, and the duplicate rule compares the copy too.
     - Development test case "stale purge after a host write", and
       ``+test=ecc`` (a static add into the way while destination lookups
       run; the key must survive and no PURGE record appear).
   * - M2
     - The log is full and a host add of K is applied, so its record is
       dropped and the bucket is marked. Once the log has room, the mirror
       raises REPLAY while the queue has fewer than 2 free slots, and the
       request is dropped on entry. The bit was cleared when the REPLAY was
       raised, so the bucket is never replayed and the host never learns of K.
     - major
     - The dropped-change bit clears only when the REPLAY enters the queue. A
       REPLAY dropped on entry leaves the bit set and is raised again on a
       later pass.
     - Development test cases "log full and replay" and "acknowledge while
       replays run", and ``+test=log_overflow`` (a host add and delete that
       lose their records while the queue is kept nearly full; the host's
       mirror must end right).
   * - M3
     - Key K waits in the queue behind a pending REMOVE in its bank 0 bucket.
       Stations Ka and Kb each share one bucket with K and none with each
       other. A MOVE of Kb issues ahead of K, then a MOVE of Ka while Kb's is
       pending, and so on. While the two stations keep moving, K's host write
       never issues and its response never comes.
     - major
     - An entry is eligible only if it shares no bucket with a pending entry
       or with an older queued entry, so it waits only for updates that were
       ahead of it.
     - Development test case "host write between flapping stations", and
       ``+test=host_race`` (the add of K is answered within 600 cycles while
       two stations flap) and ``+test=issue_order``.
