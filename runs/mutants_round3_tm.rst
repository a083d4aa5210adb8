Patched bench: third round of mutant tests
==========================================

Seven survivors of the extra mutant draws on the patched copy (seeds 2 to 5)
were taken up again in this round: two in the merge's age window, one in the
lane FIFO's reset flag, one on a reorder SRAM's write enable, two in the ring
node and one on a lane FIFO's clock gate. Three are now caught by the bench
and one is proved equivalent. Three stay as arguments.

Every draw ran on 2 threads, each in a fresh ``--out``::

    signoff run signoff/flow_stitcher_eco1.toml --only mutants --seed N -j 2 --out build/mut/seedN_<label>

"Before" is commit ca6c455. Seed 2 ran in the work tree before any change,
and seeds 3 to 5 from a clean export of that commit, so that later changes of
the work tree could not reach them. "After" is commit 4819baf, whose bench is
that of d447230. Commit 4fa4459 then changed only the wording of one failure
message, and ``make eco-bench`` passed on it (31.2 s of simulation). The
lines are those of the patched copy, and the mutations
are quoted from the draws' reports.

Ages in the merge
-----------------

A lone head leaves once ``(now_eighths - arrival) mod 256`` reaches
``IDLE_TIMEOUT``. ``now_eighths`` is bits 10:3 of the cycle count, which the
core reset clears, so the age reaches the timeout in a cycle in which the
count steps, and the head leaves in that cycle. With ``rec_ready`` high the
record is at the pins 9 cycles later. The bench's ``live_from`` is the first
cycle out of core reset, so such a record reaches the pins at 1 modulo 8 from
``live_from``. The earlier check allowed -16 to +2 cycles around the timeout
for the lanes' phases, which hid a head that left one cycle late.

- Seed 2, mutant 20: ``ts_merge.sv:85: u_merge.now_stepped stuck at 0``. In a
  step cycle the head is judged by the window of the step before, so every
  lone head leaves one cycle after its step.
- Seed 4, mutant 5: ``ts_merge.sv:93: 'arrival > low' stuck at 1 in
  'above_low || below_high', in the logic of u_merge.a_young``. Lane A's head
  then counts as young whenever the window wraps past 0. The report does not
  say which of the two windows (the one for the step cycle or the one
  between steps) was changed, so we made both by hand.

Two checks were added to release 1.0's testbench, so both configurations run
them:

- ``check_idle_timeout`` (``+test=basic`` and ``+test=workload``) now requires
  the lone descriptor's record at 1 modulo 8 from ``live_from``, for timeouts
  of two steps or more.
- ``check_lone_burst`` (``+test=basic``) sends four descriptors back to back
  on one lane with the other lane empty, once per lane, timed so that their
  timeout ends while the window wraps past 0. The first must leave in its
  step. The four arrive within about 11 cycles, so two of them share an
  arrival step, and the later one of that pair must leave in the cycle after
  the other. The true RTL gave records at 0, 1, 8 and 9 cycles after the
  first on both lanes.

The copies with the mutations made by hand (patches under ``tests/cases``)
fail. The RTL assertions of ``ts_merge`` stop such a copy at once, but the
draws' mutants survive them, so the copies are built without them::

    merge_step_stuck         ERROR ... test basic: a lone descriptor's record reached the pins at 2 modulo 8
                             from the core's release, expected 1, so it did not leave in the step that aged it
    merge_young_wrap_step    (window of the step cycle) the same message, at the first lone descriptor
                             after the wrap of the eighths count and at the first of the lane A burst
    merge_young_wrap_between ERROR ... test basic: no descriptor of a lone burst left in the cycle after the
                             one before it, so none with the same arrival step went at once

In the last copy the lane A burst gave records at 0, 8, 16 and 24 cycles. The
window between steps is used only for a head that is already old when it
reaches the head register, which the probes with one descriptor never made.

Lane reset behind a full reorder buffer
---------------------------------------

Seed 4, mutant 91 (control): ``async_fifo.sv:114: u_tapa_fifo.tap_in_reset
stuck at 0``. A lane reset then starts no clearing round, and the FIFO keeps
its pointers and descriptors across the reset. The *Flow stitcher interface*
(section Resets) states that a lane reset clears the lane's input FIFO, and
that only a descriptor taken less than 24 core cycles before the reset may be
lost. Older ones are in the reorder buffer unless the buffer was full, so
with a full buffer the FIFO's descriptors must be lost. The bench's reset
window had accepted either outcome, and no run filled a buffer before a lane
reset.

