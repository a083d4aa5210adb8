Flow stitcher interface
=======================

The flow stitcher takes the two tapped directions of one RoCE link pair as
descriptors, puts them back in timestamp order, finds the connection of each
descriptor, updates that connection's record and sends a 128-bit flow record
east. This note gives everything that is seen at the ports and in the
registers. The internal structure is in the specification.

Clocks and resets
-----------------

All four clocks are asynchronous to one another.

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
clock after the input rises. Its clock must run while the reset is low, and
the reset must stay low for at least four cycles of its clock.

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
``ring_out_valid`` are 0 while the reset of their domain is asserted, so no
control output is unknown after reset. ``pt_out_data`` and ``rec_data`` are
not reset.

Scan chains 0 to 7 are clocked by ``core_clk``, chains 8 and 9 by
``tapa_fclk``, chains 10 and 11 by ``tapb_fclk`` and chain 12 by
``ring_clk``. With ``scan_en`` at 1 every clock gate is open and every chain
shifts one bit per rising edge of its clock. The scan flip-flop has only an
inverted output, so a chain may invert. The chain order is listed in the
integration notes.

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

The lane opens some cycles after its reset ends (see Resets). A first beat that
comes before the lane opens is lost. Its second beat, if it comes after, is a
sequence error.

Descriptor
----------

=========  =====  ===================================================================
Bits       Width  Field
=========  =====  ===================================================================
191:144    48     timestamp, in the monitor's timestamp units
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

- While both lanes have descriptors waiting, the one with the smaller
  timestamp goes first. Timestamps are compared as a 48-bit signed difference,
  so the comparison holds across a wrap. On equal timestamps lane A goes
  first.
- While one lane has nothing waiting, the other lane's oldest descriptor goes
  once it has waited in the core for the idle timeout (``IDLE_TIMEOUT`` x 8
  core cycles, measured in steps of 8 cycles), or at once if its reorder buffer
  holds 256 descriptors.
- Arrival age is kept modulo 2,048 core cycles. A descriptor that has waited
  longer than that can be judged young again and wait up to one more timeout.

So records leave in timestamp order as long as a lane's descriptors reach the
core less than the idle timeout after the other lane's descriptors of the same
timestamp. The reset value of 864 cycles (at least 857 cycles, or 806.6 ns,
with the 8-cycle steps) covers 800 ns of skew between the taps plus the
difference between the two lanes' latencies into the core. Each lane buffers 256 descriptors in its
reorder buffer, two in its head registers and ``FIFO_DEPTH`` in its input
FIFO.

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
  of the same key ages by one (saturating at 3). ``CM_REQ`` counts it. With no
  free way it is refused and counted in ``REFUSED``.

A REP (sent by Y to X, PSN field qy) is handled as follows:

- It looks for the pending entries of key (1, X, Y), with X its destination
  address and Y its source address, and takes the oldest one. With none it is
  counted in ``REP_UNMATCHED`` and changes nothing.
- It installs (qy, X, Y) as endpoint 0 and (qx, Y, X) as endpoint 1 of one
  connection, clears the pending entry and counts the install in ``INSTALLS``.

An install through the registers (``COMMAND.INSTALL``) does the same from
``INSTALL_IP0`` (X), ``INSTALL_QP0`` (qx), ``INSTALL_IP1`` (Y) and
``INSTALL_QP1`` (qy), with no pending entry.

An install first looks for both keys in their buckets:

- If both keys are installed already as endpoints 0 and 1 of one connection,
  that connection ID is kept.
- Otherwise a key that is installed already is rewritten in its way, a key that
  is not takes the lowest free way of its bucket (the next lowest when both
  keys fall in one bucket), and both get the next connection ID.
- Connection IDs are handed out from 0 upwards. After 512 IDs, or with no free
  way for a key, the install is refused, counted in ``REFUSED`` and nothing is
  written.
- Every install, the kept ID included, writes a fresh connection record (all
  fields 0).

A way is free when it is empty, belongs to the old epoch, or holds a pending
entry that has expired. A pending entry expires ``REQ_TIMEOUT.TIMEOUT`` ticks
after its REQ, where a tick is 2^``REQ_TIMEOUT.SHIFT`` core cycles. Expired
entries are not matched. Ticks are kept modulo 512, so ``REQ_TIMEOUT.TIMEOUT``
must stay below 256.

A key is installed at most once, so a lookup hits at most one way. A repeated
CM exchange on the same QPNs keeps its connection ID and restarts its record.
Replies that come back out of order on one address pair are mispaired,
because the descriptor carries no CM communication ID.

Flush
-----

Writing ``COMMAND.FLUSH`` empties the table: installed and pending entries all
become free, and connection IDs start again at 0. The flush waits until no
descriptor is between the merge and the table's decision and no install is
running, then flips the epoch. Every descriptor before it in merge order sees
the old table and every one after it sees the empty table. A background walk
then clears the old epoch's entries in cycles in which the merge issues
nothing, and a second flush waits until the walk has visited every bucket.
Traffic is not stopped by a flush.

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
53:48      6      0
47:0       48     timestamp of the descriptor
=========  =====  ==============================================================

Records leave on ``rec_data`` with ``rec_valid``. A record is taken on a rising
edge of ``core_clk`` with ``rec_valid`` and ``rec_ready`` both 1. While
``rec_valid`` is 1 and ``rec_ready`` is 0, ``rec_data`` holds. ``rec_ready``
may fall at any time. Records are never dropped: when the writer holds
``rec_ready`` low, the stitcher stops taking descriptors from its reorder
buffers, then from its FIFOs, and then the lanes drop.

