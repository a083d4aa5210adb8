Flow stitcher specification
===========================

The flow stitcher is one flat block with four clock domains. Each tap lane is
captured at the west pins on its own forwarded clock, paired into 192-bit
descriptors and written into an asynchronous FIFO. In the core domain each
lane fills a 256-entry reorder buffer in SRAM. A two-way merge puts the
descriptors back in timestamp order, and a pipeline that never stalls after
the merge finds the connection, updates its record and puts a flow record on
the east pins nine cycles later. The register ring node runs on its own clock
and reaches the core registers through a level handshake. The 552-bit
pass-through bus crosses the block from north to south in two register
stages.

What is seen at the ports and registers is given in the *Flow stitcher
interface*. This note covers how release 2.0, one layout from the RTL, is
built and why it is sized as it is. Releases 1.1 to 1.3 were built by ECOs on
the database of release 1.0, and their records are kept with the runs
(*Release history*). Figures marked as estimates rest on the typical-only
SRAM views.

Units and clocks
----------------

Each unit is one module in one file. Memories, clock gates, synchronizers and
reset synchronizers are used only through their wrappers (``sram_256x128``,
``sram_256x64``, ``clock_gate``, ``sync_bit``, ``reset_sync``).

=================  ==================================  ===========  ==========================================================
Unit               Instances                           Clock        Job
=================  ==================================  ===========  ==========================================================
tap_capture        u_tapa_capture, u_tapb_capture      tap          98 capture flops at the pins, beat pairing, sequence errors
async_fifo         u_tapa_fifo, u_tapb_fifo            tap, core    ``FIFO_DEPTH`` entries in flops, Gray pointers, drop count
reorder_buffer     u_reorder_a, u_reorder_b            core         256 descriptors, arrival stamp, three-entry head prefetch
ts_merge           u_merge                             core         timestamp merge, idle timeout, admission rules
key_table          u_key_table                         core         hash (flow_hash), four ways, CM handling, install, flush, walk
conn_update        u_conn_update                       core         record banks, one-cycle update loop, write buffer
record_out         u_record_out                        core         16-entry record queue, credits, record sequence bit
control_regs       u_control_regs                      core         registers, counters, cycle counter, commands
ring_node          u_ring_node                         ring         frames, register handshake to the core
pass_through       u_pass_through                      core         two stages of the 552-bit bus
reset_sync         u_core_reset_sync, and alike        own domain   asynchronous assertion, two-flop release
                   for ring, tapa and tapb
=================  ==================================  ===========  ==========================================================

The top parameter ``FIFO_DEPTH`` is 6 and may be set from 4 to 10 (see Input
FIFO depth). The testbench uses the default. We keep these rules for flops and
resets:

- Each domain has one ``reset_sync``. Its output is the only reset of that
  domain and is used as a synchronous reset. No other flop has an
  asynchronous reset, because no ASAP7 scan flop has one.
- Data registers (descriptor payloads, SRAM data, pass-through data, capture
  data) have no reset. Valid bits and control state are reset.
- The levels of the two handshakes (``core_clear``, ``tap_ack``, the ring
  node's ``req`` and the core's ``ack``) have no reset value. In reset they
  follow rules that depend on the other side (see Crossings and resets).
- A clock gate is always a ``clock_gate`` instance with ``scan_en`` on its test
  enable.
- A synchronizer is a ``sync_bit`` instance. Nothing reads its first flop.
- ``control_regs`` owns the free-running ``cycle_count[31:0]``, cleared by the
  core reset. The merge uses bits 10:3 and the key table steps its time tick
  from it.

Core pipeline
-------------

A descriptor takes one stage per core cycle from the merge register to the
pins. Nothing after M stalls. The merge holds back instead.

=====  =====  ============  ==================================================================
Cycle  Stage  Unit          Work
=====  =====  ============  ==================================================================
0      M      ts_merge      merge output register: descriptor with arrival byte, lane bit, valid
1      H1     key_table     hash round 1 (x) registered, round 2 and bucket fold
2      H2     key_table     bucket registered and presented to the four ways, captured at the edge
3      K1     key_table     way data out, four 88-bit compares with state, epoch and expiry
4      K2     key_table     way select, CM action (a REQ writes here), connection ID, endpoint,
                            search of what C2 to C4 and the write buffer will hold next
5      C1     conn_update   ID and search result registered, bank = ID bit 0 addressed with
                            ID bits 8:1, bank read only when no newer copy was found
6      C2     conn_update   bank data or forwarded copy registered
7      C3     conn_update   forwarding select, 24-bit PSN compare, field update, registered
8      C4     conn_update   result into the write buffer, record formatted
9      O      record_out    record in the queue head register that drives the pins
=====  =====  ============  ==================================================================

The key looked up depends on the descriptor:

- data packet: (destination QP, source, destination)
- CM REQ: (1, source, destination)
- CM REP: (1, destination, source), so that it finds the REQ of its pair

CM messages give no record, and neither does a data miss. Such a descriptor
still passes all stages as a bubble, and the stage timing is the same for all.

Admission at the merge
~~~~~~~~~~~~~~~~~~~~~~

The merge puts at most one descriptor per cycle into M, and only when all of
these hold:

- ``in_flight + queue_count + 1 <= 16``, where ``in_flight`` counts the
  descriptors in M to C4 and ``queue_count`` comes from ``record_out``. Because
  nothing stalls, ``in_flight`` is the number of admissions in the last nine
  cycles, kept in a 9-bit history.
- ``in_flight + wb_count + 1 <= 16``, the write-buffer guard, with
  ``wb_count`` from ``conn_update``.
- No CM REQ or REP is in flight. The flag is set when one is admitted and
  cleared by the key table's ``cm_done`` pulse. Other CM messages do not set
  it.
- The key table does not hold the merge (a flush about to flip, a ring install
  requested or running, or the blocking walk after a core reset).

With both heads valid the smaller timestamp goes, compared as a 48-bit signed
difference, and lane A wins a tie and a difference of exactly 2^47. A head goes
alone only while the other lane has nothing waiting, which the reorder buffer
reports as ``waiting``: a descriptor in its SRAM or its heads. A head register
that is refilling from the SRAM therefore still holds the other lane back. The
lone head goes once its age reaches ``IDLE_TIMEOUT`` or its reorder buffer
holds 256 descriptors besides the heads. The age is ``(now_eighths - arrival byte) mod
256`` with ``now_eighths`` = ``cycle_count[10:3]``.

A head is young while its arrival byte lies in the window ``(now_eighths -
IDLE_TIMEOUT, now_eighths]``, taken modulo 256, which is empty for an idle
timeout of 0. The window is registered one cycle ahead for both values that
``now_eighths`` can take next, and the step of ``now_eighths`` selects between
them. The admit decision thus starts from flops and not from the configuration
register, and a write to ``IDLE_TIMEOUT`` takes effect one core cycle later.

Memories and formats
--------------------

All ten memories are single-port fakeram macros. Read data is valid only in
the cycle after the address edge and is captured then. With the chip enable
low the output is unknown. The testbench models of the two macros write
plainly and read before write.

==================  ====================================  ===============  ===========  ====================
Use                 Instances                             Macro            Address      Word
==================  ====================================  ===============  ===========  ====================
reorder, low part   u_ram_low in u_reorder_a and _b       fakeram_256x128  ring index   descriptor 127:0
reorder, high part  u_ram_high in u_reorder_a and _b      fakeram_256x64   ring index   descriptor 191:128
key ways            u_way0 to u_way3 in u_key_table       fakeram_256x128  bucket       key entry
record banks        u_bank0, u_bank1 in u_conn_update     fakeram_256x128  ID bits 8:1  connection record
==================  ====================================  ===============  ===========  ====================

