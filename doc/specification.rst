=============
Specification
=============

Oregano-FDB is the learned MAC address table of the campus switch ASIC. In
every cycle of the 1.41 GHz core clock it takes one source lookup and one
destination lookup from the ingress pipeline and returns both results, in
order, 13 cycles later. Source misses, station moves and stale ages become
updates, which the update sequencer stamps and writes into both copies of the
table in cycles that carry no lookup. The host reaches the block over an 8-bit
register ring on its own 200 MHz clock.

We build it in ASAP7 at full size as two levels. The bank partition
``fdb_bank`` holds 13 SRAMs and is placed eight times. The top
``oregano_fdb`` holds the eight instances, its own logic in a central spine,
and the power grid from the bumps down to the partitions. That is 104 SRAMs
and about 300,000 placed cells (305,612 as routed, see Cell count).

RTL freeze is declared at the RTL of commit 2e5e491: the whole sign-off runs
of both levels call for no further RTL change, and what they leave open lies in
the layout. Any later RTL change needs a reason from a report, a review finding
or a failing test. The one change since is the repair of the restart notice
and the aging step at commit 4ea87e8 (design review, rows D1 and D2), in the
top's ring node and aging unit, which failing tests called for. The outlines
are fixed at freeze from measured cell area
(see Partition and Top). Figures measured so far are given with the run that
produced them, and they come from the flow's own reports unless a sign-off run
is named. Every figure that rests on the SRAM's typical-only timing and power
view is marked as an estimate.

The ports, formats and registers are in Interfaces. The update protocol is
model-checked as described in Update protocol model.

Table
=====

- Two identical copies. Copy A serves source lookups and copy B destination
  lookups. Each copy has four banks, one ``fdb_bank`` instance each.
- The key is {FID, MAC}, 60 bits, with the FID in key[59:48] and the MAC in
  key[47:0]. Each bank hashes the key to its own 8-bit bucket index, the same
  in both copies, so a key has one candidate bucket per bank and a lookup reads
  all four banks of its copy.
- A bucket is one row of the bank's table SRAMs and holds ``WAYS`` entries of
  94 bits. ``WAYS`` is 16 (the package allows 8, 12 or 16). A bank then has
  ``TABLE_SRAMS`` = ceil(94 x 16 / 128) = 12 table SRAMs, and a copy holds
  4 x 256 x 16 = 16,384 entries.
- Way w occupies row bits [94w+93 : 94w], and table SRAM s holds row bits
  [128s+127 : 128s]. The 32 bits above 94 x 16 are written as zero and ignored
  on read. A way spans one or two SRAMs.
- An all-zero stored word is a valid empty entry, so clearing writes zeros.

