Flow stitcher interface
=======================

The flow stitcher takes the two tapped directions of one RoCE link pair as
descriptors, puts them back in timestamp order, finds the connection of each
descriptor, updates that connection's record and sends a 128-bit flow record
east. This note gives everything that is seen at the ports and in the
registers. The internal structure is in the specification.

Clocks and resets
-----------------

All four clocks are asynchronous to one another and must run continuously.

============  ==========================  =============================================
Clock         Frequency                   Logic
============  ==========================  =============================================
core_clk      1.0625 GHz (941.18 ps)      everything not listed below
tapa_fclk     625 MHz ±100 ppm            lane A capture and FIFO write side
tapb_fclk     625 MHz ±100 ppm            lane B capture and FIFO write side
ring_clk      100 MHz                     ring node
============  ==========================  =============================================

Each clock domain has its own active-low reset input (``core_rst_n``,
``tapa_rst_n``, ``tapb_rst_n``, ``ring_rst_n``). A reset is asserted
asynchronously and released through a two-flop synchronizer in its own
domain, so the logic behind it leaves reset on the second rising edge of its
clock after the input rises. The reset must stay low for at least four cycles
of its clock. The rules under Resets hold for resets of that length.

At power-on all four resets must be low together for at least four cycles of
``ring_clk`` (40 ns), the slowest clock.

Ports
-----

=====================  =====  ======  ==========  ==================================================
Port                   Dir    Width   Clock       Use
=====================  =====  ======  ==========  ==================================================
core_clk               in     1                   core clock, west edge
core_rst_n             in     1       async       core reset
tapa_fclk              in     1                   forwarded clock of lane A
tapa_rst_n             in     1       async       lane A reset
tapa_lane_data         in     96      tapa_fclk   lane A beat
tapa_lane_valid        in     1       tapa_fclk   lane A beat present
tapa_lane_first        in     1       tapa_fclk   lane A first beat of a descriptor
tapb_fclk              in     1                   forwarded clock of lane B
tapb_rst_n             in     1       async       lane B reset
tapb_lane_data         in     96      tapb_fclk   lane B beat
tapb_lane_valid        in     1       tapb_fclk   lane B beat present
tapb_lane_first        in     1       tapb_fclk   lane B first beat of a descriptor
pt_in_data             in     512     core_clk    pass-through data in (north)
pt_in_ctrl             in     40      core_clk    pass-through control in (north)
pt_out_data            out    512     core_clk    pass-through data out (south)
pt_out_ctrl            out    40      core_clk    pass-through control out (south)
ring_clk               in     1                   ring clock
ring_rst_n             in     1       async       ring reset
ring_in_data           in     8       ring_clk    ring byte in
ring_in_valid          in     1       ring_clk    ring byte present
ring_out_data          out    8       ring_clk    ring byte out
ring_out_valid         out    1       ring_clk    ring byte present
rec_data               out    128     core_clk    flow record
rec_valid              out    1       core_clk    flow record present
rec_ready              in     1       core_clk    record writer accepts
scan_en                in     1       static      scan shift enable, 0 in functional mode
scan_in                in     13      chain       scan chain inputs
scan_out               out    13      chain       scan chain outputs
=====================  =====  ======  ==========  ==================================================

Every output is driven from a flip-flop. ``rec_valid``, ``pt_out_ctrl`` and
``ring_out_valid`` are 0 from the second rising edge of their clock after
their reset input falls until the reset ends, so no control output is unknown
after reset. ``pt_out_data`` and ``rec_data`` are not reset.

The top parameter ``FIFO_DEPTH`` sets the depth of each lane's input FIFO. It
is 6 and may be set from 4 to 10.

Scan chains 0 to 7 are clocked by ``core_clk``, chains 8 and 9 by
``tapa_fclk``, chains 10 and 11 by ``tapb_fclk`` and chain 12 by
``ring_clk``. With ``scan_en`` at 1 every clock gate is open and every chain
shifts one bit per rising edge of its clock. The scan flip-flop has only an
inverted output, so a chain inverts. The chain order and its inversions are
given in the *Flow stitcher integration notes* (section Scan chains).

Tap lanes
---------

Each lane is a source-synchronous single-data-rate bus. Data, valid and first
are launched by the parser and are stable from 200 ps before to 200 ps after
each rising edge of the forwarded clock at the block pins. The clock period is
1.6 ns with a duty cycle between 45% and 55%.