Inside each wrapper the macro instance is ``u_macro``.

The descriptor, the connection record and the flow record are laid out in the
*Flow stitcher interface* (sections Descriptor, Connection record and PSN
checks, Flow record). The reorder buffer writes the arrival byte into the
reserved bits 7:0 when it pops the FIFO. The key entry is internal:

=========  =====  ==============================================================
Bits       Width  Field
=========  =====  ==============================================================
127:104    24     destination QP
103:72     32     source address
71:40      32     destination address
39:16      24     peer QPN
15:14      2      state: 00 free, 01 pending, 10 installed, 11 free
13:5       9      connection ID, or the REQ time tick of a pending entry
4          1      endpoint
3          1      epoch
2:1        2      pending age
0          1      0
=========  =====  ==============================================================

The reorder buffer is a circular buffer of 256 with one port. A FIFO pop takes
the port first and the head prefetch reads in the other cycles. Three head
registers and one read in flight let a buffer with a backlog supply one
descriptor per cycle for any pattern of merge pops, whenever no FIFO pop takes
the port. A read starts only while the heads held plus the read in flight are
two or fewer, so returning data always finds a free head and the merge's pop
never reaches the SRAM pins or the counters. With two heads, two pops in a
row left the lane without a head for one cycle, which the bench measured as
398 records in 432 cycles with the lanes alternating two by two. A core reset
empties it.

A FIFO pop that finds the SRAM empty, no read in flight and a head free skips
the SRAM and loads the head registers directly, with its arrival byte. A lane
whose descriptors are taken as they come then waits only in the cycles in
which it offers a head. Through the SRAM it would wait about three of every
3.4 cycles at full rate while offering a head in one, and the other lane's
lone head could leave only in the few cycles left. A lagging lane at full rate
then held a full lane to 0.12 to 0.2 exits per cycle against the 0.294 it
brings, and the full lane dropped with ``rec_ready`` high. A lane with a
backlog in its SRAM still waits while its heads refill, so after a
``rec_ready`` stall the merge keeps order between two full buffers.

Key table operations
--------------------

Only CM messages, installs and the walk write the key table. A REQ or REP
blocks admission behind it, and a ring install or flush holds the merge, so
no lookup sees half a table update. The walk only clears ways that are free
already and changes no lookup result.

The way ports serve one access per cycle, in this order: the REQ write at K2,
the lookup read at H2, an install write, and the walk.

REQ and REP
~~~~~~~~~~~

A REQ writes at K2. If a pending entry of its key holds its QPN, it is a
retransmission and nothing is written. Otherwise the lowest free way gets a
pending entry with age 0 and the current tick, and the other pending entries
of that key age by one, saturating at 3. All four ways can be written in that
cycle because each is a separate macro. With no free way nothing is written.
``cm_done`` is registered at K2.

A REP selects at K2 the oldest live pending entry of its key and starts the
install sequence below. The ages of one key's live pending entries always
differ, because a bucket holds at most four and each new REQ starts at 0 and
moves the others up. A REP with no pending entry is counted and sends
``cm_done`` at once.

A pending entry has expired when ``(tick_now - tick_stored) mod 512 >=
REQ_TIMEOUT.TIMEOUT``. The tick is a 9-bit counter in the key table that
steps whenever the low ``SHIFT`` bits of ``cycle_count`` are all ones, once
every 2^SHIFT cycles. It wraps at 512 for any ``SHIFT`` from 0 to 31,
which taking bits of the 32-bit ``cycle_count`` would not do above 23. Expiry
is judged at each read with the tick of that cycle. An expired entry is free
and is not matched. At the reset values a tick is 2^20 cycles (0.987 ms) and
an entry expires between 127 and 128 ticks after its REQ, that is 125.3 to
126.3 ms.

Install sequence
~~~~~~~~~~~~~~~~

A REP and a ``COMMAND.INSTALL`` use the same small state machine. It searches
for its two keys through the lookup pipeline, so the pipeline's hash, way
reads and compares serve it as well.

1. Start. A REP starts the sequence at K2 when it finds a pending entry, and
   the merge already admits nothing behind it. A ring install holds the merge
   from its request on and starts once M to K2 hold no descriptor, no install
   runs and no flush is requested.
2. Search. The keys enter H1 in two consecutive cycles while M is empty: key 1
   (qy, X, Y), then key 2 (qx, Y, X). Their K2 results are kept.
3. Decide by the rules of the *Flow stitcher interface* (section Connection
   table). The ID is kept when key 1 is installed as endpoint 0 and key 2 as
   endpoint 1 of one connection. A key found is rewritten in place and a key
   not found takes the lowest free way. An install that does not keep the ID
   is refused after 512 IDs, with no free way for a key, or when the two keys
   are equal. The pending entry that the REP consumes was live at the search,
   so it is not a free way.
4. Write. For a REP the pending entry is cleared first. Then key 1 and key 2
   are written, unless the ID is kept, in which case both keys stand already.
   A refusal writes nothing and leaves the pending entry.
5. Wait until ``conn_update`` reports C1 to C4 empty, then send
   ``init_valid`` and ``init_id``. The record of that ID is written as zero.
6. Finish. A REP sends ``cm_done``. A ring install updates ``STATUS`` and
   reports to ``control_regs``, which answers the ring.

Step 5 waits because a descriptor of the old connection with the same ID
could otherwise write back over the fresh record. With the present stage
count it never binds: the sequence takes at least nine cycles after the last
descriptor left K2, and C1 to C4 are four stages. The walk pauses while an
install runs.

Flush and walk
~~~~~~~~~~~~~~

A flush runs as follows:

1. Wait, with traffic running, until the walk has visited all 256 buckets
   since the last flush or reset (``STATUS`` bit 0 is 0).
2. Hold the merge and wait until M to K2 are empty and no install runs.
3. Flip the epoch bit, set the ID counter to 0 and restart the walk at
   bucket 0.
4. Release the merge and report the start to ``control_regs``, which answers
   the ring.

Steps 2 to 4 stop admission for at most seven cycles. Descriptors already in
C1 to C4 finish with their old IDs. Their records are not read again, because
an install writes a fresh record first.

The background walk runs all the time in free cycles of the way ports, and
pauses only during an install and the blocking walk. It reads a bucket and
registers, per way, whether the entry is stale (unused, or used and of the
old epoch) or pending in the current epoch, and its REQ tick. No way output
then reaches a way input in the same cycle. In any later free cycle the walk
writes zero to the ways that are stale or hold a pending entry that has
expired by then, judged with the tick of the write cycle as a lookup would.

- A bucket with nothing to clear needs no write, and the next bucket is read
  in the same cycle. An idle pass therefore takes 512 cycles, and a bucket
  that needs a write takes three.
- A REQ or install write to the bucket between the walk's read and its write
  drops the registered copy, and the walk reads the bucket again. The walk
  never undoes a table write.
- A flip drops the registered copy and restarts the walk, so the walk never
  clears with the epoch of an earlier read.

The walk stops only while the way ports are busy in every cycle, that is,
while the merge admits in every cycle or REQ writes and lookups follow each
other back to back. Alternating traffic leaves it every other cycle.
``STATUS`` bit 0 is set at the flip and cleared when the walk has passed
bucket 255.

