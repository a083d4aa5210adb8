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

Third round
-----------

The third round took up every survivor of the second round, unit by unit,
each with a test written from the specification, a proof in an open formal
tool, or both. The notes *Mutant draws, third round: key table survivors*,
*Patched bench: third round of mutant tests* and *Mutant draws, third round:
write buffer, counter carry and ring withdrawal* give each mutation as the
draw's report states it, the traced net, the hand-made copy and its failure.
The new cases are in release 1.0's testbench, so both configurations run
them, and the ECO patch's testbench hunks were regenerated with its RTL hunks
byte for byte as before.

Of the 19 survivors that were not proved before, seven are now caught by
the sign-off bench, one by a run of its own outside it (``make
eco-bench-retry-carry``, which the draw cannot see), and two are proved
equivalent by k-induction in sby (``make mutant-proof-writes`` and ``make
mutant-proof-reorder``, each with bad cases in ``make mutant-proof-bad``).
Nine survive:

- Seed 3's mutants 18 and 20 and seed 4's control mutant 107 need a valid
  write-buffer entry 14 or 15. ``make mutant-proof-write-buffer`` splits the
  bound of 13 records into three parts. The part that proves the buffer's
  bookkeeping (count, distinct IDs, age order) timed out after 30 minutes,
  so the target fails and the bound stays unproved. It is not a CI step.
  Run WB2 later split that part into one task for each property, and the
  target now passes in about six minutes, which proves all three (*Mutant
  draws, third round: write buffer, counter carry and ring withdrawal*,
  section The write-buffer bound).
- Seed 2's control mutant 101 and seed 3's mutant 17 rest on arguments. A
  paired proof of the key table against each mutated copy gave no answer.
- Seed 3's control mutant 90 is not equivalent, since it lengthens one walk
  pass by two cycles, and no test at the pins resolves that.
- Seed 3's control mutants 93 and 97 in the ring node rest on arguments. A
  proof would need the core's side of the handshake and both clocks, and was
  not built.
- Seed 5's mutant 12 writes a lane FIFO entry half a cycle early with the
  same word, which zero-delay simulation cannot tell. A two-clock proof
  decided nothing.

The draws were run again on the merged tests (commit e5f33e1), each on two
threads in a fresh ``--out``, beside DRC draws. "Before" is the second
round's "after" (commit a769642, whose bench ca6c455 keeps).

======  ============  ============  ============  ============  ======================================
Seed    All, before   All, after    Control,      Control,      Survivors after (all; control)
                                    before        after
======  ============  ============  ============  ============  ======================================
2       28 of 30      30 of 30      19 of 20      19 of 20      none; 101
3       26 of 30      26 of 30      17 of 20      17 of 20      16, 17, 18, 20; 90, 93, 97
4       27 of 30      29 of 30      17 of 20      18 of 20      0; 95, 107
5       27 of 30      28 of 30      19 of 20      20 of 20      12, 18; none
======  ============  ============  ============  ============  ======================================

Seed 3's draw stays at 86.7%, just over the bar, since its survivors are
those that need write-buffer entries 14 and 15, the ring node and the key
table's clearing word, and its mutant 16 is proved but still counts. Of the
survivors in the table, seed 3's 16, seed 4's 0 and 95 and seed 5's 18 are
caught outside the draw or proved.

Fourth round
------------

A fourth attempt took up the survivors whose arguments rest on two clocks.
The notes *Mutant draws, fourth round: lane B's FIFO entry 2 clock gate* and
*Mutant proof, fourth round: ring node handshake* give the models, the assumptions
and the bad cases. Both proofs run ``abc pdr`` with ``multiclock on`` under the
reset and clock rules of the *Flow stitcher interface* (section Clocks and
resets). Neither target is a CI step, since each takes minutes.

- Seed 5's mutant 12 is proved equivalent from the power-on reset with every
  flop starting at any value (``make mutant-proof-gate``, 409 to 589 s against
  its time-out of 600 s). Its two bad cases, entry 2 loaded at slot 3's write
  and a gate that never closes, are refuted with traces from the reset
  (``make mutant-proof-gate-bad``). The FIFO in the model is two bits wide,
  which rests on the argument that no data bit steers its control.
- Seed 3's control mutants 93 and 97 are proved equivalent with the core's
  side of the handshake (``control_regs`` and both reset synchronizers) and
  both clocks free, but only from an all-zero power-up of every flop, which is
  no rule of the interface (``make mutant-proof-ring``, about 4.5 minutes; bad
  cases refuted by ``make mutant-proof-ring-bad``). With every flop free at
  power-up nothing was decided in about three minutes, so both stay survivors.

Survivors
---------

