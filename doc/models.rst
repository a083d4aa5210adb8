Protocol models
===============

We model-check the stitcher's ordering, reset and table rules with two
Murphi models, checked by rumur. The message model (``model/message.m``)
follows whole messages between the units: descriptors from the taps through
the lane FIFOs and the merge into the connection table, CM exchanges between
hosts, and register accesses between the ring node and the core. The
pipeline model (``model/pipeline.m``) follows the core pipeline from M to C4
and the record queue cycle by cycle, with the key ways, the two record banks,
the write buffer, forwarding, CM serialization, the flush and the walk.

Both models use the rules of the Flow stitcher interface and of the
microarchitecture as written, except where a finding below changed a rule.
Each such rule keeps a switch in the model, so the rule as first written can
be run again (see Probes).

Running
-------

``make model`` generates each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it on two threads. It fails when a model reports an
error or a deadlock, breaks a liveness property, or has no result within 300
seconds. The logs go to ``build/model/``. ``make model-probes`` runs every
probe of ``model/probes.tsv`` and fails unless each one fails with its listed
message. Neither target runs in CI. The checker is Debian's ``rumur`` package
(``apt-get install rumur``). Without it both targets fail.

The figures below are from ``make model`` on this revision, with two threads
on the 15-core machine that other jobs also use.

==========  =========  ===========  =============
Model       States     Rules fired  Verifier time
==========  =========  ===========  =============
message     1,764,843  6,563,620    127 s
pipeline    1,082,976  2,492,389    83 s
==========  =========  ===========  =============

Over four runs of this revision the verifier times ranged from 127 to 152 s
and from 83 to 91 s, with the machine's load. Compiling the two verifiers
adds about two minutes. All 51 probes failed as listed in one run of
``make model-probes`` (about 50 minutes, most of it compiling).

Message model
-------------

The model has four parts. Each start state belongs to one part and the
run explores all of them, so a part's states add to the others' instead of
multiplying them. The parts meet only through interfaces whose guarantees
another part checks. The lanes and FIFO parts show that the merge passes on,
in timestamp order and without repeats, a subsequence of what the taps saw,
and the table part takes any such stream. The ring part makes every handed-over
access exactly once, and the table part takes a FLUSH or INSTALL at any
time.

=======  ====================================================  ==========================================
Part     Contents                                              Checks
=======  ====================================================  ==========================================
lanes    two taps with timestamps, lane latency up to the      records leave in timestamp order,
         skew, reorder buffers of 3, the merge rule with       no deadlock
         idle timeout and full exit, time in whole ticks
FIFO     one lane FIFO of depth 2 (pointers modulo 4), both    no stale or repeated entry is read, no
         pointer copies, the reset handshake, tap and core     unread entry is overwritten, the lane
         resets, power-on with every flop at any value         opens again, no deadlock
ring     ring node, ``req``/``ack`` handshake, three           no access repeated, lost or invented,
         requests (two COMMAND writes that start late, one     one answer per request and only for a
         register access), ring and core resets, power-on      made access, every handed-over access is
                                                               made
table    two address pairs with two QPs a side, 2 buckets of   one way per key, one key per connection
         3 ways, 3 connection IDs, CM hosts with REQ           endpoint, distinct ages of pending
         retransmission, give-up, loss before and after the    entries, lookups and records equal the
         tap, teardown and QPN reuse; an arbitrary stream      sequential rules, a clean exchange pairs
         with FLUSH, INSTALL and a core reset                  with its own REQ, no deadlock
=======  ====================================================  ==========================================

The table part runs from three start states: hosts on one pair with four CM
messages, hosts on two pairs with three, and an arbitrary stream of three
descriptors on a table that already holds one connection and one pending
REQ, with one FLUSH, one ring INSTALL and one core reset. The table is
checked against a sequential copy of the record state that is updated when
the merge sends a descriptor, while the modelled pipeline updates its own
copy at the end of the C stages. The table must also be unchanged between
the merge and the lookup of each descriptor.

Decisions we made in the message model:

- A synchronized copy may take its source's value at any later time and may
  skip values. A pointer copy is refreshed with every handshake bit that
  crosses the same way, since both synchronizers have the same depth. A
  pointer that is cleared jumps several Gray bits, so its copy may read any
  value until it settles.
- A reset is released only after a level held through it has crossed to the
  other domain and, for the ring reset, back again. The four-cycle minimum
  reset and the two-edge release give this: 6 core cycles against a 3.2 ns
  tap synchronizer, and 60 ns of ring reset against a 25 ns round trip.
