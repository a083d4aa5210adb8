Mutant draws, third round: write buffer, counter carry and ring withdrawal
==========================================================================

Six survivors of the extra draws on the patched copy were left from the second round (seeds 3 to 5,
*Patched bench: counter carry and mutant draws*, section Survivors). Three lie in the write buffer of ``conn_update``,
one in its entry allocation, one in the carry flag of ``CM_RETRY`` and one in the core side of the
ring handshake. We reran each seed's draw before changing anything, read the mutated net of each
survivor in the draw's netlist (the ``signoff_select`` bit that the mutant's number switches), and
then added two cases to the sign-off bench, a run outside it and a proof.

Survivors
---------

The mutation is the draw's description, and "entry" is the write-buffer entry that the mutated net
belongs to, traced through the netlist.

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 26 22

   * - Seed, No.
     - Unit and line
     - Mutation as traced
     - Added
     - Outcome
   * - 3, 18
     - ``conn_update.sv:389``
     - ``wb_older[126]`` inverted in ``!older[i][j]`` of ``oldest_bank1``. Index 126 is
       ``older[7][14]``, so only a valid entry 14 can change the result.
     - proof of the write-buffer bound (``make mutant-proof-write-buffer``)
     - survives, proof undecided
   * - 3, 20
     - ``conn_update.sv:470``
     - bit 0 of ``init_id`` inverted in the ``$eq`` of one entry of ``init_match``. The compared
       register is ``wb_id[15]``, so the mutant changes ``init_match[15]`` alone, which needs a valid
       entry 15. The second round read it as every entry's compare.
     - the same proof
     - survives, proof undecided
   * - 4, 0
     - ``control_regs.sv:207``
     - ``rst_n`` stuck at 0 in the ``if (!rst_n)`` of ``low_full``, for the counter read at 0x19
       (``CM_RETRY``), so its upper half never steps
     - ``+test=retry_carry``, ``make eco-bench-retry-carry`` and its bad case
     - killed outside the sign-off bench, still counted as survived by the draw
   * - 4, 3
     - ``conn_update.sv:369``
     - bit 0 of the ``$mux`` inverted in the lowest-free-entry loop. The net is bit 13 of the loop's
       vector from entry 12 up, so with entries 0 to 12 valid and entry 13 free an allocation takes
       no entry, and the record is lost.
     - requests alone before the same-bank stream of ``+test=forwarding``
     - killed in the sign-off bench
   * - 4, 107 (control)
     - ``conn_update.sv:493``
     - ``buffer_write[15]`` stuck at 0 as the write enable of ``wb_id[15]``
     - the same proof as mutants 18 and 20
     - survives, proof undecided
   * - 5, 96 (control)
     - ``control_regs.sv:106``
     - ``req_sync`` stuck at 1 in ``!req_sync``, so ``captured`` is not cleared when the request
       falls
     - ``tc_command_withdrawn_after_capture`` (``+test=reset_ring``)
     - killed in the sign-off bench

The tests of mutants 3 and 96 were first run on copies of the patched RTL with the mutation made by
hand and the RTL's assertions commented out, since the draw's netlist has none. The carry run's bad
case is a hand-made copy of mutant 0. On the hand-made copy of mutant 3
the assertion ``$countones(wb_valid) == wb_count`` fails at once, which the draw cannot see.

Allocation of entry 13 (seed 4, mutant 3)
-----------------------------------------

A probe of the true RTL (a ``$display`` in a build copy, not committed) showed that entry 13 is
allocated with entries 0 to 12 valid 318 times in ``+test=forwarding``, the first time in the
same-bank stream of 32 connections, with a drain of entry 0 in the same cycle. On the mutant the
first such record is lost and ``wb_count`` stays one above the valid entries until the next core
reset, which holds the buffer to 12 records, so the event never comes again. In the old bench that
first record was an ACK that changed nothing, so the loss did not show.