After a core reset a blocking walk writes zero into all four ways of all 256
buckets in 256 cycles while the merge is held. It counts as a full pass, so
``STATUS`` bit 0 is 0 after a core reset.

Record update
-------------

The record banks have one port each. Reads take a bank first. The write buffer
holds 16 entries, at most one per connection ID, and a newer result for an ID
overwrites its entry.

K2 looks for a newer copy of the record with its own ID before the
descriptor enters C1. It compares the ID with what C2, C3, C4 and the buffer
will hold in the next cycle and registers the result with C1, so that the C1
bank port and the buffer see registered results only.

=================  ==========================================================
Distance in order  Copy used
=================  ==========================================================
1                  C3 result fed back into C3 (the one-cycle loop)
2                  C4 result, taken at the end of C2
3                  C4 result, taken at the end of C1
4                  buffer entry that C4 writes while the descriptor is in K2,
                   taken at the end of C1
5 or more          buffer entry found at K2, taken at the end of C1, or else
                   the bank, read in C1
=================  ==========================================================

C1 addresses the bank of its ID whether or not it reads it. In each cycle
with a descriptor in C1 the oldest entry of the other bank drains into its
bank. With C1 empty the oldest entry of the whole buffer drains, and in the
cycle of an install's ``init`` nothing drains. The oldest entries are found
from buffer registers alone, and the C1 bank only selects among them.

Three rules keep a copy from going stale between K2 and the end of C1:

- The K2 search leaves out an entry that drains in the K2 cycle. The bank read
  in C1 then returns the drained value.
- An entry that K2 has matched lies in the bank of C1, which the drain avoids
  during C1, so the entry is still there when C1 takes it.
- An entry that C4 overwrites in the cycle in which it drains stays in the
  buffer with the newer value. The bank takes the older value until the entry
  drains again.

The C3 loop is the only one-cycle loop of the core. It carries the 128-bit
record through a 2:1 select, the 24-bit compare of ``PSN - expected``, the
tracker update and the gap count. The rules are in the *Flow stitcher
interface* (section Connection record and PSN checks).

An install's ``init`` writes the zero record once C1 to C4 are empty, and it
also removes a buffered entry of that ID. ``conn_update`` exports ``c_empty``
and ``wb_count[4:0]``. RTL assertions check that the buffer holds at most 16
entries and no two entries with one ID, and that a drain never uses the bank
of C1.