``tc_tap_reset_full_buffer`` (``+test=reset_tap``, both lanes) holds
``rec_ready`` low and sends 280 descriptors on one lane. The record queue and
the reorder buffer fill and the rest wait in the FIFO. After 100 quiet cycles
it reads ``DESC_A`` (or ``DESC_B``) to learn how many reached the buffer,
requires 1 to 6 left in the FIFO, marks those as lost by the reset, resets the
lane and lets the records drain. The counter must not move after the reset
and none of the FIFO's descriptors may give a record. On the true RTL each
lane had 5 in its FIFO and kept none. The copy with lane A's flag stuck at 0
(``tests/cases/fifo_lane_a_flag_stuck.patch``) fails::

    ERROR 14478.400 ns cycle 15383 test reset_tap: 5 descriptors were written into lane A's reorder buffer after
      a lane reset that found 5 in its FIFO, expected none
    ERROR 14478.400 ns cycle 15383 test reset_tap: 5 of the 5 descriptors in lane A's FIFO at its reset gave records

Reorder SRAM written at every read
----------------------------------

Seed 3, mutant 16: ``sram_256x64.sv:11: u_reorder_a.u_ram_high.we stuck at 1
at pin we_in of u_reorder_a.u_ram_high.u_macro``. Every read then also writes
the FIFO's word into the entry being read. The macro model returns the word
before a write in the same cycle.

No test can catch it, so we proved it equivalent with sby and yices
(``make mutant-proof-reorder``). A watch is included into a copy of
``reorder_buffer`` (without its RTL assertions, which the front end does not
read). It follows one entry at an address that the solver picks, once as the
macro keeps it and once as a macro that also writes at every read keeps it,
and asserts that every read after the reset finds the entry written since its
last read and gets the same word from both. Invariants of the pointers and of
the watched entry make it inductive, and it is proved by k-induction at depth
4. A cover shows such a read, so the check is not vacuous. The macros' read
data are left free, since the buffer's control never reads them.

Because the proof holds at every address and the buffer's next state depends
only on its inputs and the words read, the mutant reads the same words as the
RTL in every cycle by induction on time, so its outputs are the same. The
proof covers both macros of either lane. It assumes the macro model's read
before write, one reset cycle at the start and a merge that pops only a valid
head. A later reset puts the control in the same state, and this step is our
reading, not part of the proof.

``make mutant-proof-reorder-bad`` searches from the reset, 12 cycles deep, and
must find a trace in both cases: a mutant whose macro returns the word being
written (``assert (word == ...)`` fails in step 2), and a buffer whose
``available`` lacks the ``read_pending`` term, which reads past the last entry
written (``assert (fresh)`` fails in step 3). Both targets are now
prerequisites of ``mutant-proof`` and ``mutant-proof-bad``, which CI runs.
They take about 2 s each.

Still surviving
---------------

- Seed 3, mutant 93 (control): ``ring_node.sv:215: u_ring_node.start inverted
  in 'start && !start_busy', in the logic of u_ring_node.answer_data``. The
  node then loads ``answer_data`` in every cycle but the start of a response,
  so a response shows ``rdata`` as it stands during the response. ``rdata``
  is loaded only at an execute, together with the rise of ``ack``, and stays
  until the next execute. The node clears ``req`` at the start, drops every
  frame while it responds and hands over nothing new until the response has
  ended, so no execute can fall inside a response, and in the cycle before
  the start ``rdata`` has been stable since ``ack`` rose. We found no order of
  ring and core resets that changes this. Argument.
- Seed 3, mutant 97 (control): ``ring_node.sv:201: u_ring_node.start_busy
  stuck at 1 in '!start_busy', in the logic of u_ring_node.req``. ``req``
  falls one ring cycle after the start instead of at it. ``ack`` and
  ``ack_sync`` fall one ring cycle later too, but the next hand-over needs a
  new request frame, which cannot start before the six cycles of the response
  have passed. With both resets, ``ack`` follows ``req_sync`` for one more
  ring cycle in core reset, where nothing executes. Argument.
- Seed 5, mutant 12: ``clock_gate.sv:9: u_tapb_fifo.g_entry[0].u_gate.clk
  inverted at pin CLK of u_tapb_fifo.g_entry[2].u_gate.u_cell``. With the
  kit's cell model the latch of entry 2's gate is then open while the lane
  clock is high, and the entry is written at the falling edge before the
  rising edge at which the RTL writes it, with the same word, because every
  flop behind ``wr_data`` and the gate's enable is clocked on the rising
  edge. The entry is beyond the write pointer at that time, and its old word
  has been copied by the read side before the read pointer let the write
  side see the slot free. A lane reset that falls in the low phase can cancel
  the RTL's write after the mutant has made it, into an entry beyond the
  write pointer. Argument. We tried a proof in sby with both clocks free and a
  latch model of the gate, comparing every entry that the read side loads with
  a shadow entry gated as in the RTL. The one trace that the search found
  starts from pointers that the reset handshake had not yet cleared, because
  the clocks' ratio and the reset's length were left free. We stopped there
  for time. The attempt decided nothing and is not kept.

