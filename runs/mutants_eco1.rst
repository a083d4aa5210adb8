Patched bench: counter carry and mutant draws
=============================================

``GAPS`` and ``BEHIND`` count in two 16-bit halves, and the upper half steps on
a registered flag that the lower half is all ones. At release 1.1 the sign-off
bench took no counter past 65,535, so that carry was left to the equivalence
proofs. It is now simulated in the patched sign-off bench.

Counter carry
-------------

The patched bench has a thirteenth test, ``+test=carry``. The sign-off bench
takes twelve runs at most, so since commit 6b86517 the patched design file's
backpressure run is ``+test=backpressure +carry``, which goes on into the
carry from that test's counts, with two new connections and no reset. The
ECO configuration's bench, mutant, coverage and gate checks therefore all run
the carry. ``+test=carry`` alone starts from a reset. The test installs two
connections, one per lane, and sends requests that are by turns a GAP and a
BEHIND against the model's expected PSN. Every counter is read with the lanes quiet at each
of these points, and ``GAPS`` and ``BEHIND`` are also read while the records
stream in the first and the last step:

=====================  ===========  ===========
Step                   GAPS         BEHIND
=====================  ===========  ===========
Below the carry        65,000       64,000
Lower halves at FFFF   65,535       65,535
Carry of GAPS          65,536       65,535
Carry of BEHIND        65,536       65,536
Past the carry         68,000       67,000
=====================  ===========  ===========

The two counters carry in separate steps, so a carry taken from the other
counter's flag would show. ``RECORDS`` and both lanes' descriptor counters pass
65,535 in the same run and are read at every step.

``make eco-bench-carry`` builds the patched copy in Verilator with the options
of the sign-off bench and runs it. ``make eco-bench-carry-bad`` applies
``tests/cases/counters_no_carry.patch`` to a copy, which keeps the upper halves
of ``GAPS`` and ``BEHIND`` from taking the carry, and passes only when the run
fails at the first read after the carry of ``GAPS``. Both ran on the commit
that added them, on 4 threads:

================================  ========  =========  ==========  =================
Target                            Build     Run        Whole       Result
================================  ========  =========  ==========  =================
``make eco-bench-carry``          29 s      13 s       42 s        BENCH PASS
``make eco-bench-carry-bad``      28 s      13 s       41 s        BENCH FAIL, as
                                                                   required
================================  ========  =========  ==========  =================

The good run checked 135,004 records, 234 us of simulated time. The bad copy
failed where it should (the lines are from the first run, before the carry
joined the backpressure run)::

    ERROR 220888.400 ns cycle 234693 test carry: register 1e after the carry of GAPS reads 0, expected 65536 to 65536
    ERROR 224328.400 ns cycle 238348 test carry: register 1f after the carry of BEHIND reads 0, expected 65536 to 65536

Mutant draws, first round
-------------------------

The sign-off command's own draw on the patched copy catches 30 of 30, but
other seeds had left survivors in release 1.0 logic. We ran four draws on the
patched copy before and after the new tests, each in a fresh ``--out``::

    signoff run signoff/flow_stitcher_eco1.toml --only mutants --seed N -j 4 --out build/signoff/mut_seedN_before

The draw depends on the RTL alone, which did not change, so each seed drew the
same mutants both times. "Before" is commit d85dc87 and "after" is commit
9a9a500. The bars are 85% of 30 mutants over all modules and 70% of 20 in
control logic.

======  ============  ============  ============  ============  ======================================
Seed    All, before   All, after    Control,      Control,      Survivors after (all; control)
                                    before        after
======  ============  ============  ============  ============  ======================================
2       26 of 30      28 of 30      18 of 20      18 of 20      2, 20; 90, 101
3       24 of 30      24 of 30      17 of 20      17 of 20      16, 17, 18, 20, 21, 23; 90, 93, 97
4       24 of 30      25 of 30      17 of 20      17 of 20      0, 3, 5, 19, 24; 91, 95, 107
5       27 of 30      27 of 30      19 of 20      19 of 20      12, 18, 28; 96
======  ============  ============  ============  ============  ======================================

