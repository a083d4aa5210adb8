Mutant draws, third round: key table survivors
==============================================

Six survivors of the extra draws on the patched copy (seeds 2, 3 and 5) sit in ``key_table``. We
added two bench cases, which kill two of them, and an open-tool proof of what the key table writes
into its ways, which backs a third. Two rest on arguments, and one changes only the timing of the
walk and has no test. The RTL and the RTL hunks of the ECO patch are unchanged.

Draws
-----

Each draw ran in a fresh ``--out`` folder on two threads::

    signoff run signoff/flow_stitcher_eco1.toml --only mutants --seed N -j 2 --out build/mut/seedN_<label>

"Before" is commit ca6c455. The draws of seeds 2 and 3 started in the work tree before the first
change to the bench; their bench was built from the files of ca6c455 (its ``+test=cm`` log lists
the old cases only). The first draw of seed 5 stopped without a verdict while it built its bench,
so seed 5 was drawn again from an export of ca6c455. "After" is commit 2c9b905, whose bench
files are those of commit 7a5601c.

======  ============  ============  ============  ============  ==================================
Seed    All, before   All, after    Control,      Control,      Survivors after (all; control)
                                    before        after
======  ============  ============  ============  ============  ==================================
2       28 of 30      29 of 30      19 of 20      19 of 20      20; 101
3       26 of 30      26 of 30      17 of 20      17 of 20      16, 17, 18, 20; 90, 93, 97
5       27 of 30      28 of 30      19 of 20      19 of 20      12, 18; 96
======  ============  ============  ============  ============  ==================================

Seed 2's mutant 2 is now caught by ``+test=cm`` and seed 5's mutant 28 by ``+test=flush``. Seed 3
counts two control mutants that the sign-off command proved equivalent, and seed 5 sets one aside,
as before. The draws took 421 to 667 s each.