.. list-table:: Entry data (86 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 85
     - valid
     - the way holds an entry
   * - 84
     - static
     - written by the host, never changed or aged by hardware
   * - 83:24
     - key
     - FID in 83:72, MAC in 71:24
   * - 23:18
     - port
     - switch port
   * - 17:16
     - epoch
     - age epoch when last written
   * - 15:0
     - stamp
     - stamp of the update that wrote the entry

The stored entry is {check[7:0], data[85:0]}.

ECC code
--------

The check bits form an extended Hamming (SEC-DED) code over the 86 data bits.

- Data bit j (j = 0 to 85) has the Hamming position pos(j), the (j+1)-th
  integer of at least 3 that is not a power of two. So pos(0) = 3, pos(1) = 5,
  pos(2) = 6, pos(3) = 7, pos(4) = 9 and pos(85) = 93.
- check[i] for i = 0 to 6 is the XOR of every data[j] whose pos(j) has bit i
  set.
- check[7] is the XOR of data[85:0] and check[6:0], so the XOR of all 94 stored
  bits is 0.

To decode, the syndrome s[6:0] is check[6:0] recomputed from the stored data,
XOR the stored check[6:0], and p is the XOR of all 94 stored bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome
     - Result
   * - s = 0, p = 0
     - clean
   * - p = 1, s = 0
     - check[7] flipped, corrected
   * - p = 1, s = 2^i
     - check[i] flipped, corrected
   * - p = 1, s = pos(j)
     - data[j] flipped, corrected
   * - p = 1, s above 93
     - uncorrectable
   * - s not 0, p = 0
     - uncorrectable (double error)

Words are corrected on their way to the compare. The stored word keeps its
error until the way is written again, and writes to other ways of the row keep
it as well.

Hash
----

The bucket of a key in bank b is the CRC-8 of key[59:0] with polynomial POLY[b]
(the x^8 term implied), initial value 0 and no final XOR, key[59] shifted in
first. Bit-serially: crc = 0, then for i = 59 down to 0, fb = crc[7] XOR
key[i] and crc = {crc[6:0], 0} XOR (fb ? POLY[b] : 0).

.. list-table::
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
   * - POLY
     - 8'h07
     - 8'h1D
     - 8'h2F
     - 8'h9B

The hashes are linear over GF(2), so keys that differ by a vector in the kernel
of the 32 x 60 hash matrix share all four buckets. The testbench uses this to
fill a key's 64 candidate ways.

Age
---

The core holds a 2-bit current epoch E. The age of an entry is (E minus the
entry's epoch) mod 4. A valid dynamic entry is expired when its age is at least
2, and the oldest entry is the one with the greatest age. With the reset
AGING_PERIOD of 2^20 cycles an epoch step comes every 0.74 ms, so an idle
station expires between one and two periods after its last learn or refresh,
and the next aging scan removes it.

Pipeline
========

The lookup path has 13 register stages, so ``LATENCY`` is 13. The limit is 16
cycles. The first partition placement needed one more stage beside the SRAMs,
which took one of the four spare stages, and the other three are kept for
timing fixes found later. Once placed timing is met, the latency is fixed in
the package.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Work
     - Place
   * - 1
     - input register
     - west column channel, near the pins
   * - 2
     - channel crossing and the four hashes
     - spine
   * - 3
     - dispatch register, drives the partition's ``lk_`` or ``up_`` ports
     - spine, beside the bank's pin edge
   * - 4
     - partition command register, entry encoding for a write
     - partition edge
   * - 5
     - SRAM input registers (address, enables, write word)
     - partition, beside each SRAM
   * - 6
     - SRAM read
     - macro
   * - 7
     - read capture
     - partition, beside each SRAM
   * - 8
     - ECC syndrome and correction of every way
     - partition
   * - 9
     - key compare of every way, masks, first match in each group of four ways
     - partition
   * - 10
     - way select, gather, partition output register
     - partition, at its pins
   * - 11
     - return register
     - spine
   * - 12
     - merge of four banks, request raising
     - spine
   * - 13
     - output register
     - west column channel, near the pins

Stages 4 to 10 are the partition's ``BANK_LATENCY`` of 6. The stage 2 and
stage 11 wires cross up to 300 um of spine and channel, so those stages carry
almost no logic. Inside the partition the wire from the command register to
the SRAM row carries only the encoded entry, the way and the bucket. Every
SRAM access (address, enables and write word) is registered beside its macro
at stage 5, and the hold register of each SRAM word is also its write word.

Throughput
----------

- At the 709 ps period one lookup per cycle per bus is 1.41 G lookups/s. Over
  84-byte minimum frames (672 bits on the wire) that serves 948 Gb/s, above the
  880 Gb/s of 48 x 10G plus 4 x 100G.
- At line rate, 880 Gb/s of minimum frames is 1.31 G lookups/s per bus. That
  leaves 7.1% of cycles idle, about 100 M idle slots/s per copy.
- An update takes a search slot and a later write slot in each copy. The
  write can take only an idle slot after the search result has returned
  through merge and the decision has been made. From the search at stage 3,
  the result reaches the sequencer at stage 12 and the decision takes three
  more cycles, so the write slot comes at least 14 cycles later. With an idle
  slot on average every 14 cycles, one update costs about 14 + 14 + 14 = 42
  cycles, so a copy applies about 34 M updates/s at line rate.
- The ring carries one byte per ``ring_clk`` cycle, so it drains at most
  200 M / 16 = 12.5 M records/s. Line-rate learning therefore fills the
  2,048-record log in about 2048 / (34 M - 12.5 M) = 95 us. Refreshes are not
  logged for this reason.

Update protocol
===============

Updates are the only writes to the table. Each has a kind, enters a 16-entry
queue, is issued with a stamp into a 4-entry pending list, and is applied in
both copies.

.. list-table:: Update kinds
   :header-rows: 1
   :widths: 6 13 12 14 22 33

   * - Code
     - Kind
     - Raised by
     - Search
     - Checked at search, else dropped
     - Write
   * - 1
     - LEARN
     - source merge
     - key, 4 buckets
     - key absent
     - new dynamic entry, epoch E, in the chosen bank and way
   * - 2
     - MOVE
     - source merge
     - key
     - key present, dynamic, port equals the old port
     - same way, new port, epoch E
   * - 3
     - REFRESH
     - source merge
     - key
     - key present, dynamic, epoch equals the epoch seen and differs from E
     - same way, epoch E
   * - 4
     - REMOVE
     - aging scan
     - way
     - valid, dynamic, expired under E
     - empty entry
   * - 5
     - HOST_ADD
     - host
     - key
     - nothing
     - overwrite in place, or a free way, or evict the oldest dynamic entry
   * - 6
     - HOST_DELETE
     - host
     - key
     - nothing
     - empty entry if present
   * - 8
     - PURGE
     - either merge, or a deciding search
     - way
     - raised by a lookup: the way is still uncorrectable in the copy that
       raised it
     - empty entry, both copies
   * - 9
     - REPLAY
     - mirror checker
     - every way of one bucket, copy A only
     - nothing
     - nothing, one record per way

Code 7 (EVICT) is a record only. The records each kind writes are in
Interfaces, section Change log.

Entry to the queue
------------------

- One request enters per cycle. When several are offered in one cycle, the
  priority is host write, aging REMOVE, REPLAY, destination lookup (PURGE
  only) and source lookup. Host writes, REMOVE and REPLAY wait for their turn,
  and a lookup's request that loses is dropped. A later packet raises it again.
- Duplicate rule, for hardware requests only (LEARN, MOVE, REFRESH, REMOVE,
  PURGE, REPLAY). A request whose op and key match a queued or pending entry
  is dropped on entry. REMOVE and REPLAY match on their location (bank,
  bucket, way), and a PURGE raised by a lookup on its location and the copy
  that raised it. Cancelled queue entries are not matched.
- Host writes (HOST_ADD, HOST_DELETE) always enter the queue. While the queue
  has no free slot, the host write waits in the command FIFO.
- Hardware requests are dropped on entry while fewer than 2 queue slots are
  free, so that a host write always finds room. REMOVE and REPLAY wait instead
  of being dropped.
- A host write entering the queue cancels the queued, not yet issued LEARN,
  MOVE and REFRESH of its key. A cancelled entry stays in the queue, is issued
  in its turn and takes a stamp, and then both copies skip it, so it leaves a
  gap in the stamps. REMOVE, PURGE and REPLAY are never cancelled, and a
  request that enters after the host write is not cancelled either. Both are
  checked at their search like any other update.
- Failed-learn filter. A LEARN that finds no free way fails and its key enters
  an 8-entry filter, replacing the oldest. A LEARN request whose key is in the
  filter is dropped on entry. The filter is emptied whenever a REMOVE, PURGE or
  HOST_DELETE is applied and at every epoch step. A HOST_DELETE that finds
  nothing leaves the filter as it is.
- The learn enable is ``CONTROL[0]`` together with the request's learn enable
  bit, sampled when merge raises the request.

Issue
-----

Issue takes one cycle. It picks the oldest eligible queue entry, stamps it with
the next stamp and marks it pending. An entry is eligible when none of its
buckets (bank and bucket) equals a bucket of a pending entry or of an older
queue entry. A LEARN, MOVE, REFRESH, HOST_ADD or HOST_DELETE has its key's
four buckets, and a REMOVE, PURGE or REPLAY its one bucket. The entry issued in
one cycle already counts as pending in the next, so two updates with a common
bucket are never issued back to back. Because an entry also waits for older
entries that share a bucket with it, a later update can never overtake it, and
it waits only for the updates that were pending or queued ahead of it. Stamps
are 16 bits, start at 0 after a core reset and are taken in issue order.

Apply
-----

- Each copy applies the pending entries in stamp order, one at a time: a
  search with hold in an idle slot and, once the decision has been made, a
  write in a later idle slot of the same copy. A copy has at most one update
  between search and write.
- An idle slot of a copy is a cycle whose request valid is low at stage 1 of
  that copy. It goes, in priority order, to the clear after reset, to the
  sequencer's operation for that copy, and to the aging scan read (copy A only,
  without hold).
- The first copy whose search result reaches the decision decides, copy A on a
  tie. Its search checks again the state that the request was raised on, as in
  the table above, and picks the bank and way. The decision (drop, or write
  bank, way and entry) is stored in the pending entry. The other copy searches
  the same buckets with hold, waits for the decision if it is not yet made,
  and writes what the pending entry records.
- A new entry (LEARN, or HOST_ADD of an absent key) goes to the bank with the
  most free ways among the four candidate buckets, lowest bank on ties, and its
  lowest free way.
- A HOST_ADD with no free way evicts the dynamic entry with the greatest age
  among the 64 candidate ways, lowest bank and then lowest way on ties. The
  deciding copy first reads the chosen way again to take the evicted key for
  the EVICT record. If every candidate is static, nothing is written and the
  status is FULL.
- Uncorrectable ways. An update whose deciding search finds an uncorrectable
  way among the buckets it read becomes a PURGE of the first such way (lowest
  bank, then lowest way), applied to both copies and logged. The original
  update is dropped, and a host write gets RETRY. This holds for REMOVE too,
  which reads one bucket. An uncorrectable way counts as occupied.
- A PURGE raised by a lookup carries the copy whose lookup saw the error. Only
  that copy's search decides it, and it checks only its own way. If the way is
  no longer uncorrectable in that copy (it has been written since), the PURGE
  is dropped. Otherwise both copies write an empty entry there. The other
  copy's search result waits for this decision.
- Hardware updates never change a static entry.
- A REPLAY is read way by way by copy A only, without hold, and writes nothing.
  Copy B counts it as done. A REPLAY is never turned into a PURGE. An
  uncorrectable way is reported in its record as occupied, with no contents.
- A pending entry retires when both copies are done, in stamp order. A host
  write is answered at retirement.
- Records are written when the decision is made. Two updates of one bucket are
  never pending together, so the records of one bucket are in stamp order.

Clear after core reset
----------------------

When a core reset ends, both copies clear rows 0 to 255 of every table SRAM, one
row per cycle in every cycle, not only in idle slots. The clear takes 256
cycles, and the lookups that meet it return ``not_ready`` (see Resets).

Change log
==========

The change log is a ring of 2,048 records of 128 bits. Record n is row n / 8
of the log SRAM in partition n mod 8, so consecutive records go to different
partitions and the writer and the reader never wait for one SRAM. The log has
a head, a tail and a read pointer. The tail moves only when the host
acknowledges records, so a ring reset loses no record.

The log fills at line-rate learning (see Throughput). A list of the dropped
changes would need hundreds of kilobits, so a dropped change sets one bit per
bank and bucket instead (1,024 bits). The mirror-consistency checker replays a
marked bucket as a snapshot of all its ways, empty ones included, through the
sequencer with a fresh stamp. The host then gets the current state of that
bucket, not every change in between. The rules for overflow and replay are in
Interfaces, section Change log.

The checker keeps the bitmap as 64 words of 16 bits. It reads one word and
examines it in the next cycle, so one pass over the bitmap takes 128 cycles.
The lowest marked bucket of a word becomes the next REPLAY request, which is
offered while the log has room for 32 records. The bucket's bit clears only
when the REPLAY enters the queue. A REPLAY dropped on entry leaves its bit set,
and the search moves on to the next word, so the bucket is raised again on a
later pass. A drop in the same cycle as the clear leaves the bit set.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous at the ports. Each goes through
``fdb_reset_sync`` in its own domain, so reset is a synchronous input
everywhere else, the partitions included. The core reset then passes a
registered distribution tree of two stages (``fdb_reset_tree``), whose last
stage has one copy per partition and per spine unit. The ring reset
synchronizer sits inside the ring node, which holds all of the ring-domain
logic. Each reset is also synchronized into the other domain. Datapath
registers have no reset.

- A reset port must be held low for at least 16 cycles of its own clock, with
  both clocks running.
- A reset takes effect at most 8 cycles of its clock after the port falls and
  ends at most 8 cycles after it rises. In those cycles a port behaves either
  as before or as in reset.
- The three crossing FIFOs are held empty, pointers and synchronizer copies
  together, on both sides while either domain is in reset.

.. list-table:: Ports during a reset of one domain
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Core reset alone
     - Ring reset alone
   * - ``req_*``
     - ignored
     - served
   * - ``res_*``
     - valid low
     - results as usual, learning goes on
   * - ``ring_in_*``, ``ring_out_*``
     - forwarded and served. CMD3 writes get NOT_READY, RESP and LOG read 0,
       STATUS[0] is 0.
     - ``ring_out_valid`` low, ``ring_in`` ignored
   * - command FIFO
     - held empty
     - held empty, commands not yet taken are discarded
   * - response FIFO
     - held empty
     - held empty, responses to commands taken before the reset are dropped
   * - log FIFO
     - held empty
     - held empty, and the read pointer returns to the tail

After a core reset:

- The clear occupies 256 cycles from the first cycle in which a request is
  accepted, and a request meets it two cycles after it is sampled. Exactly the
  requests sampled in the first 254 of those cycles get a result with
  ``not_ready`` set, and the first request after them is a normal lookup.
- When the clear ends, STATUS[0] becomes 1 and the core sends one RESTARTED
  response. CMD3 writes are accepted again.
- The table and the log are empty, the epoch is 0, stamps start at 0, the
  dropped-change bitmap and the failed-learn filter are empty, and the core
  registers hold their reset values. Queued and pending updates are lost.

After a ring reset the core has gone on serving lookups, learning, aging and
writing the log. A host write taken from the command FIFO before the reset is
applied whole, and one not yet taken is not applied at all. The rules for the
host's responses are in Interfaces, section Responses across a reset.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 16 30

   * - Clock
     - Port
     - func
     - shift
     - Uncertainty setup / hold
   * - core
     - ``clk``
     - 709 ps, SS 0.63 V 100 C
     - 10 ns
     - 21 / 8 ps
   * - ring
     - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - 150 / 8 ps

- Sign-off has two modes, ``func`` and ``shift``. In ``func`` the constraints
  hold ``scan_en`` at 0 and exclude the scan ports, which carry no functional
  data. In ``shift`` they hold both resets inactive, and every port has a
  2.5 ns budget.
- ``scan_en`` is left free in ``shift``. Its input delay (2.5 ns maximum,
  with a minimum of 0 at the top and 40 ps at the partition) times its rise
  before the first shift edge and its fall before the capture edge at every
  scan flop's select pin and clock gate's test enable, in both levels. At the
  top it reaches both domains, so it has this budget against ``ring_clk`` as
  well as ``clk``, and its paths from one clock's budget into the other
  domain are bounded by the 10 ns shift period, not by the crossing bound of
  one core period.
- The ring and core domains meet only in three asynchronous FIFOs of 8 entries
  (commands in, responses and log records out), with Gray pointers through
  ``fdb_sync``, and in the reset synchronizers. Each crossing is bounded by a
  maximum delay of one core period, 709 ps.
- Clock gates are ``fdb_clock_gate`` cells with the test enable on
  ``scan_en``.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 24 22

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``req_*``
     - func
     - 280 ps
     -
     - BUFx4_ASAP7_75t_L
     - 4 fF
   * - ``res_*``
     - func
     -
     - 320 ps
     - BUFx4_ASAP7_75t_L
     - 4 fF
   * - ``ring_*``
     - func
     - 2.5 ns
     - 2.5 ns
     - BUFx4_ASAP7_75t_L
     - 10 fF
   * - other ports
     - func
     -
     -
     - BUFx4_ASAP7_75t_L
     - 10 fF
   * - every port
     - shift
     - 2.5 ns
     - 2.5 ns
     - BUFx4_ASAP7_75t_L
     - 10 fF

Budgets count from the mean clock arrival at the port registers, so the clock
tree's insertion delay cancels. Within the block an input then has 709 - 280 -
21 = 408 ps to its stage 1 register, including that register's setup, and an
output has 709 - 320 - 21 = 368 ps from its stage 13 register's clock pin. The
port registers of each bus get one balanced branch of the tree and must lie
within 30 ps of their mean arrival.

Floorplan
=========

The SRAM is the platform's ``fakeram_256x128`` behind ``fdb_sram_256x128``:
16.72 x 84.0 um, pins on its west edge on M4, M1 to M4 obstructed. It has one
typical timing view (clock to output 218 ps, setup and hold 50 ps), so timing
adds a 10% derate on it, and it writes whole words only.

Partition
---------

- The 13 SRAMs stand in one row along the north edge, alternately R0 and MY,
  so the pins of each pair face one shared channel of 6.5 um. The log SRAM
  stands alone next to the pin edge, with the west channel to itself.
- The shared channels hold the SRAMs' pin escapes and the hold buffers on
  their inputs. The capture and hold registers sit in the band just under
  their SRAM pair, at the channel's mouth, so only the new entry travels along
  the bank.
- A logic band of about 50 um along the south edge holds ECC, compare and
  select.
- Pins are on the west short edge on M4 and M6. Signals route on M1 to M6, and
  the read and write buses cross the SRAM row on M5 and M6 between the power
  straps.

Height. Partitions stand in rows 150 um apart, so that every instance sees the
same bumps on the 50 um pitch, and channels may not exceed 12 um, so the height
lies between 138 and 150 um. The first estimate, from the utilization target of
62% with SRAMs included, was:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 13 SRAMs, 13 x 16.72 x 84.0 um
     - 18,258 um2
   * - 34,000 cells at 0.14 um2 (estimate)
     - 4,760 um2
   * - core at 62%, (18,258 + 4,760) / 0.62
     - 37,126 um2
   * - height at 290 um width (first estimate)
     - 128 um

The first outline was 290 x 140 um, and the partition synthesized to about
21,000 cells, well below the estimate. Release 1.0 used 280 x 140 um, which
the SRAM row set: 13 SRAMs, six shared pin channels of 8.2 um and a west
channel of about 11 um need 277.6 um, so the partition was 60.0% utilized,
two points under the target.

Width. At 1.0 the shared channels held no registers, only pin escapes and
7 to 10% of their area in hold buffers (release 1.0, routed stage), so each
channel gave up 1.7 um, and with six channels that is 10 um of width. The
channel is 15 placement sites (6.48 um) between the two pin edges, which
leaves 4.5 um of rows inside the 1 um macro halos. The row then needs 268 um,
so the partition is 270 um wide, a multiple of the top's M7 strap pitch, and
the west channel comes out at 9.7 um.

Height again. With the width fixed by the row, the lowest height gives the
highest utilization, so the partition is 138 um high, with its core top at
136.08 um on the 2.16 um grid of rows and M4 tracks. The band under the row
is 51 um, of which the logic covers under a third.

Each channel gets a VDD and VSS strap pair on M5 near each end of its rows,
0.3 um inside them, unless a pair of the regular 5.4 um pattern already lies
there. The floorplan places them by query, clear of the regular pairs, and
stops if a channel has no room for one.

Outline for release 1.1. The partition is 270 x 138 um (2.0:1). Its routed
layout holds 4,796 um2 of standard cells and taps and 18,258 um2 of SRAMs in a
core of 36,303 um2, which is 63.5% (``make check-utilization``, routed stage of
the release 1.1 candidate build). The routed layout had no router violations,
and its channels hold 42 to 73 um2 of cells each, 8 to 13% of their area.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 22 30

   * - Instance
     - Copy, bank
     - Column
     - Row from north
     - Orientation
   * - ``u_bank_a0``, ``u_bank_a1``
     - A 0, A 1
     - west, east
     - 1
     - MY, R0
   * - ``u_bank_a2``, ``u_bank_a3``
     - A 2, A 3
     - west, east
     - 2
     - MY, R0
   * - ``u_bank_b0``, ``u_bank_b1``
     - B 0, B 1
     - west, east
     - 3
     - MY, R0
   * - ``u_bank_b2``, ``u_bank_b3``
     - B 2, B 3
     - west, east
     - 4
     - MY, R0

- Width: 5 + 270 + 170 + 270 + 5 = 720 um. The west column spans x = 5 to 275
  and is mirrored so that its pin edge faces the spine, and the east column
  spans x = 445 to 715. The spine's centre line is x = 360, on a VDD bump
  column.
- Height: 6.1 + 4 x 138 + 3 x 12.0 + 6.0 = 600 um. Rows stand 149.95 um apart
  (the 150 um pitch on the 0.192 um grid of the M4 and M6 tracks), with
  11.95 um channels between rows and about 6 um at the die edge, all within
  the 12 um limit. The outline is 1.2:1.
- The spine is sized by its wires. A partition has 733 pins, about 700 of them
  signals into the spine. Beside each copy's dispatch and merge, the far row's
  partitions, the log buses and the sequencer buses put about 3,300 wires
  along the spine. M3, M5 and M7 give 64 vertical tracks per um, so a 150 um
  spine holds about 9,600, and the buses use about 35% of them. The 170 um
  spine of release 1.1 holds about 10,900.
- Copy A fills the north two rows and copy B the south two. Each copy's
  dispatch and merge sit at the middle of its half of the spine, the sequencer,
  mirror checker, aging scanner and log control at the centre, and the ring node
  with its crossings at the south end beside the ring pins.
- The source buses enter in the west column's channel between rows 1 and 2,
  and the destination buses in the channel between rows 3 and 4. Stages 1 and
  13 sit in those channels near the pins. Ring, scan, clock and reset pins are
  on the south edge.
- Signals route on M1 to M7. M7 crosses the partitions between the top's power
  straps. M8 and M9 carry power only.

Outline at RTL freeze. The top's own logic measures 11,932 um2 of standard
cells (first whole sign-off run of the top, commit 694e7ee). At 62% that asks
for 19,245 um2, which is 32 um of spine width over the 600 um height, so the
cell area does not set the outline. The height follows from four partition
rows on the 150 um row pitch, and the width from the bump map.

Bumps must cover the whole outline on the 50 um pitch, and the spine's centre
line must lie on a bump column with the columns placed symmetrically about it.
With an odd number of columns N, the outer columns then stand
W / 2 - 25 (N - 1) um from the die edges. They must stand at least 8 um in,
so that the 16 um pad lies on the die, and at most 25 um in, so that the
bumps reach the edge. That allows die widths of 616 to 650 um (13 columns) or
716 to 750 um (15 columns). The two partition columns and the edge channels
take 550 um at release 1.1 (560 um at 1.0):

- 650 um leaves a 100 um spine, which would hold about 6,400 vertical tracks,
  about twice what the buses use, but the outline would be 1.08:1 against the
  required 1.2:1.
- 720 um keeps the bump map of 1.0 (columns at x = 10 + 50i), the 1.2:1
  outline and the die area goal.

We keep 720 x 600 um. The 20 um that the narrower partitions return go to the
spine, which is 170 um wide. The width is not returned to the chip because
no die width between 650 and 716 um meets the bump rules.

Cell count
----------

The plan was about 34,000 cells for a partition and about 32,000 for the top's
own logic, about 300,000 placed cells in all. With 16 ways per bucket, the top
of its range, the routed layout of release 1.1 (release run of commit
229f555) measures the following, with release 1.0's placed counts (commit
9298c79) beside it. Synthesized and placed counts are sign-off's: placed
counts take every standard cell with the clock tree, scan, hold, repair and
port buffers, without fill, taps and macros.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 14 14

   * - Level
     - Plan
     - Synthesized
     - Placed
     - Placed at 1.0
     - Flops
   * - ``fdb_bank``, one instance
     - 34,000
     - 20,951
     - 29,642
     - 28,688
     - 5,965
   * - ``fdb_bank``, eight instances
     - 272,000
     - 167,608
     - 237,136
     - 229,504
     - 47,720
   * - ``oregano_fdb``, own logic
     - 32,000
     - 53,314
     - 76,930
     - 76,108
     - 16,133
   * - total
     - 304,000
     - 220,922
     - 314,066
     - 305,612
     - 63,853

