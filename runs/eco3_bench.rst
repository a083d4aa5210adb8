ECO 3 bench: record sequence bit and ID
=======================================

ECO 3 makes record bit 48 the record sequence bit and sets ``ID`` to
0x46530003. The RTL hunks of ``eco/record_sequence.patch`` came with commit
1d53cc4. Against them the model still expected bit 48 = 0 and ID 0x46530002,
so ``make eco3-bench`` failed all 12 runs. Commit 56e4956 adds the model and
bench hunks to the same patch, and commit ae5143b adds the bad cases. We
regenerated the patch with ``git diff`` in a scratch tree of ``build/eco1/src``
and compared it file by file with the committed patch. The hunks of
``rtl/flow_stitcher.sv``, ``rtl/fs_pkg.sv`` and ``rtl/record_out.sv`` are
byte for byte as before.

Checks added
------------

- The model's record has a field for bit 48. The record comparison expects
  the number of records taken before this one since the core reset, modulo 2,
  so every record of every run is compared, and bits 53:49 must still be 0. A
  mismatch in the bit also prints the record's number since the reset.
- The record monitor judges ``rec_data[48]`` in every cycle, valid or not.
  The bit may change only after a take outside core reset, or after an edge in
  core reset at which ``rec_valid`` was 0. It must also be 0 in the first
  cycle out of core reset. A take at an edge in core reset is not counted, and
  the bit must hold there.
- ``tc_reset_record_waiting`` (``+test=reset_core``) starts a core reset with
  a record waiting under backpressure. The test lets records through one at a
  time until the waiting record carries the bit it wants, then checks that bit
  against the model. ``rec_ready`` then rises for the first, second or third
  edge of the reset with bit 1, and for the first edge with bit 0. Connection
  0 is installed again after each reset, and its fence gives the first two
  records after the reset (bits 0 and 1).
- ``ID`` is read four times in ``+test=basic``, each read right after a read
  of ``IDLE_TIMEOUT``, ``HASH_SEED``, ``STATUS`` or ``RECORDS``. In
  ``+test=reset_core``, a read of ``IDLE_TIMEOUT`` (0x6C after the reset
  before it) is followed by the existing read of ``ID`` that is handed over in
  core reset and runs in the first cycle after it.

``tb/ring_master.sv`` needed no change.

Sign-off bench
--------------

``make eco3-bench SIGNOFF_JOBS=4`` passes at ae5143b with 18 of 18 items.
The bench time is the report's ``rtl_simulation_s``
(``build/signoff/eco3_bench/report.json``), summed over the 12 runs. For
comparison, ``make eco-bench`` ran ECO 1's bench on the same machine
directly before. ECO 1's bench has the same runs, without the new checks and
case.

===============================  ================  ==================  ===========
Figure                           ECO 1 bench       ECO 3 bench         Limit
===============================  ================  ==================  ===========
Simulation, 12 runs              24.8 s            25.1 s (25.9 s in   40 s
                                                   an earlier run)
``+test=reset_core`` cycles      41,053            45,813
``+test=reset_core`` wall time   1.34 s            1.55 s
``+test=basic`` cycles           26,178            26,178
===============================  ================  ==================  ===========

The new case adds about 4,800 cycles and 0.2 s to ``+test=reset_core``. The
extra ``ID`` reads fit into ``+test=basic``'s existing waits. No run was long
enough to need a make target of its own. From the logs::

    test reset_core: bit 48 compared in every record, 8 of them first after a core reset; 3096 changes of rec_data[48] judged in 45751 cycles
    test backpressure: bit 48 compared in every record, 1 of them first after a core reset; 139969 changes of rec_data[48] judged in 261788 cycles
    CASE tc_reset_record_waiting edge 1 bit 1 PASS

Bad cases
---------

Each target copies ``build/eco3/src``, changes one line by text replacement
and runs one test with ``scripts/eco_bad_case.sh``. The target passes only
when the run ends in BENCH FAIL and the first ERROR line matches. Some
targets also grep later lines. Drawn mutants are simulated without
assertions, and the sequence bit's assertion would stop the run first, so it
is commented out in every copy but the last. ``make eco3-bench-bad`` runs all
eight. All eight passed at ae5143b, in 4 min 5 s on 4 build threads.

=================================  ==================================  ==============  =========================================================
Target                             Change                              Run             Error seen
=================================  ==================================  ==============  =========================================================
``eco3-bench-clear-bad``           the clear does not wait for         reset_core      rec_data[48] changed from 1 to 0 after an edge in core
                                   ``rec_valid``                                       reset at which a record was taken, then CASE
                                                                                       tc_reset_record_waiting edge 1 bit 1 FAIL