The buffer never holds more than 13 records, so entries 14 and 15 are never
written and serve no function. The merge's guard keeps ``in_flight +
wb_count`` within 16 (section Admission at the merge). Once it stops
admitting, C1 is empty in at least three cycles before the last admitted
descriptor writes at C4, and each of those cycles drains a record. A
lowest-free allocation can take entry 13 while 13 entries are valid, because
an entry that drains in the same cycle is freed only at its end, but it takes
entry 14 only with entries 0 to 13 valid. The bound is seen in simulation
(13 records at most, run FP1) and proved from reset by k-induction, taking as
given only that the register block holds a command until the key table takes
it (run WB2; *Mutant draws, third round: write buffer, counter carry and ring
withdrawal*, section The write-buffer bound). The RTL keeps ``WB_DEPTH`` at 16, so the two entries are
built with their part of the search, allocation, age order and drain (1,061
cells of release 2.0's netlist, run R2). A depth of 14 under the present guard, or a
guard that counts the three drains and so puts all 16 entries to use, would
end that waste, and either change needs the bound proved again.

Record queue
~~~~~~~~~~~~

``record_out`` holds 16 records: a store of 15 and the head register that
drives ``rec_data`` and ``rec_valid``. ``queue_count``, head included, is the
merge's credit count. Every C4 record is written into the store at the write
index, and with the store empty it also goes straight to the head, so it is at
the pins one cycle after C4. The write index moves only for a record that
stays in the store, so the store's write enables do not depend on
``rec_ready``.

The next head, the indexes and the counts are prepared from registers twice,
once for a head that is taken and once for a head that is held. ``rec_ready``
only selects between the two in front of each register. The prepared values
are kept as nets in synthesis, so that ``rec_ready`` stays the last select and
reaches the queue through one 2:1 select inside its 520 ps budget.

Unlike the write buffer, the queue uses all of its 16 places. A record leaves
only with ``rec_ready`` high, which the record writer may hold low for any
time, so the credit rule is the queue's only bound. In run FP1, on the
testbench of release 1.1, the head and all 15 store places filled in six of
its twelve runs, and a merge with one more credit overfilled the queue at
once.

Record sequence bit
~~~~~~~~~~~~~~~~~~~

Record bit 48 is the record sequence bit (*Flow stitcher interface*, section
Flow record). The queue carries the bit as 0, and ``record_out`` puts the
register ``rec_sequence`` in its place at the pins:

- a take (``rec_valid`` and ``rec_ready`` at an edge, the core out of reset)
  inverts it
- at an edge with the core reset asserted and ``rec_valid`` 0 it is cleared
- otherwise it holds

The clear waits for ``rec_valid`` to fall. The reset is asserted
asynchronously and reaches ``rec_sequence`` and the ``rec_valid`` flop by
different wires, so the two can see it at different edges. A clear that did
not wait could change the bit of a record that is still offered, and the
writer would then report a duplicate. ``rec_valid`` is 0 from the second edge
of a core reset and a core reset lasts at least four cycles, so the bit is 0
before the reset ends. An assertion in ``record_out`` holds that the bit
changes only after a take or while ``rec_valid`` was 0, and the four-state
check requires ``rec_data[48]`` to be 0 at the end of reset.

Register block
--------------

``control_regs`` holds the configuration, the 16 event counters, the
cycle counter and the core side of the ring handshake (see Ring and core
handshake). ``ID`` is the package constant ``RESET_ID``.

Each event counter is 32 bits wide, in two 16-bit halves. The upper half steps
on a registered flag that the lower half is all ones, so no carry runs through
32 bits in one cycle, and a counter takes 33 flops. A counter steps by one in
each core cycle in which its event signal is high. ``record_out`` registers
the three record events (``record_taken``, ``gap_taken`` and
``behind_taken``) at the edge of the take, and takes the PSN status for
``GAPS`` and ``BEHIND`` from its output register, so ``rec_ready`` meets the
same gates in all three.

Sizes and margins
-----------------

Latency
~~~~~~~

M is cycle 0 and O is cycle 9. A record reaches the pins 9 core cycles after
its descriptor left the merge register. The limit is 11, which leaves 2
cycles. Backpressure only adds time in the record queue.

Throughput
~~~~~~~~~~

A lane beat is one forwarded clock cycle and a descriptor takes two. Each tap
brings at most 625 MHz / 2 = 312.5 M descriptors/s. In core cycles that is
312.5 / 1062.5 = 0.294 per cycle for one tap and 0.588 for both.

The merge admits one descriptor per cycle. Hits on one connection are served
from the loop and the buffer without a bank read, and hits spread over both
banks leave each bank free often enough to drain. Both cases keep up with
0.588. Consecutive hits on different connections of one bank need a read and
a drain write each on one port and run at one per two cycles, which is
below 0.588. A lasting stream of that kind builds a backlog at 0.088 per
cycle, and the 2 x 265 places of the two lanes fill in about 6,000 cycles
(5.6 us) before a lane drops.

Write buffer and record credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor adds at most one buffer entry, at C4, and at most nine
descriptors are in M to C4 (cycles 0 to 8). Admitting only while
``in_flight + wb_count + 1 <= 16`` keeps the buffer plus everything that can
still reach it within 16. With nine in flight the buffer may hold six. The
drains behind the last admission hold the buffer to 13 (section Record
update).

Each descriptor gives at most one record. The same rule with
``queue_count`` therefore keeps the 16-entry record queue from overflowing when
``rec_ready`` stays low. With ``rec_ready`` high one record leaves per cycle
and the rule costs nothing. With ``rec_ready`` low and both taps at full rate,
a lane with empty buffers holds 265 / 0.294 = 901 cycles (848 ns) of traffic
before it drops.

Reorder-buffer depth
~~~~~~~~~~~~~~~~~~~~

With 800 ns of skew between the taps, the earlier lane waits for the later
one and holds 800 ns x 312.5 M/s = 250 descriptors. A lane holds 256 in its
buffer, 3 in its head registers and ``FIFO_DEPTH`` in its FIFO, 265 at depth
6. The buffer alone keeps 6 places spare.

Idle timeout
~~~~~~~~~~~~

The arrival byte counts in steps of 8 cycles. With ``IDLE_TIMEOUT`` = 108 the
age reaches 108 between 857 and 864 cycles after the pop, depending on where
in its step the descriptor arrived. We allow 864 +/- 7 (857 to 871 cycles),
which also covers the few cycles between the pop and the head register.

The lower bound protects order. 857 cycles are 806.6 ns, which covers 800 ns
of skew and leaves 6.6 ns for the difference in lane-to-buffer latency between
the lanes (synchronizer phase, about two core cycles). The latency itself is
the same on both lanes and cancels.

The upper bound protects storage. With one tap silent and the other at full
rate, each descriptor waits the whole timeout. That lane holds
0.294 x 871 = 256.2, at most 257 descriptors. The buffer and its heads hold
259. The first plan's 900 cycles would need 0.294 x 900 = 265 places.

A head also leaves when its buffer holds 256 besides the heads, so that a lane
beyond the specified skew and rate gives up order rather than drop
descriptors. This exit does not wait for the timeout.

The full flag is bit 8 of the SRAM count, which is registered and which a
read lowers only when it returns to the heads. A write that brings the count
to 256 sets the flag in the next cycle. The write holds the SRAM port in its
own cycle, so no read starts in it. While the other lane holds nothing, the
merge takes one of the full lane's heads in each cycle that the flag is set.
The read that refills the heads starts in the first flagged cycle with a head
register free and returns one cycle later, when the count falls to 255. The
flag therefore stays set for three cycles when it finds three heads and for
two when it finds one or two. Up to three heads go together, the writes wait
while the flag is set, and a lane alone at full rate keeps 256 to 259
descriptors.

Waits in this section count from the cycle in which a descriptor reaches the
reorder buffer: the fixed delay after the synchronized write pointer shows it.
It is written in that cycle unless the flag holds the write back.

The youngest head that the flag finds waits least. The 256 descriptors in the
SRAM came after it, the last by the write that set the flag. A lane at full
rate brings one descriptor per 3.2 ns (two beats of the 625 MHz forwarded
clock, +/-100 ppm), which is 3.4 core cycles, so the 256 reach the buffer over
256 x 3.4 = 870.4 core cycles. The clock tolerance moves this by less than 0.1
cycle. A pointer change close to a core edge can be seen one cycle late, but
not at both ends of the interval, because 870.3 to 870.5 cycles lies well away
from a whole number. The last of the 256 therefore reaches the buffer 870 or
871 cycles after the youngest head, and its write, which a hold can only
delay, sets the flag one cycle later at the earliest. The youngest head then
leaves as follows.

- The flag finds three heads. They go in its three cycles, the youngest last,
  at the earliest 873 or 874 cycles after it reached the buffer. A lane alone
  with ``IDLE_TIMEOUT`` 111 or more always has this case. Its holds then delay
  only the next write, by at most one cycle, and since 256 = 3 x 85 + 1 the
  youngest head and the write that sets the flag are the second and third
  writes of their groups of three, neither held: these are also the waits from
  the writes. The second head leaves after 875 or 876 cycles and the first
  after 878 or 879.
- The flag finds two heads, for instance when the merge took one of the lane's
  heads by order in the cycle before the write that set the flag and that
  write kept the refill read off the port. The flag is then set for two
  cycles, and the younger head leaves in the second at the earliest, 872 or
  873 cycles after it reached the buffer.
- The flag finds one head. The merge then took the head just ahead of the
  youngest in one of the two cycles before the flag. The merge takes one head
  per cycle, and none from the other lane while the full lane waits without a
  head. Had the head just ahead gone by order, the other lane's head that it
  was compared with would therefore still be there in the first flagged cycle,
  where order decides again, and the youngest would leave by this exit in the
  second flagged cycle at the earliest, as with two heads. So the head just
  ahead went by age, with the other lane holding nothing, and the youngest can
  leave in the first flagged cycle: 871 cycles after it reached the buffer
  when the write that set the flag came 870 cycles after that. The head just
  ahead reached the buffer 3 or 4 cycles before the youngest and had then
  waited at most 874 cycles, which the timeout reaches only at
  ``IDLE_TIMEOUT`` 110 or less (873 to 880 cycles at 110, 881 to 888 at 111).

Counted from its write, a head whose write the flag held back has waited
less by the cycles of the hold. The skew between the lanes counts the same
way as these waits, from the cycles in which descriptors reach the core.

The shortest wait of a head that leaves by this exit is therefore 872 cycles
with ``IDLE_TIMEOUT`` 111 or more, and 871 with 110 or less. A descriptor of
the other lane counts as waiting from the cycle after its write. Order
therefore holds only while the skew stays below that wait as well as below the
timeout, and the interface gives it as the second bound. Up to
``IDLE_TIMEOUT`` = 109 (at least 865 cycles) the timeout is the smaller bound.
At 110 the bounds are 873 and 871 cycles, and from 110 on the second bound
decides. From 111 on it is 872 cycles. The *Protocol models* note (finding 1)
gives the trace.

The age wraps after 256 steps (2,048 cycles). A head held longer than that by
backpressure may look young and wait up to one more timeout. Because it is
older than it looks, order is kept and only latency grows.

Input FIFO depth
~~~~~~~~~~~~~~~~

A full-rate lane writes one descriptor every 3.2 ns. A written slot is seen
free again by the write side about 10.3 ns later:

- up to 0.4 ns plus three core cycles for the write pointer to reach the core
  (3.2 ns)
- two core cycles for the read side to load its head copy of the entry and for
  the reorder buffer to pop it (1.9 ns)
- up to 0.4 ns plus three tap cycles for the read pointer to come back
  (5.2 ns).

The round trip is 3.2 descriptor times, so a full-rate lane has at most four
descriptors in its FIFO. Depth 4, the smallest accepted, keeps no place of
margin. The read side takes at most one descriptor every second core cycle
(531 M/s against 312.5 M/s at the full lane rate), so no backlog builds in the
FIFO while the reorder buffer has room.

Each entry costs 192 flops and one clock gate per lane, which is why the depth
moves the area most. We set ``FIFO_DEPTH`` to 6 after the first full
synthesis:

=====  =================  ============
Depth  Synthesized cells  Placed cells
=====  =================  ============
8      45,793             51,905
6      43,822             49,805
4      43,880             not placed
=====  =================  ============

Depth 6 is nearest the estimate of 48,000 placed cells and keeps two places
of margin over the round trip. The synthesis of depth 4 came out no smaller
than that of depth 6. The extra places add to the skew storage above.

The pointers count modulo 2 x ``FIFO_DEPTH`` (8 states at depth 4, 12 at 6,
20 at 10) and the occupancy is the difference of the decoded pointers. The
code is the middle part of the k-bit reflected Gray sequence, with
2^k >= 2 x ``FIFO_DEPTH``, taking indices 2^(k-1) - ``FIFO_DEPTH`` to
2^(k-1) + ``FIFO_DEPTH`` - 1. The sequence is symmetric about its middle, so
its first and last codes differ only in the top bit and the wrap is one step
like any other. At depth 10 (k = 5) that is indices 6 to 25, from 00101 to
10101. An RTL assertion checks one changed bit per step on both pointers.

Crossing bound
~~~~~~~~~~~~~~

Each crossing path is held to 400 ps with clock latency ignored. Successive
steps of a Gray pointer start at least one source period apart (941 ps on the
read side, 1,600 ps on the write side). The bits of one step reach the
synchronizer well before the next step starts. A sample then always sees a
code that the pointer really held. For the qualified data paths (FIFO entries,
ring payload, read data), 400 ps is below one core period. The data has
settled before its synchronized qualifier is used.

The drop and sequence-error counts use the same bound. A count steps at most
once per tap cycle, and two steps reach the core at least 1,600 - 400 =
1,200 ps apart. That is more than the 941 ps core period. The core sees each
step in a cycle of its own and turns it into one event pulse.

Crossings and resets
--------------------

=====================================  ============  ============================================
Signal                                 Direction     Scheme
=====================================  ============  ============================================
write pointer, Gray                    tap to core   ``sync_bit``
read pointer, Gray                     core to tap   ``sync_bit``
FIFO entries                           tap to core   qualified by the synchronized write pointer
drop and error counts, 8-bit Gray      tap to core   ``sync_bit``, one pulse per step
``tap_in_reset``, ``tap_ack``          tap to core   ``sync_bit``
``core_clear`` (``clear_sync`` there)  core to tap   ``sync_bit``
``req`` and payload                    ring to core  ``sync_bit`` on ``req``, payload qualified
``ack`` and ``rdata``                  core to ring  ``sync_bit`` on ``ack``, data qualified
ring reset state                       ring to core  ``sync_bit`` beside ``req``
core reset state                       core to ring  ``sync_bit`` beside ``ack``
reset inputs                           pin           ``reset_sync``
=====================================  ============  ============================================

Each of these paths has ``set_max_delay 0.4 -ignore_clock_latency`` and
``set_false_path -hold`` in the constraints. The FIFO reset and the ring
access both use 4-phase level handshakes. They do not need a pulse to be
caught by the other clock, and a reset of one side cannot make the other side
repeat or invent a transfer. The drop and sequence-error counts are 8-bit
Gray counters on the tap side. Only their steps matter and they may wrap.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

The handshake is strictly four-phase: a side raises its level for a new round
only after the other side's level of the round before has fallen.

The write side, on the tap clock:

- ``tap_in_reset`` is set while the tap reset is asserted and cleared once
  the tap reset is released and ``clear_sync`` is 1. In reset, writes stop and
  the write pointer holds.
- ``tap_ack`` takes ``clear_sync`` every cycle and needs no reset.
- While ``clear_sync`` is 1 the write pointer and the two counts are cleared.
- Writes, and the ``open`` signal to ``tap_capture``, need the tap reset
  released and ``tap_in_reset``, ``tap_ack`` and ``clear_sync`` all 0.

The read side, on the core clock:

- A round is wanted while the core reset is asserted, while
  ``tap_in_reset_sync`` is 1, or while ``clear_wanted`` holds a core reset that
  came when the acknowledge of the round before was still up.
- ``core_clear`` rises only while ``tap_ack_sync`` is 0, so a round never
  takes the acknowledge of the round before.
- ``core_clear`` falls once ``tap_ack_sync`` is 1, the core reset is released
  and ``tap_in_reset_sync`` is 0. While ``core_clear`` and ``tap_ack_sync`` are
  both 1, the read pointer and the core copies of the counts are cleared.
- Reads and count pulses need no round wanted and ``core_clear`` and
  ``tap_ack_sync`` both 0. The read pointer holds while a round is wanted.

A pointer is cleared only while the other side is stopped, and the other side
starts again only after one more crossing. By then its synchronized copy of
that pointer has settled at zero. The ``tap_ack`` term in the write condition
gives the write side one more tap cycle after ``clear_sync`` falls, which
covers a read-pointer bit that settles one cycle after it. A round ends about
12 tap cycles after the tap reset is released while the core runs, inside the
24 cycles that the interface allows.

Resets that follow each other closely are safe:

- A core reset right after ``core_clear`` fell waits for the old acknowledge
  to fall. The lane may open for a few tap cycles meanwhile, and what it takes
  then is cleared by the new round while the core is stopped.
- A tap reset right after ``core_clear`` fell keeps ``tap_in_reset`` up until
  a ``clear_sync`` of 1 after its release. If the core sees the flag while the
  old acknowledge is still up, it waits and then runs a new round, so the tap
  side can only leave on that round.
- The tap side can still leave reset on the request of the round before, but
  only when the whole tap reset falls inside that round's closed time, with no
  write since its clear and no read since the core's clear. Its flag then
  falls before its acknowledge, the core starts no round for it, and no
  pointer moves. A reset of the minimum length cannot do this, because the
  release would have to come within two tap edges of the fall of
  ``core_clear``.

Strict raising alone would keep the handshake unknown in a four-state
simulation, because ``core_clear``, ``clear_sync``, ``tap_ack`` and
``tap_ack_sync`` all start unknown. A core reset that has lasted 16 core
cycles therefore raises ``core_clear`` whatever the acknowledge shows. The old
acknowledge falls at most about 11 core cycles after ``core_clear`` falls, so
this never acts in operation and only gives the simulation a known start. The
power-on rule of the interface (four ``ring_clk`` cycles, about 42 core
cycles) covers it.

Ring and core handshake
~~~~~~~~~~~~~~~~~~~~~~~

``ring_node`` owns ``req`` and the payload (write, ``addr[5:0]``,
``wdata[31:0]``). ``control_regs`` owns ``ack`` and ``rdata[31:0]``.

- On the ring side a waiting request is handed over only when ``req`` and
  ``ack_sync`` are both 0, by loading the payload and setting ``req``. When
  ``ack_sync`` is 1 the node takes ``rdata``, clears ``req`` and sends the
  response frame. The payload has no reset and changes only at hand-over.
- In ring reset ``req`` becomes ``req & !ack_sync``, so a handed-over request
  is held until its acknowledge, and its answer is dropped because the frame
  state was reset. When the node also sees the core in reset, it clears
  ``req`` and the request is withdrawn. The node takes the core reset through
  the second bit of its acknowledge synchronizer.
- On the core side out of reset, the payload is captured when ``req_sync`` is
  1, ``ack`` is 0 and nothing is captured. The access is made when it is
  allowed and ``req_sync`` is still 1, and then ``ack`` is set and ``rdata``
  loaded. With ``req_sync`` 0, ``ack`` is cleared and a captured access is
  abandoned.
- On the core side in reset, if the ring is also in reset, ``ack`` follows
  ``req_sync`` and the request is dropped. Otherwise ``ack`` becomes
  ``ack & req_sync``, so a pending request is made once after the reset.
- A ``COMMAND`` write raises its flush or install request once it is captured,
  and is allowed once that request has been taken (a flush at its flip, an
  install when it has finished). An abandoned command's request still runs,
  and the next command waits for it.

Neither ``req`` nor ``ack`` has a reset value. With both domains in reset the
withdrawal and the core's realignment bring both to 0, which also gives a
four-state simulation a known start. A reset of one side alone makes every
handed-over access exactly once. Each side judges that the other is in reset
from a synchronized copy, up to about three cycles of the other clock late. A
reset that starts within that time after the other one ends is therefore
treated as overlapping it, and the interface states this as 40 ns. In the
ring's case the node can also withdraw a command that the core has already
captured again after a short core reset, which is why an abandoned command's
request still runs. The *Protocol models* note (finding 3) gives the trace
of a core reset shortly after a ring reset.

Clocking
--------

======================  =====================  ==========================  ====================
Clock                   Period (func)          Tree                        Shift
======================  =====================  ==========================  ====================
``core_clk``            941.18 ps              trunk, balanced tree        10 ns
``tapa_fclk``           1,599.84 ps            local, at the west pins     10 ns
``tapb_fclk``           1,599.84 ps            local, at the west pins     10 ns
``ring_clk``            10 ns                  small, at the north edge    10 ns
======================  =====================  ==========================  ====================

The four clocks are asynchronous to each other in both modes. Setup
uncertainty is 3% of each period and hold uncertainty 8 ps.

Core tree
~~~~~~~~~

``core_clk`` runs from its west pin as a trunk to the die centre and then as
a balanced tree to the flops, the clock gates and the ten SRAM clock pins. The
targets are 350 ps insertion delay and 80 ps skew over every sink of the
clock: the flops, the stage-one flops and all ten SRAM clock pins. Stage one
and the eight SRAMs moved one level up are early on purpose (see Useful skew
at the core ports and SRAMs), so they must fit within the same 80 ps as the
rest of the tree. Stage one must also lie within the sign-off window for port
registers. With 5% OCV, a 350 ps tree costs at most 17.5 ps on the part that
launch and capture do not share. A flop-to-flop path keeps 941 - 28
(uncertainty) - 80 (skew) - 17.5 = 815 ps for clock-to-output, logic and
setup.

Core port budgets count from the mean clock arrival at the registers:

=====================================  ========  ==============================
Path                                   Budget    Left inside, less uncertainty
=====================================  ========  ==============================
``pt_in_*`` to stage-one flops         425 ps    488 ps
stage-two flops to ``pt_out_*``        425 ps    488 ps
queue head to ``rec_data``, valid      470 ps    443 ps
``rec_ready`` to the queue             520 ps    393 ps
ring inputs and outputs                4 ns      5.7 ns
=====================================  ========  ==============================

``rec_ready`` has the least room. It drives only the last select in front of
the queue registers (see Record queue).

Forwarded-clock trees
~~~~~~~~~~~~~~~~~~~~~

Each forwarded clock drives its 98 capture flops (96 data, valid, first)
through a one-level local tree beside its pins. The limits are 120 ps of
insertion delay and 30 ps of spread within the lane. The lane budget counts
from the clock pin, because the tree's delay lies inside the data window.

For a capture flop with clock arrival L and pin-to-flop data delay d:

- setup slack = 200 ps + L - d - t_su - 48 ps (3% of 1.6 ns)
- hold slack = 200 ps - L + d - t_h - 8 ps

The window is 400 ps. Uncertainty takes 56 ps and the spread 30 ps, and 314 ps
remain for setup and hold of the capture flops, the spread of the data wires
and OCV. Hold is the narrow side. At L = 120 ps with the shortest data wire
the hold slack is 72 ps - t_h, and OCV (5% of 120 ps) takes 6 ps of that. An
early clock only costs setup, which has 152 ps - d - t_su left even at L = 0.
This is why the capture flops stay on a shallow tree at the pins.

The FIFO entries take the second beat straight from the capture flops, so
the capture-to-entry skew must fit the hold budget. Buffering some 1,150 data
bits for hold would cost more cells and power than the whole tree, so the
tree is built for it instead:

- The capture flops hang on four buffers along the column, behind a delay of
  three buffers at the pin, which puts their arrival late in the 120 ps
  allowance.
- The write side is kept short. One root buffer stands among the entry gates,
  each gate drives one level of leaf buffers, and the other registers of the
  lane (beat pairing, pointers, synchronizers) hang on one buffer level in
  place of the gate and one level of leaves. The entry gate of the RTL
  (``ICGx2``) is replaced in the layout by the stronger ``ICGx8DC`` of the
  same function, since the weak gate took over 100 ps to drive its leaves.
- A path from a capture flop into an entry then has a skew of a few
  picoseconds at FF, within clock-to-output of the capture flop less the
  hold time and uncertainty.

The capture flops are still clocked ahead of their domain's mean arrival, and
the sign-off configuration lists them as registers clocked apart for pin
timing, since their window is held against the pin. The hand-built branches
are fixed before the tree builder runs, which works only on ``core_clk`` and
``ring_clk``.

Useful skew at the core ports and SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pt_in_*`` has no minimum delay outside the block, so the stage-one flops
are clocked early. They hang on a branch of their own that leaves the trunk
ahead of its last buffer (a three-buffer delay, a root over the north strip,
four buffers along the strip and one level of leaves) and arrive 13.4 to 18.5 ps
before the mean at SS (run R2), inside the sign-off window for port registers of 5% of
the period (47 ps) at every corner. The pessimism of OCV on the parts of the
two clock paths that are not shared takes about half of that gain at FF, so
each ``pt_in`` port buffer is a delay cell (``HB4xp67``, about 20 ps more
than a buffer at FF). ``pt_in`` keeps over 250 ps of setup slack. In shift
mode the lane inputs count from the mean arrival of their clock, which the
capture flops now share, so their port buffers are delay cells too
(``HB3xp67``), kept from repair, since the layout's constraints hold the lanes
to their functional window alone. The lane window keeps about 100 ps of setup
slack. Stage two is clocked at the mean, so the stage-one to
stage-two path gains setup and keeps its hold.

The SRAMs need about 50 ps of hold at every corner. The reorder buffers and
the key table write their SRAMs straight from registers, so these eight SRAM
clock pins hang one level further up the tree than the others, about 40 ps
earlier at SS. The reorder SRAMs have over 150 ps of setup slack on both
sides, and the key table's read into the compare gains from the earlier clock.

Each scan chain takes the early flops of its slice (stage one, the capture
flops) last, so it leaves them only once, at its ``scan_out`` pin.

Scan mode
~~~~~~~~~

In shift mode all four clocks run at 100 MHz and ``scan_en`` is 1, which opens
all clock gates through their test enable. Port budgets are 40% of the 10 ns
period.

Floorplan
---------

Outline
~~~~~~~

The die is a 3:2 rectangle and the core is sized for 52% utilization of cells
and macros. The macros take 8 x (16.72 x 84) + 2 x (16.72 x 42) = 12,640.32
um2. With A the cell area after the first full synthesis, m the die-to-core
margin of the floorplan script and S = (A + 12,640.32 um2) / 0.52, the die
height is

::

   H = (5 m + sqrt(m^2 + 6 S)) / 3,   W = 1.5 H

which gives a core of (W - 2m) x (H - 2m) = S. With m = 0 this is
H = sqrt(S / 1.5). The early estimate of 6,000 um2 of cells (48,000 cells)
gave a core of about 232 x 155 um. The outline was fixed at the first full
synthesis and has not changed since.

The first full synthesis (``make synth``) gave A = 6,655.2 um2. With m =
2.16 um (eight rows) the die is 241.38 x 160.92 um and the core 237.06 x
156.60 um, both on the site and row grids, which puts cells and macros at
52.0% of the core. After placement of release 1.0's netlist (``make place``,
``FIFO_DEPTH`` 6) the utilization was 57%, because the scan flops, the
buffers and the placement repair add area.