- At power-on all resets are asserted together. This is an assumption the
  interface does not state (see Findings).
- A request frame takes six ring cycles, so none completes while the core's
  copy of the ring reset is still settling.
- After a ring reset the node lowers a held ``req`` on its acknowledge and
  sends no answer.
- Lane timestamps and the arrival age are kept relative to the oldest value
  in use. A gap wider than any timer is shortened to that width, so the state
  space stays finite and every comparison keeps its outcome.
- Whole ticks make the timeout bound inclusive: with a timestamp step of one
  tick, order holds up to a skew equal to the timeout.
- A REP is clean when no other QP of its requester on that address pair was
  waiting for a REP as it was sent. A clean REP must pair with its own REQ.
  Mispairs of concurrent exchanges are the documented out-of-order case and
  are not checked.
- The REP's own pending way is not free for the keys it installs, as in the
  install order of the microarchitecture (decide, write the keys, clear the
  pending entry). A REP can then be refused in a bucket where its keys would
  fit, and its pending entry stays behind (finding 4). We propose to let the
  install write a key into its own pending way.

Pipeline model
--------------

The pipeline model advances every stage in one rule per core cycle. The merge
may send any descriptor that its rule allows. Connection IDs 0 (bank 0)
and 1 (bank 1) share a bank address and are tracked exactly. Every other
record is a fresh ID in a chosen bank, which loads the banks and the buffer
without being tracked. Each copy of a tracked record carries one ghost bit
that says whether it holds every update made so far. C3 must read such a
copy, and the newest copy must live in exactly one place: C4, the write
buffer or the bank, in that order of precedence.

The key table is abstracted to the entries the collisions need: one pending
entry and the keys of IDs 0 and 1, in two buckets, with the epoch bit. The
lookup read in H2, the REQ write in K2, the install sequence (wait for M to
K2 empty, two reads, two writes, wait for C1 to C4 empty, fresh record) and
the walk all use the one way port.

============  ==========================================  ============================================
Start         Traffic                                     Main checks
============  ==========================================  ============================================
datapath      tracked hits, fresh records and misses,     forwarding at every distance, one newest
              table fixed, writer always ready,           copy, write buffer never overflows (5
              buffer of 5 entries                         entries, guard ``in_flight + wb + 1 <= 5``)
backpressure  fresh records and misses, writer may        record queue never overflows (10 entries),
              stall, buffer of 5, queue of 10             records reach the queue in merge order
table         lookups of ID 0, REQ, REP (installs ID 0    CM serialization, one port access per cycle,
              or 1), FLUSH, expiry, walk, buffer of 3     lookups equal the sequential table, walk
                                                          clears only dead entries, flush and walk
                                                          complete, pipeline drains
============  ==========================================  ============================================

We scaled the 16-entry write buffer to 5 entries with the guard scaled the
same way. A guard of 16 over nine stages cannot be explored. The record queue
stays at 10, so that credits do not limit the pipeline before the buffer
guard does, as they do not in the design. With a queue of 5, the guard error
found in the design review (counting C1 to C4 only) could no longer overflow
the buffer, so its mutant survived.

Decisions we made in the pipeline model:

- C3's own previous result is the C4 register. A hit two cycles ahead is
  taken from C4, and a hit three cycles ahead or older from the write buffer
  in C2.
- The bank read in C1 returns the bank as of that clock edge. A drain never
  writes a bank that C1 reads in the same cycle.
- The install's fresh record takes the bank port in its cycle, and no entry
  drains then.
- The merge may send in the cycle of ``cm_done``. A REQ that reported
  ``cm_done`` two cycles early, from H2, would let the next lookup read the
  ways before the REQ writes them (pipeline mutant 19).
- The walk decides what to clear in its write cycle, from the epoch of that
  cycle (see Findings).

What the models leave out
-------------------------

- Sizes: FIFO depth 2 (4 to 10 in the design), reorder buffers of 3, a write
  buffer of 5 (3 in the table start), 2 buckets, 3 ways in the message model,
  3 connection IDs. Budgets bound each run: 3 descriptors a lane, 4 FIFO
  writes, 3 ring requests, 2 resets in the FIFO and ring parts, 4 CM messages
  and 1 data descriptor with the hosts.
- Interleavings across parts of the message model, for example a tap reset
  during a ring FLUSH. The parts share no state except through the
  interfaces named above.
