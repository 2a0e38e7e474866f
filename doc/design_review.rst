=============
Design review
=============

The plan was reviewed against the requirements before design work began. Rows
R1 to R13 are that review's findings, and rows S1 to S5 come from a second
review of the update protocol and the resets. Rows M1 to M3 are faults that
the protocol models found in the protocol as first written. Rows D1 to D3
are defects found in the design as laid out for release 1.1, each mended in
the RTL or the constraints and laid out again. Row F1 (section Faults that
passed the bench) is a one-line fault in the RTL that every run of the
testbench passed, and the test added for it. Each fix is part of the
Specification and of Interfaces.

The last column names the check that covers each row, and what it has shown
so far:

- ``+test=NAME`` is a run of the top-level testbench on the full-size RTL. All
  twelve runs (workload, reset_core, reset_ring, host_race, log_overflow
  followed by replay_search, ecc, full_bucket, new_stations, filter_aging
  followed by aging_step, issue_order, ecc_ways, restart_notice) pass at
  sign-off's bench check.
- The development test is the directed test of the top that the RTL is
  developed against. It includes the M1 to M3 cases, each of which fails on
  the RTL before its fix.
- Update protocol model is the pair of models of that title. They found the
  counterexamples of rows M1 to M3, and with the fixes in place all five of
  their runs finish with no error at the sizes that document states.
- CI runs the early sign-off run (``signoff run --early``) on both levels and
  the floorplan and scan check (``checks/floorplan.tcl``) on every landing.
- Placement timing comes from the flow's own reports at the slow corner.
- Both levels' whole sign-off runs give SIGNOFF PASS in the release runs of
  release 1.0 (commit 9298c79) and release 1.1 (commit 229f555), IR among
  the top's checks, and the own check that shares each partition's current
  among its supply vias passes too. Flat timing across the hierarchy passes
  on the same layouts.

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
     - ``+test=log_overflow`` passes. Of 2,313 records read, 160 are REPLAY
       records (10 buckets marked), and the host's mirror rebuilt from the log
       equals the table. ``+test=replay_search`` (row F1). Update protocol
       model (message model).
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
       reason and bounds the resets at their synchronizers. ``shift`` leaves
       ``scan_en`` free and times it, like the scan ports, against the 2.5 ns
       budget at both levels.
     - Early sign-off run on both levels in CI. Sign-off slack in ``shift``
       with ``scan_en`` timed, build of commit f0b70e7: partition setup
       +5,828 ps and hold +8.9 ps, top (constraints of commit 959d64f, same
       layout) setup +155.4 ps and hold +10.3 ps.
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
   * - D1
     - A core reset ends, and a ring reset comes while the table is still
       being cleared (within 25 ns of the release of ``rst_n``, later in the
       clear, or after the RESTARTED response has entered the response
       FIFO). The ring reset drops the RESTARTED response, and the host's
       next STATUS read shows STATUS[4] = 0, so the host keeps a stale
       mirror of the table and the log.
     - major
     - The ring node's restart flag and the edge detector on the core's
       reset request have no ring reset. The request itself clears them, and
       the first STATUS read after the request falls clears the flag.
     - ``+test=restart_notice`` (the three ring resets, each followed by two
       STATUS reads, and a ring reset alone). It fails on the RTL before the
       fix in all three cases.
   * - D2
     - AGING_PERIOD = 1. The step condition holds again in the cycle after a
       step, before the scan it starts is active, so the epoch moves by two
       and entries expire one scan early.
     - major
     - A step is also blocked while ``epoch_step`` is high, which is the
       only cycle between a step and the start of its scan.
     - ``+test=aging_step``, run after ``filter_aging`` (EPOCH read 40 to 75
       cycles apart with AGING_PERIOD 1 and 2). It fails on the RTL before
       the fix (EPOCH 2 then 0).
   * - D3
     - The ``shift`` constraints held ``scan_en`` at 1, so no path from it
       to a scan flop's select pin or a clock gate's test enable was timed
       in either mode, although the integration notes give it a budget.
     - minor
     - ``shift`` leaves ``scan_en`` free at both levels. At the top it has
       its budget against ``ring_clk`` as well, and its paths from one
       clock's budget into the other domain are bounded by the 10 ns shift
       period rather than the crossing bound of 709 ps, with a written
       reason.
     - Sign-off slack in ``shift`` at both levels (see R5).

Mutation survivors
==================

Sign-off's mutation check ran on both levels with the release 1.0 testbench
(``oregano_fdb_tb`` and its eleven runs), in the sign-off runs of the 1.1
layout at commit 0854cfd. It passed on both, and 15 mutants survived. No
survivor has a new test yet, and the rows below record them as known
weaknesses of the bench. The only runs added since are those of rows D1 and
D2. The sign-off runs of the build of commit f0b70e7, with those runs, leave
the same survivors, except that the check set aside top mutant 99 (which the
rows below class as equivalent) and partition mutant 14 hung the bench. The
top's mutation check with replay_search added (row F1, commit 81735eb) leaves
the same eight top survivors and again sets aside mutant 99.

