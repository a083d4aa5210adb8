Mutant draws, fourth round: lane B's FIFO entry 2 clock gate
=============================================================

Each entry of a lane's input FIFO is a bank of flops behind its own
``clock_gate``, a kit ICG whose latch is open while ``CLK`` is low and whose
``GCLK`` is ``CLK`` and the latch. The gate opens for the rising lane edge at
which the write side writes that slot. One survivor of the patched copy's
draws (seed 5) changes that gate::

    12: clock_gate.sv:9: u_tapb_fifo.g_entry[0].u_gate.clk inverted at pin CLK of u_tapb_fifo.g_entry[2].u_gate.u_cell

Entry 2's latch is then open while the lane clock is high and closes at the
falling edge, where ``GCLK`` rises. The entry is loaded half a lane cycle
before the rising edge at which the RTL loads it. Every flop behind
``wr_data`` and the gate's enable is clocked on the rising edge, so the word
and the enable are the same in both. Only a lane reset asserted in the low
phase differs, because it cancels the RTL's write after the mutant has made
it. The third round left this as an argument, after a two-clock search with
free resets and a free clock ratio found only a trace from pointers that no
reset had cleared.

This round proves it in sby (``abc pdr``, ``multiclock on``) from the
power-on reset.

The model
---------

The proof reads lane B's reset synchronizer, ``tap_capture`` and
``async_fifo`` and the core's reset synchronizer from ``rtl/``. The ECO patch
does not change them, so they are the patched copy's units. The gate cell is
the function of ``tests/gate/clock_gate_cells.v``, which is that of the kit's
``ICGx2_ASAP7_75t_R`` model (an inverted ``CLK`` enabling a latch of
``ENA | SE``, then an AND with ``CLK``). ``tests/formal/gate_watch.svh`` is
included into a copy of the FIFO without its RTL assertions, which the front
end does not read. It keeps entry 2 as the mutant does, behind a second gate
whose ``CLK`` pin sees the inverted lane clock, and it keeps the word that the
read side would load from it at each ``head_load``. The check is that every
word delivered with ``rd_valid`` equals the mutant's word. Entries feed
nothing but ``rd_data``, so the FIFO's other outputs (``rd_valid``,
``wr_open``, ``drop_event``, ``seq_error_event``) are the same logic in both
designs. Every flop starts at any value.

``tests/formal/clock_reset_rules.sv`` counts clock edges in steps of the
global clock and holds the rules of the *Flow stitcher interface* (sections
Clocks and resets, Tap lanes) that the proof assumes:

=============================  =================================================================
Rule                           Form in the proof
=============================  =================================================================
Functional mode                ``scan_en`` (the gates' ``test_enable``) is 0
Power-on reset                 both resets low until 24 lane and 42 core edges (40 ns)
Later resets                   low for at least 4 rising edges of their own clock, asserted and
                               released at any step, in any overlap
Clocks                         at most 2 core edges in a lane period and 1 lane edge in a core
                               period (1.6 ns against 941 ps), phase and duty cycle free
=============================  =================================================================

The lane pins and ``rd_pop`` are free in every step. The FIFO is 2 bits wide
(descriptor bits 8 and 96, one from each beat) instead of 184. No data bit
steers the control and every bit is stored the same way, so a word of two
bits stands for the whole word. This reduction is an argument, not part of
the proof.

The clock bound is needed. With both clocks free the search found a trace at
step 206 in which the lane clock stopped for more than 16 core cycles during
a core reset. The core's long-reset path then started a round while the
acknowledge of the round before was still high, took that old acknowledge,
and the read side ran past the write pointer into entries never written, in
the RTL as well. The FIFO relies on an acknowledge falling within 11 core
cycles, which the interface's clocks give and a stalled clock does not.

Results
-------

The files of commit 61a051e ran on the RTL of main at commit 464a21a, one thread
each. The first column of times is a run of sby by hand, the second the run
of the make targets, with the two bad cases beside the proof for their first
one and a half minutes. ``abc pdr`` returns another trace in each run, so the failing step
differs.

================  ==========================================  ============  =======  =======
Task              Design checked                              Result        By hand  Make
================  ==========================================  ============  =======  =======
``proof``         seed 5's mutant 12                          PASS          514 s    589 s
``other_slot``    mutant gate opening for slot 3's write      FAIL, step    71 s     54 s
                  (entry 2 loaded with the wrong word)        148 and 139
``never_closed``  mutant gate with ``SE`` at 1 (entry 2       FAIL, step    42 s     29 s
                  loaded at every falling lane edge)          132 and 146
================  ==========================================  ============  =======  =======

From the proof's log::

    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)

Both bad cases fail the same assertion (``gate_watch.svh``, line 36) with a
trace from the power-on reset, which also shows that the assumptions leave
runs that deliver entry 2. ``make mutant-proof-gate`` and ``make
mutant-proof-gate-bad`` run these tasks with a time-out of 600 s each. Neither
is a prerequisite of ``mutant-proof`` or ``mutant-proof-bad``.

To shorten the proof we ran two variants by hand, side by side, neither of
which is kept. Both stopped the rules' edge counters at their bounds (24, 42
and 4) instead of letting them count on. With the 2-bit FIFO the variant was
still undecided when the 600 s time-out ended it. With a 1-bit FIFO (bit 96
alone) it passed in 423 s.

Open items
----------

- The proof took 514 s by hand and 589 s under make against a time-out of
  600 s, so a slower or busier machine can make ``make mutant-proof-gate``
  fail on time. That counts as a failure, not a pass.
- The width reduction and the claim that the other FIFO outputs do not see
  the entries rest on reading the RTL.
- Only lane B's FIFO is modelled, and only with the core and lane B clocks.
  The mutant changes nothing else.
- No sign-off mutant draw was run in this round.