The placed total lies 3.3% over the plan, and the two levels miss it in
opposite directions.

- The partition has the planned flops (5,965 against about 6,000), but about
  15,000 other cells at synthesis against the planned 28,000. The mapper uses
  wide complex gates: 5,292 of them are AO, OA, AOI and OAI cells, among them
  1,426 of the eight-input AO332 and OA332. The average cell is 0.158 um2,
  not 0.14, so the cell area (4,537 um2 at 1.0) came within 5% of the planned
  4,760 while the count did not. Layout adds 8,691 cells (29% of the placed
  count), mostly hold buffers (5,641) and rebuffering (1,970). Release 1.1,
  repaired to a 15 ps setup margin, places 954 cells more than 1.0.
- The top's own logic has 16,133 flops, where the first plan's 18 scan
  chains held at most 7,200. The sequencer (5,096, its 16-entry queue alone
  1,952), the ring node's three crossing FIFOs (3,191), the two merges
  (3,478), the mirror checker (1,083) and the two dispatches (1,987) hold
  most of them. Per flop the top is no denser than the partition. Layout adds
  23,616 cells (31% of the placed count), most of them buffers on the spine's
  long nets (14,291: 11,447 for load, 1,342 for length and 1,502 from
  rebuffering), hold buffers (7,117) and the clock tree (1,480).