A descriptor is two beats. The first beat has ``first`` = 1 and carries
descriptor bits 191:96. The second beat has ``first`` = 0 and carries bits
95:0. Beats with ``valid`` = 0 are ignored and may stand between the two
beats of a descriptor.

- A first beat while a first beat is already held replaces the held one. The
  held one is lost and counted as a sequence error.
- A second beat with no first beat held is lost and counted as a sequence
  error.
- A descriptor that finds the lane's input FIFO full is lost and counted as an
  overflow drop.

A lane is closed while its own reset or the core reset runs, and for a few
cycles after (see Resets). Beats that come while it is closed are ignored and
are not counted. A first beat held when the lane closes is dropped without a
count. A first beat that comes before the lane opens is lost, and its second
beat, if it comes after, is a sequence error.

While the lane is open and its reorder buffer is not full, a lane writes each
descriptor into its reorder buffer within 24 core cycles of the rising edge of the forwarded clock
that takes its second beat. From then on the descriptor is in the core.

Descriptor
----------

=========  =====  ===================================================================
Bits       Width  Field
=========  =====  ===================================================================
191:144    48     timestamp (any unit)
143:112    32     source IPv4 address
111:80     32     destination IPv4 address
79:56      24     destination QP
55:32      24     PSN, or the sender's QPN in a CM message
31:24      8      opcode
23:8       16     length (carried, not used)
7:0        8      reserved (ignored; the core writes its arrival time here)
=========  =====  ===================================================================

A descriptor with destination QP 1 is a CM message. Its opcode field holds
the low byte of the CM attribute ID: 0x10 is a REQ and 0x13 is a REP. Its PSN
field holds the QPN of the sender. Other CM messages are counted and have no
effect.

Every other descriptor is a data packet, classified by its RC opcode:

==============  ==================================================  ==================
Class           Opcodes                                             Role
==============  ==================================================  ==================
first           0x00, 0x06                                          request, more follow
middle          0x01, 0x07                                          request
last            0x02, 0x03, 0x08, 0x09, 0x16                        request, ends a message
only            0x04, 0x05, 0x0A, 0x0B, 0x0C, 0x13, 0x14, 0x17      request, whole message
response        0x0D to 0x12                                        acknowledges requests
other           all remaining values                                recorded, no state change
==============  ==================================================  ==================

Ordering
--------

Both lanes deliver descriptors in non-decreasing timestamp order. The stitcher
merges them into one stream, the merge order, and every descriptor is
processed as if the descriptors were handled one at a time in that order.

A descriptor waits in the core from the cycle in which it is written into its
lane's reorder buffer. A lane waits while its reorder buffer, head registers
included, holds a descriptor. Descriptors still in the lane's input FIFO do
not count. A descriptor that finds its lane's reorder buffer empty is written
straight into a head register and can go in the next cycle.

- While both lanes wait, the descriptor with the smaller timestamp goes first.
  Timestamps are compared as a 48-bit signed difference, so the comparison
  holds across a wrap. On equal timestamps, and on timestamps exactly 2^47
  apart, lane A goes first.
- While only one lane waits, its oldest descriptor goes once it is old enough,
  or at once while its reorder buffer holds 256 descriptors besides the head
  registers. The heads refill two cycles after a head leaves, so up to three go
  together, and a lane alone at full rate keeps 256 to 259. The age counts in
  steps of 8 core cycles, so a descriptor is old enough between 8 x
  ``IDLE_TIMEOUT`` - 7 and 8 x ``IDLE_TIMEOUT`` core cycles after it was
  written. With ``IDLE_TIMEOUT`` = 0
  it goes at once.
- The age is kept modulo 2,048 core cycles. A descriptor that has waited
  longer than that can be judged young again and wait up to one more timeout.

Records leave in timestamp order as long as every descriptor reaches the core
less than both of these bounds after the other lane's descriptors of the same
timestamp:

- the idle timeout, 8 x ``IDLE_TIMEOUT`` - 7 core cycles
- 872 core cycles, the shortest time from the cycle in which a descriptor
  reaches the core to the cycle in which it leaves because its lane's reorder
  buffer holds 256 descriptors, with the lane at full rate and
  ``IDLE_TIMEOUT`` 111 or more. With ``IDLE_TIMEOUT`` 110 or less it is 871
  cycles.