The forwarding run now sends the same stream with requests alone first (48 per lane on the same 32
connections). Each request moves its connection's expected PSN, so a lost result shows as a GAP at
the connection's next request. On the hand-made copy::

    ERROR 13907.346 ns cycle 14776: record mismatch for lane B descriptor ts=f645aa3b2617 src=a7d937cd dst=a73931bb qp=b987f0 psn=07414b op=04

The true RTL passes, with the first allocation of entry 13 in the new stream.

Withdrawn command (seed 5, mutant 96)
-------------------------------------

The core keeps a captured access only while ``req_sync`` is up. The ring node withdraws a request
when it sees both resets, and its view of the core reset lags by two ring cycles, so a command can
be captured again after a short core reset and then withdrawn. The bench's reset cases start the
core reset at or after the end of the ring reset, and the mutant survived them.

``tc_command_withdrawn_after_capture`` holds a second FLUSH behind the walk pass of the first. It
starts a one-cycle core reset 2 ns before a ring edge and a ring reset 1 ns after it. That edge
samples the core reset, and the core's own reset ends before it sees the ring reset, so its
acknowledge stays 0 and it takes the FLUSH again. Two ring cycles later the node withdraws it. A
probe of the true RTL showed ``captured`` high with ``req_sync`` low in exactly one cycle of the run.
The next request is a read of ``ID``, which must be answered with its own data. On the hand-made
copy it was answered with the withdrawn FLUSH's data, once the FLUSH that the copy raised again had
started::

    ERROR 17588.400 ns cycle 18688 test reset_ring: register 00 first request after a FLUSH withdrawn across a core reset reads 00000001, expected 46530002 under mask ffffffff

Carry of CM_RETRY (seed 4, mutant 0)
------------------------------------

A REQ blocks the merge until its ``cm_done``, so REQs are admitted at most once in seven core cycles,
and 65,536 retransmissions take at least 460,000 cycles. That is too long for the sign-off bench, whose
patched runs already take 32.6 s of the 40 s. The run ``+test=retry_carry`` is in release 1.0's
bench, so both configurations have it, and ``make eco-bench-retry-carry`` runs it on the patched copy
through ``scripts/eco_carry.sh``, which now takes the run's name. It sends about 66,000
retransmissions of one pending REQ on lane A at an idle timeout of 0, one every five lane beats (8.5
core cycles), and reads every counter at 65,000, 65,535, 65,536 and 66,000 retransmissions.

``make eco-bench-retry-carry-bad`` applies ``tests/cases/retry_no_carry.patch``, which keeps the
carry flag of counter 9 at 0 as the mutant does, and passes only when the run fails at the first read
after the carry. Both ran on commit d46fe9a with ``CARRY_JOBS=2``:

=====================================  ========  =========  ==========  ======================
Target                                 Build     Run        Whole       Result
=====================================  ========  =========  ==========  ======================
``make eco-bench-retry-carry``         76 s      35 s       111 s       BENCH PASS, 541 us
``make eco-bench-retry-carry-bad``     90 s      34 s       125 s       BENCH FAIL, as
                                                                        required
=====================================  ========  =========  ==========  ======================

The bad copy failed where it should::

    ERROR 533098.400 ns cycle 566415 test retry_carry: register 19 after the carry of CM_RETRY reads 0, expected 65536 to 65536
    ERROR 539838.400 ns cycle 573576 test retry_carry: register 19 past the carry of CM_RETRY reads 464, expected 66000 to 66000

The draw still counts mutant 0 as survived, because the run is not one of the twelve.

The write-buffer bound
----------------------