The two ring mutants are not equivalent at the ring node's pins with the
core's side free (*Mutant 26: proof that it is equivalent*, section Other
survivors tried). A proof would need the core's handshake with its reset
rules and both clocks, which we did not build in this round.

Draws
-----

======  ============  ============  ============  ============  ======================================
Seed    All, before   All, after    Control,      Control,      Survivors after (all; control)
                                    before        after
======  ============  ============  ============  ============  ======================================
2       28 of 30      29 of 30      19 of 20      19 of 20      2; 101
3       26 of 30      26 of 30      17 of 20      17 of 20      16, 17, 18, 20; 90, 93, 97
4       27 of 30      28 of 30      17 of 20      18 of 20      0, 3; 95, 107
5       27 of 30      27 of 30      19 of 20      19 of 20      12, 18, 28; 96
======  ============  ============  ============  ============  ======================================

The draws caught seed 2's mutant 20 in ``+test=workload``, seed 4's mutant 5
in ``+test=basic`` and seed 4's mutant 91 in ``+test=reset_tap``. The report
does not show which window mutant 5 changed, and both hand-made readings fail
``+test=basic``. The survivors of seeds 3 and 5 are those of the draws before,
because no test was aimed at them. Mutant 16 of seed 3 is proved above but
still counts as survived, and the others stay as *Patched bench: counter
carry and mutant draws* (section Survivors) gives them. Seed 3 also counts two
control mutants that the sign-off command proved, seed 4 two proved mutants and one set aside, and seed 5 one
control mutant set aside, before and after. Every draw passes both bars. The
draws took 464 to 617 s after and 403 to 730 s before, on 2 threads beside
other runs.

Bench cost
----------

``make eco-bench`` and ``make bench`` pass on commit d447230 with 18 of 18
items each. The new cases add 4,632 cycles to ``+test=basic`` (21,546 to
26,178) and 7,725 to ``+test=reset_tap`` (29,174 to 36,899), 1.8% of the
705,591 cycles of the patched sign-off runs. The simulation time that the
sign-off command reports swings with the machine's load, so we ran the
patched bench of ca6c455 and of d447230 one after the other on 2 threads:

========================  ================  ================
Bench                     Commit ca6c455    Commit d447230
========================  ================  ================
Patched (``eco-bench``)   27.8 s            34.5 s
Release 1.0 (``bench``)   not run           19.4 s
========================  ================  ================

The runs that did not change took up to 1.4 s more each in the second run
(``+test=cm`` 4.8 s and 6.2 s), so most of the rise is load. Both figures are
under the limit of 40 s, but the patched bench is closer to it than the 25.8 s
of the last round, and a run on a busy machine should be watched.

The make targets of this round, on 2 threads:

==============================================  ==========  ===================================
Target                                          Time        Result
==============================================  ==========  ===================================
``make mutant-tests mutant-tests-bad``          8 min 5 s   5 of 5 steps pass (one copy
                                                            without a mutation, four mutants
                                                            caught), about 90 s of build each
``make mutant-proof-reorder``                   2 s         proved, cover reached
``make mutant-proof-reorder-bad``               3 s         both cases refuted
``make mutant-proof mutant-proof-bad``          19 s        pass, the two earlier proofs
                                                            included
==============================================  ==========  ===================================

``mutant-tests`` and ``mutant-tests-bad`` use ``scripts/mutant_bench.sh``,
which builds the bench on a copy of the patched sources in Verilator with the
options of the sign-off bench, leaves out the RTL assertions and applies one
patch. A mutant passes only when a run fails on it with the named message.
They are not part of CI, because each copy is a build of its own.

Not checked
-----------

- Seed 4's mutant 5 was made by hand in both readings of the report, and we
  do not know which one the draw made. Both are caught.
- The gate-level runs of the ECO's sign-off, which repeat runs of the bench,
  were not run with the new cases.
- The proof of mutant 16 uses its own macro model. It was not compared with
  the macro's Liberty or with the sign-off's macro model beyond the read before
  write that ``tb/macros`` documents.
- Seed 3's draw before the tests was first run while the patched copy was
  being rebuilt from the work tree. We ran it again from the clean export and
  it gave the same survivors, and the table uses that run.