At the reset value of 108 the first bound, 857 cycles (806.6 ns), is the
smaller. It covers 800 ns of skew between the taps plus the difference
between the two lanes' latencies into the core. From 110, where the bounds are
873 and 871 cycles, the second bound decides. From 111 on it is 872 cycles,
and a larger timeout no longer widens the skew that keeps order.

Past these bounds the lane whose reorder buffer is full gives up order, and
no descriptor is lost. Neither lane drops a descriptor while ``rec_ready`` is
high and the stitcher takes descriptors as fast as both lanes bring them (see
Flow record), whatever the skew and however long the runs of equal timestamps
on both lanes. Both lanes at full rate bring 0.59 descriptors per core cycle.
A lane whose reorder buffer is full has only its input FIFO left, so a stop of
admission (see Where requests meet) costs it about 0.3 descriptors per stopped
cycle beyond the FIFO's margin: at full rate and ``FIFO_DEPTH`` 6, a stop of
20 cycles drops up to six. After ``rec_ready`` has been held low, a lane whose
reorder buffer is full can keep dropping until the merge has taken the other
lane's older and equal descriptors, because order is kept there.

Each lane holds 256 descriptors in its reorder buffer, three in its head
registers and ``FIFO_DEPTH`` in its input FIFO, 265 at the default depth.

Connection table
----------------

A connection joins two endpoints, X (the CM requester) and Y (the CM
responder), with QPNs qx and qy. The table holds two keys for it, each made of
destination QP, source address and destination address:

- endpoint 0, packets from X to Y: (qy, X, Y)
- endpoint 1, packets from Y to X: (qx, Y, X)

A data descriptor whose key matches an installed key of the current epoch
belongs to that key's connection and endpoint. Any other data descriptor is a
miss: it is counted in ``MISSES`` and gives no record.

Keys are stored in 256 buckets of four ways. The bucket of a key (qp, src,
dst) with the 32-bit hash seed s is computed as follows, where ``rotl`` rotates
a 32-bit word left and ``~`` inverts it:

::

   x = src ^ rotl(dst, 13) ^ rotl({8'h00, qp}, 23) ^ s
   y = x ^ (~rotl(x, 1) & rotl(x, 2))
   bucket = y[7:0] ^ y[15:8] ^ y[23:16] ^ y[31:24]

A REQ (sent by X to Y, PSN field qx) is handled as follows:

- It is compared with the pending entries of key (1, X, Y). If one of them
  holds qx, the REQ is a retransmission: ``CM_RETRY`` counts it and nothing
  changes.
- Otherwise a pending entry with qx, age 0 and the current time tick is
  written into the lowest free way of the bucket, and every other pending entry
  of the same key ages by one (saturating at 3). ``CM_REQ`` counts it.
- With no free way the REQ is refused and counted in ``REFUSED``. Nothing
  changes, and the other pending entries do not age.

A REP (sent by Y to X, PSN field qy) is handled as follows:

- It looks for the pending entries of key (1, X, Y), with X its destination
  address and Y its source address, and takes the oldest one. With none it is
  counted in ``REP_UNMATCHED`` and changes nothing.
- It installs (qy, X, Y) as endpoint 0 and (qx, Y, X) as endpoint 1 of one
  connection, clears the pending entry and counts the install in ``INSTALLS``.
- If the install is refused, the pending entry stays.

An install through the registers (``COMMAND.INSTALL``) does the same from
``INSTALL_IP0`` (X), ``INSTALL_QP0`` (qx), ``INSTALL_IP1`` (Y) and
``INSTALL_QP1`` (qy), with no pending entry.

An install first looks for both keys in their buckets:

- If (qy, X, Y) is installed already as endpoint 0 and (qx, Y, X) as endpoint
  1 of one connection, that connection ID is kept.
- Otherwise a key that is installed already is rewritten in its way, a key that
  is not takes the lowest free way of its bucket (the next lowest when both
  keys fall in one bucket), and both get the next connection ID.
- Connection IDs are handed out from 0 upwards. An install that does not keep
  an ID is refused after 512 IDs, with no free way for a key, or with two equal
  keys (X = Y and qx = qy). It is then counted in ``REFUSED`` and nothing is
  written. An install that keeps its ID is never refused.
- Every install, the kept ID included, writes a fresh connection record (all
  fields 0) and is counted in ``INSTALLS``.

A way is free when it is empty, belongs to the old epoch, or holds a pending
entry that has expired. The pending entry that a REP consumes is not free for
the keys of its own install, although the install clears it.

A pending entry expires ``REQ_TIMEOUT.TIMEOUT`` ticks after its REQ, where a
tick is 2^``REQ_TIMEOUT.SHIFT`` core cycles. Expiry is judged at each read of
the table with the tick of that cycle, and expired entries are not matched.
The background walk (see Flush) clears them. Ticks are kept modulo 512, so
``REQ_TIMEOUT.TIMEOUT`` must stay below 256, and an expired entry that the
walk has not yet cleared looks pending again from 512 ticks after its REQ. The
walk visits every bucket within 768 core cycles of an otherwise idle table, so
this needs ticks of a few cycles, or traffic that uses the table in nearly
every cycle for 512 ticks.

A key is installed at most once, so a lookup hits at most one way. A repeated
CM exchange on the same QPNs keeps its connection ID and restarts its record.

The descriptor carries no CM communication ID, so a REP cannot be matched to
its own REQ. It is mispaired when replies on one address pair come back out of
order, and when an older pending entry of that pair will get no REP (its REQ
was abandoned, its REP did not reach the stitcher, or the REQ was repeated
after its REP). Such an entry takes the next REP on its address pair until it
expires, and that install can take the endpoint-1 key of a connection that was
installed before.

Flush
-----

Writing ``COMMAND.FLUSH`` empties the table: installed and pending entries all
become free, and connection IDs start again at 0.

A flush first waits, with traffic running, until the background walk has
visited every bucket since the last flush or core reset. It then holds the
merge until no descriptor is between the merge and the table's decision and no
install is running, and flips the epoch. The hold is bounded under Where
requests meet. Every descriptor before the flush in merge order sees the old
table and every one after it sees the empty table.

The background walk then clears the old epoch's entries. It runs all the time
in cycles in which the table is neither looked up nor written, and never
undoes a table write. A pass takes at least 512 core cycles, and one more for
each bucket that it clears. It slows down while the merge admits in most
cycles, so a second flush waits at least 512 core cycles after the first, and
longer under heavy traffic.

Connection record and PSN checks
--------------------------------

Each connection has a 128-bit record with one half for each endpoint. Bits
63:0 belong to endpoint 0 and bits 127:64 to endpoint 1.

=============  =====  ==========================================================
Bits (half)    Width  Field
=============  =====  ==========================================================
63:40          24     expected PSN of the next request
39:38          2      tracker state: 00 nothing seen, 10 seen and idle,
                      11 tracking a whole request, 01 tracking a request whose
                      last packet has not been seen
37:28          10     low bits of the tracked request's PSN
27:8           20     low bits of the tracked request's timestamp
7:0            8      gap count, saturating at 255
=============  =====  ==========================================================

A request (classes first, middle, last and only) updates the half of its own
endpoint:

- In state 00 it loads the expected PSN with PSN + 1 and reports status FIRST.
  A first or only request then starts tracking (states 01 or 11). A middle or
  last request leaves the state at 10.
- Otherwise d = PSN - expected, modulo 2^24. With d = 0 the status is IN_ORDER
  and the expected PSN becomes PSN + 1. With d from 1 to 2^23 - 1 the status is
  GAP, the gap count grows by one and the expected PSN becomes PSN + 1. With
  any other d the status is BEHIND (a retransmission) and nothing changes.
- An IN_ORDER or GAP request moves the tracker. In state 10 a first request
  starts tracking in state 01 and an only request in state 11, with its PSN and
  timestamp. In state 01 a middle request moves the tracked PSN to its own PSN
  and keeps the tracked timestamp, a last request does the same and goes to
  state 11, and a first or only request starts tracking afresh. State 11 does
  not change.

A response updates the half of the other endpoint, whose requests it
acknowledges. If that half is in state 11 and (PSN - tracked PSN) modulo 2^10
is below 512, the response reports the latency, (timestamp - tracked
timestamp) modulo 2^20, and the half returns to state 10. A response never
changes the expected PSN or the gap count, and reports status IN_ORDER.

A descriptor of class other reports status IN_ORDER and changes nothing.

The tracker follows only the low 10 bits of the PSN, so a response more than
511 PSNs after the tracked request's last packet is not matched. The stitcher
cannot tell how many PSNs an RDMA READ uses, so the request after a READ that
returned several response packets reports a GAP.

Flow record
-----------

One record leaves for each data descriptor that hits a connection.

=========  =====  ==============================================================
Bits       Width  Field
=========  =====  ==============================================================
127:119    9      connection ID
118        1      endpoint of the descriptor
117        1      lane (0 for A, 1 for B)
116:115    2      PSN status: 0 IN_ORDER, 1 GAP, 2 BEHIND, 3 FIRST
114:91     24     PSN of the descriptor
90:83      8      gap count of the descriptor's endpoint after the update
82         1      latency valid
81:62      20     request-to-response latency in timestamp units (0 when not valid)
61:54      8      opcode
53:49      5      0
48         1      record sequence bit
47:0       48     timestamp of the descriptor
=========  =====  ==============================================================

The gap count of a response is that of the response's own endpoint, which the
response does not change.

The record sequence bit is 0 in the first record after a core reset and is
inverted in each later record, so it is the number of records taken since the
last core reset, modulo 2. A record writer that merges several stitchers can
see from it whether a record of one stitcher was lost or taken twice. The bit
belongs to its record: it holds with ``rec_data`` while the record waits and
changes only when a record is taken. A record taken at an edge at which the
core reset is already asserted does not count, since the bit is 0 again
before the reset ends.

Records leave on ``rec_data`` with ``rec_valid``. A record is taken on a rising
edge of ``core_clk`` with ``rec_valid`` and ``rec_ready`` both 1. Once
``rec_valid`` is 1 it stays 1, and ``rec_data`` holds, until the record is
taken or a core reset starts. ``rec_ready`` may fall at any time. Records are
never dropped: when the writer holds ``rec_ready`` low, the stitcher stops
taking descriptors from its reorder buffers, then from its FIFOs, and then the
lanes drop.

With ``rec_ready`` high and no record waiting, a record is at the pins 9 core
cycles after its descriptor left the merge. The stitcher takes one descriptor
per core cycle. A long run of descriptors that hit different connections whose
IDs have the same lowest bit is taken at one per two core cycles.

Ring
----

The register ring is a daisy chain of the monitor's stitchers. Bytes move on
``ring_in_data`` and ``ring_out_data``, one per ``ring_clk`` cycle with the
valid bit set. A frame is six bytes in six consecutive cycles:

=====  ==================================================================
Byte   Content
=====  ==================================================================
0      bit 7 done, bits 6:0 hop count
1      bit 7 write, bit 6 busy, bits 5:0 register address
2 - 5  data bits 31:24, 23:16, 15:8, 7:0
=====  ==================================================================

The ring master must leave at least one idle cycle between frames and keep at
most one frame on the ring. A seventh valid byte in a row starts a new frame.

- A frame with done = 1 is passed on unchanged, one ``ring_clk`` cycle later.
- A frame with done = 0 and a hop count above 0 is passed on, one ``ring_clk``
  cycle later, with the hop count lowered by one.
- A frame with done = 0 and hop count 0 is a request to this stitcher. It is
  not passed on. The register access is made in the core, and the answer leaves
  on ``ring_out`` as a response frame: done = 1, hop count 0, write and address
  as in the request, busy = 0, and as data the register's value for a read or
  the 32 bits as written for a write.

A gap in ``ring_in_valid`` before the sixth byte ends a frame. A request cut
short this way is dropped with no answer and no access. A frame that is being
passed on leaves byte by byte, so it is cut at the same point, with its gap,
and the next node drops it.

A request is handed to the core one ``ring_clk`` cycle after its sixth byte is
taken, as soon as the handshake of the previous access has finished. A request
that arrives complete while an earlier one is waiting or handed over is not
made. It is answered with busy = 1 and its own write bit, address and data.

A response starts only when no frame is being passed on, and a busy answer
goes before a waiting answer. The gap that cuts a frame being passed on still
counts as passing it on, so a response never follows a cut frame's last byte
without an idle cycle. With nothing in its way, the first byte of a
busy answer is on ``ring_out`` two ``ring_clk`` cycles after the sixth byte of
its request. With nothing in its way and the core out of reset, the answer to
any access except a ``COMMAND`` flush or install starts within 8 ``ring_clk``
cycles of the sixth byte. A frame that arrives while a response is being sent
is dropped, and so is a request that is still arriving when a response starts.
A response can start in the cycle in which a frame's first byte arrives, and
that frame is then dropped.

Registers
---------

Registers are 32 bits wide and lie in the core domain. A write to a read-only
or unused address does nothing, and a read of an unused address returns 0.
Bits outside the fields named below are ignored on write and read as 0.
Counters count up from 0 after a core reset and wrap.

=======  ===============  ====  ============  ========================================================
Address  Name             Type  Reset         Content
=======  ===============  ====  ============  ========================================================
0x00     ID               RO    0x46530003    block identifier and version (see below)
0x01     HASH_SEED        RW    0x9E3779B9    hash seed
0x02     IDLE_TIMEOUT     RW    108           bits 7:0, idle timeout in steps of 8 core cycles
0x03     REQ_TIMEOUT      RW    0x00140080    bits 7:0 TIMEOUT in ticks, bits 20:16 SHIFT (tick = 2^SHIFT cycles)
0x04     COMMAND          WO                  bit 0 FLUSH, bit 1 INSTALL (write 1 to start)
0x05     STATUS           RO    0             see below
0x06     INSTALL_IP0      RW    0             address of X
0x07     INSTALL_QP0      RW    0             bits 23:0, qx
0x08     INSTALL_IP1      RW    0             address of Y
0x09     INSTALL_QP1      RW    0             bits 23:0, qy
0x10     DESC_A           RO    0             descriptors written into lane A's reorder buffer
0x11     DESC_B           RO    0             descriptors written into lane B's reorder buffer
0x12     DROP_A           RO    0             lane A overflow drops
0x13     DROP_B           RO    0             lane B overflow drops
0x14     SEQERR_A         RO    0             lane A sequence errors
0x15     SEQERR_B         RO    0             lane B sequence errors
0x16     RECORDS          RO    0             records taken by the writer
0x17     MISSES           RO    0             data descriptors that hit no connection
0x18     CM_REQ           RO    0             REQs written as pending entries
0x19     CM_RETRY         RO    0             REQs taken as retransmissions
0x1A     INSTALLS         RO    0             connections installed by REP or COMMAND
0x1B     REFUSED          RO    0             REQs and installs refused
0x1C     REP_UNMATCHED    RO    0             REPs with no pending REQ
0x1D     CM_OTHER         RO    0             CM messages other than REQ and REP
0x1E     GAPS             RO    0             records taken by the writer with PSN status GAP
0x1F     BEHIND           RO    0             records taken by the writer with PSN status BEHIND
=======  ===============  ====  ============  ========================================================

A record is taken when ``rec_valid`` and ``rec_ready`` are both 1 at a rising
edge of ``core_clk``. ``RECORDS``, ``GAPS`` and ``BEHIND`` count it one core
cycle later.

Releases 1.0 to 1.3 read ``ID`` as 0x46530001, 0x46530002, 0x46530002 and
0x46530003.

``DESC_A`` and ``DESC_B`` count CM messages too. ``DROP_A``, ``DROP_B``,
``SEQERR_A`` and ``SEQERR_B`` count events while their lane is open. They
count an event within 24 core cycles of the rising edge of the forwarded clock
that takes its beat. An event in the last three cycles of the forwarded clock
before a lane reset may be missing from them.

``STATUS`` holds:

============  ==============================================================
Bits          Content
============  ==============================================================
0             the background walk has not yet visited every bucket since the
              last flush. It is set when a flush starts and stays set for at
              least 512 core cycles, so a read made right after the flush's answer
              returns 1. It is 0 after a core reset.
1             the last install by ``COMMAND`` was refused
2             the last install by ``COMMAND`` kept an existing connection ID
20:12         the connection ID used by the last install by ``COMMAND`` that
              was not refused
31:22         connection IDs handed out since the last flush or core reset
              (0 to 512, a kept ID not counted)
============  ==============================================================

A refused ``COMMAND`` install sets bit 1, clears bit 2 and leaves bits 20:12
as they were. An install by REP changes only bits 31:22. A flush clears bits
31:22 and leaves bits 1, 2 and 20:12 as they were.

A ``COMMAND`` write is answered on the ring once its command has started. A
flush starts when it flips the epoch (see Flush). An install holds the merge
from the write on, starts once no descriptor is between the merge and the
table's decision and no other install runs, and is answered when it has
finished, with ``STATUS`` updated. Where requests meet bounds how long each
of them stops admission. Writing FLUSH and INSTALL together runs the flush
first. A ``COMMAND`` write with neither bit set is answered at once. A read of
``COMMAND`` returns 0.

Where requests meet
-------------------

- Two descriptors on one connection, at any distance in merge order, give the
  same records as if the second were processed after the first was written
  back.
- A REQ followed at once by its REP: the REP sees the pending entry, because
  the merge admits nothing behind a REQ or REP until its table writes are
  done. Other CM messages do not hold the merge.
- An install by REP or by ``COMMAND`` takes its place in merge order.
  Descriptors before it use the old table and record, and those after it the
  new ones. Two installs never overlap.
- A flush against lookups and installs: the order is the merge order, as
  described under Flush. A flush written during an install waits for it.
- A REQ or an install that writes a bucket while the walk clears it: the write
  stands, and the walk reads the bucket again.
- A ring write to ``HASH_SEED``, ``IDLE_TIMEOUT`` or ``REQ_TIMEOUT`` against
  descriptors in flight: the order is free. Each descriptor that is in the
  stitcher when the write is made may use the old or the new value. Keys
  installed under one seed are not found under another, so the seed is
  changed only together with a flush.
- A counter read against events in flight: the order is free. The value is
  the count at some core cycle between the request's hand-over and its answer.
- A lane's FIFO write and the merge's read of the same reorder buffer: the
  write takes the buffer's port first. This changes only latency.

A REQ or REP stops admission for at most 20 core cycles, a ``COMMAND`` install
for at most 20 and a flush for at most seven, once any install ahead of it has
finished.

Resets
------

No port accepts a transfer while the logic behind it is in reset: lane beats,
``rec_ready`` and ring bytes are ignored while their domain is in reset. The
configuration lies in the core domain and only the core reset clears it.

A lane reset alone (``tapa_rst_n``, and likewise ``tapb_rst_n``):

- It clears the lane's capture logic and its input FIFO, and the lane closes
  at once. A half-assembled descriptor is lost. A descriptor whose second beat
  was taken less than 24 core cycles before the reset may be lost, and an
  older one is in the reorder buffer (unless the buffer was full) and stays.
- No descriptor is read twice or from a stale FIFO entry.
- The lane opens again within 24 cycles of its forwarded clock after the
  reset is released, once the core has taken part in the FIFO's reset
  handshake.

A core reset alone (``core_rst_n``):

- It clears every core unit, the configuration and the counters, and empties
  the reorder buffers, both lane FIFOs, the record queue and the table.
  ``rec_valid`` is 0 until records flow again, and the record sequence bit
  is 0 before the reset ends. ``pt_out_ctrl`` is 0 from the
  reset until two cycles after the core leaves reset, and then follows
  ``pt_in_ctrl`` as usual.
- Both lanes close two to three cycles of their clocks after the reset
  starts. Descriptors that arrive in those cycles are lost with the FIFO
  contents. The lanes open again within 24 cycles of their clocks after the
  release.
- After the release the table is cleared bucket by bucket for 256 core cycles,
  during which no descriptor is processed. A flush written in that time waits
  for it.
- A register access that the ring node had handed over and the core had not
  yet made is made once after the release, and answered.

A lane reset and the core reset together, in any overlap, act as a core reset
for that lane. The lane opens within 24 cycles of its clock after the later
release. A reset that starts right after the FIFO handshake of an earlier
reset waits for that handshake to end, so this holds for resets in quick
succession too.

A ring reset alone (``ring_rst_n``):

- It clears the ring node. A frame being received or sent is dropped, and an
  answer being sent is cut short. A request that has arrived whole but has
  not been handed over is dropped, with no access and no answer.
- A register access already handed to the core is made there once and its
  answer is discarded. The node waits for it before it hands over the next
  request. A request that arrives in that wait is held and handed over after
  it, and further requests are answered busy.

A ring reset and the core reset together:

- A reset of either domain that starts less than 40 ns after the other
  one's input rises counts as overlapping it, because each side sees the
  other's reset through a synchronizer.
- With overlapping resets, an access that was handed over before them is made
  at most once and gets no answer, so the ring master repeats it if it must.
  A flush or install that the core started for it after the core reset still
  runs, and the next ``COMMAND`` waits for it.

A reset of one side never repeats, loses or invents a register access, and
overlapping resets never repeat or invent one.

Pass-through
------------

``pt_out_data`` and ``pt_out_ctrl`` are ``pt_in_data`` and ``pt_in_ctrl``
delayed by two ``core_clk`` cycles. The stitcher does not look at them. The
control bits are reset to 0 by the core reset. The data bits are not reset
and follow ``pt_in_data`` through a core reset as well.
