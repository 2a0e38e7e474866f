==========
Interfaces
==========

Oregano-FDB answers one source lookup and one destination lookup in every
``clk`` cycle for the ingress pipeline, which abuts its west edge. The host
manages it over an 8-bit register ring on ``ring_clk``, through which it writes
table entries and registers and reads the change log. The table, the hash,
the ECC code and the update protocol behind these ports are in the
Specification.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 12 8 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 709 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``req_src_valid``, ``req_src_data``
     - in
     - 1, 80
     - ``clk``
     - west
     - source lookup request (copy A)
   * - ``req_dst_valid``, ``req_dst_data``
     - in
     - 1, 80
     - ``clk``
     - west
     - destination lookup request (copy B)
   * - ``res_src_valid``, ``res_src_data``
     - out
     - 1, 32
     - ``clk``
     - west
     - source lookup result
   * - ``res_dst_valid``, ``res_dst_data``
     - out
     - 1, 32
     - ``clk``
     - west
     - destination lookup result
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - south
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - south
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 162, 162
     - ``clk`` or ``ring_clk``
     - south
     - scan chains

There are ``TOP_SCAN_CHAINS`` = 8 x 15 + 38 + 4 = 162 chains. Bits
``[15k+14:15k]`` belong to partition instance k (``u_bank_a0`` to
``u_bank_a3`` are k = 0 to 3, ``u_bank_b0`` to ``u_bank_b3`` are k = 4 to 7),
bits 120 to 157 are the top's ``clk`` chains and bits 158 to 161 its
``ring_clk`` chains. The top's own chains are stitched in layout, so in the RTL
their ``scan_in`` bits have no load and their ``scan_out`` bits are tied low. The chain counts come from the package and are set again
from the flop count whenever synthesis changes it (at most 400 flops a chain).

Lookup interface
================

A request is one cycle with ``req_*_valid`` high. Both buses use the same
format. A destination request ignores the learn enable and the ingress port.