The partition's check uses the same top-level testbench
(``designs/fdb_bank.json``), with the mutant compiled into all eight
``fdb_bank`` instances. A partition mutant is therefore caught only when it
shows at the top's ports. The directed bench in ``tb/unit`` is not part of
sign-off.

We classified each survivor by reading the RTL around the changed line, the
testbench's runs and checkers, and the mutant's cell in the check's mutated
netlist. No mutant was simulated for this note. Partition mutant 3 (a clock
gate's ``test_enable``, scan mode only) was set aside by the check's own rule,
and the check judged top mutant 109 equivalent, so neither is listed.

Partition
---------

.. list-table:: Survivors of ``fdb_bank``
   :header-rows: 1
   :widths: 9 25 12 54

   * - Mutant
     - Change
     - Class
     - Reason or missing test
   * - 1 (all)
     - ``corrected`` of way 13 set on every parity error
     - equivalent
     - It differs only for an odd error of three or more bits whose syndrome
       is above 93. A write flips at most two stored bits (``up_inject``) and
       the hold register writes the other ways back as read, so no word of
       that kind can be stored while the top writes a bucket only after a
       holding search of it.
   * - 24 (all)
     - stamp bit 9 of way 10's corrected data stuck at 1
     - bench gap
     - The stamp field reaches only ``ur_entry``, and the top drops the stamp
       bits of a search result before any output, so no top-level run can see
       it. A partition-level test would write way 10 with stamp bit 9 clear,
       search that way and expect ``ur_entry[9]`` = 0.
   * - 29 (all)
     - ``way_free[3]`` ignores ``bad``
     - bench gap
     - ``ur_free[3]`` is set for an uncorrectable way 3 whose stored valid bit
       reads 0. The top never uses the free mask of a search that found an
       uncorrectable way, because the update then becomes a PURGE, so the top
       masks it. A partition-level test would write way 3 as an empty entry
       with ``up_inject`` = 2, search the bucket and expect ``ur_free[3]`` = 0
       beside ``ur_bad[3]`` = 1.
   * - 99 (control)
     - way 15's corrected flag leaks into group 3 (``first[3]`` stuck at 1)
     - bench gap
     - A hit in way 12, 13 or 14 reports ``lr_corrected`` (or
       ``ur_corrected``) when way 15 of the same bucket holds a corrected
       error. ecc_ways misses it because the single errors of each bank all
       sit in one copy. The missing test places a single error in way 15
       only, looks up a clean key in ways 12 to 14 on that copy's bus and
       expects corrected = 0 and no ECC_CORRECTED count.
   * - 100 (control)
     - ``s9_lookup`` stuck at 1, so ``lr_valid`` is high in every cycle after
       reset
     - bench gap
     - The top's merge uses ``lr_valid`` only with a lookup that it sent to
       all four banks, when ``lr_valid`` is 1 anyway, so the top masks it. A
       partition-level check that ``lr_valid`` is high exactly 6 cycles after
       ``lk_valid`` and low otherwise would catch it in any run.
   * - 108 (control)
     - double errors in way 8 not flagged uncorrectable
     - bench gap
     - A double error in way 8 reads as a clean entry with its flipped bits
       left in. The runs place double errors in ways 0 to 3 and 15, and
       new_stations at the learned position of one key. The missing test
       writes way 8 of a bucket with INJECT = 2, looks up a key of that bucket
       and expects the uncorrectable flag, a PURGE of way 8 and an
       ECC_UNCORRECTABLE count.

Top
---

.. list-table:: Survivors of ``oregano_fdb``
   :header-rows: 1
   :widths: 9 25 12 54

   * - Mutant
     - Change
     - Class
     - Reason or missing test
   * - 2 (all)
     - ``u_regs.uncorrectable_count[29]`` stuck at 0
     - needs a longer run
     - It shows only once ECC_UNCORRECTABLE passes 2^29 without a read. Even
       at the peak rate of two events per cycle that takes 2^28 cycles (about
       190 ms), and the longest run (log_overflow followed by replay_search)
       ends at about 173 us.
   * - 7 (all)
     - ``cmd_valid`` not masked by ``core_hold``
     - bench gap
     - A command loaded into the ring's command register just as a ring reset
       reaches the core is taken and applied without a response, where the
       RTL drops it. The specification allows either outcome for a command
       cut by a ring reset, and reset_ring only reports which one it saw.
       Catching it needs a cycle-exact test that times the reset to the load,
       with the core registers idle, and expects the command (for example a
       REG_WRITE of CONTROL) to have no effect.
   * - 19 (all)
     - ``u_rst_core.reset_stage1`` stuck at 1
     - bench gap
     - The core's reset copies rise at the third ``clk`` edge after ``rst_n``
       rises instead of the fourth. That is inside the 8 cycles the
       specification allows, and reset_core counts not_ready results only to
       within 16, so only a cycle-exact check of the first answered request
       would fail. The lost synchronizer stage guards against metastability,
       which RTL simulation cannot show.
   * - 22 (all)
     - ``u_bank_b0.ur_expired[5]`` stuck at 0
     - bench gap
     - A REMOVE of bank 0 way 5 that copy B decides finds the way not expired
       and is dropped, so the entry stays. filter_aging, the run built for
       copy B to decide, ages bank 0 way 6 and bank 3 way 15 only. The missing
       test is filter_aging with its dynamic bank 0 entry at way 5 (family
       entry 20), expecting that entry's REMOVE record and a miss afterwards.
   * - 90 (control)
     - ring reset term dropped from ``core_hold``
     - bench gap
     - During a ring reset the core side of the command FIFO is flushed but
       not held, so it reads slot 0 again and repeats the command stored
       there, with no response. At reset_ring's first ring reset slot 0 holds
       the cut ADD, which the test accepts as applied or not. The missing test
       leaves an answered command in slot 0 whose repeat would show (for
       example a REG_WRITE of CONTROL = 0, later overwritten with 1), applies a
       ring reset alone with the FIFO's write pointer away from zero and
       expects CONTROL to read 1.
   * - 94 (control)
     - saturation condition of ``u_regs.uncorrectable_count`` stuck at 1
     - needs a longer run
     - The counter wraps past 0xFFFFFFFF instead of stopping at 0xFFFFFFFE.
       Reaching that takes at least 2^31 cycles (about 1.5 s) at two events
       per cycle.
   * - 99 (control)
     - ``u_bank_b2.s6_read`` stuck at 1
     - equivalent
     - It only enables the capture registers' clock gates, which then load in
       every cycle. Their readers (the ECC check registers under ``s7_read``
       and the hold load under ``s7_search``) take them only in the cycle
       after a read, when they hold the same row as in the RTL.
   * - 106 (control)
     - ``hit_select[3]`` of ``u_merge_a`` ignores hits in lower banks
     - equivalent
     - It differs only when bank 3 and a lower bank of copy A both hit one
       key. The update rules keep one location per key in each copy (the
       mirror's ``check_single`` checks it on every record), and a word with
       at most two flipped bits cannot match a key it does not hold, so no
       stimulus reaches the difference.
   * - 107 (control)
     - one bit of the queue's pair matrix (``v_conflict[5][4]``) reloaded
       every cycle
     - bench gap
     - With six or more queued entries, the conflict of position 5 with
       position 4 is replaced each cycle by position 5's overlap with the
       entering request, so it is usually lost. The issue_order layouts never
       rest on that one bit. The missing test queues, behind one pending add,
       five adds that share its bucket and a sixth that shares a bucket with
       the fifth alone, and expects the sixth to take its stamp after the
       fifth. The mutant lets it issue at once.

Five of the gaps show at the top's ports in ordinary runs (partition 99 and
108, top 22, 90 and 107), and they are the first candidates for new tests once
the bench is opened again. Partition 24, 29 and 100 are masked by the top and
need a check at the partition's ports. Top 7 and 19 only move a boundary that
the specification leaves open, so a test for them would hold the design to
more than the specification.

Faults that passed the bench
============================

A one-line change to the RTL that every run of the testbench passes marks a
test that is missing. Each row names the change, why the runs missed it, the
test added for it and what that test shows with the change compiled in. The
RTL itself is not changed for these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 22 30 25 18

   * - ID
     - Change
     - Why the runs missed it
     - Test added
     - Result
   * - F1
     - In ``fdb_mirror``, the candidate's location register ``found_index``
       loads while a candidate is held instead of while the search runs
       (``if (!found)`` before its load becomes ``if (!(!found))``).
     - The REPLAY request is built from ``found_index``. With the change
       the register still holds the previous candidate in the cycle a
       bucket is found and takes the new one a cycle later. A request that
       the queue takes in that first cycle names the previous bucket, and
       when it enters, the bit of the bucket just found clears. A candidate
       found while the log is full waits for room, and the register is
       right by then. In log_overflow each later candidate was found within
       one pass of the bitmap (128 cycles) after the previous REPLAY
       entered. That REPLAY reads its 16 ways over about 230 cycles, so it
       was still queued or pending, and the request was dropped on entry as
       a duplicate. The bit stayed set, the register took the found bucket,
       and every bucket was replayed in the end, one step later.
     - ``+test=replay_search``, run after log_overflow in the run with seed
       5. Part 1: two host deletes are dropped while the log is full, in
       bitmap words 63 words apart in search order; each bucket must be
       replayed once, whole, and the mirror must lose both keys. Part 2:
       twelve rounds, each with one learn of a new station into a full log
       and an acknowledge of 32 records started from 24 cycles before to
       108 cycles after the lookup. The host must receive every station,
       from its LEARN record or from the REPLAY of its own bucket, no other
       bucket may be replayed, and the rounds must include both logged and
       dropped learns. Lookups of all these keys must then agree with the
       mirror.
     - Passes on the RTL (2 learns logged, 10 dropped and replayed). With
       the change in a scratch copy of the RTL and the bench built as
       sign-off builds it, the run fails: in 4 of the 10 rounds with a
       dropped learn the host never received the station and another
       bucket was replayed instead (13 errors). Run alone with seeds 1 to 7
       the test fails in 3 to 9 rounds each. Part 1 alone passes with the
       change: its second request meets the first bucket's REPLAY still
       pending and is dropped as a duplicate.
