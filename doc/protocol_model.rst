Update protocol model
=====================

The update protocol keeps two copies of the table equal while each copy applies
the sequencer's updates in its own idle slots, and it keeps the host's mirror of
the table equal to the table through the change log. We check it with two small
Murphi models, run by rumur:

- ``model/update_protocol.m`` is the message model. The sequencer, copy A, copy B,
  the lookups, the aging scan, the host and the log are separate agents that
  exchange messages with arbitrary delays.
- ``model/update_pipeline.m`` is the cycle model of the sequencer's issue loop and
  of the apply state of each copy. One rule firing is one clock edge.

``make -C model`` generates the C checkers into ``build/model/``, compiles them
with ``-O2 -mcx16`` and runs every configuration below on two threads, one after
the other. Each run has a limit of 300 s. A run that finds an error or reaches
the limit prints the end of its log and fails the make.

Every search is exact. We use no hash compaction and no depth bound, and the
symmetry reduction only merges states that differ by a permutation of keys,
ports or host tags.

Message model
-------------

The model follows one update from request to response. A source lookup reads
copy A and raises LEARN, MOVE or REFRESH from the state it reads. A lookup of
either copy raises PURGE when it sees an uncorrectable way. The aging scan of
copy A raises REMOVE. A request sits in a one-entry raise register before it
enters the queue, so it can enter after the state it was raised on has changed
in both copies. The host writes HOST_ADD and HOST_DELETE through the command
FIFO.

The sequencer applies the entry rules (duplicates, room for host writes,
cancelling by host writes), issues the oldest eligible request with the next
stamp, and sends each copy its pending entries in stamp order. A copy's search
result is a message to the sequencer. The first result to arrive decides, and
the sequencer stores the decision and writes its log records. The sequencer then
sends a write message to each copy that must write. A write that does not follow
its own search in that copy, a result or write that the receiver does not expect,
and a search out of stamp order are errors.

A REPLAY is searched by copy A alone and writes nothing. Copy B counts it as
done without taking a slot. An uncorrectable way is reported in its REPLAY
record as occupied with no contents, and the REPLAY is never turned into a
PURGE. A REMOVE whose search finds an uncorrectable way anywhere in its bucket
becomes a PURGE of the lowest such way, like a key update. A PURGE raised by a
lookup checks only its own way. The model reads every way of a REPLAY in one
search, where the RTL takes one slot per way. No update of the bucket can come
between those slots, because the REPLAY is pending. An error that appears
between two of them is not modelled.

The log holds one record. A record that finds it full marks its bucket, and the
mirror replays a marked bucket once the log has room for one record per way. The
host reads records in order and rebuilds its mirror from them.

The inputs are bounded per run: one host command, a number of hardware requests
(LEARN, MOVE, REFRESH, REMOVE), uncorrectable errors and epoch steps. Purges and
replays are not counted, because they are needed to clear an error or a mark.
With bounded inputs a quiet state can be final, so rumur's deadlock detection is
off and the liveness property alone checks progress.

Checked properties:

- The copies are equal, except at uncorrectable ways, whenever no update has
  written one copy and not the other.
- A key is in at most one valid, readable way of a copy.
- A hardware update never changes a static entry, unless the way is
  uncorrectable in one of the copies when the update is decided.
- Each copy searches its updates in stamp order, and a write always follows the
  copy's own search of the same update.
- Every host write gets exactly one response, after both copies have applied it.
- When the system is quiet (no request, queued or pending update, log record,
  marked bucket, uncorrectable way or open host command), the mirror equals the
  table in valid, key, static and port. A way that the mirror holds as occupied
  with no contents counts as a difference, because no way is uncorrectable then.
- A quiet state can be reached from every reachable state (rumur's liveness
  property).

==================================  =========  ==========
Item                                Model      Design
==================================  =========  ==========
Keys                                2          2^60
Banks, buckets per bank, ways       2, 1, 1    4, 256, 16
Ports                               2          52
Queue, room kept for host writes    2, 2       16, 2
Pending list                        2          4
Log records                         1          2,048
Host commands per run               1          any
==================================  =========  ==========

Keys, ports and host tags are symmetric (scalarsets). Ages are held relative to
the current epoch, and stamps relative to the oldest pending entry, so states that
differ only in those offsets merge. Fields that a state does not use (a dropped
decision's entry, an empty way's key, a free queue slot) are undefined, so they
do not split states.

The table above gives the sizes of the first three configurations. The remove
configuration has one bank with one bucket of two ways and a log of two records,
so that a REMOVE can meet an error in the other way of its bucket and a REPLAY
reads more than one way.