The mutations, as the reports give them (lines of the patched copy)::

    2 (seed 2): key_table.sv:387: '(k2_way_age[v] > k2_way_age[w]) || ((k2_way_age[v] == k2_way_age[w]) && (v < w))' stuck at 0, in the logic of u_key_table.oldest
    101 (seed 2): key_table.sv:99: u_core_reset_sync.rst_n_sync stuck at 1 as the condition of 'tick <= '0;', in the logic of u_key_table.tick
    17 (seed 3): key_table.sv:769: bit 6 of a constant inverted in 'if (reset_walk) begin', in the logic of u_key_table.u_way2.wdata (Yosys's $mux, pin B, bit 6 of 127)
    90 (seed 3): key_table.sv:721: 'install_bucket == walk_bucket' stuck at 1, in the logic of u_key_table.walk_conflict
    18 (seed 5): key_table.sv:288: u_key_table.way_entry[142] stuck at 0 in 'way_entry[w].state == STATE_INSTALLED', in the logic of u_key_table.way_installed (Yosys's $eq, pin A, bit 0 of 2)
    28 (seed 5): key_table.sv:717: u_key_table.walk_clean stuck at 0

Killed by new cases
-------------------

Seed 2, mutant 2. The report does not say which of the sixteen (w, v) instances of the unrolled loop
lost its comparison. For v equal to w the expression is 0 already. For v other than w, ``oldest``
keeps way w as well when way v holds the oldest pending entry of the REP's key and way w the next
oldest, so the REP takes the OR of both peers and the install clears both entries.
``tc_rep_takes_oldest`` made that order for ways 1 and 0 only. The new case
``tc_rep_each_way_pair`` (``+test=cm``) sends 17 REQs and 17 REPs on one address pair in an order
that makes every one of the twelve pairs of different ways the oldest and next oldest at some REP,
each REP answering the oldest REQ, and then checks that each connection reports one ID for both
endpoints. It runs inside the wait that ``test_cm`` spends before cycle 131,500, so the run is no
longer. We made twelve hand copies of the patched RTL, one per pair. All twelve fail ``+test=cm``,
nine of them first in the new case; pairs (w, v) = (0, 1), (1, 0) and (2, 1) already failed earlier
cases. ``make eco-bench-oldest-bad`` keeps one of the nine, ways 2 and 3, and needs the run to fail
first in the new case::

    ERROR 66580.485 ns cycle 70741 test cm: REP with its REQ in each pair of ways: no record for the installed connection

Seed 5, mutant 28. With ``walk_clean`` stuck at 0 the walk writes every bucket, three cycles each,
so an idle pass takes 768 cycles instead of 512. The new case ``tc_walk_idle_pass``
(``+test=flush``) flushes with the lanes quiet and reads ``STATUS`` back to back, about 180 cycles
a read. Bit 0 must read 0 by the first read answered within 720 cycles of the flush's answer. The
true RTL reads it clear after 541 cycles; the reads of the mutated copy answered before 768 cycles
still see the pass running. ``make eco-bench-walk-bad`` applies the mutation by hand::

    ERROR 27118.400 ns cycle 28813 test flush: STATUS bit 0 still set 720 cycles after a flush with the lanes quiet, an idle pass takes 512

Both cases pass on the true RTL in both benches (below).

Proved
------

Seed 5, mutant 18. Bit 0 of way 1's state is held at 0 at the compare, so ``way_installed[1]`` is
also true for state 11, and only for it. ``make mutant-proof-writes`` is an sby k-induction
(smtbmc with yices) on a copy of ``rtl/key_table.sv`` without its eight concurrent assertions, which
the Yosys front end cannot read. The way macros are words chosen freely in every cycle, except that
a read outside a reset and the blocking walk returns the state field held by a model of the four
ways. It proves that no write makes state 11; that a reset starts the blocking walk at bucket 0,
which writes all four ways of each bucket in turn up to 255 while nothing else runs; that lookups
and walk reads happen only outside it; and that no lookup or install search at K1 compares a word in
state 11. ``way_installed`` counts only in the K2 registers loaded at K1, and those of a CM message
of another kind, which reads no way, are not used. From the first reset on, the mutant therefore
behaves as the RTL; before it, neither is defined. The proof assumes that the merge admits nothing
after a cycle with ``merge_hold`` or a reset (ts_merge line 126) and that no lookup reads while a
REQ writes, which is one of the key table's own assertions. That assertion rests on the merge's rule
for CM messages, which the proof does not model; the bench checks it in every run.

``make mutant-proof-writes-bad`` must see the same proof fail with a trace from its start on two
copies: one whose REQ writes state 11 (fails at the check of the writes) and one whose blocking walk
ends after bucket 254 (fails at the check of the walk's steps). Both targets join ``make
mutant-proof`` and ``make mutant-proof-bad``.

Arguments
---------

Seed 3, mutant 17. The blocking walk writes way 2 with bit 6 set, which is bit 1 of the ID field,
into words that are otherwise zero, that is free. The ID of a word enters ``k2_way_id`` and
``walk_req_tick``. ``k2_way_id`` reaches ``hit_id`` only through ``k2_hit`` (an installed word), and
a way only as the aged entry of a way with ``k2_pending`` set (a pending word). ``walk_req_tick``
counts only with ``walk_live`` (a pending word). Lookups and walk reads come after the blocking walk
(proved above), and no write puts a free word's ID anywhere, so the changed bit is never read.
Argument, resting on the proved facts above for the order of reads and writes.

Seed 2, mutant 101. ``tick`` is then not cleared by a core reset. Every use of it is a difference
``tick - stored tick`` modulo 512, or a store of it into a REQ entry, and it steps on ``cycle_count``
alone, so an offset of ``tick`` moves every stored tick with it. The blocking walk after each reset
clears every word before any read (proved above), so no tick stored before the reset is compared
with the new count. Argument.

We tried to prove both with a paired proof: the key table and the mutated copy on the same inputs,
with the copy's read words tied to the table's by a relation (a free word's ID free, a pending word's
tick moved by the difference of the two ticks), every write checked against that relation, and the
registers of the two copies equal as invariants. sby with smtbmc and yices gave no answer after
15 minutes even for the table against an unmutated copy, and ABC's ``pdr`` and ``dprove`` on the
same model gave none in 5 minutes. A variant in which the copy's logic reads the table's registers,
so that only the next states had to agree, gave none in 4 minutes. Unlike the writes proof, this one
must show two separate copies of the same logic equal, which these engines did not manage at this
size. It is not committed.

Not killed
----------

Seed 3, mutant 90. With the compare stuck at 1, any install write drops the walk's registered copy
of a bucket, and the walk reads that bucket again after the install. Not equivalent: the copy is
held across an install only when the install starts in the cycle after a walk read of a bucket that
needs a write, and then the pass takes two cycles longer. The walk changes no lookup result, so the
difference shows only in when ``STATUS`` bit 0 clears and a later flush flips, by a few cycles. The
bench cannot place an install on a given walk cycle from outside, and its register reads resolve
about 180 cycles, so no test was written.

Bench
-----

With the bench files of commit 7a5601c, on two threads on a loaded machine. The benches and the two
bad cases ran at commit 18aad45, the proof targets at commit 2c9b905.

==============================  ===========  ====================  ==============================
Target                          Whole        Result                Simulation time (sign-off)
==============================  ===========  ====================  ==============================
``make eco-bench``              78 s         18 of 18 items        29.5 s of 40 s
``make bench``                  63 s         18 of 18 items        19.1 s of 40 s
``make eco-bench-oldest-bad``   91 s         BENCH FAIL, as        not part of it
                                             required
``make eco-bench-walk-bad``     68 s         BENCH FAIL, as        not part of it
                                             required
``make mutant-proof-writes``    12 s         proof passes          not part of it
``mutant-proof-writes-bad``     15 s         both copies fail      not part of it
==============================  ===========  ====================  ==============================

The simulation time moves with the machine's load. ``make eco-bench`` on an export of ca6c455, run
right after on the same two threads, reported 23.7 s. Run back to back from their own builds,
``+test=cm`` took 7.5 and 10.0 s on ca6c455 and 8.3 and 9.8 s with the new case, and
``+test=flush`` 1.66 and 1.69 s against 1.62 and 1.97 s, so the two cases add no time that these
figures can show. ``make mutant-proof`` and ``make mutant-proof-bad``, with the equivalence
checker's proofs and the new ones, passed in 16 s and 20 s on two threads.

``make eco-source`` applies the regenerated patch without offset or fuzz. Its hunks of
``tb/stitch_tests.sv`` moved to their new lines; every other hunk is byte for byte as before.

Not run
-------

- ``make ci`` was not run as a whole; of its steps we ran ``make bench``, ``make eco-bench``,
  ``make mutant-proof`` and ``make mutant-proof-bad``.
- The sign-off command's default draw, its coverage check and the gate-level runs were not run on
  the new bench.
- Seeds 2, 3 and 5 only; seed 4 was not drawn again, and neither was release 1.0's configuration.
- Of the twelve hand copies for seed 2's mutant 2, only the one of ways 2 and 3 is kept as a make
  target; the other eleven were run once.
- Seed 3's mutant 17 and seed 2's mutant 101 rest on arguments, and seed 3's mutant 90 has no test.
- Why the first draw of seed 5 stopped was not found; its folder holds the bench's build log and
  nothing after it.