- Timing bounds: the 24-cycle lane opening, latency and throughput, the
  modulo-2048 arrival age and the tick wrap at 512. The models check order,
  values and progress only.
- Beat assembly and the sequence-error and overflow counters, the counters
  and their core copies in the FIFO handshake, and ring frame bytes.
- Record contents beyond "first request since the record was zeroed" in the
  message model, and beyond "holds every update" in the pipeline model. The
  PSN and tracker arithmetic is left to the reference model and the
  testbench.
- The ring INSTALL in the pipeline model, and a core reset in the pipeline
  model.
- The install's removal of a buffered entry of its connection is not
  reached. The install takes six idle cycles, in which the scaled buffer
  drains. Mutant 9 of the pipeline model (removal left out) therefore
  survives. Test case for the top-level bench: ``tc_install_with_buffered_record``.
- The one-edge skew that metastability adds between two synchronizers of one
  direction. It is covered by the registered acknowledge stages and is not
  modelled.

Findings
--------

``make model-probes`` runs each rule as first written and prints its trace to
``build/model/probes/NAME.log``.

==  ===========================================  =========================================  ===============================================
#   Rule as first written                        Counterexample                             Rule checked in the model
==  ===========================================  =========================================  ===============================================
1   Order holds while the skew is below the      A lane fills its reorder buffer before     Order holds while the skew is below both the
    idle timeout (Flow stitcher interface,       the timeout, and its head leaves ahead of  timeout and the shortest wait of a head that
    Ordering).                                   an older descriptor on the other lane.     leaves a full buffer (872 core cycles in the
                                                                                            design, where up to three heads go together,
                                                                                            871 with ``IDLE_TIMEOUT`` 110 or less).
2   The core leaves ``core_clear`` on            A core reset right after another FIFO      A new clear waits until ``tap_ack_sync`` is 0;
    ``tap_ack_sync = 1``.                        handshake takes the old acknowledge. The   a pending flag holds reads off meanwhile.
                                                 pointers end out of step and the core
                                                 reads stale entries.
3   In core reset, ``ack <= req_sync`` while     A core reset less than about 25 ns after   A core reset counts as alone only once the
    ``ring_in_reset_sync`` is 1.                 a ring reset ends acknowledges a handed-   core's copy of the ring reset is 0, about
                                                 over COMMAND without making it.            25 ns after ``ring_rst_n`` rises.
4   Only replies out of order mispair            A pending entry with no REP to come        The interface lists those pending entries as
    (Flow stitcher interface, Connection         (abandoned, REP lost or refused) takes     a mispairing case until they expire.
    table).                                      the next REP on its address pair.
5   The write buffer drains its oldest entry     A hit four cycles behind another on one    The drain skips an entry that C1 hit in the
    when its bank is not read.                   connection finds its entry gone in C2.     same cycle.
6   A newer result overwrites its ID's entry.    Two back-to-back hits: the second result   The drain skips an entry that C4 overwrites in
                                                 overwrites the entry that drains in the    the same cycle.
                                                 same cycle, and is lost.
7   The walk writes in the very next cycle or    With the merge issuing every other cycle   The walk keeps its read until a free cycle and
    abandons the bucket.                         the walk never completes a bucket.         abandons it only for a write to that bucket.