The buffer counts are by instance name in the routed netlists of the same
build. The taps add 5,729 cells to a partition and 12,504 to the top, 372,402
cells with them. Nothing was added or removed to reach a size.

Power grid
==========

Bumps on a 50 um pitch cover the outline and are the only supply entry. They
stand in 15 columns at x = 10 + 50i um and 12 rows at y = 25 + 50j um. The
centre column lies on the spine's centre line, x = 360, and carries VDD, and
the columns alternate, so VDD is at x = 60 + 100i (7 columns, 84 bumps) and VSS
at x = 10 + 100i (8 columns, 96 bumps). The map is mirror-symmetric about
x = 360, so a mirrored west instance sees exactly the bumps that an east one
sees. Measured from its pin edge, every instance has VDD columns at 35, 135 and
235 um and VSS columns at 85, 185 and 285 um. The rows are 150 um apart, three
bump pitches, so every row of instances sees the same bump rows.

Straps and vias
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 12 54

   * - Level
     - Layer
     - Direction
     - Width
     - Pitch and placement
   * - partition
     - M1, M2
     - horizontal
     - 0.018 um
     - rails on every row
   * - partition
     - M5
     - vertical
     - 0.12 um
     - a VDD and VSS pair every 5.4 um, 0.072 um apart, and a pair near each
       end of every SRAM pin channel; over the SRAMs they land on the SRAMs'
       M4 supply pins
   * - partition
     - M6
     - horizontal
     - 0.288 um
     - a pair every 5.4 um, 0.096 um apart, 25 VDD and 26 VSS straps, from
       x = 1.08 to 268.92 um; these are the partition's supply pins. The
       abstract draws each strap as abutting pin shapes, one around each via
       site of the top's M7 straps (1,325 VDD and 1,404 VSS shapes), over the
       same metal
   * - top
     - M1, M2
     - horizontal
     - 0.018 um
     - rails on every row of the spine and channels
   * - top
     - M7
     - vertical
     - 0.288 um
     - one strap of each rail every 5 um, 2.5 um apart, VDD on the spine's
       centre line x = 360 um; they cross the partitions and reach their M6 pins
   * - top
     - M8
     - horizontal
     - 1.5 um
     - one strap of each rail every 5 um, 2.5 um apart
   * - top
     - M9
     - vertical
     - 2 um
     - four straps 4.08 um apart under every bump column (100 um period per
       rail), all beneath the 16 um pad; M9 allows no wider shape, and the grid
       generator drops a strap closer than its own width to another