Macro rows
~~~~~~~~~~

A 256x128 is 16.72 um wide and 84 um tall, and its pins all lie on one long
side. The macros stand in a north row and a south row, each 5 um inside its
core edge. Measured from the south core edge, the north row spans H_core - 89
to H_core - 5 and the south row 5 to 89. The two rows overlap in y whenever
the core is less than 178 um tall, which holds for any cell area below about
12,000 um2, twice the estimate. Therefore no north 256x128 may share an x
range with a south one. A 256x64 (42 um) may stand opposite a 256x128.

Only R0 and MY are used, which turn the pins west or east. A pin side that
faces another macro keeps a channel of at least 10 um, and other sides keep 5
um. Rows shorter than 14 um beside a macro get no tap cells in this kit, so
channels narrower than that carry a placement blockage and hold no cells.

From west to east:

=====  ====================================  ==================================  ==================
Step   North row                             South row                           Pins face
=====  ====================================  ==================================  ==================
1      lane A capture and FIFO               lane B capture and FIFO             west pins
2      u_reorder_a/u_ram_low (MY)            u_reorder_b/u_ram_high (MY)         east
3      buffer controllers and merge          (same region)
4      u_reorder_a/u_ram_high (R0)           u_reorder_b/u_ram_low (R0)          west
5      u_way0 (MY)                           u_way1 (MY), one column east        east
6      hash and compare region               (same region)
7      u_way2 (R0)                           u_way3 (R0), one column east        west
8      u_bank0 (MY)                          u_bank1 (R0), one column east       update logic
9      record queue                          record queue                        east pins
=====  ====================================  ==================================  ==================