Seeds 3 and 4 stay under the bar for all mutants (80% and 83.3%), and every
draw passes the control bar. Seed 4 also counts two mutants that the sign-off
command proved equivalent and sets one aside, and seed 3 proves two control
mutants equivalent. The draws took 230 to 390 s each on 4 threads.

With the new tests, the default draws of both configurations pass: the patched
copy catches 30 of 30 and 20 of 20, and release 1.0 catches 29 of 30 and 20 of
20, its survivor being mutant 26 of ``ts_merge``, which ``make mutant-proof``
proves equivalent. ``make bench`` and ``make eco-bench`` pass, with 18 of 18
items each.

New tests, first round
----------------------

Three cases were added to release 1.0's testbench. The patch was regenerated
on the changed files, and its RTL hunks are byte for byte as before.

- ``test=basic`` sends lone descriptors on each lane about 8 steps before the
  eighths count wraps, at an idle timeout of 16. Their timeout then ends while
  the young window wraps past 0. This is aimed at seed 4's mutant 5
  (``ts_merge.sv:93``, ``arrival > low`` stuck at 1 in ``a_young``), and did
  not catch it.
- ``test=reset_core`` hands an install over while the core is in reset and
  requires its answer no earlier than 256 core cycles after the release,
  because the install waits for the table's clearing pass and is answered only
  once it is made. The install registers are cleared by the same reset, so the
  all-zero key pair's result is not judged, and the next core reset clears its
  count. It catches seed 4's mutant 18 (``control_regs.sv:83``,
  ``!install_request`` stuck at 1) and seed 2's mutant 25
  (``key_table.sv:462``, ``!reset_walk`` stuck at 1 in ``ring_start``).
- ``test=reset_ring`` holds a second FLUSH across a ring reset and lets the
  next request (a STATUS read) reach the node before a core reset. After the
  reset the core must take the held FLUSH again, so the read shows bit 0 set.
  It catches seed 2's mutant 26 (``ring_node.sv:207``, ``hand_over`` stuck
  at 1 for ``req_wdata``), which let the new request's fields replace the held
  ones.

Second round
------------

The second round added the carry to the patched sign-off bench (commit
6b86517) and these cases, all in release 1.0's bench, so that both
configurations run them. The patch was regenerated each time on the changed
files, with its RTL hunks byte for byte as before.

- ``tc_wb_full`` (``+test=forwarding``) lets bursts of 24 connections of bank 1
  leave the merge back to back from a backlog on each lane, each connection
  twice in a row and then again in reverse order, with four connections of
  bank 0 in the middle. Bank 0 then has nothing to drain while bank 1 is read
  in every cycle, so the buffer fills to the admission limit. Then endpoint
  0's requests on all 24 connections are queued on both lanes, followed by
  endpoint 1's ACKs of the PSN before each request, which must leave the
  tracking open, and by the ACKs of the requests. The tracked PSNs thus wait
  in the full buffer and in the bank.
- ``tc_rep_takes_oldest`` (``+test=cm``) sends REQ(a) and REQ(b) of one address
  pair, REP(a), which frees way 0, and REQ(c), which takes it. REP(b) must
  then take b, the oldest entry, from the higher way.
- ``tc_rep_after_expiry`` (``+test=cm``) sends a REP after its REQ has expired,
  at ticks of 16 cycles and a timeout of 2, before the walk comes round. It
  must be unmatched. Each CM message has a packet of no connection right
  behind it on the other lane, so that the model's time error can be 60
  cycles.
- ``tc_rep_after_tick_wrap`` (``+test=cm``) puts four unanswered REQs of one
  address pair into the four ways of their bucket, lets them expire (200
  ticks of 4 cycles), waits for an idle walk pass and sends a REP 512 ticks
  after the REQs, when the tick difference alone would find the entries live
  again. It must be unmatched. The model gained ``walk_passed``, which clears
  pending entries that had surely expired once the bench knows that the walk
  has passed.