Mutants 18 and 20 of seed 3 and control mutant 107 of seed 4 change logic that only a valid entry
14 or 15 reaches: ``oldest_bank1`` with entry 14 as a candidate, ``init_match[15]``, and the
``wb_id[15]`` write. A lowest-free allocation writes entry 14 only with entries 0 to 13 valid, so
all three are dead if the buffer never holds more than 13 records. The second round saw at most 13
in a probe and argued the bound from the merge's guard ``in_flight + wb_count + 1 <= 16``: after the
last admission before the buffer fills, C1 is empty in at least three cycles before that
descriptor's own write, and each of them drains a record. We set out to prove it, in three parts under
``scripts/formal/``, with SymbiYosys (``sby``), smtbmc and yices on the patched copy's RTL
(``make mutant-proof-write-buffer``). Each part takes the others' properties as given. The circle
closes step by step only where a part's properties in one step rest on the others' properties in
earlier steps. The bookkeeping part first broke that rule and now keeps it (see the end of this
section).

.. list-table::
   :header-rows: 1

   * - Part (task)
     - Model
     - Proved
     - Taken as given
   * - ``table``
     - ``ts_merge``, ``key_table``, ``conn_update`` as wired in the core
     - a hit at K2 was admitted five cycles before, an init comes only with C1 to C4 empty and no hit
     - commands held until the table takes them
   * - ``bound``
     - ``ts_merge``, ``conn_update``, key table's outputs free
     - in_flight + wb_count <= 16, wb_count <= 13, entries 14 and 15 never valid or written, no
       allocation into a full buffer
     - the first part, the bookkeeping
   * - ``books``
     - ``conn_update`` alone, inputs free
     - wb_count equals the valid entries, IDs distinct, ages ordered
     - the first part, no allocation when full in the step before

Every input outside the model is free in every step, among them the reorder-buffer heads, the
record queue's count, the configuration and the cycle count. The SRAM macros are replaced by models
whose read data is free (``fakeram_free.sv``), and ``cutpoint`` frees the key table's reset walk,
bucket hash and way-compare registers and the connection update's record data. Each of these only
widens the behaviour, so a property that holds in the model holds in the core. The one assumption
about the environment is that ``control_regs`` holds a flush or install request until the table
reports its start or end, which its command block does (lines 128 to 148 of ``control_regs.sv``).
The first step is in reset. The RTL's own assertions are left out, because the reader does not take
their ``$past`` and ``$onehot`` forms.

The ``table`` part needed four steps of its argument as further properties (a REQ or REP between M
and K2 holds the merge, a ring install runs with its request up, a REP's install runs with the CM
hold set, and no ``cm_done`` comes during an install), after a first try without them failed
induction on ``install_shut``. Its cover run (``table_cover``) reaches a hit at step 7 and an init at
step 10, so its assumptions do not rule out what it checks. ``books`` compares the buffer with the
proof's own ranks of age, over the whole buffer and over each bank. With a bare total order of
``wb_older`` the solver must find the oldest of up to sixteen entries itself, and the ranks name it.

The bad case (``make mutant-proof-write-buffer-bad``) runs the ``bound`` model on a copy of
``conn_update`` that takes the highest free entry instead of the lowest. It must fail, and it failed
at step 10 on "no entry above 13 is written", the cycle of the first write::

    summary:   failed assertion merge_update_check._witness_.check_assert_merge_update_check_v_46_10892 at merge_update_check.v:46.7-46.24 step 10
    DONE (FAIL, rc=2)

Results of ``make mutant-proof-write-buffer`` (30.5 minutes in all, ending in failure) and its bad
case on commit 919485d, one thread each:

===============  ==============================================  ==========
Task             Result                                          Time
===============  ==============================================  ==========
``table``        PASS, k-induction (depth 12)                    3 s
``table_cover``  PASS, hit at step 7, init at step 10            3 s
``bound``        PASS, k-induction (depth 12)                    22 s
``books``        TIMEOUT, no answer (PDR)                        1,800 s
``bad``          FAIL at step 10, as required                    13 s
===============  ==============================================  ==========