Every survivor of the four draws before the first round's tests, with its
state after the fourth round and run WB2: caught in round 1, 2 or 3, proved,
or surviving.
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
     - caught (3)
     - ``tc_rep_each_way_pair`` (``+test=cm``) makes each of the twelve pairs of different ways the oldest and the next oldest at some REP. Hand copies, one per pair, all fail.
   * - 2
     - 20
     - ``ts_merge.sv:85``
     - ``now_stepped`` stuck at 0
     - caught (3)
     - ``check_idle_timeout`` requires a lone descriptor's record at 1 modulo 8 cycles from the core's release (``+test=workload``).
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
       after a reset would leave the stored ticks of the way SRAMs free. A paired proof of the table against the mutated copy in sby gave no answer in 15 minutes (third round).
   * - 3
     - 16
     - ``sram_256x64.sv:11``
     - ``we`` of lane A's high reorder SRAM stuck at 1
     - proved (3)
     - ``make mutant-proof-reorder``, a k-induction in sby over one free address of the reorder buffer. It assumes that the macro model reads before it writes.
   * - 3
     - 17
     - ``key_table.sv:769``
     - bit 6 of the clearing word of way 2 inverted
     - survives
     - Bit 6 is bit 1 of the ID field of an entry that the reset walk clears to free, and no
       lookup, install or walk reads the ID of a free entry. Argument; a proof would compare
       the macro's pins. A paired proof in sby gave no answer (third round).
   * - 3
     - 18
     - ``conn_update.sv:389``
     - ``wb_older`` of entries 7 and 14 inverted
     - proved (WB2)
     - The inverted bit is read only with entry 14 valid, and entry 14 is never written, since the buffer holds 13 records at most. ``make mutant-proof-write-buffer`` proves the bound (run WB2).
   * - 3
     - 20
     - ``conn_update.sv:470``
     - bit 0 of ``init_id`` inverted in ``init_match``
     - survives
     - Needs an install's fresh record while the connection's record, or its bank neighbour's, is
       still buffered. The install's search and writes take about ten cycles with C1 empty,
       in which the buffer drains one record a cycle, so it is nearly empty by the init. Not
       killed. Traced in the third round to ``init_match[15]`` alone, which needs a valid entry 15. ``make mutant-proof-write-buffer`` proves that entry 15 is never valid (run WB2).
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
     - Makes the walk read a bucket again after any install, which only slows it. Argument. Not equivalent: a walk pass takes two cycles longer when an install follows a walk read of a bucket that needs clearing. Register reads resolve about 180 cycles, so no test at the pins was found.
   * - 3
     - 93 (control)
     - ``ring_node.sv:215``
     - ``start`` inverted for ``answer_data``
     - survives
     - ``rdata`` changes only at an execute, which needs a request that the node cannot hand over
       during a response. Argument. Not equivalent at the module's pins, where the core's
       side is free (``runs/mutant_proof.rst``). Proved in the fourth round only from an all-zero power-up (``make mutant-proof-ring``).
   * - 3
     - 97 (control)
     - ``ring_node.sv:201``
     - ``start_busy`` stuck at 1 in ``req``
     - survives
     - ``req`` falls one ring cycle later, and the next request cannot reach the node before the
       acknowledge falls in either case. Argument. Not equivalent at the module's pins
       (``runs/mutant_proof.rst``). Proved in the fourth round only from an all-zero power-up (``make mutant-proof-ring``).
   * - 4
     - 0
     - ``control_regs.sv:207``
     - ``low_full`` held in reset
     - caught outside the bench (3)
     - ``make eco-bench-retry-carry`` takes ``CM_RETRY`` past 65,535 with about 66,000 REQ retransmissions. It runs outside the sign-off bench, whose draw still counts the mutant as survived.
   * - 4
     - 3
     - ``conn_update.sv:369``
     - allocation of a free buffer entry
     - caught (3)
     - Traced to entry 13's allocation. The forwarding run now sends requests alone first, so a lost update shows as a GAP.
   * - 4
     - 5
     - ``ts_merge.sv:93``
     - ``arrival > low`` stuck at 1 in ``a_young``
     - caught (3)
     - ``check_lone_burst`` (``+test=basic``) sends four descriptors back to back at the wrap of the age count.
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
     - caught (3)
     - ``tc_tap_reset_full_buffer`` (``+test=reset_tap``). A lane reset clears the FIFO, so no record of the five waiting descriptors may come out.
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
     - proved (WB2)
     - Entry 15 is never written, which ``make mutant-proof-write-buffer`` proves (run WB2).
   * - 5
     - 12
     - ``clock_gate.sv:9``
     - clock of a lane B FIFO entry's gate inverted
     - proved (4)
     - ``make mutant-proof-gate``, from the power-on reset with every flop free, both clocks free within the interface's ratio. The FIFO in the model is two bits wide.
   * - 5
     - 18
     - ``key_table.sv:288``
     - a state bit of way 1 stuck at 0 in ``way_installed``
     - proved (3)
     - ``make mutant-proof-writes``: no write makes state 11, and no lookup compares a word in state 11 after a reset. It assumes the key table's own assertion that no lookup reads while a REQ writes, which the bench checks in every run.
   * - 5
     - 28
     - ``key_table.sv:717``
     - ``walk_clean`` stuck at 0
     - caught (3)
     - ``tc_walk_idle_pass`` (``+test=flush``) requires STATUS bit 0 clear within 720 cycles of a flush with the lanes quiet.
   * - 5
     - 96 (control)
     - ``control_regs.sv:106``
     - ``captured`` not cleared when the request falls
     - caught (3)
     - ``tc_command_withdrawn_after_capture`` (``+test=reset_ring``).