Every strap pitch divides the 100 um period of the bump map, and the pattern
is mirror-symmetric about x = 360 um, so one partition grid fits every
instance. The floorplan stops if a bump column lacks one of its M9 straps.

- The stacked vias from M2 to M7 and the V6 vias onto the partitions' pins use
  a cut pitch of 0.078 um, and the M8 to M9 vias 0.114 um, as the spacing rules
  of V6 and V8 need. A V6 site is four bars of 0.032 x 0.288 um, which the
  kit's cut classes count as 32 cuts.
- Between the levels, the top's M7 straps cross each partition's M6 pins at
  1,325 VDD and 1,404 VSS via sites. They lie at the same place in every
  instance's own coordinates, because the bump map and the strap pattern are
  mirror-symmetric and the rows stand three bump pitches apart.
- The partition's own sign-off run is fed at exactly those sites
  (``signoff/fdb_bank.feed.toml``, written from the top's floorplan), not over
  its whole pins.
- The top's sign-off run is fed at the bumps: five points along each of the
  four straps under every pad, 1,680 VDD and 1,920 VSS points, held at the
  supply (``signoff/oregano_fdb.bumps.toml``, written by the flow's bump map).

IR budget
---------

The limit is a static drop of 3% per rail at 1.25 times peak power, in every
instance. Peak power is the line-rate workload run. Static drop is linear in
current, so the limit is 3% / 1.25 = 2.4% at the workload's power. The
partition and top drops add, and we share the 2.4% as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Share
     - At workload
     - At 1.25 x peak
     - At 0.63 V, workload
   * - partition grid, M6 pins to cells
     - 0.8%
     - 1.0%
     - 5.0 mV
   * - top grid, bumps to partition pins
     - 1.6%
     - 2.0%
     - 10.1 mV
   * - sum
     - 2.4%
     - 3.0%
     - 15.1 mV

Sign-off measures each level at the workload's power against its share. The
partition's own drop is measured with its supply fed at the top's M7 to M6 via
sites over one instance, not over its whole pins, and our script restates both
levels at 1.25 times peak for every instance.

IR at sign-off
--------------

The partition's abstract draws each of its M6 straps (25 VDD, 26 VSS) as
abutting pin shapes, one around each via site of the top's M7 straps: 1,325
VDD and 1,404 VSS shapes over the same metal (``flow/fdb_bank/supply_pins.py``).
Sign-off's IR analysis of the top ties a hardened block's supply to the middle
of each of its pin shapes, so it now draws an instance's current (132 mA at
the workload) into the top's grid at every via site, where the partition's own
run is fed. The top's floorplan stops unless every pin shape holds exactly one
via site. With each strap drawn as one shape (layout of commit f8b1237), the
analysis drew the whole current along one line across the instance's centre
and read VSS 4.45% and VDD 2.17%.

The figures of this section come from both levels' sign-off runs of the
build of commit f0b70e7, whose top's ECO moves the cells within half a strap
pitch of the west and east die edges inward, where no VDD strap is drawn.

The analysis reads VDD 0.913% (6.39 mV) and VSS 0.559% (3.91 mV) against the
top's 1.6% share. On the layout before the edge move (build of commit
0854cfd) it read VDD 1.284% and VSS 0.544%, and at release 1.0 VDD 0.915% and
VSS 0.583%. At the partitions it reads 1.10 to 1.15 mV on VDD and 0.71 to
0.73 mV on VSS. The partition's own run, fed at its 1,325 VDD and 1,404 VSS
via sites, reads VDD 0.511% (3.58 mV) and VSS 0.446% (3.12 mV) against its
0.8% share.