The bookkeeping part reached no answer. PDR (``abc pdr``) and k-induction with yices ran on three
forms of it, and k-induction with z3 on one, each for 5 to 30 minutes: a bare total order of
``wb_older`` with transitivity, a queue of entries in age order, and ranks of age (the committed form
keeps a rank over the whole buffer and one over each bank). PDR proved the order and transitivity
of the first form and left the count and distinct IDs open. The bound with the bookkeeping asserted
instead of assumed ran 15 minutes without an answer too.

Run WB1
~~~~~~~

Run WB1 repeated both targets on commit b0ddaaf, whose proof files are those of 919485d, and then
tried to make the bookkeeping part decide by k-induction with stronger properties. The RTL was not
changed. Each attempt below ran on the connection update alone with the same assumptions, one solver
thread for the induction. Some were also run with ``WB_DEPTH`` lowered in a copy of ``fs_pkg.sv``, to
see how the time grows with the number of entries. Those copies only measure and prove nothing.

===============  ==============================================  ==========
Task             Result                                          Time
===============  ==============================================  ==========
``table``        PASS, k-induction (depth 12)                    5 s
``table_cover``  PASS, hit at step 7, init at step 10            4 s
``bound``        PASS, k-induction (depth 12)                    34 s
``books``        TIMEOUT, no answer (PDR)                        1,800 s
``bad``          FAIL at step 10, as required                    15 s
===============  ==============================================  ==========

``make mutant-proof-write-buffer`` took 30.8 minutes in all and failed on ``books`` with ``DONE (TIMEOUT, rc=8)``. The bad case
failed where it must::

    summary:   failed assertion merge_update_check._witness_.check_assert_merge_update_check_v_46_12596 at merge_update_check.v:46.7-46.24 step 10
    DONE (FAIL, rc=2)

The second round read the stall of yices on the distinct IDs as a property of the model. It is the
solver's. The same 1-induction, which one allocation step keeps, is proved by z3 in under a second,
while yices gave no answer in 4 minutes. The order is not the cause either. Given as a plain formula,
"a nonempty set of 16 entries under a strict total order has an entry that no other is older than"
was left unanswered for 2 minutes by z3 and by yices alike, so a solver cannot find the oldest entry
from the order alone. Every form therefore needs a witness for the oldest entry of each set, which
the drain takes, and the count stays open without it.

.. list-table::
   :header-rows: 1
   :widths: 56 10 34

   * - Form (properties in one induction unless noted)
     - Entries
     - Result
   * - order alone (exactly one of two valid entries older, transitive)
     - 16
     - PASS, yices 77 s, z3 77 s
   * - distinct IDs alone
     - 16
     - PASS, z3 under 1 s, yices none in 240 s
   * - committed ranks, ranks alone
     - 4
     - PASS, z3 3 s
   * - committed ranks, ranks alone
     - 8, 16
     - none in 150 s (8) and 300 s (16), z3
   * - committed ranks, count with the rest assumed
     - 16
     - none in 300 s, z3
   * - order, distinct IDs, count
     - 16
     - none in 900 s (yices) and 300 s (z3)
   * - order, distinct IDs, count, oldest and next entry of each set found from the order
     - 4
     - PASS, z3 1 s
   * - the same
     - 8, 16
     - none in 150 s (8) and 600 s (16), z3
   * - the same, oldest and next with the rest assumed
     - 8
     - PASS, z3 141 s
   * - pointers: the proof's own oldest and next entry of each set, with order, IDs, count and single leaving
     - 4, 5
     - PASS, z3 4 s (4) and 29 s (5)
   * - pointers, as above
     - 6
     - PASS, yices 99 s, z3 none in 200 s
   * - pointers, as above
     - 8, 16
     - none in 200 s to 400 s (z3, yices, PDR)
   * - pointers, one property a task, all of them assumed in the step before
     - 6
     - PASS, yices 3 s to 24 s each
   * - pointers, one property a task, as above
     - 16
     - count PASS, yices 13 s. Transitivity, oldest and next none in 400 s