We probed the buffer's fill in a copy of the bench that reads
``wb_count`` from inside the design (not committed, since the sign-off bench
must not reach inside). In ``+test=forwarding`` it reached 13 records, in
entries 0 to 13. That is the most it can hold: the merge admits only while
``in_flight + wb_count + 1 <= 16``, and after the last admission C1 is empty
in at least three cycles before the last write, in each of which the buffer
drains a record. Entries 14 and 15 are never written, which leaves seed 3's
mutant 18 and seed 4's mutant 107 without a test. This is our reading of
``ts_merge`` and ``conn_update``, backed by the probe, and has no proof.

Each case was first tried on a copy of the patched RTL with its target
mutation made by hand, from our reading of the draw's description, and each
of those copies failed the bench. Not every hand-made mutant matched the
draw's: seed 2's mutant 2 and seed 4's mutant 3 survive the draws. The draws
of the second round ran each in a fresh ``--out``::

    signoff run signoff/flow_stitcher_eco1.toml --only mutants --seed N -j 4 --out build/signoff/mut_seedN_after2

"Before" is commit 9a9a500 (the first round's "after") and "after" is commit
a769642, the last change to the bench. The later commits of this round changed
no bench file.

======  ============  ============  ============  ============  ======================================
Seed    All, before   All, after    Control,      Control,      Survivors after (all; control)
                                    before        after
======  ============  ============  ============  ============  ======================================
2       28 of 30      28 of 30      18 of 20      19 of 20      2, 20; 101
3       24 of 30      26 of 30      17 of 20      17 of 20      16, 17, 18, 20; 90, 93, 97
4       25 of 30      27 of 30      17 of 20      17 of 20      0, 3, 5; 91, 95, 107
5       27 of 30      27 of 30      19 of 20      19 of 20      12, 18, 28; 96
======  ============  ============  ============  ============  ======================================

Every draw now passes both bars. The second round caught seed 3's mutants 21
and 23, seed 4's mutants 19 and 24 and seed 2's control mutant 90. Seed 4's
control mutant 95 is proved equivalent in ``runs/mutant_proof.rst`` but
still counts as survived here. The draws took 226 to 343 s each on 4 threads.

The default draws of both configurations pass on commit a769642: the
patched copy catches 30 of 30 and 20 of 20, and release 1.0 also catches 30 of
30 and 20 of 20. In this run the sign-off command itself proved release 1.0's
mutant 26 of ``ts_merge`` equivalent, which it had left as a survivor before
(``make mutant-proof`` still proves it).

On the last commit, ``make bench`` and ``make eco-bench`` pass with 18 of 18
items each, and ``make eco-bench-carry`` passes (built in 28 s, simulated in
14 s). The simulation time of all sign-off runs together, as the sign-off
command reports it on 4 threads, against its limit of 40 s:

==========================  ===============  =============================
Bench                       Commit 9a9a500   Last commit (carry included)
==========================  ===============  =============================
Patched (``eco-bench``)     16.4 s           25.8 s
Release 1.0 (``bench``)     not recorded     13.8 s
==========================  ===============  =============================

The figure moves by a few seconds with the machine's load: the first run
with the carry, on commit 6b86517, reported 30.9 s. The gate-level runs of
the ECO's sign-off, which repeat the longer backpressure run eight times,
have not been run since the carry joined it.

Survivors
---------

Every survivor of the four draws before the first round's tests, with its
state after the second round: caught in round 1 or 2, proved, or surviving.
Lines are those of the patched copy. A reason marked "argument" is our
reading of the RTL and has no proof behind it. A proved mutant still counts
as survived in the sign-off command's draw.

.. list-table::
   :header-rows: 1
   :widths: 6 6 20 28 8 32

   * - Seed
     - No.
     - Unit and line
     - Mutation
     - State
     - Reason
   * - 2
     - 2
     - ``key_table.sv:387``
     - age comparison stuck at 0 in ``oldest``
     - survives
     - A REP must meet two live pending REQs of one key with different ages in the ways that the
       mutated pair of the unrolled loop compares. ``tc_rep_takes_oldest`` orders ways 0 and
       1 only, and which pair was mutated was not traced.
   * - 2
     - 20
     - ``ts_merge.sv:85``
     - ``now_stepped`` stuck at 0
     - survives
     - Ages a head one cycle late in a step cycle. The idle-timeout check allows -16 to +2 cycles
       for the lanes' phases, so it needs a model of the exact arrival cycle.
   * - 2
     - 25
     - ``key_table.sv:462``
     - ``!reset_walk`` stuck at 1 in ``ring_start``
     - caught (1)
     - install across a core reset
   * - 2
     - 26
     - ``ring_node.sv:207``
     - ``hand_over`` stuck at 1 for ``req_wdata``
     - caught (1)
     - FLUSH held across both resets
   * - 2
     - 90 (control)
     - ``key_table.sv:321``
     - ``k1_valid`` stuck at 0 for ``k2_way_age``
     - caught (2)
     - The ages are never loaded, so a REP takes the lowest way. ``tc_rep_takes_oldest``.
   * - 2
     - 101 (control)
     - ``key_table.sv:99``
     - ``tick`` not reset
     - survives
     - Every use of ``tick`` is a difference with a stored tick, and the table is cleared after
       each core reset. Argument. A paired proof would compare the reset itself, and a proof
       after a reset would leave the stored ticks of the way SRAMs free.
   * - 3
     - 16
     - ``sram_256x64.sv:11``
     - ``we`` of lane A's high reorder SRAM stuck at 1
     - survives
     - A read then also writes the lane's FIFO word into the entry being read. The macro reads
       before it writes, and that entry is free from then on, so it is written again before
       any read. Argument; a proof would compare the macro's pins, which differ.
   * - 3
     - 17
     - ``key_table.sv:769``
     - bit 6 of the clearing word of way 2 inverted
     - survives
     - Bit 6 is bit 1 of the ID field of an entry that the reset walk clears to free, and no
       lookup, install or walk reads the ID of a free entry. Argument; a proof would compare
       the macro's pins.
   * - 3
     - 18
     - ``conn_update.sv:389``
     - ``wb_older`` of entries 7 and 14 inverted
     - survives
     - Entry 14 is never written: the buffer holds 13 records at most (Second round). Argument.
   * - 3
     - 20
     - ``conn_update.sv:470``
     - bit 0 of ``init_id`` inverted in ``init_match``
     - survives
     - Needs an install's fresh record while the connection's record, or its bank neighbour's, is
       still buffered. The install's search and writes take about ten cycles with C1 empty,
       in which the buffer drains one record a cycle, so it is nearly empty by the init. Not
       killed.
   * - 3
     - 21
     - ``conn_update.sv:491``
     - bit 126 of write-buffer entry 9 inverted
     - caught (2)
     - ``tc_wb_full``
   * - 3
     - 23
     - ``key_table.sv:685``
     - ``state == STATE_PENDING`` stuck at 0 in ``way_live_pending``
     - caught (2)
     - ``tc_rep_after_tick_wrap``
   * - 3
     - 90 (control)
     - ``key_table.sv:721``
     - install bucket equal to walk bucket stuck at 1
     - survives
     - Makes the walk read a bucket again after any install, which only slows it. Argument.
   * - 3
     - 93 (control)
     - ``ring_node.sv:215``
     - ``start`` inverted for ``answer_data``
     - survives
     - ``rdata`` changes only at an execute, which needs a request that the node cannot hand over
       during a response. Argument. Not equivalent at the module's pins, where the core's
       side is free (``runs/mutant_proof.rst``).
   * - 3
     - 97 (control)
     - ``ring_node.sv:201``
     - ``start_busy`` stuck at 1 in ``req``
     - survives
     - ``req`` falls one ring cycle later, and the next request cannot reach the node before the
       acknowledge falls in either case. Argument. Not equivalent at the module's pins
       (``runs/mutant_proof.rst``).
   * - 4
     - 0
     - ``control_regs.sv:207``
     - ``low_full`` held in reset
     - survives
     - This is the carry flag of ``CM_RETRY`` (0x19), release 1.0 logic, not of ``GAPS`` or
       ``BEHIND`` as first written: in the draw's netlist the flag feeds the counter read at
       0x19. The carry in the sign-off bench does not reach it, and a test would need 65,536
       REQ retransmissions. Not killed.
   * - 4
     - 3
     - ``conn_update.sv:369``
     - allocation of a free buffer entry
     - survives
     - Not caught by ``tc_wb_full``. Which entry the mutated bit of the loop's multiplexer belongs
       to was not traced; if it is 14 or 15, no test can reach it.
   * - 4
     - 5
     - ``ts_merge.sv:93``
     - ``arrival > low`` stuck at 1 in ``a_young``
     - survives
     - The probes at the wrap of the eighths count did not catch it. If the changed comparison is
       only the window of the step cycle, the head ages one cycle late, as for seed 2's
       mutant 20. Not confirmed.
   * - 4
     - 18
     - ``control_regs.sv:83``
     - ``!install_request`` stuck at 1 in ``can_execute``
     - caught (1)
     - install across a core reset
   * - 4
     - 19
     - ``key_table.sv:332``
     - ``way_pending[0]`` stuck at 1 in ``k2_pending``
     - caught (2)
     - Way 0 then counts as pending whenever its key matches, expired or not.
       ``tc_rep_after_expiry``.
   * - 4
     - 24
     - ``conn_update.sv:491``
     - bit 32 of write-buffer entry 5 stuck at 0
     - caught (2)
     - Bit 4 of endpoint 0's tracked PSN. Clearing it only moves the PSN back, so an ACK of the
       request still ends the tracking; the ACKs of the PSN before the request in
       ``tc_wb_full`` show it.
   * - 4
     - 91 (control)
     - ``async_fifo.sv:114``
     - lane A's ``tap_in_reset`` stuck at 0
     - survives
     - A tap reset alone then starts no clearing round, so the FIFO keeps its pointers and the
       descriptors in it across the reset. The bench's reset windows accept a descriptor in
       the FIFO at a tap reset whether it is lost or kept. Not killed.
   * - 4
     - 95 (control)
     - ``ts_merge.sv:166``
     - ``admit`` stuck at 1 for ``m_lane``
     - proved
     - Equal to the RTL behind a view that shows ``m_lane`` only with ``m_valid`` (``make mutant-
       proof-lane``). That the key table reads it only so is our reading.
   * - 4
     - 107 (control)
     - ``conn_update.sv:493``
     - ``buffer_write[15]`` stuck at 0 for ``wb_id``
     - survives
     - Entry 15 is never written (Second round). Argument.
   * - 5
     - 12
     - ``clock_gate.sv:9``
     - clock of a lane B FIFO entry's gate inverted
     - survives
     - The entry is written half a cycle later, long before its pointer crosses to the core.
       Argument.
   * - 5
     - 18
     - ``key_table.sv:288``
     - a state bit of way 1 stuck at 0 in ``way_installed``
     - survives
     - Bit 0 of the state. Only state 11 (unused) would then read as installed, and no write makes
       it: the reset walk clears every entry before the merge is let go, and REQ, install
       and walk writes use 00, 01 and 10. Argument.
   * - 5
     - 28
     - ``key_table.sv:717``
     - ``walk_clean`` stuck at 0
     - survives
     - The walk then writes every bucket, three cycles each, so an idle pass takes 768 cycles
       instead of 512. The flush test's bound of 1,500 cycles, set for traffic at full rate,
       allows that. Not killed.
   * - 5
     - 96 (control)
     - ``control_regs.sv:106``
     - ``captured`` not cleared when the request falls
     - survives
     - Matters only when the core captures a request after its own reset and the ring node then
       withdraws it, because the node saw the core reset late. The next request then runs
       with the withdrawn payload. The bench's reset tests do not make that order. Not
       killed.