The analysis joins an instance's pin shapes in one node, as if the partition's
grid conducted ideally between its via sites, so its figure bounds the top's
share from below. Our own solver of the routed grid from the partitions' M6
pins up to the bumps (``make check-ir-distributed``), with the kit's sheet and
via resistances, bounds it from above: it shares each partition's current
equally among the V6 vias on its pins, as if the partition's grid joined them
by no metal at all. It counts a V6 bar of 0.032 x 0.288 um as eight cuts, as
the kit's cut classes do, and gives M8 and M9 the sheet resistance of M7,
above their own. It solves each rail twice.

- Drawn as the analysis draws it, each partition's current at one node tied
  to the middle of every pin shape, the solver must come within 10% or
  0.5 mV of the analysis at every instance, or it is not used. It reads
  0.18 to 0.19 mV above the analysis on VDD (16 to 17%) and 0.44 to 0.46 mV
  on VSS, where at drops under 1 mV that is 60 to 65%, so on VSS only the
  0.5 mV floor holds.
- With the current shared among the vias, it gives the top's drop at each
  instance. For the top's own cells it adds the drop below M7 (via stacks and
  M1/M2 rails), which it takes from the analysis' voltage map: the analysis'
  drop at each cell less the solver's M7 drop at the same cell in the first
  solution, at most 2.87 mV on VDD and 1.81 mV on VSS.