The pointer form replaces the ranks with registers of the proof: for each set (the buffer and each
bank) the oldest entry, and for each entry the next younger one. An entry that leaves hands its
place to its next, and a new entry becomes the next of the youngest. Every property then asks for
one named entry, and none needs a count, so the solver should never have to search for the oldest.
It proves at up to six entries, but the time grows several times over with each entry added, so
sixteen entries lie out of reach at this rate. Splitting the induction into one task for each property,
each assuming all of them in the step before, is sound by induction on the step, and it cut the
six-entry time from 99 s to 24 s for the slowest task. At sixteen entries only the count decided.
None of these forms is committed, because none decides at the buffer's real depth.

The target therefore still fails, and mutants 18, 20 and 107 are not proved. What stands is that the
bound holds in every run of the merge and connection update whose buffer keeps its count, its IDs
distinct and its ages ordered. Those three are checked in every bench run by the RTL's own
assertions (``$countones(wb_valid) == wb_count``, no duplicate IDs, ``$onehot0(drain)`` and
``drain_any == |drain``), which is simulation and not proof.

The three parts also do not yet close their circle. ``books`` assumes "no allocation into a full
buffer" (``room``) in the same step in which it asserts the bookkeeping, and ``bound`` assumes the
bookkeeping in the same step in which it proves ``room``. ``room`` depends on the registers alone,
so a step in which both failed together would be cut from both proofs. ``books`` must take ``room``
from the step before (a register of it), which is all its induction uses, since a step's allocation
only changes the next step's registers. ``update_check.v`` now does so. The
part still has no answer: a bounded run of the changed part with z3 found no violation in its
first 11 steps and was stopped after 15 minutes in step 12, which shows only that the change
elaborates and rules out no short trace by itself. ``init_alone`` has no such gap, since an init
can always be left out of a step.

Run WB2
~~~~~~~

Run WB2 replaced the bookkeeping part with the split that run WB1 had tried only on the pointer
form, this time on plain properties of the buffer's own registers and at the buffer's real depth of
16 entries. The RTL was not changed.

We first read from the RTL what the count's update needs. An allocation adds one valid entry
while room holds. An init removes the entries of its ID, at most one while IDs are distinct, and C4
is empty during an init (``init_alone``), so no write keeps that entry. A drain removes the entry in
``drain`` unless C4 writes it, but ``wb_count`` falls on ``drain_any``, which comes from the
banks' ready flags. The count therefore needs ``drain`` to be at most one-hot and ``drain_any ==
|drain``, and the second holds only if ``oldest_of`` finds an entry in every set that has one (the
buffer and each bank). That is the fact that no solver found from the order alone in run WB1. The
bound needs only the count.

The bookkeeping is now six properties, with no ranks or pointers:

===  ==============================================================  ====================  ======
Bit  Property                                                        Task                  Solver
===  ==============================================================  ====================  ======
0    ``wb_count`` equals the number of valid entries                 ``books_count``       yices
1    no two valid entries have one ID                                ``books_ids``         z3
2    of two valid entries exactly one is older (order)               ``books_order``       yices
3    the order is transitive over valid entries                      ``books_transitive``  yices
4    ``oldest_any``, ``oldest_bank0`` and ``oldest_bank1`` each      ``books_oldest``      yices
     name an entry while their set holds one
5    ``drain`` at most one-hot and ``drain_any == |drain``           ``books_oldest``      yices
===  ==============================================================  ====================  ======

Each task for bits 0 to 3 is a 1-induction (``depth 1``) that asserts its own bit in a step and
assumes all six bits and room in the step before, through a register of them in
``update_check.v``, and ``init_alone`` in its own step. The register holds ones in the step after
reset, so that step is checked from the reset alone. ``books_oldest`` assumes order and
transitivity in its own step and asserts bits 4 and 5. It names the oldest entry of each set by a
tournament tree in ``write_buffer_books.sv``: each node keeps the older of its two children's
winners and is asserted to be older than every other member below it, so each node rests on its
children and one use of transitivity. The solver then never has to find the oldest of sixteen
entries by itself.