The eight 256x128 columns take 8 x 16.72 = 134 um of the width. In the
237.06 um core, 103 um remain for the lane strip, the channels and the record
queue. Cells also use the free space under each north macro and above each
south macro. The outer key ways face the body of the inner ones in the
overlap band, which is where the 10 um rule applies.

Pass-through bands
~~~~~~~~~~~~~~~~~~

The 552 pass-through bits enter along the north edge and leave along the
south edge in the same order, over a span of about 160 um. Each bit runs
straight down on M5 or M7, and the west-to-east flow crosses only vertical
wires. Stage-one flops (``pt_stage1_*``) sit in the 5 um strip along the
north edge and stage-two flops (``pt_stage2_*``) in the strip along the south
edge. A scan flop is 1.35 um wide and 552 of them need 745 um of row. Over
160 um that is five rows of 0.27 um, and the strip has 18.

Pins
~~~~

=====  =============================================================================
Edge   Ports
=====  =============================================================================
west   tap A lane, clock and reset (north half), ``core_clk`` and ``core_rst_n``
       (middle), tap B lane, clock and reset (south half)
north  ``scan_in`` and ``scan_out`` of chains 0 to 3 and 8 to 11 (north-west
       corner), ``pt_in_*``, ``ring_*``, then ``scan_en`` and the scan pins of
       chains 4 to 7 and 12 (north-east)