No single configuration with errors, aging and three hardware requests finishes
within the time limit, so the model runs in four configurations. Each covers
every rule of the protocol that its inputs can reach:

==============  ==========  ===========  =================  ====================================
Configuration   Hardware    Epoch steps  Uncorrectable      Covers
                requests                 errors
==============  ==========  ===========  =================  ====================================
log             3           0            0                  learn, move, host writes, log
                                                            overflow, replay, cancelling
aging           2           2            0                  refresh, remove, aging of decided
                                                            entries and queued refreshes
ecc             1           0            1                  purge from either copy, stale
                                                            purge, updates turned into purges
remove          1           2            1                  remove turned into a purge of
                                                            another way, replay of two ways
==============  ==========  ===========  =================  ====================================

What each configuration leaves out:

- log: REFRESH and REMOVE (no entry ages), every uncorrectable way and PURGE.
- aging: uncorrectable ways and PURGE, and more than one learn or move beside a
  remove.
- ecc: REFRESH and REMOVE, and more than one hardware request beside the purge.
  An error is injected only once per run, so two uncorrectable ways never meet.
- remove: more than one hardware request, and the choice between banks for a
  new entry.

REFRESH is raised only in the aging configuration, which has no error, so a
REFRESH never meets an uncorrectable way (see Open point).

The message model as a whole leaves out the failed-learn filter (it only drops
requests on entry, which the model already does by not raising them), the clear
after a core reset, both resets, the ring, register commands, LOG_ACK and the
re-send of unacknowledged records. Response status values are not modelled. A
host write removes the queued requests that it cancels, where the RTL issues
them with a stamp and both copies skip them.
With one bucket per bank every key update shares a bucket with every other
update, so only way updates of different banks can be pending together. The
pipeline model covers key updates of different buckets in flight.

Pipeline model
--------------

The cycle model has the queue, the one-cycle issue, the pending list and the
apply state of each copy. In every cycle each copy may or may not have an idle
slot, and one request may arrive. A copy takes the search slot of its oldest
pending entry that it has not finished, its result comes back a fixed number of
cycles later, and it then takes a write slot if the decision asks for one. The
first result to come back decides (copy A on a tie), and the decision is stored
in the pending entry. A copy whose result comes back before the decision exists
waits for it. A pending entry retires when both copies are done.

A request is described only by its footprint, the buckets it reads, and by which
copy may decide it. There are seven footprints:

- three key updates, which read one bucket in each bank. The middle one shares
  a bucket with each of the other two in a different bank, and those two share
  none, which is the pattern of the starved host write below.
- two purges raised by a lookup, one of each copy, decided only by that copy.
- a REMOVE, which either copy may decide.
- a REPLAY, which is never decided. Copy A searches it way by way, one search
  slot and one result per way, and copy B marks it done in the cycle it reaches
  it, without a slot.

Arrivals are not bounded, so a request may arrive in every cycle of a run.

Checked properties:

- No two pending entries share a bucket, so no two updates to one bucket are
  between search and write.
- Issue never picks a request that shares a bucket with a pending entry,
  including the one issued in the previous cycle.
- Each copy searches and finishes its entries in stamp order, one at a time.
- A queued request sees at most PENDING + QUEUE - 1 = 3 retirements of updates
  that share a bucket with it before it issues (bounded wait).