8   A flush stops the merge while it waits for   Traffic stops for up to a walk pass        The flush waits for the walk pass with traffic
    the walk pass (contradicts "Traffic is not   (about 512 cycles) on a second flush.      running, then stops the merge only to drain M
    stopped by a flush").                                                                   to K2 and flip.
==  ===========================================  =========================================  ===============================================

Findings 1 to 7 are model counterexamples. Finding 8 comes from the cycle
counts, which the model does not measure. Its probe shows that the later stop
needs finding 7's fix, or a flush never completes while the merge sends every
other cycle. Findings 1, 3 and 4 change the interface text, and the others
change microarchitecture rules. All eight are adopted (*Flow stitcher
specification*, section Protocol models). The interface states the ordering
bound, the overlap of ring and core resets and the mispairing of pending
entries, with 872 cycles for the shortest wait of a head that leaves a full
reorder buffer (871 with ``IDLE_TIMEOUT`` 110 or less) and 40 ns for the overlap as its own bounds. The RTL has the FIFO handshake, drain, walk and flush rules, the
drain in a form of its own (*Flow stitcher specification*, section Record update).

The models also show that two rules must hold as written for the design to be
correct. The walk must decide what to clear in its write cycle. A walk that
decides at its read and counts the bucket at its write lets a key written
before a flush come back after a second flush
(probe ``pipeline-walk-decides-at-read``). At power-on the ring and core
resets must overlap for at least one round trip. The interface asks only for
each reset to last four cycles of its own clock.

Test cases for the top-level bench
----------------------------------

There is one case for each counterexample. The lane, reset and CM cases are
given as port sequences, the pipeline cases as merge order. Each case is a
task of ``tb/stitch_tests.sv`` that runs as a phase of the bench run named
with it and prints ``CASE name PASS``, or fails the run through the bench's
error count. Where the interface leaves the outcome open, a case checks only
what it does promise: no descriptor lost, repeated or invented, and records
equal to the reference model.

- ``tc_order_fill_limit`` (``+test=skew``). IDLE_TIMEOUT 255, lane B at full
  rate, lane A's older descriptor 1000 cycles late: no drop, and the order
  guarantee no longer applies. At 800 cycles the records are in order.
- ``tc_order_skew_boundary`` (``+test=skew``). Reset timeout, lane B 850 and
  then 880 cycles behind lane A. At 850 cycles lane B's older record leaves
  first. At 880 cycles lane A's descriptor is old enough and leaves alone
  before lane B's arrives.
- ``tc_fifo_core_reset_after_handshake`` (FIFO unit test). Lane A at full
  rate, a core reset (or a tap reset), then a second core reset 0 to 20 ns
  after the first reset ends: no descriptor repeated or taken after its
  discard.
- ``tc_ring_core_reset_after_ring_reset`` (``+test=reset_ring``). A waiting
  COMMAND.FLUSH, a ring reset, then a core reset 0 to 60 ns after
  ``ring_rst_n`` rises: never answered and never made twice, and made exactly
  once from 40 ns on, where the interface no longer counts the resets as
  overlapping. In one run of this revision the FLUSH was lost at 0 and 10 ns
  and made from 20 ns on.
- ``tc_cm_orphan_abandoned_req`` (``+test=cm``). REQ 10, REQ 11, REP 20:
  installs (20, X, Y) and (10, Y, X). After the timeout, REQ 11 and REP 20
  install 11 to 20 under a new ID.
- ``tc_cm_orphan_lost_rep`` (``+test=cm``). REQ 10, REQ 11, the REP for 10
  dropped before the stitcher, REP 21: installs (21, X, Y) and (10, Y, X).
- ``tc_cm_orphan_refused_rep`` (``+test=cm``). REQ 11, REQ 10, REP 20 refused
  for a full bucket, REP 21: installs (21, X, Y) and (11, Y, X). The QPNs are
  chosen so that the REQ bucket, the key of 11 and the key of 20 share one
  bucket, which a third connection's key fills to one free way.
- ``tc_cm_orphan_late_req`` (``+test=cm``, from reasoning, not a model trace).
  REQ 10, REP 20, REQ 10 again, REQ 11, REP 21: installs (21, X, Y) and moves
  (10, Y, X) to the new ID.
- ``tc_wb_hit_distance_four`` (``+test=forwarding``). Requests n and n+1 on
  one connection with three misses between, then n+2: all in order. The run
  repeats it with 2 to 8 misses, in both banks.
- ``tc_wb_back_to_back_then_idle`` (``+test=forwarding``). Requests n and n+1
  back to back, 12 idle cycles, then n+2: in order.
- ``tc_walk_half_rate`` (``+test=flush``). A flush, then both lanes at full
  rate half a descriptor apart: STATUS bit 0 clears within 1,500 cycles while
  the lanes still run. The flush run starts lane B's clock 0.05 ns ahead of
  lane A's for this.
- ``tc_second_flush_hold`` (``+test=flush``). Two flushes in a row at full rate
  with 800 ns skew: no drops.
- ``tc_flush_during_walk_read`` (``+test=flush``). Keys in buckets 0 to 2, a
  flush at a different offset in each of four rounds, two of them with both
  lanes at full rate, then a second flush written at once: old keys miss.
- ``tc_install_with_buffered_record`` (``+test=forwarding``). A kept-ID install
  while the connection's record waits in a full buffer: the next request
  reports FIRST. The REQ goes ahead of a stream on 16 other connections of the
  bank, and the connection's last request and its REP follow the stream. A
  REP right behind its REQ leaves the buffer idle long enough to drain.

The FIFO unit test (``tb/async_fifo_tb.sv``) runs
``tc_fifo_core_reset_after_handshake`` at depths 4, 8 and 10. At the nominal
clocks the old acknowledge always falls inside a four-cycle core reset, so the
case is also run with a 2.6 ns tap clock, where the rule as first written reads
a discarded word and then stale entries at every depth and the fixed rule passes.

Each case was seen to fail once with one rule broken in a scratch copy of the
RTL, switched on by a plusarg at the start of the run or of the case:

==========================================  ===================================================
Case                                        Rule broken
==========================================  ===================================================
tc_order_fill_limit                         no head release on a full reorder buffer
tc_order_skew_boundary                      the merge takes IDLE_TIMEOUT - 2
tc_ring_core_reset_after_ring_reset         ``ack`` follows ``req_sync`` in every core reset
tc_cm_orphan_abandoned_req                  a REP takes the youngest pending entry
tc_cm_orphan_lost_rep                       a REP takes the youngest pending entry
tc_cm_orphan_late_req                       a REP takes the youngest pending entry
tc_cm_orphan_refused_rep                    the REP's own pending way counts as free
tc_wb_hit_distance_four                     K2 misses the entry that C4 writes in its cycle
tc_wb_back_to_back_then_idle                a drain removes the entry that C4 overwrites
tc_walk_half_rate                           the walk drops its read when a lookup takes the
                                            port in the next cycle
tc_second_flush_hold                        a flush holds the merge while it waits for the walk
tc_flush_during_walk_read                   a flip neither restarts the walk nor drops its read
tc_install_with_buffered_record             an init leaves the buffered entry of its ID
==========================================  ===================================================

A flip that restarts the walk but keeps its registered read was not caught by
``tc_flush_during_walk_read``. The bucket 0 that such a walk skips is read
again at the start of the next pass, and the second flush cannot flip before
that read is written. We did not find a port sequence that exposes it.

Probes
------

Every check in the models was seen to fail once. ``model/probes.tsv`` lists
51 probes: the rule as first written for each finding and the walk decision,
plus one mutant for each check. A mutant changes one rule behind the
``MUTANT`` constant, and ``ONLY_PART`` or ``ONLY_START`` keeps the probe to
the part or start state it concerns.

============================================  ==============================================
Check                                         Probe that trips it
============================================  ==============================================
record out of timestamp order                 lanes-skew-above-timeout, message-mutant-1
stale FIFO entry read                         fifo-stale-acknowledge
FIFO entry read twice or out of order         message-mutant-3
write over an unread FIFO entry               message-mutant-2, message-mutant-4
deadlock                                      message-mutant-5, message-mutant-7
lane opens (liveness)                         message-mutant-10
register access made twice                    message-mutant-6
register access never handed over             message-mutant-21
response for an access that was not made      message-mutant-8
second response to one request                message-mutant-9
request handed over twice                     message-mutant-11
handed request is made (liveness)             ring-core-reset-after-ring-reset
two pending entries with one age              message-mutant-12
one pending entry per requester               message-mutant-13
key installed once                            message-mutant-14
one key per endpoint                          message-mutant-15
table changed between merge and lookup        message-mutant-16
record differs from the sequential result     message-mutant-17
record used before its install wrote it       message-mutant-18
clean connection stays installed              message-mutant-19
table drains (liveness)                       message-mutant-20
REP paired with another requester             table-orphan-abandoned-req
record updated from an old copy               pipeline-mutant-1 to 4, pipeline-drain-after-c1-hit
newest copy has one home                      pipeline-drain-under-c4-write
write buffer overflow                         pipeline-mutant-5
record queue overflow                         pipeline-mutant-6
key table written while a lookup waits        pipeline-mutant-7, 8 and 19
one buffer entry per connection               pipeline-mutant-10
records reach the queue out of merge order    pipeline-mutant-11
walk cleared a live entry                     pipeline-mutant-12
lookup differs from the sequential table      pipeline-mutant-13, pipeline-walk-decides-at-read
two accesses to the key ways in one cycle     pipeline-mutant-14
own result taken for another connection       pipeline-mutant-15
C4 result forwarded to another connection     pipeline-mutant-18
pipeline drains (liveness)                    pipeline-mutant-16
flush completes (liveness)                    pipeline-mutant-17, pipeline-late-hold-without-waiting-walk
walk completes a pass (liveness)              pipeline-walk-starves
============================================  ==============================================