south  ``pt_out_*``
east   ``rec_data``, ``rec_valid``, ``rec_ready``
=====  =============================================================================

Each chain ends at the north end of its slice of flops, so its scan pins stand
near that slice. The committed order of every pin is ``flow/pin_order.tcl``.

Power grid
----------

Signals use M1 to M7 and only power uses M8 and M9. M1 to M4 are blocked over
the macros, and M5 to M7 pass over them.

- Rails on M1 and M2 along the rows.
- Sparse straps on M5 and M6. Over each macro the M5 straps join its M4
  supply pins.
- A mesh on M8 and M9, with the block's supply pins on M9. The M9 straps are
  1.6 um wide at a pitch of 21.6 um and the M8 straps 1.6 um wide at 10.8 um.
- Two M7 straps of 0.544 um under each M9 strap. A stacked via from M6 to M9
  leaves an M7 pad as wide as the M9 strap, over M7's maximum width of
  640 nm, and its V6 array broke the cut spacing in the sign-off DRC of
  run E. The M7 straps carry the connection from M6 to M8 instead and take
  about 5% of M7's tracks.

Static IR drop is limited to 3% of 0.63 V, which is 18.9 mV per rail at SS.
The block is signed off as one flat level, and the whole 18.9 mV is its
budget from the M9 pins down. The drop of the chip's grid above the pins adds
to it. The macros are taken at 5 mW per 256x128 and 3 mW per 256x64, 46 mW in
all, or 73 mA at 0.63 V (7.9 mA and 4.8 mA each). These are estimates, because
the fakeram views are typical-only. The cell power comes from the activity of
the workload run.

Test
----

The block has 13 scan chains: eight on ``core_clk`` (chains 0 to 7), two on
each tap clock (8 and 9 on ``tapa_fclk``, 10 and 11 on ``tapb_fclk``) and one
on ``ring_clk`` (12). Shift needs no lockup latch because no chain crosses a
domain. No chain ends on the first flop of a synchronizer, and the reset
synchronizers stay off the chains.

``scan_in`` is unused and ``scan_out`` tied to 0 in the RTL. The flops are
swapped for scan flops after the floorplan and stitched by location after the
first global placement, by our own script on the database, because the flow's
scan replacement does not work on this kit. A chain inverts, because the
ASAP7 scan flop has only an inverted output. The chain order is given in the
*Flow stitcher integration notes* (section Scan chains).

The chain count is fixed by the 13 scan ports of the interface, so a chain's
length follows from the register count of its clock. The chains of one clock
are balanced within one flop of each other, and the floorplan check holds
them to it. Release 1.0's netlist had 10,265 core scan flops, so its eight
core chains held 1,283 or 1,284 (12.8 us per load at 100 MHz), and its tap
chains 665 each and its ring chain 174. Spare flops stay off the chains (see
Spare cells).

Spare cells
-----------

The layout carries 60 groups of spare cells, so that a later functional fix
can be made in metal alone. The groups are added to the routed database after
detailed routing and before the fill cells, and they change no function,
placement, clock tree or chain.

Groups
~~~~~~

Each group holds 15 LVT cells and two tie cells, and the 60 groups hold 1,020
cells. LVT matches most of the logic, and a metal fix cannot change the
threshold voltage.

=========================  ======================  =====
Cells                      Instance names          Count
=========================  ======================  =====
``INVx2``                  ``inv0``, ``inv1``          2
``NAND2x1``                ``nand0``, ``nand1``        2
``NOR2x1``                 ``nor0``, ``nor1``          2
``AOI22x1``, ``OAI22x1``   ``aoi22``, ``oai22``        2
``XOR2x1``, ``AO22x1``     ``xor2``, ``ao22``          2
``BUFx2``                  ``buf``                     1
``HB1xp67``, ``HB4xp67``   ``hb0``, ``hb1``            2
``SDFHx1``                 ``flop0``, ``flop1``        2
``TIELOx1``                ``tie0``, ``tie1``          2
=========================  ======================  =====