The table gives each bound at the workload and restated at 1.25 times peak
power with the partition's own drop added. Sign-off's restatement
(``make check-ir``) adds the partition's drop of the same rail. The solver's
(``make check-ir-distributed``) adds the partition's worse rail, 0.511%
(VDD), to both. The limits are 1.6% for the top's share at the workload and
3% at 1.25 times peak. Every figure comes from both levels' sign-off runs of
the build of commit f0b70e7 and the two checks on them.

.. list-table:: Static IR drop per rail, build of commit f0b70e7
   :header-rows: 1
   :widths: 16 10 11 10 11 10 11 10 11

   * - Instance
     - VDD, sign-off
     - VDD, sign-off at 1.25 x
     - VDD, solver
     - VDD, solver at 1.25 x
     - VSS, sign-off
     - VSS, sign-off at 1.25 x
     - VSS, solver
     - VSS, solver at 1.25 x
   * - ``u_bank_a0``
     - 0.160%
     - 0.839%
     - 0.891%
     - 1.753%
     - 0.101%
     - 0.685%
     - 0.781%
     - 1.615%
   * - ``u_bank_a1``
     - 0.157%
     - 0.836%
     - 0.883%
     - 1.743%
     - 0.101%
     - 0.684%
     - 0.780%
     - 1.614%
   * - ``u_bank_a2``
     - 0.161%
     - 0.841%
     - 0.888%
     - 1.749%
     - 0.104%
     - 0.688%
     - 0.780%
     - 1.614%
   * - ``u_bank_a3``
     - 0.157%
     - 0.836%
     - 0.884%
     - 1.744%
     - 0.103%
     - 0.687%
     - 0.780%
     - 1.614%
   * - ``u_bank_b0``
     - 0.164%
     - 0.845%
     - 0.893%
     - 1.755%
     - 0.104%
     - 0.688%
     - 0.781%
     - 1.615%
   * - ``u_bank_b1``
     - 0.159%
     - 0.837%
     - 0.884%
     - 1.744%
     - 0.103%
     - 0.686%
     - 0.780%
     - 1.614%
   * - ``u_bank_b2``
     - 0.160%
     - 0.840%
     - 0.890%
     - 1.752%
     - 0.101%
     - 0.686%
     - 0.780%
     - 1.614%
   * - ``u_bank_b3``
     - 0.159%
     - 0.838%
     - 0.890%
     - 1.751%
     - 0.101%
     - 0.685%
     - 0.780%
     - 1.614%
   * - own cells of ``oregano_fdb``
     - 0.913%
     - 1.142%
     - 1.162%
     - 1.453%
     - 0.559%
     - 0.698%
     - 0.721%
     - 0.901%

Every bound holds. The top's own cells are worst on VDD, at 1.162% (8.14 mV,
hold buffer ``hold30008``, 6.37 mV on M7 and 1.77 mV below) in the solver and
0.913% in sign-off's analysis. Before the edge move the solver read 1.798%
there, at the port and hold buffers of one row of the source pin window
within 2.5 um of the die's west edge. The M7 straps are centred on multiples
of 5 um from the spine's centre line, so the VDD strap that would fall on
the die edge is not drawn, and those rails were fed from the strap at
x = 5 um. The top's ECO now moves the cells out of a strip of half a strap
pitch along both edges on the routed top (356 cells in this build) and keeps
its repairs out of it, and fill closes the rows. The solver leaves out electromigration, and the partition's own drop is taken
from its run at one instance's feed, not from a run of all eight together.