The parts close their circle step by step. Take a run of the core from reset in which all six bits
and room hold in every step before step t. The table part gives ``hit_admitted`` and
``init_alone`` in every step on its own. Bits 0 to 3 hold in step t, since their tasks take only
``init_alone`` from step t and everything else from the step before. Bits 4 and 5 then hold in step t
from bits 2 and 3 of step t, and the bound, which assumes all six bits up to step t, gives room in
step t. No part takes a property in the step in which that property is proved from it. Run WB1's
form had already taken room from the step before (``room_before``), which was sound in the same
way. Room is now one bit of the same register, and the room of the reset step, whose state is free,
is no longer sampled.

Results on commit 6958ce9, one thread each, beside two other jobs of ours and other long runs on the
machine:

====================  ======================================================  ==========
Task                  Result                                                  Time
====================  ======================================================  ==========
``table``             PASS, k-induction (depth 12)                            7 s
``table_cover``       PASS, hit at step 7, init at step 10                    7 s
``bound``             PASS, k-induction (depth 12)                            33 s
``books_count``       PASS, 1-induction                                       24 s
``books_ids``         PASS, 1-induction                                       82 s
``books_order``       PASS, 1-induction                                       20 s
``books_transitive``  PASS, 1-induction                                       99 s
``books_oldest``      PASS, 1-induction, decided on one free step             51 s
``books_cover``       PASS, steps 6, 6 and 7                                  37 s
``bad``               FAIL at step 10, as required                            35 s
``books_bad``         FAIL at step 7, as required                             28 s
====================  ======================================================  ==========

The times include about 20 s of reading the RTL in each task. ``make mutant-proof-write-buffer``
passed in 6 minutes 8 seconds, and ``make mutant-proof-write-buffer-bad`` in 66 seconds. The target
is not a CI step.

``books_cover`` reaches, under the same assumptions, an allocation with a drain in the same step,
an init that clears an entry and a drain from bank 1 while the buffer's oldest entry is in bank 0.
The new bad case is a copy of ``conn_update`` whose drains never lower the count. A bounded run of
the count's task from reset must fail, and it failed one step after the first drain::

    summary:   failed assertion update_check._witness_.check_assert_update_check_v_46_17987 at update_check.v:46.11-46.35 step 7
    DONE (FAIL, rc=2)

Two probes, not committed, showed that the inductions lean on what they should. The count's task
on that copy failed induction (``DONE (UNKNOWN, rc=4)``), and ``books_oldest`` without the
transitivity assumption failed induction at the tree.

Forms tried in this run, all at 16 entries with the real ``fs_pkg.sv``. The single tasks ran first
in a scratch copy with the same files, and their times include reading the RTL:

.. list-table::
   :header-rows: 1
   :widths: 56 10 34

   * - Form
     - Entries
     - Result
   * - order, one task
     - 16
     - PASS, yices 33 s
   * - distinct IDs, one task
     - 16
     - PASS, z3 112 s
   * - count, one task
     - 16
     - PASS, yices 49 s
   * - transitivity, one task
     - 16
     - PASS, yices 146 s
   * - oldest entries by tree, assumed and asserted in every step including the reset step
     - 16
     - z3: induction proved in 22 s, base case none in 11 minutes (stopped); yices PASS 62 s
   * - the committed form, whole target
     - 16
     - PASS, 6 minutes (above)

The bound and its three mutants now rest on proof rather than argument, with the caveats that
remain: the model starts in reset, ``control_regs`` is taken to hold a command until the table takes
it (our reading of its command block), and the RTL's own assertions are not read. Seed 3's mutants
18 and 20 and seed 4's control mutant 107 are proved: 18 inverts ``wb_older`` between entries 7
and 14 in ``oldest_of``, which only a valid entry 14 reaches, 20 was traced to ``init_match[15]``,
which needs a valid entry 15, and 107 keeps ``wb_id[15]`` from a write that never comes. The
sign-off command's draws still count all three as survived.