Every instance is named ``spare_<group>_<name>`` with a two-digit group
number. ``tie0`` drives net ``spare_<group>_low0``, which holds every input of
the combinational and delay cells, and ``tie1`` drives ``spare_<group>_low1``,
which holds every input of the two flops, the clock pins included. A spare
flop is therefore a sink of no clock tree. Every output is left open. The nets
are named apart from their tie cells because a netlist cannot give a wire and
an instance the same name.

A fix takes the inputs of the spares it uses off their tie net. A fix flop
takes its clock from the nearest ungated core_clk leaf, which the spare check
keeps within reach of every group (see Checks).

Sites
~~~~~

``scripts/spare_sites.py`` chooses the sites on the routed database, which the
spare stage writes out as DEF. It tries hexagonal grids of 30 to 43 um with
six offsets each, and takes each grid point to the nearest standard cell or
tap cell with room for a group. Tap cells count because they also line the
channels between the SRAMs. A site has room when free sites for twice the
group's area lie within 4 um in x and y, and a free stretch for each flop
lies within 9 um. Without that rule the legalizer can carry the flops of a
group in a narrow channel beyond the check's 10 um from the group's centre.

Groups are added where a cell is still more than 19.5 um from one, and each
grid is then topped up to 57 groups on the cells farthest from a group. A
grid that needs more is passed over, and the grid whose farthest cell lies
nearest a group wins. Three more groups stand beside the register block, the
record output and the connection update, where a functional fix is most
likely.

The plan estimated about 40 groups for a largest distance of about 20 um. The
SRAM macros cut the standard-cell area into channels and edge strips, where a
plain grid leaves cells far from any group. On release 1.1's database, 48
groups on an 8 by 6 grid left a pin buffer 23.8 um from its nearest group, so
we hold the distance and take 60 groups.

Spare stage
~~~~~~~~~~~

``flow/spares.tcl`` runs on the routed database. Each group starts as a block
of two rows at its site, and the legalizer takes every spare to the nearest
free sites while every routed cell is locked. Spares and tie nets are marked
dont_touch, and the tie nets are routed by the global router incrementally and
then by the detailed router. The stage stops if a net is left unrouted.
Nothing else is placed, sized or clock-tree-built again.
``flow/spare_fill.tcl`` then fills the rows.

Checks
~~~~~~

``make check-spares`` (``scripts/check_spares.tcl``) holds the final
database to this section. Its bounds are given once here:

- every spare input and clock pin on a tie net of its own group, and no spare
  output on a net
- at least 40 groups, each member within 10 um of its group's centre
- every standard cell within 20 um of a group's centre
- each group within 35 um of an ungated leaf of the balanced core_clk tree
- every ungated leaf of the tap and ring trees within 35 um of a group

An ungated leaf is a clock net that drives register clock pins with no clock
gate between it and its port, and that drives no stage-one, lane capture or
SRAM clock pin. The table of groups (*Spare groups*, generated from the final
DEF) gives each group's nearest ungated leaf of every clock. A fix that uses
spares comes with a list of them, with every signal pin and its net, and the
check then holds the listed spares to that list and every other spare to the
bounds above.

A scan flop whose clock pin is driven directly by a tie cell (a spare flop)
cannot shift, so it must stay off the chains. The layout check's chain count
and the scan shift trace leave such flops out and report how many. Every other
scan flop must be on a chain whatever its name, and a flop with a tied clock
on a chain fails both checks. The equivalence check of the final netlist takes
the spares in, and since no spare output drives a net they add no logic.

Differences from the first plan
-------------------------------

The *RoCE flow stitcher: implementation plan* was changed after two reviews
(*Flow stitcher design review*) and after the protocol models and the first
synthesis. Where we differ from it:

========================  ==================================  ===================================================
Item                      Plan                                Now, and why
========================  ==================================  ===================================================
idle timeout              900 cycles                          864 (108 x 8). At 900 a lane with the other silent
                                                              needs 265 places and had 258 with two heads.
head release              timeout only                        also when its buffer holds 256, so that a lane
                                                              beyond the specified rate loses order, not data
arrival age               saturating                          modulo 256 steps, because the stamp sits in SRAM
                                                              and cannot be updated. Only latency can suffer.
ring access               toggles realigned after a reset     4-phase level handshake, a request held through
                                                              a reset of either side alone and withdrawn when
                                                              both sides are in reset
FIFO reset                reset state sent and acknowledged   strict 4-phase handshake, each pointer frozen until
                                                              the other side has stopped, a new round only after
                                                              the old acknowledge has fallen
FIFO depth                8                                   6, nearest the estimate of 48,000 placed cells
                                                              with two places of margin
pending entries           age only                            age and a 9-bit time tick, expiring after
                                                              ``REQ_TIMEOUT``, so an unanswered REQ frees its way
install                   new ID, lowest free way             both keys searched first, found keys rewritten
                                                              in place, ID kept for a repeated exchange
tracked PSN               PSN of the tracked request          follows the message to its last packet (state 01
                                                              while it is sent), so long messages are matched
drop and error counts     carried to core, scheme open        8-bit Gray counters through ``sync_bit``
walk                      in cycles with no admission         keeps its read until any free port cycle, so
                                                              alternating traffic cannot starve it
flush                     waits for the walk                  waits for the walk with traffic running, then
                                                              holds the merge for at most seven cycles
========================  ==================================  ===================================================

Known limits
------------

These follow from the design and are listed so that tests and users expect
them:

- Consecutive hits on different connections of one bank run at 0.5 per
  cycle, below the 0.588 of both taps at full rate. A long stream of that kind
  fills the buffers in about 6,000 cycles and then the lanes drop.
- The walk stops while the way ports are busy in every cycle, as they are
  while the merge drains a backlog at one per cycle. A flush then waits, and a
  pending entry that is still uncleared 512 ticks after its REQ (505 ms at the
  reset values, far less with a small ``SHIFT``) looks live again.
- From ``IDLE_TIMEOUT`` 110 on the skew that keeps order is bounded by the
  shortest wait of a head that leaves a full reorder buffer (871 cycles at 110,
  872 from 111), not by the timeout.
- A pending entry whose REP never reaches the stitcher takes the next REP on
  its address pair until it expires, 126 ms at the reset values.
- Ring and core resets that overlap, or start less than 40 ns after the other
  ends, can lose a handed-over access, which then gets no answer.
- A drop or sequence error in the last three tap cycles before a lane reset
  can be missing from the counters.
- A REQ, a REP or a ring install stops admission for up to 20 cycles.
- In a four-state simulation the FIFO handshake leaves its unknown start only
  through a core reset of 16 core cycles or more, and the ring handshake only
  when both sides are reset together. The power-on rule of the interface
  covers both.
- The install's wait for C1 to C4 to empty never binds at the present stage
  count, so a mutant that removes it can survive.
- The core scan chains are longer than the plan's first estimate of about
  1,000 flops (1,283 or 1,284 in release 1.0), because the 13 scan ports fix
  their count (see Test).

Protocol models
---------------

Two Murphi models, one of the messages between the units and one of the
record pipeline cycle by cycle, are described with their sizes, what they
leave out and each counterexample in the *Protocol models* note. Both run
clean with ``make model`` on two threads (message model 1,764,843 states in
148 s, pipeline model 1,082,976 states in 85 s). Of the eight faults that they
found in the rules as first written, the FIFO handshake, drain, walk and flush
faults are fixed in the RTL (the drain in a form of its own, see Record
update), and the ordering bound, the overlap of ring and core resets and the
mispairing of pending entries whose REP never comes are stated in the
interface. The ring part of the message model does not yet include the
withdrawal of a request while both domains are in reset.