With ``rec_ready`` high and no record waiting, a record is at the pins 9 core
cycles after its descriptor left the merge. The stitcher takes one descriptor
per core cycle. When two descriptors in a row hit different connections whose
IDs have the same lowest bit, the second may take one more cycle.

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

- A gap in ``ring_in_valid`` before the sixth byte ends the frame, which is
  dropped. The ring master must leave at least one idle cycle between frames
  and keep at most one frame on the ring.
- A frame with done = 1 is passed on unchanged, one ``ring_clk`` cycle later.
- A frame with done = 0 and a hop count above 0 is passed on with the hop
  count lowered by one.
- A frame with done = 0 and hop count 0 is a request to this stitcher. It is
  not passed on. The register access is made in the core, and the answer leaves
  on ``ring_out`` as a response frame: done = 1, hop count 0, write and address
  as in the request, busy = 0, and as data the register's value for a read or
  the written data for a write.
- A request that arrives while an earlier one is still being answered is
  answered at once with busy = 1 and its own data, and is not made.
- A frame that arrives while a response is being sent is dropped.

Registers
---------

Registers are 32 bits wide and lie in the core domain. A write to a read-only
or unused address does nothing, and a read of an unused address returns 0.
Counters count up from 0 after a core reset and wrap.

=======  ===============  ====  ============  ========================================================
Address  Name             Type  Reset         Content
=======  ===============  ====  ============  ========================================================
0x00     ID               RO    0x46530001    block identifier and version
0x01     HASH_SEED        RW    0x9E3779B9    hash seed
0x02     IDLE_TIMEOUT     RW    108           bits 7:0, idle timeout in steps of 8 core cycles
0x03     REQ_TIMEOUT      RW    0x00140080    bits 7:0 TIMEOUT in ticks, bits 20:16 SHIFT (tick = 2^SHIFT cycles)
0x04     COMMAND          WO                  bit 0 FLUSH, bit 1 INSTALL (write 1 to start)
0x05     STATUS           RO    0             see below
0x06     INSTALL_IP0      RW    0             address of X
0x07     INSTALL_QP0      RW    0             bits 23:0, qx
0x08     INSTALL_IP1      RW    0             address of Y
0x09     INSTALL_QP1      RW    0             bits 23:0, qy
0x10     DESC_A           RO    0             descriptors taken into the core from lane A
0x11     DESC_B           RO    0             descriptors taken into the core from lane B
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
=======  ===============  ====  ============  ========================================================

``STATUS`` holds: bit 0, the background walk has not yet visited every bucket
since the last flush or core reset. Bit 1, the last install by ``COMMAND`` was
refused. Bit 2, it kept an existing connection ID. Bits 20:12, the connection
ID that it used. Bits 31:22, the number of connection IDs handed out since the
last flush (0 to 512).

A ``COMMAND`` write is answered on the ring once the command has started.
An install starts when the pipeline has no CM message in flight. A flush
starts as described under Flush. Writing FLUSH and INSTALL together runs
the flush first. A read of ``COMMAND`` returns 0.

Where requests meet
-------------------

- Two descriptors on one connection, at any distance in merge order, give the
  same records as if the second were processed after the first was written
  back.
- A REQ followed at once by its REP: the REP sees the pending entry, because
  the merge issues nothing behind a CM message until its table writes are
  done.
- A flush against lookups and installs: the order is the merge order, as
  described under Flush. A flush written during an install waits for it.
- A ring write to ``HASH_SEED``, ``IDLE_TIMEOUT`` or ``REQ_TIMEOUT`` against
  descriptors in flight: the order is free. Each descriptor that is in the
  stitcher when the write is made may use the old or the new value. Keys
  installed under one seed are not found under another, so the seed is
  changed only together with a flush.
- A lane's FIFO write and the merge's read of the same reorder buffer: the
  write takes the buffer's port first. This changes only latency.

Resets of one domain
--------------------

- ``tapa_rst_n`` (and likewise ``tapb_rst_n``) clears the lane's capture
  logic and its input FIFO. A half-assembled descriptor and the descriptors
  still in the FIFO are lost. Descriptors already in the reorder buffer stay.
  The lane opens again, within 24 cycles of its forwarded clock after the reset
  is released, once the core has taken part in the FIFO's reset handshake.
- ``core_rst_n`` clears every core unit, the configuration and the counters,
  and empties the reorder buffers, the record queue and the table. After its
  release the table is cleared bucket by bucket for 256 core cycles, during
  which no descriptor is processed. Both lanes are closed while the core is in
  reset and open again within 24 cycles of their clocks after its release.
  ``rec_valid`` is 0 until records flow again. ``pt_out_ctrl`` is 0 from the
  reset until two cycles after the core leaves reset, and then follows
  ``pt_in_ctrl`` as usual.
- ``ring_rst_n`` clears the ring node and drops the frame in flight. A register
  access already handed to the core is completed there and its answer is
  discarded, and the node then waits for it before it hands over the next
  request. The configuration, which is in the core domain, keeps its values.
- A reset of one side never repeats, loses or invents a register access. After
  a core reset, an access that the ring node had handed over is made once the
  core is out of reset.
- No port accepts a transfer while the logic behind it is in reset: lane beats,
  ``rec_ready`` and ring bytes are ignored while their domain is in reset.

Pass-through
------------

``pt_out_data`` and ``pt_out_ctrl`` are ``pt_in_data`` and ``pt_in_ctrl``
delayed by two ``core_clk`` cycles. The stitcher does not look at them. The
control bits are reset to 0 by the core reset. The data bits are not reset.