Draws
-----

Each draw ran in a fresh ``--out`` with two threads::

    signoff run signoff/flow_stitcher_eco1.toml --only mutants --seed N -j 2 --out build/mut/seedN_before
    signoff run signoff/flow_stitcher_eco1.toml --only mutants --seed N -j 2 --out build/mut/seedN_after

"Before" is commit ca6c455 and "after" is commit d46fe9a, the last change to the bench. The draws
depend on the RTL alone, so each seed drew the same mutants both times.

======  ============  ============  ============  ============  ==================================
Seed    All, before   All, after    Control,      Control,      Survivors after (all; control)
                                    before        after
======  ============  ============  ============  ============  ==================================
3       26 of 30      26 of 30      17 of 20      17 of 20      16, 17, 18, 20; 90, 93, 97
4       27 of 30      28 of 30      17 of 20      17 of 20      0, 5; 91, 95, 107
5       27 of 30      27 of 30      19 of 20      20 of 20      12, 18, 28; none
======  ============  ============  ============  ============  ==================================

Every draw passes both bars before and after. The new cases in the sign-off bench caught seed 4's
mutant 3 and seed 5's control mutant 96. Seed 3's control draw and seed 4's draw of all modules each
have two more mutants that the sign-off command proved equivalent, outside the caught figures. The
draws took 572, 617 and 447 s before and 942, 670 and 553 s after, for seeds 3, 4 and 5, on two
threads beside the proofs and benches of this round.

Sign-off bench
--------------

``make bench`` and ``make eco-bench`` pass on commit d46fe9a with 18 of 18 items each. The two new
cases add 2,561 core cycles to the 705,592 of the patched bench's twelve runs (forwarding 33,626 to
34,455, reset_ring 25,519 to 27,251). The sign-off command reported 32.6 s of simulation for the
patched bench and 15.9 s for release 1.0's, on two threads with other jobs on the machine. The second
round's figures were 25.8 s and 13.8 s on four threads. The difference is most likely the machine's
load, since the simulated cycles grew by 0.4%, but the patched figure now lies 7.4 s under its limit
of 40 s.

What failed or was left open
----------------------------

- Seed 3's mutants 18 and 20 and seed 4's control mutant 107 are proved by ``make
  mutant-proof-write-buffer`` since run WB2, but every draw still counts them as survived. No test
  can kill them.
- The bookkeeping part assumed ``room`` in the same step as its assertions, while ``bound`` proves
  ``room`` from them. It has taken ``room`` from the step before since run WB1, and since run WB2 it
  decides, so the three parts' circle closes step by step (The write-buffer bound, run WB2).
- Seed 4's mutant 0 is killed only by ``make eco-bench-retry-carry``, outside the sign-off bench, so
  every draw still counts it as survived. That target and the proof targets are not CI steps.
- The proofs' assumption that ``control_regs`` holds a command until the table takes it is our
  reading of its command block, not proved, and the proofs read the RTL without its own assertions.
- The second round read mutant 20 as a change to every entry's ``init_match`` and proposed a test
  with an install behind a full buffer. The draw changes entry 15 alone, so that test was not written.
- The hand-made mutant copies are ours and match the draws' descriptions as traced in the netlist.
  Only the "after" draws show that the tests catch the draws' own mutants 3 and 96.
- The probes of ``wb_valid`` and ``captured`` were build copies and are not committed, since the
  sign-off bench must not reach inside the design.
- The gate-level runs of the ECO's sign-off, coverage and ``make ci`` were not run on these commits.
- The simulation figure of the patched bench (32.6 s of 40 s) was measured once, under load.
