Patched bench: counter carry and mutant draws
=============================================

``GAPS`` and ``BEHIND`` count in two 16-bit halves, and the upper half steps on
a registered flag that the lower half is all ones. The sign-off bench takes no
counter past 65,535, so that carry was left to the equivalence proofs.

Counter carry
-------------

The patched bench has a thirteenth run, ``+test=carry``, which is not in the
design file and so not one of the sign-off runs. It installs two connections,
one per lane, and sends requests that are by turns a GAP and a BEHIND against
the model's expected PSN. Every counter is read with the lanes quiet at each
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
failed where it should::

    ERROR 220888.400 ns cycle 234693 test carry: register 1e after the carry of GAPS reads 0, expected 65536 to 65536
    ERROR 224328.400 ns cycle 238348 test carry: register 1f after the carry of BEHIND reads 0, expected 65536 to 65536

Mutant draws
------------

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

New tests
---------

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

Survivors
---------

Every survivor of the four draws before the new tests, with its state after
them. Lines are those of the patched copy. A reason marked "argument" is our
reading of the RTL and has no proof behind it.

.. list-table::
   :header-rows: 1
   :widths: 6 6 22 30 8 28

   * - Seed
     - No.
     - Unit and line
     - Mutation
     - After
     - Reason
   * - 2
     - 2
     - ``key_table.sv:387``
     - age comparison stuck at 0 in ``oldest``
     - survives
     - A REP must meet two or more live pending REQs of one key with different
       ages; the bench keeps pending entries of one key apart.
   * - 2
     - 20
     - ``ts_merge.sv:85``
     - ``now_stepped`` stuck at 0
     - survives
     - Ages a head one cycle late in a step cycle. The idle-timeout check
       allows -16 to +2 cycles for the lanes' phases, so it needs a model of
       the exact arrival cycle.
   * - 2
     - 25
     - ``key_table.sv:462``
     - ``!reset_walk`` stuck at 1 in ``ring_start``
     - caught
     - install across a core reset
   * - 2
     - 26
     - ``ring_node.sv:207``
     - ``hand_over`` stuck at 1 for ``req_wdata``
     - caught
     - FLUSH held across both resets
   * - 2
     - 90 (control)
     - ``key_table.sv:321``
     - ``k1_valid`` stuck at 0 for ``k2_way_age``
     - survives
     - Not analysed.
   * - 2
     - 101 (control)
     - ``key_table.sv:99``
     - ``tick`` not reset
     - survives
     - Every use of ``tick`` is a difference with a stored tick, and the
       table is cleared after each core reset. Argument.
   * - 3
     - 16
     - ``sram_256x64.sv:11``
     - ``we`` of lane A's high reorder SRAM stuck at 1
     - survives
     - A read then also writes the lane's FIFO word into the entry being read.
       The macro reads before it writes, and that entry is free from then on,
       so it is written again before any read. Argument.
   * - 3
     - 17
     - ``key_table.sv:769``
     - bit 6 of the clearing word of way 2 inverted
     - survives
     - Bit 6 is in the ID field of a free entry, which nothing reads.
       Argument.
   * - 3
     - 18
     - ``conn_update.sv:389``
     - ``wb_older`` of entries 7 and 14 inverted
     - survives
     - The write buffer never holds more than a few entries in the bench.
   * - 3
     - 20
     - ``conn_update.sv:470``
     - bit 0 of ``init_id`` inverted in ``init_match``
     - survives
     - Needs an install while the connection's record, or its bank
       neighbour's, is still buffered.
   * - 3
     - 21
     - ``conn_update.sv:491``
     - bit 126 of write-buffer entry 9 inverted
     - survives
     - Entry 9 is never used: the buffer never holds ten records.
   * - 3
     - 23
     - ``key_table.sv:685``
     - ``state == STATE_PENDING`` stuck at 0 in ``way_live_pending``
     - survives
     - The walk then leaves expired pending entries, which a lookup judges
       expired anyway. It shows only for an entry kept past the tick wrap.
   * - 3
     - 90 (control)
     - ``key_table.sv:721``
     - install bucket equal to walk bucket stuck at 1
     - survives
     - Makes the walk read a bucket again after any install, which only
       slows it.
   * - 3
     - 93 (control)
     - ``ring_node.sv:215``
     - ``start`` inverted for ``answer_data``
     - survives
     - ``rdata`` changes only at an execute, which needs a request that the
       node cannot hand over during a response. Argument.
   * - 3
     - 97 (control)
     - ``ring_node.sv:201``
     - ``start_busy`` stuck at 1 in ``req``
     - survives
     - ``req`` falls one ring cycle later, and the next request cannot reach
       the node before the acknowledge falls in either case. Argument.
   * - 4
     - 0
     - ``control_regs.sv:207``
     - ``low_full`` held in reset
     - survives
     - ECO logic. No counter carries, which only ``make eco-bench-carry``
       reaches, and that run is not in the draw.
   * - 4
     - 3
     - ``conn_update.sv:369``
     - allocation of a free buffer entry
     - survives
     - Needs two or more buffered records at one time, as for seed 3.
   * - 4
     - 5
     - ``ts_merge.sv:93``
     - ``arrival > low`` stuck at 1 in ``a_young``
     - survives
     - The new probes at the wrap of the eighths count did not catch it. If
       the changed comparison is only the window of the step cycle, the head
       ages one cycle late, as for seed 2's mutant 20. Not confirmed.
   * - 4
     - 18
     - ``control_regs.sv:83``
     - ``!install_request`` stuck at 1 in ``can_execute``
     - caught
     - install across a core reset
   * - 4
     - 19
     - ``key_table.sv:332``
     - ``way_pending[0]`` stuck at 1 in ``k2_pending``
     - survives
     - Not analysed.
   * - 4
     - 24
     - ``conn_update.sv:491``
     - bit 32 of write-buffer entry 5 stuck at 0
     - survives
     - Bit 4 of a tracked PSN in entry 5, which the bench never fills.
   * - 4
     - 91 (control)
     - ``async_fifo.sv:114``
     - lane A's ``tap_in_reset`` stuck at 0
     - survives
     - Not analysed.
   * - 4
     - 95 (control)
     - ``ts_merge.sv:166``
     - ``admit`` stuck at 1 for ``m_lane``
     - survives
     - ``m_lane`` is read only with ``m_valid``. Argument.
   * - 4
     - 107 (control)
     - ``conn_update.sv:493``
     - ``buffer_write[15]`` stuck at 0 for ``wb_id``
     - survives
     - Entry 15 is never used.
   * - 5
     - 12
     - ``clock_gate.sv:9``
     - clock of a lane B FIFO entry's gate inverted
     - survives
     - The entry is written half a cycle later, long before its pointer
       crosses to the core. Argument.
   * - 5
     - 18
     - ``key_table.sv:288``
     - a state bit of one way stuck at 0 in ``way_installed``
     - survives
     - Not analysed.
   * - 5
     - 28
     - ``key_table.sv:717``
     - ``walk_clean`` stuck at 0
     - survives
     - The walk writes every bucket, which only slows it, and it still ends
       within the bench's bound.
   * - 5
     - 96 (control)
     - ``control_regs.sv:106``
     - ``captured`` not cleared when the request falls
     - survives
     - Not analysed.
