Mutant proof, fourth round: ring node handshake
===============================================

The ring node hands a register request to the core on a four-phase level
handshake. ``req`` rises at the hand-over and stays up until the node starts
the answer, and the core raises ``ack`` with ``rdata`` loaded at the execute
and drops it after ``req`` falls. Both levels cross through ``sync_bit``. Two
control mutants of seed 3 change the node's side of this handshake, and the
earlier rounds left them as arguments because they are not equivalent at the
node's own pins with the core's side free (*Mutant 26: proof that it is
equivalent*, section Other survivors tried).

======  ======================  ================================================
No.     Line (patched copy)     Mutation as the draw reports it
======  ======================  ================================================
93      ``ring_node.sv:215``    ``start`` inverted in ``start && !start_busy``,
                                in the logic of ``answer_data``
97      ``ring_node.sv:201``    ``start_busy`` stuck at 1 in ``!start_busy``,
                                in the logic of ``req``
======  ======================  ================================================

Mutant 93 loads ``answer_data`` in every cycle but the start of a response,
so the answer shows ``rdata`` as it stands during the response. Mutant 97
lowers ``req`` one ring cycle after the start of an answer instead of at it.
The ring node, ``sync_bit`` and ``reset_sync`` of the patched copy equal
``rtl/``. ``control_regs`` and ``fs_pkg`` do not (the ECO adds two counters),
so the proof reads the patched copy from ``make eco-source``.

Model
-----

``tests/formal/ring_pair.sv`` holds two compositions of the ring node,
``control_regs`` and the two reset synchronizers, wired as in the top level.
One uses the RTL node and one the mutated node (a copy renamed
``ring_node_mutant``). Both share the clocks, the reset inputs, the ring
bytes and every core input of ``control_regs`` (status, command starts and
the 16 counter events). sby builds the model with ``multiclock on``, so both
clocks toggle freely. The checks, in every step after the power-on reset:

- ``ring_out_valid`` is equal in both,
- ``ring_out_data`` is equal while ``ring_out_valid`` is high,
- every other output of ``control_regs`` is equal (configuration,
  ``cycle_count``, ``flush_request``, ``install_request``).

A difference in when an access executes shows in ``cycle_count`` read over
the ring and in the configuration, so the checks also cover the timing of
the core's side.

Assumptions
-----------

Every input is free except for these rules:

- At power-on both resets are low together for at least four ``ring_clk``
  cycles (*Flow stitcher interface*, section Clocks and resets).
- Every reset input, once low, stays low for at least four rising edges of
  its own clock (same section).
- At least one rising edge of ``core_clk`` falls between two rising edges of
  ``ring_clk``. The clocks are 1.0625 GHz and 100 MHz (same section), so
  about ten core edges fall in a ring cycle. Edges of both clocks may fall in
  the same step.
- Every flop of both compositions powers up at 0. This is not a rule of the
  interface but a restriction of the proof. It lets signal correspondence
  pair the two copies, since the counters and the configuration then start
  equal. A proof from an arbitrary power-up state did not finish (see
  below).

The ring master's rules (an idle cycle between frames, one frame on the ring)
are not assumed. The three concurrent assertions of ``control_regs`` are left
out of the copy, because the front end does not read them, and are not
assumed either. The synchronizers are zero-delay flops, so a metastable first
stage that settles a cycle late is not modelled.

Flow
----

``make mutant-proof-ring`` and ``make mutant-proof-ring-bad`` run ``make
eco-source`` first and write the mutated copies with
``tests/cases/replace_text.py``. For each task sby builds the AIG and runs a
one-step check, and ABC then runs ``scorr`` and ``pdr -T
560`` on that AIG under ``timeout 600``. A proof passes only on ``Property
proved``, a bad case only on an asserted output. ``mutant-proof-ring`` also
runs a cover task (smtbmc with yices, 90 steps) that must reach a cycle in
which ``req`` differs between the two copies of mutant 97 and a read answer
on ``ring_out``. Both targets write to ``build/mutant_proof/ring_handshake``,
so they are run one after the other. Neither is a prerequisite of
``mutant-proof`` or ``mutant-proof-bad``.

The bad cases invert ``start_busy`` in the same two expressions:

- ``answer_data`` loaded only at the start of a busy answer sends stale data
  in the next read answer.
- ``req`` lowered at the start of a busy answer drops the acknowledge of the
  access already handed over, so its answer never leaves.

Results
-------

Runs on commit bbbd1d7, each task on one thread beside other runs. Commit
012e1b5 changed only how the targets reach the patched copy, and both
targets were run again on it.

=============  =====================================================  ==========
Task           Result                                                 pdr time
=============  =====================================================  ==========
``proof_93``   proved                                                 16 s
``proof_97``   proved                                                 188 s
``reached``    ``req`` differs at step 38, read answer at step 40     none
``bad_93``     refuted, ``ring_out_data`` differs at step 57          1.4 s
``bad_97``     refuted, ``ring_out_valid`` differs at step 58         124 s
=============  =====================================================  ==========

From ABC's log of ``proof_97``::

    Verification of invariant with 5814 clauses was successful.  Time =     0.30 sec
    Property proved.  Time =   187.90 sec

On commit 012e1b5, from a removed patched copy, the results were the same
with pdr times of 20 s and 194 s for the proofs and 1.3 s and 127 s for the
bad cases:

================================  ================  ================
Target                            Commit bbbd1d7    Commit 012e1b5
================================  ================  ================
``make mutant-proof-ring``        4 min 21 s        4 min 39 s
``make mutant-proof-ring-bad``    2 min 28 s        2 min 34 s
================================  ================  ================

The cover task took about 32 s of each run of ``mutant-proof-ring``. Each
pdr time excludes the model build in sby and ``scorr``, about 10 s at most.
pdr's counterexamples start at power-on, so they are traces of the design
and not failed induction steps. We did not read them in detail.

The clock rule is needed. With ``CORE_EDGES`` set to 0 in a copy of the model,
so that the core clock may stop, pdr refutes mutant 97 at step 97 in 62 s,
at the outputs of ``control_regs``. We did not read that trace in detail. A
later fall of ``ack`` that delays the next hand-over would explain it. This
probe is not a make target.

We also ran the proofs with only the flops of ``control_regs`` at 0 at
power-up, so that both ring nodes and the synchronizers start free. ABC
proved mutant 97 so in 557.7 s of its limit of 560 s. That is too close to
the limit for a make target, so it stays a probe, and no bad case was run
with that setting. The same run of mutant 93 had decided nothing after
235 s (frame 42), and we stopped it for time.

Earlier forms of the model left every flop free at power-up. sby's own ``abc
pdr`` decided neither the proof of mutant 97 nor its bad case in about three
minutes each (frames 45 to 48, with restarts), and we stopped those runs for
time. ``scorr`` followed by ``pdr -T 200`` on that proof was undecided after
200 s, with 17 of 3,957 latches removed, because the two copies start apart
until the core reset clears them.

Not checked
-----------

- Power-up states other than all flops at 0, except the probe of mutant 97
  above with free ring nodes. The reset clears every control
  flop of both units, and the data flops that are not reset are loaded before
  they are read, but that is our reading, not part of the proof.
- Metastability in ``sync_bit`` and ``reset_sync``.
- The draws still count both mutants as survived, since the sign-off command
  does not see this proof.