Power estimate
--------------

Every SRAM counts 6 mW when it is accessed every cycle. Its Liberty view gives
about 3.9 mW, and the sign-off configuration adds the rest per instance.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power (estimate)
     - Current at 0.63 V
   * - 104 SRAMs at 6 mW
     - 0.62 W
     - 0.99 A
   * - logic, about 300,000 cells
     - 0.4 W
     - 0.63 A
   * - block
     - 1.02 W, 2.4 W/mm2
     - 1.62 A
   * - one partition (12 + 1 SRAMs, 34,000 cells)
     - 0.12 W, 3.0 W/mm2
     - 0.20 A

At 1.25 times peak the block draws about 2.0 A, 24 mA per VDD bump. These
figures rest on the SRAM's typical-only view and on a cell count before
synthesis, so they are estimates until the workload run gives the activity.

Test
====

- Mux-D full scan with ASAP7 SDFH flops, swapped in after the floorplan and
  stitched by location after global placement. A chain has at most 400 flops
  and never mixes ``clk`` and ``ring_clk``. SDFH has only an inverted output, so
  a chain may invert its data.
- Each level has ceil(F / 400) chains per clock for F flops of that clock. The
  package holds 15 chains per partition, 38 ``clk`` chains and 4 ``ring_clk``
  chains in the top's own logic, 162 in all, from the flops of the frozen RTL.
- Each partition's chains are ports in its RTL, and the top brings every chain
  to south-edge pins. The chip's test controller feeds them, so the block has
  no compression.
- The reset synchronizer flops have an asynchronous reset, for which ASAP7 has
  no scan flop, so they stay out of the chains. In ``shift`` both resets are
  held inactive by case analysis, so ``fdb_reset_sync`` needs no bypass and has
  no ``scan_en`` port.
- ``scan_en`` is buffered as a tree in both levels and drives the test enable
  of every clock gate.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 16 18 33 33

   * - Level
     - Module
     - Configuration
     - Limits
   * - partition
     - ``fdb_bank``
     - ``signoff/fdb_bank.toml``
     - ``signoff/fdb_bank.limits.toml``
   * - top
     - ``oregano_fdb``
     - ``signoff/oregano_fdb.toml``
     - ``signoff/oregano_fdb.limits.toml``

The partition is tested where it stands, by the top's testbench, so its power
is that of the line-rate workload. Both levels are checked in both modes.

.. list-table:: Targets
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - core clock at SS 0.63 V 100 C
     - 709 ps
   * - uncertainty, ``clk``
     - setup 21 ps, hold 8 ps
   * - uncertainty, ``ring_clk``
     - setup 150 ps, hold 8 ps
   * - on-chip variation
     - 5%, and 10% more on the SRAMs
   * - served throughput, full-load phase
     - at least 880 Gb/s
   * - lookup latency at the west edge
     - at most 16 cycles, fixed
   * - sequencer issue
     - one cycle
   * - SLVT cells
     - at most 25%
   * - partition utilization
     - 62%
   * - top channels
     - at most 12 um
   * - static IR drop per rail at 1.25 x peak
     - at most 3%, in every instance
   * - scan chain length
     - at most 400 flops

The workload run has a full-load phase, with a lookup on both buses in every
cycle, and then a line-rate phase of minimum frames with random keys, learning
in every idle slot and aging on. It reports the served throughput as the
lookups answered per cycle in the full-load phase, the lower of the two buses,
times 672 bits over the clock period, and the latency, which the testbench
also holds constant. Power is taken over the line-rate phase.

Our own scripts cover what the sign-off command does not measure: flat timing
across the hierarchy, a scan shift simulation of every chain, a four-state
reset simulation in which no control output is unknown, utilization, channel
width, SLVT share, pin sides and order, and IR drop restated at 1.25 times
peak for every instance.

Results
-------

Release 1.0, a whole ``make signoff`` of both levels from a clean checkout
of commit 9298c79 into an empty build folder, gives SIGNOFF PASS on the
partition with 29 checks and on the top with 30, IR among them. Its
partition is 60.0% utilized against the 62% target.

Release 1.1, a whole ``make signoff`` with ``--release`` from a clean
checkout of commit 229f555 into an empty build folder, gives SIGNOFF PASS on
the partition with 29 checks and on the top with 30, IR and ``levels``
among them (``runs/oregano_fdb_signoff_07.rst``). Its layout is the build of
commit f0b70e7, with the repairs of design review rows D1 to D3, built again
with the same DEFs. Its partition is 63.5% utilized as routed (see
Partition). Flat figures come from ``make check-flat`` on the same build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, sign-off unless noted
     - Partition
     - Top
     - Flat (flow's extraction)
   * - worst setup, func, SS
     - +11.1 ps
     - +16.8 ps
     - +16.5 ps
   * - endpoints under 10 ps, func, SS
     - 0
     - 0
     - 0
   * - worst setup, shift, SS
     - +5,828 ps
     - +155.4 ps
     - +154.7 ps
   * - worst hold, both modes, FF
     - +8.9 ps
     - +10.3 ps
     - +8.9 ps

The aim of +10 ps of setup is met on both levels and in flat timing, in both
modes. Every routed timing of the flow, flat timing among them, reads an
extraction that counts the resistance of the vias; without it the flow read
the top's paths into the partitions up to 26 ps better than sign-off, and the
release 1.1 layout of commit 9b0ac47 closed at +7.6 ps at the top's sign-off
(``runs/setup_margin.rst``). The flow's report and sign-off agree within
0.3 ps at the top's worst endpoint.