.. list-table:: Request data (80 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 79:67
     - tag
     - echoed in the result
   * - 66
     - learn enable
     - source bus only, this packet may raise learn, move and refresh
   * - 65:60
     - ingress port
     - switch port of the packet (0 to 51 in use)
   * - 59:0
     - key
     - FID in 59:48, MAC in 47:0

.. list-table:: Result data (32 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:19
     - tag
     - tag of the request
   * - 18
     - hit
     - a valid entry with the key was found
   * - 17:12
     - port
     - port of the entry, 0 on a miss
   * - 11
     - static
     - the entry is static, 0 on a miss
   * - 10
     - not_ready
     - the table is being cleared after a core reset (hit is then 0)
   * - 9:8
     - bank
     - bank of the entry, 0 on a miss
   * - 7:4
     - way
     - way of the entry, 0 on a miss
   * - 3
     - ecc_corrected
     - a single-bit error was corrected in the way that hit, 0 on a miss
   * - 2
     - ecc_uncorrectable
     - some way in the key's four buckets of this copy is uncorrectable
   * - 1:0
     - epoch
     - age epoch of the entry, 0 on a miss

Timing
------

The latency is fixed at ``LATENCY`` = 13 cycles. A request sampled at ``clk``
edge n gives its result on ``res_*_valid`` and ``res_*_data``, for the ingress
pipeline to sample at edge n + 13. Every request gets exactly one result, in
request order, and ``res_*_valid`` is low in every cycle that carries no
result. There is no back-pressure on either bus.

Lookup rules
------------

- A lookup hits when some bank of its copy holds a valid entry with the key
  whose ECC word is clean or corrected. An uncorrectable way never hits. If two
  banks hit, which the update protocol never allows, the lowest bank is
  reported.
- A lookup that meets the clear after a core reset gets a result with
  ``not_ready`` = 1, hit = 0, the tag, and every other field 0, and raises no
  request. Which lookups meet it is given in the Specification, section
  Resets.
- A source lookup whose learn enable bit and ``CONTROL[0]`` are both set raises
  one of these requests:

  - LEARN (key, ingress port) on a miss,
  - MOVE (key, new port, old port) on a hit of a dynamic entry with another port,
  - REFRESH (key, epoch seen) on a hit of a dynamic entry with the same port
    and an epoch other than the current one.

  A hit of a static entry raises nothing.
- A lookup on either bus that finds an uncorrectable way in its key's buckets
  raises PURGE (bank, bucket, way) for the first such way, lowest bank, then
  lowest way. The PURGE carries the copy of the lookup. A source lookup that
  raises PURGE raises no LEARN, MOVE or REFRESH, so a lookup raises at most one
  request.

Register ring
=============

The ring is a daisy chain of nodes on ``ring_clk``. Our node forwards every
byte from ``ring_in`` to ``ring_out`` and changes only the frames that it
serves. Every byte leaves ``ring_out`` exactly two ``ring_clk`` cycles after it
was sampled on ``ring_in``, and idle cycles are forwarded as idle cycles. Two
cycles are needed because byte 1, which carries the status, would otherwise
leave before the address in byte 2 has been decoded. ``ring_out_data`` has no
meaning while ``ring_out_valid`` is low.

A frame is 7 consecutive valid bytes, and frames are separated by at least one
idle cycle.

.. list-table:: Frame
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - hop count
   * - 1
     - control: [7] done, [6:5] status, [4] 0, [3:0] op (1 write, 2 read)
   * - 2
     - register address
   * - 3 to 6
     - data[7:0], data[15:8], data[23:16], data[31:24]

- A frame with hop count other than 0 is forwarded with the hop count less one.
- A frame with hop count 0 and done = 0 is served. The node sets done, writes
  the status, and for a read replaces bytes 3 to 6 with the register value. A
  served write takes effect once byte 6 has been received.
- A frame with hop count 0 and done = 1 is forwarded unchanged.

.. list-table:: Frame status
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - Name
     - Meaning
   * - 0
     - OK
     - served
   * - 1
     - NOT_READY
     - a CMD3 write was refused because the core is in reset or clearing, or
       the command FIFO is full. Nothing is pushed.
   * - 2
     - BAD_ADDRESS
     - the address is not in the table below, or a read-only register was
       written, or a write-only register was read, or op is neither 1 nor 2.
       Nothing changes and bytes 3 to 6 are forwarded unchanged.

A read takes the register value when the address byte is sampled, and at the
same time a read of RESP3 or LOG3 pops its FIFO and a read of STATUS clears
STATUS[4]. A write takes effect when byte 6 is sampled. A frame cut short
(``ring_in_valid`` low before byte 6) is forwarded with the bytes that have
passed changed as in a whole frame, and nothing is added. A write in it has no
effect, while a read has taken effect once its address byte has passed. Bytes
after the seventh of an unbroken run are forwarded unchanged and are never
served. A frame that is in progress when a ring reset ends is ignored to its
end, and its remaining bytes are not forwarded.

.. list-table:: Ring registers
   :header-rows: 1
   :widths: 14 14 8 64

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - ro
     - 32'h0FDB_0100
   * - 0x01
     - STATUS
     - ro
     - [0] core ready (out of reset and the clear has ended), [1] command FIFO
       full, [2] response waiting, [3] log record waiting, [4] core
       restarted. STATUS[4] is set a few ``ring_clk`` cycles after a core
       reset ends, when the ring side sees the core's reset request fall, and
       is cleared by the first read of STATUS after that. It reads 0 while the
       ring side sees a core reset in progress, and a ring reset does not
       change it.
   * - 0x04 to 0x07
     - CMD0 to CMD3
     - wo
     - command bits 31:0, 63:32, 95:64 and 127:96. Writing CMD3 pushes the
       command {CMD3, CMD2, CMD1, CMD0}. CMD0 to CMD2 keep their value after a
       push and across a ring reset and are unknown after power-up, so the
       host writes every word that a command uses.
   * - 0x08 to 0x0B
     - RESP0 to RESP3
     - ro
     - oldest response, bits 31:0 to 127:96. Reading RESP3 pops it. Read as 0
       while no response waits.
   * - 0x0C to 0x0F
     - LOG0 to LOG3
     - ro
     - oldest log record sent, bits 31:0 to 127:96. Reading LOG3 pops it. Read
       as 0 while no record waits.

The command, response and log FIFOs each hold 8 entries. A read of RESP3 or
LOG3 with nothing waiting pops nothing and is served with status OK. Ring
registers other than ID, STATUS[4] and CMD0 to CMD2 reset to 0 on a ring
reset. STATUS[4] is set before the clear ends, so a host that sees it waits
for STATUS[0] or for the RESTARTED response before it writes CMD3.

Host commands
=============

The host writes a command as CMD0 to CMD3 and reads the response as RESP0 to
RESP3. Every command gets exactly one response carrying its host tag, except
across a reset as described below. The host matches responses to commands by
tag.

.. list-table:: Command (128 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127:124
     - command: 1 ADD, 2 DELETE, 3 REG_WRITE, 4 REG_READ, 5 LOG_ACK
   * - 123:116
     - host tag
   * - 115
     - static (ADD)
   * - 114:109
     - port (ADD)
   * - 108
     - 0
   * - 107:96
     - record count, 1 to 2048 (LOG_ACK)
   * - 95:88
     - register address (REG_WRITE, REG_READ)
   * - 87:60
     - 0
   * - 59:0
     - key (ADD, DELETE)
   * - 31:0
     - register data (REG_WRITE). These bits overlap the key, which register
       commands do not carry.

Bits marked 0 and fields that a command does not use are ignored.

.. list-table:: Response (128 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127:124
     - command echoed, 0 for RESTARTED
   * - 123:116
     - host tag, 0 for RESTARTED
   * - 115:112
     - status
   * - 111:96
     - stamp of the update (ADD, DELETE), else 0
   * - 95:94
     - bank
   * - 93:90
     - way
   * - 89:82
     - bucket
   * - 81:32
     - 0
   * - 31:0
     - register data (REG_READ), else 0

.. list-table:: Command outcomes
   :header-rows: 1
   :widths: 14 14 72

   * - Command
     - Status
     - Case
   * - ADD
     - OK
     - Key present: the entry is overwritten in place. Key absent: it is
       written into a free way chosen as for a learn. No free way: the dynamic
       entry with the greatest age among the 64 candidate ways is evicted
       (lowest bank, then lowest way, on ties). The entry gets the command's
       port and static bit and the current epoch. Bank, bucket and way give
       the location written.
   * - ADD
     - FULL
     - No free way and every candidate is static. Nothing is written or logged.
   * - DELETE
     - OK
     - Key present: its way is emptied. Bank, bucket and way give the location.
   * - DELETE
     - NOT_FOUND
     - Key absent. Nothing is written or logged.
   * - ADD, DELETE
     - RETRY
     - The update's search found an uncorrectable way. That way is purged in
       both copies instead and logged as a PURGE. The host may send the
       command again.
   * - REG_WRITE
     - OK
     - Written. An address that is unknown or read-only gives BAD_COMMAND and
       changes nothing.
   * - REG_READ
     - OK
     - Register data in bits 31:0. An unknown address gives BAD_COMMAND with
       data 0.
   * - LOG_ACK
     - OK
     - The tail moves by the count. A count of 0, or more than the records sent
       and not yet acknowledged, gives BAD_COMMAND and moves nothing. A record
       counts as sent once it has entered the log FIFO, at most 8 more than
       the host has read.
   * - other codes
     - BAD_COMMAND
     - Nothing happens. The response echoes the code and the host tag.

Bank, bucket and way are given only for an ADD or DELETE answered OK, and are 0
in every other response. An ADD or DELETE carries its stamp whatever its
status, because it is stamped when it is issued. ADD and DELETE are answered once the
write has been applied in both copies, or once the decision not to write has
been made. Register commands and LOG_ACK are answered when they are executed.

Responses across a reset
------------------------

- Ring reset alone. Commands still in the command FIFO are discarded and never
  applied. The core drops the responses to every command it took from the FIFO
  before the reset, and those commands' table changes still reach the log with
  their host tags. Commands pushed after the ring reset are answered normally.
  A LOG_ACK whose response a ring reset dropped may or may not have moved the
  tail. The host tells which from the first record sent again, by comparing it
  with the records it kept.
- Core reset alone. Queued and pending commands are lost. When the clear after
  the reset ends, the core sends one response with status RESTARTED, command 0
  and tag 0. The host then treats every command still without a response as not
  applied and the table and log as empty. The core keeps no record of commands
  across its own reset, so it cannot answer them one by one.

  A ring reset seen before the RESTARTED response has been sent drops it, and
  one that comes while the response waits in the response FIFO empties the
  FIFO with it. The host then learns of the core reset from STATUS only. Its
  first read of STATUS after a core reset has ended shows STATUS[4] = 1,
  whatever ring resets come before that read.

  A core reset between the reads of one record tears it, and its LOG3 read
  may pop the first record of the new generation. A host that sees STATUS[4]
  after reading a record discards that record and, once STATUS[0] is 1,
  resets the ring, so that every record not acknowledged is sent again.
- Resets of both domains that overlap are not covered by these rules. The host
  then treats the table as unknown and reads it again through the log after a
  core reset of its own.

.. list-table:: Response status
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - Name
     - Meaning
   * - 0
     - OK
     - done
   * - 1
     - FULL
     - ADD found every candidate way static
   * - 2
     - NOT_FOUND
     - DELETE of an absent key
   * - 3
     - RETRY
     - ADD or DELETE replaced by a purge of an uncorrectable way
   * - 4
     - RESTARTED
     - the core has been reset and the table cleared
   * - 5
     - BAD_COMMAND
     - unknown command, bad address or bad count

Core registers
==============

Core registers are reached only through REG_WRITE and REG_READ. They reset on a
core reset. Bits outside a register's fields are ignored on write and read as
0. AGING_PERIOD holds all 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - rw
     - 0x3
     - [0] learn enable, [1] aging enable
   * - 0x01
     - AGING_PERIOD
     - rw
     - 0x00100000
     - ``clk`` cycles between epoch steps, 0 stops aging
   * - 0x02
     - EPOCH
     - ro
     - 0
     - [1:0] current epoch
   * - 0x03
     - INJECT
     - rw
     - 0
     - [1:0] bits to flip, [2] copy (0 A, 1 B), [9:3] position 0, [16:10]
       position 1
   * - 0x04
     - ECC_CORRECTED
     - ro, clear on read
     - 0
     - corrected errors seen
   * - 0x05
     - ECC_UNCORRECTABLE
     - ro, clear on read
     - 0
     - uncorrectable words seen
   * - 0x06
     - UPDATES
     - ro
     - 0
     - updates applied
   * - 0x07
     - LOG_STATUS
     - ro
     - 0
     - [11:0] records held (head minus tail), [12] full, [23:13] buckets
       marked in the dropped-change bitmap (0 to 1024)

- The epoch steps every AGING_PERIOD cycles while ``CONTROL[1]`` is set and the
  period is not 0. Changing the value of AGING_PERIOD restarts the count of
  the period, and so does every cycle in which aging is stopped.
- Every epoch step starts an aging scan of buckets 0 to 255, which reads all
  four banks of copy A in idle slots and queues a REMOVE for each expired way.
  A step waits until the running scan has visited all 256 buckets, so the
  epoch moves at most once a scan even when AGING_PERIOD is shorter than a
  scan. A scan takes 12 cycles a bucket with every slot idle and no expired
  way (3,072 cycles in all), and longer when slots are busy or expired ways
  are queued for removal.
- INJECT arms error injection for the next table write (an entry write of any
  update) in the chosen copy, and then its bits [1:0] clear. A value of 1
  flips the stored bit at position 0, and 2 or 3 flip the bits at both
  positions. Positions count over the 94 stored bits {check, data}, so 0 to 85
  are data bits and 86 to 93 check bits 0 to 7. A position above 93 flips
  nothing, and two equal positions flip nothing.
- Each copy reports at most one event of each kind per cycle. ECC_CORRECTED
  counts each lookup result with ``ecc_corrected`` set and each search (update
  search or aging scan read) in which some bank reports a corrected error in
  its result way (``ur_corrected``). ECC_UNCORRECTABLE counts each lookup result with
  ``ecc_uncorrectable`` set and each search that found an uncorrectable way
  in some bank. Both stop counting once they reach 0xFFFFFFFE, so they end at
  0xFFFFFFFE or 0xFFFFFFFF. An event in the cycle of the clearing read is
  counted in the new value.
- UPDATES counts updates that wrote the table, PURGE included, once for both
  copies. An ADD that evicts counts once. Dropped and cancelled updates and
  replays are not counted. It wraps at 2^32.

Change log
==========

Every change to the table writes one or more 128-bit records into a ring of
``LOG_RECORDS`` = 2048 records. The core sends records to the host through the
log FIFO (LOG0 to LOG3) and frees them when the host acknowledges them.

.. list-table:: Log record (128 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127:112
     - stamp
   * - 111:108
     - op
   * - 107:100
     - host tag (0 for hardware updates)
   * - 99:94
     - old port (MOVE), else 0
   * - 93:92
     - bank
   * - 91:84
     - bucket
   * - 83:80
     - way
   * - 79:78
     - epoch of the entry after the change
   * - 77
     - static
   * - 76
     - valid: entry present after the change, or for REPLAY the way occupied
   * - 75:70
     - port
   * - 69:60
     - lap: times the head has wrapped since the core reset, mod 1024
   * - 59:0
     - key

.. list-table:: Records by op
   :header-rows: 1
   :widths: 8 14 20 58

   * - Op
     - Name
     - Written by
     - Fields
   * - 1
     - LEARN
     - learn
     - new entry: key, port, epoch, static 0, valid 1
   * - 2
     - MOVE
     - move
     - entry after the move: key, new port, epoch, valid 1, and old port
   * - 4
     - REMOVE
     - aging removal
     - key of the removed entry, and valid, port, epoch and static all 0
   * - 5
     - ADD
     - host add
     - entry written, with the host tag
   * - 6
     - DELETE
     - host delete of a present key
     - key deleted, and valid, port, epoch and static all 0, with the host
       tag
   * - 7
     - EVICT
     - host add into full buckets
     - key of the evicted entry, and valid, port, epoch and static all 0,
       with the host tag of the add. It precedes the add's ADD record.
   * - 8
     - PURGE
     - purge of an uncorrectable way
     - location of the way, and key, valid, port, epoch, static and host tag
       all 0, because the way cannot be read. This holds also when an ADD or
       DELETE was turned into the purge.
   * - 9
     - REPLAY
     - replay of a bucket
     - one record per way, way 0 first, with the way's key, port, epoch,
       static and valid. An empty way gives valid 0 and all other entry fields
       0. An uncorrectable way gives valid 1 and all other entry fields 0.

Op 3 (REFRESH) changes only the epoch and writes no record. Every record of
one update carries that update's stamp. Stamps start at 0 after a core reset,
wrap at 2^16, and are taken by every issued update, so the log shows gaps for
refreshes, for updates dropped at their search and for requests cancelled by a
host write.

Log order and flow control
--------------------------

- Record n (counted from 0 since the core reset) has lap (n / 2048) mod 1024.
  The head is the next record to write, the tail the oldest record not
  acknowledged, and the read pointer the next record to send.
- Records of one bucket are in stamp order. Records of different buckets may be
  out of stamp order. The EVICT and ADD records of one add are consecutive.
- The log is full when head minus tail is 2048. A change is applied whether or
  not its records fit. Each record that finds the log full is dropped and sets
  the dropped-change bit of its bank and bucket, so the EVICT record of an add
  can be logged without its ADD record. The host sees this in LOG_STATUS.
- A marked bucket is replayed when the log has at least 32 free records. Its
  bit clears when the REPLAY request enters the update queue. A REPLAY dropped
  on entry (a duplicate, or no room) leaves the bit set, and it is raised again
  later. If the log fills during the replay, each of its records that finds
  the log full is dropped and the bit is set again.
- A replay reads copy A only. It never turns into a PURGE, and an
  uncorrectable way is reported as occupied with no contents. The bucket's
  bit is then set again, so the bucket is replayed on every pass over the
  bitmap while the log has room, until the way has been purged or rewritten.
  The PURGE of that way comes from a lookup or from the next update that
  searches the bucket, and it is logged like any other change.
- The host acknowledges records with LOG_ACK. The tail moves only then. After a
  ring reset the read pointer returns to the tail, so every record not
  acknowledged is sent again.
- A host that applies records in log order, with each REPLAY record
  overwriting its way, holds a copy of the table once the log has drained and
  no bucket is marked.

Where requests meet
===================

The rules of the update protocol are in the Specification, section Update
protocol. This table gives the outcome seen at the ports wherever two requests
meet on one key, bucket, FIFO or log record. Where it says the order is free,
the testbench must check only what the row fixes.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Source and destination lookups of one key
     - Each is answered from its own copy. Outside the window in which an
       update of the key has been applied in one copy and not yet in the
       other, both give the same hit, port, static, bank, way and epoch. ECC
       flags are per copy.
   * - Lookup and update of one key in one copy
     - A copy's SRAMs take one operation per cycle, in the order of stage 1
       slots. A lookup sees the entry either before or after the change, and
       once a lookup has seen the new entry every later lookup of that copy
       sees it. Which lookup is the first to see it is free.
   * - Lookups during the clear
     - ``not_ready`` = 1 and no request raised. Exact window in the
       Specification, section Resets.
   * - Many packets of one new station
     - One LEARN is applied and logged. Requests matching a queued or pending
       LEARN of the key are dropped on entry, and later ones find the key at
       search and are dropped.
   * - New station whose 64 candidate ways are full
     - The LEARN fails, writes nothing and logs nothing, and its key enters the
       failed-learn filter (8 keys, oldest replaced). Learns of a key in the
       filter are dropped on entry. The filter is emptied when a REMOVE, PURGE
       or HOST_DELETE is applied and at every epoch step, after which the
       station's next packet tries again. A HOST_DELETE that finds nothing
       leaves the filter as it is. How many learns fail is free.
   * - Station moves again while its MOVE is queued
     - The second MOVE is dropped on entry. Once the first is applied, lookups
       from the new port raise a MOVE against the port now stored. The entry
       ends on the last port seen, and intermediate MOVE records may appear.
   * - MOVE, REFRESH or REMOVE raised on a state that has changed
     - Dropped at search, with no write and no record.
   * - REFRESH and REMOVE of one entry
     - The one stamped first applies and the other is dropped at search. If
       the REMOVE wins, the station's next packet learns it again.
   * - Requests offered in one cycle
     - One enters the queue per cycle, in the order host write, REMOVE,
       REPLAY, destination PURGE, source request. The others wait (host write,
       REMOVE, REPLAY) or are dropped (lookup requests).
   * - Host write and hardware update of one key
     - Queued (not yet issued) LEARN, MOVE and REFRESH of the key are
       cancelled when the host write enters the queue. A cancelled request
       still takes a stamp and writes nothing. Updates already issued apply
       first. Requests raised later are checked against the state that
       the host write leaves. A static entry then never changes by hardware, a
       dynamic one can be moved or refreshed, and after a DELETE a station
       still sending is learned again.
   * - Two host writes of one key
     - Applied and answered in the order their CMD3 writes were accepted. The
       last one decides the entry. ADD, DELETE, ADD of one key applies all
       three.
   * - Host writes of keys with no common bucket
     - Their stamp order, and so their response order, is free.
   * - Register write after a host write
     - A register command is executed when it leaves the command FIFO, which
       can be before an earlier ADD or DELETE is applied. To order them, the
       host waits for the write's response first.
   * - Host write while the update queue is full
     - The command waits at the head of the command FIFO and later commands
       wait behind it. CMD3 writes then get NOT_READY once the FIFO is full.
   * - Hardware request with fewer than 2 free queue slots
     - Dropped. A later lookup or scan raises it again.
   * - Two updates with a common bucket
     - Applied one after the other in stamp order. The second one's search
       sees the first one's write.
   * - Update waiting behind updates that share its buckets
     - It issues after every update that was pending or queued ahead of it
       with a common bucket, and no later update can overtake it. A host write
       is therefore answered even while stations keep moving in its buckets.
   * - Update finding an uncorrectable way
     - Replaced by a PURGE of the first such way in both copies, logged. This
       includes a REMOVE that finds another uncorrectable way in its bucket. A
       host write gets RETRY. Copies agree afterwards and a key is never in two
       places of one copy.
   * - PURGE raised by a lookup, then a write of that way
     - The PURGE is decided by the copy whose lookup raised it. If the way has
       been written since and is no longer uncorrectable in that copy, the
       PURGE is dropped and the entry written stays, in both copies.
   * - Repeated PURGE requests for one way
     - Requests matching a queued or pending PURGE of the same way and copy
       are dropped on entry. A PURGE that finds its way clean is dropped, so an
       error is normally logged once. The number of PURGE records for one error
       is free (at least one).
   * - Replay of a bucket with an uncorrectable way
     - The REPLAY record of that way has valid 1 and no contents. The replay
       purges nothing and marks the bucket again.
   * - Change while the log is full
     - Applied without records, bucket marked, replayed later.
   * - Replay and a change of its bucket
     - They are applied one after the other in stamp order. A change after the
       replay writes its own records, or marks the bucket again.
   * - Response FIFO full
     - The core holds the response. No response is lost, and commands wait in
       the command FIFO meanwhile. How many commands are accepted beyond the 8
       of the command FIFO before NOT_READY is free.
   * - LOG_ACK and records in flight
     - The tail moves when the LOG_ACK is executed, by its count, whatever has
       been sent since.
   * - Clear-on-read counter and a new event
     - The event is counted in the value after the read.
   * - INJECT and traffic
     - Which write takes the injection is free. The testbench stops learning
       (``CONTROL[0]`` = 0) and aging and writes one ADD to place the error.
   * - Epoch step with REFRESH or REMOVE queued
     - Each is checked at its search against the epoch current then.

Partition ports
===============

``fdb_bank`` is placed eight times. Every input is registered at the partition
edge and every output comes from a register. A command sampled at ``clk`` edge
E has its result in the output registers at edge E + ``BANK_LATENCY`` (6).
``lk_valid`` and ``up_valid`` are never high in the same cycle. ``lg_valid`` is
independent of both, because it reaches only the log SRAM. While ``rst_n`` is
low, commands are ignored and ``lr_valid``, ``ur_valid`` and ``lg_rvalid`` are
low. Reset leaves the SRAM contents as they are.

.. list-table:: Control, scan and lookup
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset tree, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 15, 15
     - scan chains (``BANK_SCAN_CHAINS``), stitched in layout, so the RTL
       ties ``scan_out`` low
   * - ``lk_valid``
     - in
     - 1
     - lookup command
   * - ``lk_key``
     - in
     - 60
     - key
   * - ``lk_bucket``
     - in
     - 8
     - bucket, the bank's hash of the key
   * - ``lr_valid``
     - out
     - 1
     - lookup result, 6 cycles after ``lk_valid``
   * - ``lr_hit``
     - out
     - 1
     - a valid way holds the key and is not uncorrectable
   * - ``lr_way``
     - out
     - 4
     - lowest such way
   * - ``lr_port``, ``lr_static``, ``lr_epoch``
     - out
     - 6, 1, 2
     - fields of the hit entry
   * - ``lr_corrected``
     - out
     - 1
     - the hit way had a corrected error, 0 on a miss
   * - ``lr_bad``
     - out
     - 1
     - some way of the bucket is uncorrectable
   * - ``lr_bad_way``
     - out
     - 4
     - lowest uncorrectable way, 0 if none

On a miss ``lr_way``, ``lr_port``, ``lr_static``, ``lr_epoch`` and
``lr_corrected`` are 0.

.. list-table:: Update
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``up_valid``
     - in
     - 1
     - update command
   * - ``up_op``
     - in
     - 2
     - 0 SEARCH_KEY, 1 SEARCH_WAY, 2 WRITE, 3 CLEAR
   * - ``up_hold``
     - in
     - 1
     - SEARCH_KEY and SEARCH_WAY also load the raw row into the hold register
   * - ``up_bucket``
     - in
     - 8
     - bucket (row)
   * - ``up_key``
     - in
     - 60
     - SEARCH_KEY: key
   * - ``up_way``
     - in
     - 4
     - SEARCH_WAY, WRITE: way
   * - ``up_entry``
     - in
     - 86
     - WRITE: entry data, the partition adds the check bits
   * - ``up_epoch``
     - in
     - 2
     - current epoch, for the expired mask and the oldest way
   * - ``up_inject``
     - in
     - 2
     - WRITE: number of stored bits to flip after encoding (0, 1 or 2)
   * - ``up_inject_pos0``, ``up_inject_pos1``
     - in
     - 7, 7
     - WRITE: stored-bit positions to flip
   * - ``ur_valid``
     - out
     - 1
     - search result, 6 cycles after a SEARCH_KEY or SEARCH_WAY
   * - ``ur_hit``
     - out
     - 1
     - SEARCH_KEY: a valid way holds the key and is not uncorrectable.
       SEARCH_WAY: 0
   * - ``ur_way``
     - out
     - 4
     - SEARCH_KEY: lowest hit way. SEARCH_WAY: ``up_way`` echoed
   * - ``ur_entry``
     - out
     - 86
     - corrected data of ``ur_way``
   * - ``ur_corrected``
     - out
     - 1
     - ``ur_way`` had a corrected error
   * - ``ur_free``
     - out
     - 16
     - per way: valid = 0 and not uncorrectable
   * - ``ur_dynamic``
     - out
     - 16
     - per way: valid, not static, not uncorrectable
   * - ``ur_expired``
     - out
     - 16
     - per way: dynamic and age of at least 2 under ``up_epoch``
   * - ``ur_bad``
     - out
     - 16
     - per way: uncorrectable
   * - ``ur_oldest_way``
     - out
     - 4
     - dynamic way with the greatest age, lowest on ties, 0 if none
   * - ``ur_oldest_age``
     - out
     - 2
     - its age, 0 if none

- After a SEARCH_KEY miss, ``ur_way``, ``ur_entry`` and ``ur_corrected`` are
  0.
- A search with ``up_hold`` loads the raw row, as read, into the hold register.
- WRITE encodes ``up_entry`` in the command register stage, flips the injected
  bits, and loads the word into the hold register at ``up_way``. In the next
  cycle the one or two SRAMs that the way spans write their hold words at
  ``up_bucket``. The hold register then holds the row as stored. It keeps the
  raw bits of the other ways, so a write leaves them, errors included, as they
  were. The top sends a WRITE only after a SEARCH with ``up_hold`` of the same
  bucket, with no other such search between.
- CLEAR loads zeros into the whole hold register and writes them to every
  table SRAM at ``up_bucket``. WRITE and CLEAR give no result.
- Every table command (lookup, search, write, clear) enables all table SRAMs.
  Only the write enable depends on the way, so a WRITE also reads the SRAMs
  that it does not write.

.. list-table:: Log SRAM
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``lg_valid``
     - in
     - 1
     - log SRAM access
   * - ``lg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``lg_row``
     - in
     - 8
     - row
   * - ``lg_wdata``
     - in
     - 128
     - record to write
   * - ``lg_rvalid``
     - out
     - 1
     - read data valid
   * - ``lg_rdata``
     - out
     - 128
     - record read

An access sampled at edge E reaches the SRAM at edge E + 1, and read data are
loaded into the output register at edge E + 2 (``LOG_READ_LATENCY``). Record n
of the change log is row n / 8 of the log SRAM in partition n mod 8.
