Bench bad cases on the main sources
===================================

The bad cases of ECO 1's and ECO 3's bench tests ran on the patched copies
``build/eco1/src`` and ``build/eco3/src``, which left with the ECO makefiles
when release 2.0 took both patches into ``rtl/`` and ``tb/``. They now run on
copies of the main sources (``scripts/bench_cases.mk``), with the two long
counter runs beside them. Run BC1 ran every target once at commit 8d5c01c in a
work tree, one after another, with ``BENCH_CASE_JOBS=4``, while other runs
shared the machine (load 5 to 9 on 15 cores).

Porting
-------

Both patches and all ten text replacements still apply to the current RTL
without offset. Ten cases failed with their old messages. Two did not, and we
took the cause from cross builds of the same change, ECO 3's patched RTL with
the current testbench and the current RTL with ECO 3's testbench:

- ``bench-oldest-bad`` still fails ``tc_rep_each_way_pair`` with its own
  message, but the scoreboard reports the missing record of a SEND_ONLY on the
  installed connection first, 2,001 cycles earlier. The cross builds show
  that the RTL of e23c7e3 moved it, not the testbench: with the reorder-buffer
  bypass the other lane's later descriptor reaches the pins before the case
  checks. The first error expected is now the scoreboard's, and the case's
  message and its FAIL line are still required, with no other case failing.
- ``bench-no-clear-bad`` still fails first at the pins (``rec_data[48] is 1
  in the first cycle out of core reset``), but the bit is now 1 at six core
  resets in a row, and the bench stops at its error limit of six before it
  compares a record after a reset. The record comparison's message (``bit 48
  is 1 in record 1 after the core reset``), which the ECO target also
  required, is no longer reached. With ECO 3's RTL and the current testbench
  it is the second error, so e23c7e3 changed this too. Every error must now
  be the check at the pins. The record comparison of bit 48 is still seen to
  fail in ``bench-no-toggle-bad``, but no case shows it failing on the first
  record after a reset.

The carry cases now require the read after the carry to be the first error,
where the ECO targets took any error line.

Results
-------

==========================  =======  ======  =======  ==================================================
Target                      Build    Run     Whole    Result and first error
==========================  =======  ======  =======  ==================================================
``bench-carry``             93 s     31 s    125 s    BENCH PASS, 135,004 records
``bench-retry-carry``       91 s     64 s    156 s    BENCH PASS, 66,001 descriptors on lane A
``bench-carry-bad``         93 s     35 s    128 s    seen: register 1e after the carry of GAPS reads 0
``bench-retry-carry-bad``   88 s     66 s    155 s    seen: register 19 after the carry of CM_RETRY
                                                      reads 0
``bench-oldest-bad``        81 s     15 s    97 s     seen: no record for lane B descriptor ... op=04
                                                      ...; a later one came first
``bench-walk-bad``          80 s     4 s     85 s     seen: STATUS bit 0 still set 720 cycles after a
                                                      flush
``bench-clear-bad``         81 s     4 s     87 s     seen: rec_data[48] changed from 1 to 0 after an
                                                      edge in core reset at which a record was taken
``bench-valid-toggle-bad``  87 s     1 s     89 s     seen: rec_data[48] changed from 1 to 0 after an
                                                      edge at which its record waited with rec_ready 0
``bench-ready-toggle-bad``  72 s     0 s     73 s     seen: rec_data[48] changed from 0 to 1 after an
                                                      edge with rec_valid 0 outside core reset
``bench-reset-take-bad``    80 s     4 s     85 s     seen: rec_data[48] changed from 0 to 1 after an
                                                      edge in core reset at which a record was taken
``bench-no-toggle-bad``     69 s     2 s     72 s     seen: record mismatch ..., bit 48 is 0 in
                                                      record 2 after the core reset
``bench-no-clear-bad``      73 s     2 s     76 s     seen: rec_data[48] is 1 in the first cycle out
                                                      of core reset, expected 0
``bench-id-bad``            80 s     3 s     88 s     seen: register 00 after reset reads 46530002,
                                                      then in reset_core
``bench-assertion-bad``     79 s     3 s     83 s     seen: record_out.sv:138: Assertion failed in
                                                      flow_stitcher_tb.dut.u_record_out
==========================  =======  ======  =======  ==================================================

``make bench-bad-cases`` took 1,118 s and ended with::

    bench bad cases: 12 of 12 seen

The bad-case script was also run on an unchanged copy with ``+test=basic``
and failed as it must (``bad case: NOT SEEN (the run ended with 'BENCH PASS',
exit 0)``). The first attempt of the group, before the two messages were
adapted, failed with ``10 of 12 seen, missed: bench-oldest-bad
bench-no-clear-bad``, so a case whose bench fails for another reason is
reported as missed.

Where they run
--------------

The three targets add about 23 minutes at four build threads, most of it in
the twelve builds of the bench, against about five minutes that CI (32
minutes in run CI2) can spare. They were not timed at CI's eight threads;
even builds of half the time would leave the bad cases at about 11 minutes.
They are the last three steps of ``make signoff`` and are not CI steps.

Four-state bad cases of the sequence bit
----------------------------------------

ECO 3 ran ``check-four-state-sequence-bad`` and ``check-four-state-bad`` with
``FOUR_STATE_SEQUENCE=1``. Both targets are in ``gate-placed`` today (run
CI2's log), and ``FOUR_STATE_SEQUENCE`` is 1 by default. The second copy of
the sequence bit's target, in which the clear never reached the flop through
spare group 30, had been dropped because the layout from RTL has no such gate.
The new mutation ``cut-clear`` ties every pin of the flop's input logic that
the core reset synchronizer drives to its value out of reset. On run CI2's
placed netlist it tied ``_078573_/A1`` and ``_078475_/B`` high, and the check
failed as required, as it did on run R2's final netlist::

    rec_data[48]    in reset X           after reset X           FAIL (not 0 at the end of reset, last sampled at 80.200 ns)
    four state FAIL: 4 of 5 control outputs known after reset, 6 s, log .../sequence_not_cleared/simulate.log

With ``check-four-state-bad`` the three copies took 41 s on three simulator
threads. ``gate-placed`` itself was not run, since it places the design first.

The first record after a core reset
-----------------------------------

No case shows the record comparison failing on bit 48 of the first record
after a core reset, and none can. The bench checks at the pins that the bit
is 0 in the first cycle out of the reset and changes only at an edge where a
record is taken. Together these fix the first record's bit at 0, so a design
that gets it wrong fails one of them first. Run FR1 tried the likeliest form
at commit d7754bd: a copy whose bit toggles at every edge with ``rec_ready``
high, as in ``bench-ready-toggle-bad``, under ``+test=reset_core`` with the
first record's comparison as the required first error. It failed at the pins
in cycle 68, before any record, and the case was not kept::

    ERROR 64.471 ns cycle 68 test reset_core: rec_data[48] changed from 0 to 1 after an edge with rec_valid 0 outside core reset
    bad case: NOT SEEN (the first error does not match 'record mismatch .*, bit 48 is 1 in record 1 after the core reset')

The comparison of bit 48 is seen to fail on the second record after a reset
in ``bench-no-toggle-bad``.