- The pending list can always drain (rumur's liveness property), and no state is
  stuck.

==========================  ========  ===============
Item                        Model     Design
==========================  ========  ===============
Banks, buckets per bank     2, 2      4, 256
Request footprints          7
Queue                       2         16
Pending list                2         4
Search result latency       2 cycles  about 10 cycles
Searches per REPLAY         2         16
==========================  ========  ===============

The pipeline model leaves out the table contents (a decision is only "write" or
"drop"), the duplicate rule beyond equal footprints, the room kept for host
writes, the clear after reset and the aging scan's reads. The issue reads the
pending list as it was written at the previous edge, which holds the entry issued
in the previous cycle, and no other bypass is modelled.

Results
-------

Final runs of ``make -C model``, two threads each, on a machine shared with other
jobs:

=======================  =========  ===========  ======  ===============
Run                      States     Rules fired  Time    Verdict
=======================  =========  ===========  ======  ===============
update_protocol, log     496,370    2,966,900    32 s    No error found
update_protocol, aging   787,589    4,500,640    43 s    No error found
update_protocol, ecc     364,522    2,187,183    20 s    No error found
update_protocol, remove  1,632,021  10,877,552   99 s    No error found
update_pipeline          123,435    7,899,840    91 s    No error found
=======================  =========  ===========  ======  ===============

The times are the checkers' own and include the liveness pass. The whole make
took 10.5 minutes, most of it in compiling the four generated message-model
checkers. With two hardware requests the ecc configuration explored about 4.9
million states and had only begun its liveness pass when we stopped it, so it
keeps one.

To show that the cuts keep the findings below, we ran each configuration once
more with the fix of its finding taken out, on two threads. Each stopped at the
expected error. These runs were made before the models read a REPLAY in copy
A alone and let a REMOVE check its whole bucket, and they have not been repeated
since.

==========================  ================================  ===============  ======
Fix taken out               Error                             States at error  Time
==========================  ================================  ===============  ======
Stale purge (ecc)           hardware update changes a static  121,095          4 s
                            entry
Replay lost on entry (log)  mirror differs from the table     37,734           2 s
                            when quiet
Bounded wait (pipeline)     request waits without bound       86,103           13 s
==========================  ================================  ===============  ======

The findings were first seen in larger versions of the two models, each run until
its first error:

===================  ==============================  =================  ========  =======
Model                Error                           States at error    Threads   Time
===================  ==============================  =================  ========  =======
update_protocol      stale purge, static entry lost  886,659            4         17 s
update_protocol      replay lost on entry            1,052,669          4         19 s
update_pipeline      unbounded wait in the issue     8,252,246          4         1,512 s
===================  ==============================  =================  ========  =======

Findings
--------

Each finding below was a counterexample of the model written from the protocol as
first stated. The models now contain the fix, and each case is a testbench case.
Bank, bucket and way numbers assume an empty table at the start.

**Stale purge removes a static host entry.** An empty way that is uncorrectable
in copy B only is reported by a destination lookup, and a host write fills the
way before the purge is applied:

1. HOST_ADD of a dynamic key K1. It is written to bank 0, bucket h0(K1), way 0.
2. INJECT with two bits in copy B, then HOST_DELETE of K1. Way 0 is now empty in
   copy A and uncorrectable in copy B.
3. HOST_ADD of a static key K2 with h0(K2) = h0(K1). After it has issued and
   before copy B writes it (a window of about ten cycles, seen in the
   sequencer's pending list), a destination lookup of K1 raises
   PURGE(0, h0(K1), 0). The purge shares the bucket with the pending HOST_ADD,
   so it waits in the queue.
4. Copy A decides the HOST_ADD (the first result, or the tie), sees way 0 free,
   and both copies write K2 there, which also clears the error in copy B.

Without a check at its search the purge then empties way 0 in both copies and
logs PURGE, and the host's static entry is gone although neither copy has an
error left.

Fix: a purge raised by a lookup carries the copy whose lookup saw the error. Only
that copy's search decides it, and the purge is dropped when the way is no longer
uncorrectable in that copy. The other copy's result waits for the decision. The
testbench checks that K2 hits as static on both buses, that no PURGE record is
logged, and that ECC_UNCORRECTABLE counted the lookup.

**Replay lost on entry.** A bucket's dropped-change bit is cleared when its
replay is raised, and the replay is then dropped because the queue has no room:

1. Learn 2,048 keys without LOG_ACK, so the log is full.
2. HOST_ADD of K. It is applied, its record is dropped and LOG_STATUS shows one
   marked bucket.
3. Keep source lookups of new keys with learn enabled on every cycle, so the
   queue holds 15 hardware requests and has one free slot.
4. LOG_ACK(2048). The mirror raises REPLAY for the marked bucket, which is
   dropped on entry because fewer than two slots are free. The same happens when
   a REPLAY of that bucket is still queued or pending.

Without the fix the bit is already clear, so the bucket is never replayed and
the host never learns of K.

Fix: the dropped-change bit clears only when the REPLAY enters the queue. A replay
that is dropped on entry leaves the bit set and is raised again. The testbench
stops the lookups after the LOG_ACK and checks that one REPLAY record per way of
K's bucket is logged, that LOG_STATUS returns to no marked bucket, and that the
mirror rebuilt from all records equals the table.

**Unbounded wait in the issue.** A host write shares a bucket with two streams of
moves that never share a bucket with each other. Take keys K, Ka and Kb where Ka
shares a bucket with K only in bank 0, Kb shares a bucket with K only in bank 1,
and Ka and Kb share none:

1. Learn Ka and Kb on port 1.
2. Send source lookups of Ka and Kb in turn, with ports alternating between 2
   and 1, at the highest rate the idle slots allow. Every lookup raises a MOVE.
3. While the moves go on, send HOST_ADD of K.

Without the fix K is eligible only when no pending entry shares a bucket with it.
A move of Kb issues while a move of Ka is pending, the Ka move retires, a new Ka
move issues while Kb is pending, and so on. K always conflicts with one pending
move and its response never comes.

Fix: a request is eligible only when it shares no bucket with a pending entry or
with an older queued request, so it waits only for the updates that were pending
or queued ahead of it. The testbench keeps the moves going until K's response
comes, and requires that at most 19 MOVE records are logged between the command
entering the queue and its response (the 4 pending and 15 queued updates that can
be ahead of it).

Decisions for the specification
-------------------------------

The models had to fix the following points, which the specification and the RTL
must state in the same way:

- A PURGE raised by a lookup carries the copy that saw the error. Only that
  copy's search decides it, and it is dropped when the way is no longer
  uncorrectable in that copy.
- A dropped-change bit clears when its REPLAY enters the queue, never when the
  REPLAY is raised.
- A queued request is eligible only when none of its buckets equals a bucket of
  a pending entry or of an older queued request.
- Both copies take a search slot for every update except REPLAY. A follower
  needs its own search to load the hold register. A REPLAY is read way by way
  by copy A without hold, writes nothing and is never turned into a PURGE, so
  copy B skips it. An uncorrectable way is reported as occupied with no
  contents, and the PURGE that a later lookup raises empties it in the mirror.
- On a tie copy A decides and copy B uses that decision in the same cycle. A copy
  whose result comes back before the decision exists waits for it and takes no
  write slot until then.
- The decision writes its log records when it is made. Decisions are made in
  stamp order, so records are in stamp order.
- Each record of a change is written if the log has room. A record that finds the
  log full marks its bucket, so an EVICT record can be logged without its ADD, and
  the replay repairs the mirror.
- A host write cancels only queued LEARN, MOVE and REFRESH requests of its key.
  REMOVE, PURGE and REPLAY are not cancelled, and they check their own state at
  search.
- A hardware request raised before a host write but entering the queue after it
  is not cancelled. It is checked at search like any other, so a MOVE whose old
  port equals the port of a dynamic entry just added by the host is applied.
- A PURGE raised by a lookup checks only its own way for an uncorrectable
  error. A REMOVE reads its whole bucket, so an uncorrectable way anywhere in it
  turns the REMOVE into a PURGE of the lowest such way.
- The duplicate rule matches a PURGE on its way and on the copy that raised it.
- Pending entries retire in stamp order when both copies are done. The response
  to a host write is sent at retirement.
- The eligibility compare reads the pending list written at the previous edge,
  which holds the previous cycle's issue. An RTL that registers the compare for
  timing must compare against the entry issued in the previous cycle as well.

Open point
----------

**Replayed unreadable way repaired by a refresh.** No run has reached this case,
which we traced by hand against the RTL. It needs an epoch step, an error and a
dropped record in one run. A configuration with one error, one epoch step and
two hardware requests stopped at the 300 s limit after about 7.3 million states
on two threads, without an error.

1. Fill the log, then HOST_ADD of a dynamic key K. It is applied, its record is
   dropped and K's bucket is marked.
2. LOG_ACK, so the mirror raises REPLAY of K's bucket. After an epoch step and
   while the REPLAY is queued or pending, a source lookup of K on K's port
   raises REFRESH(K), which waits behind it.
3. Two bits of K's way are upset in copy A before the REPLAY reads it. The
   REPLAY record reports the way as occupied with no contents.
4. Copy B's search of the REFRESH returns first (copy A's slots are taken by
   lookups), so copy B decides. It sees K dynamic and at the epoch seen, and
   both copies write K with epoch E, which also clears the error in copy A.

A REFRESH writes no record, so the mirror keeps the way as occupied with no
contents while both copies hold K, and no lookup raises a PURGE for it. This is
a fault of the protocol, not of the invariant, because the quiet state has no
uncorrectable way left that a later PURGE would empty. INJECT only flips bits of
a way as it is written, so the testbench cannot make this upset.

The RTL now leaves a bucket marked when its REPLAY reports an uncorrectable way,
so that it is replayed on every pass over the bitmap while the log has room,
until the way has been purged or rewritten. The
development test shows the bucket replayed again, and replayed empty after the
purge. The models do not have this rule yet, so the case stays unchecked by
them.