``eco3-bench-valid-toggle-bad``    toggle on ``rec_valid`` alone       workload        rec_data[48] changed from 0 to 1 after an edge at which
                                                                                       its record waited with rec_ready 0
``eco3-bench-ready-toggle-bad``    toggle on ``rec_ready`` alone       basic           rec_data[48] changed from 0 to 1 after an edge with
                                                                                       rec_valid 0 outside core reset
``eco3-bench-reset-take-bad``      a take in core reset toggles        reset_core      rec_data[48] changed from 0 to 1 after an edge in core
                                                                                       reset at which a record was taken
``eco3-bench-no-toggle-bad``       the bit never toggles               basic           record mismatch ..., bit 48 is 0 in record 2 after the
                                                                                       core reset
``eco3-bench-no-clear-bad``        the core reset never clears it      reset_core      rec_data[48] is 1 in the first cycle out of core reset,
                                                                                       expected 0, then record mismatch ..., bit 48 is 1 in
                                                                                       record 1 after the core reset
``eco3-bench-id-bad``              ``RESET_ID`` left at 0x46530002     basic and       register 00 after reset reads 46530002, then read next to
                                                                       reset_core      other reads and read in the first cycle after a core reset
``eco3-bench-assertion-bad``       the clear does not wait, with the   reset_core      %Error: record_out.sv:138: Assertion failed in
                                   assertion left in                                   flow_stitcher_tb.dut.u_record_out
=================================  ==================================  ==============  =========================================================

In the clear case, only ``tc_reset_record_waiting`` found the fault. The
earlier core resets of ``+test=reset_core`` all came with no record waiting
or with the bit at 0. The case failed at each of its three resets with bit 1.
The run stops after six errors, so it ended before the reset with bit 0. In
the reset-take case, the existing long reset with ``rec_ready`` toggling was
the first to fail (cycle 11,877).

The RTL assertion fired in the second reset of the case (``rec_ready`` low at
the first edge), but not in the first. It allows a change after any edge with
``rec_ready`` high, so a clear of the bit at a take in core reset passes it.
The bench's check catches that case.

Mutant draws
------------

Every draw ran on 4 threads, at ae5143b, each in its own ``--out``::

    signoff run signoff/flow_stitcher_eco3.toml --only mutants [--seed N] -j 4 --out build/signoff/eco3_mutants[_seedN]

=======  =================================  ===============================  ===============================
Seed     All                                Control                          Survivors (all; control)
=======  =================================  ===============================  ===============================
default  30 of 30 (2 proved equivalent)     20 of 20 (1 set aside)           none
2        30 of 30                           19 of 20                         none; 101
3        26 of 30                           17 of 20 (2 proved equivalent)   16, 17, 18, 20; 90, 93, 97
4        29 of 30 (2 proved, 1 set aside)   18 of 20                         0; 95, 107
5        28 of 30                           20 of 20 (1 set aside)           12, 18; none
=======  =================================  ===============================  ===============================

Every draw passes both bars. The survivors are those of ECO 1's draws
(``runs/mutants_eco1.rst``). Eight of them are open in ``signoff/pending``,
and the others (seed 3's 16, seed 4's 0 and 95, seed 5's 12 and 18) are
proved or caught outside the draw there. None of the 250 drawn mutants lies
in the new logic. None touches ``rec_sequence``, ``rec_word`` or
``RESET_ID``, so no survivor there needed a test.

The hand-made copies stand in for those mutants:

- The clear condition stuck at 1 or 0: the clear and no-clear copies.
- A take-term operand stuck at 1: the toggle copies.
- The term stuck at 0, or the toggle's inverter stuck: the no-toggle copy.
- A lost clear: the no-clear copy.

We reasoned the rest without running it. An inverted bit 48, an inverted
constant of the clear, or the register stuck at 1 shows as 1 in the first
cycle out of reset. Any bit of ``RESET_ID`` shows in the ``ID`` check, whose
mask is all ones.

Not checked
-----------

- The load condition of the revision bit cannot be seen at the ports, because
  ``ring_rdata`` holds between accesses and the ring node takes it only after
  the acknowledge. We made a probe copy whose ``ring_rdata[0]`` also loads 1
  whenever the captured access is a read of address 0. It passed
  ``+test=reset_core``, ``basic``, ``reset_ring`` and ``lanes_and_ring``.
  Only the equivalence of the ECO's netlist with the patched RTL covers that
  fault, and it was not run here.
- The skew between the clear's reset and ``rec_valid``'s reset exists only
  in the netlist. The bench holds the RTL to the rule at the first edge of the
  reset, but gate-level simulation, equivalence and coverage of the ECO 3
  configuration were not run.
- Every reset of the new case is asserted 0.2 cycles after a falling edge.
  The case does not sweep the assertion's phase.
- The bad-case targets are not CI steps.
