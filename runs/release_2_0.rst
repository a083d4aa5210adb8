Release 2.0: lane drops and the ring gap, repaired in RTL
=========================================================

Release 1.3 had two faults that show at the ports. Both lanes at full rate with
more skew than the order bound, or with long runs of equal timestamps on both
lanes, dropped descriptors with ``rec_ready`` high. A ring answer that waited
behind a frame cut short upstream followed the cut bytes with no gap, so the
next node took them as one frame. Both are repaired in RTL, and release 2.0 is
one new layout from that RTL with the same locked limits: run R2-1 built and
judged it in a work tree, and run R2 is ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit 206fa1c. ECO 1's and ECO 3's patches were applied to the
sources first (commit 4c2bd74), so the RTL holds every released function.

Cause and repair
----------------

A lane counted as waiting from its SRAM write on, but offered its head two
cycles later, after the SRAM read. The merge holds a lone head while the other
lane waits, so a lagging lane at full rate, which waited about three of every
3.4 cycles and offered a head in one, left the full lane 0.12 to 0.2 exits per
cycle against the 0.294 it brings. A descriptor that finds its lane's SRAM
empty, no read in flight and a head free now goes straight into the head
registers (commit e23c7e3). The merge rule is unchanged, so a lane with a
backlog in its SRAM still holds the other lane's lone head, and the order after
a ``rec_ready`` stall is kept. A candidate that let a full lane go whenever the
other lane offered no head removed the drops but broke that order at
``FIFO_DEPTH`` 10. The idle lane-to-record latency fell from 17 to 15 cycles.

In the ring node, the gap cycle that cuts a forwarded frame had
``ring_in_valid`` low, so ``forwarding`` was low and a waiting answer started
at once. The gap cycle now counts as forwarding.

Tests
-----

Each test is a phase of an existing sign-off bench run, which keeps the bench
at twelve runs. Each failed on commit 4c2bd74 and passes on e23c7e3 and later.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - On 4c2bd74 (each case alone)
   * - ``tc_full_rate_skew_926``
     - ``+test=skew``
     - drop count of lane A rose by 7 in the first 1,105 cycles with
       ``rec_ready`` high
   * - ``tc_full_rate_skew_1391``
     - ``+test=skew``
     - lane A rose by 1 in the first 1,573 cycles
   * - ``tc_full_rate_equal_timestamps``
     - ``+test=skew``
     - lane B rose by 62 in the first 1,445 cycles
   * - ``tc_ring_answer_after_cut_frame``
     - ``+test=lanes_and_ring``
     - 9 of 10 cuts fail, for example ``ring_out`` carried ``a4 25 80 00 46
       53 00 03`` with no gap

After the repair the three lane cases bring 592 to 597 descriptors per lane in
2,000 cycles each, with 0 drops, every record and each lane's order, and every
cut gives the cut frame, an idle cycle and the six bytes of the answer.
``tc_order_after_stall`` holds ``rec_ready`` low for 1,500 cycles with lane B
400 ns behind, inside the bound, and checks the order of every record after
it. It passes before and after the repair and fails on three wrong repairs,
among them the candidate above. ``make stall-fifo-depth`` runs it at
``FIFO_DEPTH`` 10 on a copy (241 and 163 drops during the stall, order kept),
and its bad case with that candidate fails.

Lane A at half rate with lane B at 0.9 and 1,800 cycles of skew, which the
interface's rule covers, is now sent by ``make slow-lanes`` outside the
sign-off bench, and review finding D3 has its own case in ``make stop-drops``
(run DT1, below). The answer-alone outcome of the ring case is accepted but
did not occur.

Stops of admission and slow lanes (run DT1)
-------------------------------------------

Two gaps were left after the repair: the drops that a stop of admission costs a
full lane (finding D3) had been seen only in the reviewer's harness, and no run
sent lanes below full rate past the order bounds. Both are bench tests of their
own, run in the simulator on a copy of the design on commit 7e6b43c, because
they would add about 10 s to the sign-off bench's runs in Verilator (4.9 s and
6.9 s measured there).

``tc_stop_drops`` keeps lane A full with lane B 926 cycles behind at an idle
timeout of 255, so its heads leave by the full exit after 887 to 890 cycles.
After 1,000 cycles with no stop and no drop, 16 REPs on lane B install one
connection each. The interface allows lane A six drops per stop at
``FIFO_DEPTH`` 6 and lane B none. The bench cannot see the merge, so it bounds
each stop from the gap in the records at the pins, both from the gap itself
and from the REP's second beat::

    tc_stop_drops: REP 3 at cycle 8015, record gap 23 cycles, stop at most 19, lane A dropped 5 and lane B 0, lane A records 887 cycles after their beats
    tc_stop_drops: lane A sent 6009 descriptors and gave 5945 records, 64 dropped
    tc_stop_drops: lane B sent 5734 descriptors and gave 5718 records, 0 dropped
    tc_stop_drops: 16 stops, at most 5 drops of lane A and 19 stopped cycles at one stop
    CASE tc_stop_drops PASS

Lane B's 16 missing records are the REPs. A probe bound into a scratch copy
(not committed) counted 18 stopped cycles after every REP, so the bound from
the pins is exact or one above. The drops depend on where in lane A's groups
of three exits the stop falls. We also ran the case, outside any target, on
copies built at other depths:

=====  ======================  ==========================================
Depth  Lane A drops per stop   Against the bound of six
=====  ======================  ==========================================
4      5 to 7                  fails on 5 of 16 stops
6      3 to 5                  passes (run DT1, ``make stop-drops``)
10     0 or 1                  passes
=====  ======================  ==========================================

The interface states six for depth 6 only. Its rule charges a smaller FIFO
the places of margin that it lacks, two at depth 4, so seven drops there do
not break it, and the depth-4 copy is not used as a bad case. The bad case
instead holds the merge 20 cycles longer after each REQ or REP, a stop of
38 cycles, which the rule puts near 6 + 0.3 x 18, about 11::

    ERROR 6878.400 ns cycle 7308 test stop_drops: tc_stop_drops: lane A dropped 13 descriptors at one stop of admission, at most 6 allowed
    ERROR 6878.400 ns cycle 7308 test stop_drops: tc_stop_drops: records stopped for 42 cycles at REP 1, so admission stopped for up to 39 cycles, more than 20

``make slow-lanes`` runs lane A at half rate and lane B at 0.9 on 16
connections with 1,800 cycles (1,694 ns) of skew, each lane late in turn, at
the reset timeout and at 255. Together the lanes bring 0.41 descriptors per
cycle, below the merge's slowest rate of one per two cycles, so the interface
allows no drop, and past both order bounds it promises only each lane's own
order. At 255 with lane B late, lane A's buffer fills after about 1,740
cycles, before lane B starts, and its heads leave by the full exit. Every case
gave every record once, in each lane's order, with no drop:

======================================  ==========  ==========  ==============
Case                                    Lane A      Lane B      Longest wait
                                        records     records     A / B (cycles)
======================================  ==========  ==========  ==============
``tc_slow_lanes_b_late``                593         1,071       879 / 878
``tc_slow_lanes_b_late_timeout_255``    593         1,064       2,048 / 16
``tc_slow_lanes_a_late``                594         1,065       878 / 879
``tc_slow_lanes_a_late_timeout_255``    598         1,068       741 / 1,822
======================================  ==========  ==========  ==============

The longest waits at 255 are those of the early lane's last descriptors, which
wait for the timeout once its traffic ends. The bad case removes the merge's
full exit, and lane A then drops with lane B late at 255::

    ERROR 11568.400 ns cycle 12291 test slow_lanes: tc_slow_lanes_b_late_timeout_255: the drop count of lane A rose by 2 in the first 1976 cycles of traffic with rec_ready high

On commit 7e6b43c the four targets passed in 12 s (``scripts/ci.sh`` with the
four steps), each 3 s. In the simulator the twelve sign-off runs give the
same output as on dc42614 but for the new longest-wait figures of the skew
run, so no sign-off figure moves, and the skew run passes in Verilator. Not checked: the long run of equal timestamps with a stop (the
case stops on the skew form only), and finding D4, whose drops after a
``rec_ready`` stall are still not judged.

Stops of admission with equal timestamps (run EQ1)
--------------------------------------------------

The other form of finding D3 is a lane full in a long run of equal timestamps.
Lane A goes first on equal timestamps, so lane B's reorder buffer fills and
its heads leave by the full exit whenever lane A offers nothing.
``tc_stop_drops_equal`` (``make stop-drops-equal``, commit fb73df8) gives
every descriptor of both lanes one timestamp at an idle timeout of 255, by
starting the traffic just after a multiple of a 30 us timestamp step, and
checks at the end that no lane left that timestamp. After 1,000 cycles with no
stop, 16 REPs on lane A install one connection each. They go on lane A so that
each reaches the merge at once. The bounds are those of the skew form with the
lanes swapped: at most six drops of lane B per stop, none of lane A, a stop of
at most 20 cycles bounded from the pins, and every other descriptor's record
once in its lane's order.

The case also shows that lane B was full at each stop. On equal timestamps its
heads can leave only when old enough, at least 2,033 cycles after they reach
the core at a timeout of 255, or by the full exit, at least 872 cycles after.
Every lane B record within 120 cycles of each REP, and in the stretch without
a stop, reached the pins 887 to 921 cycles after its beats, so it left by the
full exit. With one timestamp the scoreboard can no longer tell a lane's
descriptors apart by timestamp alone, and a REP or a dropped descriptor gives
no record, so in this case records also match on PSN and opcode. The other
runs keep matching on the timestamp::

    tc_stop_drops_equal: 1720 cycles without a stop, lane A dropped 0 and lane B 0, lane B records 887 to 893 cycles after their beats
    tc_stop_drops_equal: REP 1 at cycle 35170, record gap 22 cycles, stop at most 19, lane B dropped 5 and lane A 0, lane B records 887 to 921 cycles after their beats
    tc_stop_drops_equal: REP 12 at cycle 47178, record gap 20 cycles, stop at most 18, lane B dropped 3 and lane A 0, lane B records 888 to 914 cycles after their beats
    tc_stop_drops_equal: lane A sent 5995 descriptors and gave 5979 records, 0 dropped
    tc_stop_drops_equal: lane B sent 5992 descriptors and gave 5922 records, 70 dropped
    tc_stop_drops_equal: 16 stops, at most 5 drops of lane B and 19 stopped cycles at one stop
    CASE tc_stop_drops_equal PASS

Lane A's 16 missing records are the REPs. Lane B dropped 5 at seven stops, 4
at eight and 3 at one. Both forms stay within the interface's six:

=============  ===========  ===================  ==============  ====================
Form           Full lane    Drops per stop       Stop from the   Bad case, stop of
                                                 pins (cycles)   38 or 39 cycles
=============  ===========  ===================  ==============  ====================
skew (DT1)     A            3 to 5               18 or 19        13 per stop
equal (EQ1)    B            3 to 5               18 or 19        14 or 15 per stop
=============  ===========  ===================  ==============  ====================

``make stop-drops-equal-bad`` holds the merge 20 cycles longer after each REQ
or REP (the patch of ``stop-drops-bad``) and fails first on lane B's drops::

    ERROR 33578.400 ns cycle 35677 test stop_drops_equal: tc_stop_drops_equal: lane B dropped 15 descriptors at one stop of admission, at most 6 allowed
    ERROR 33578.400 ns cycle 35677 test stop_drops_equal: tc_stop_drops_equal: records stopped for 42 cycles at REP 1, so admission stopped for up to 39 cycles, more than 20

At that longer stop lane B loses 14 or 15, more than the rule's estimate of
about 11 and more than lane A's 13 in the skew form. We read this as lane A's
descriptors of the stop leaving first on equal timestamps, ahead of lane B's
full exit, but no probe has looked at it. The interface bounds a stop at 20
cycles, so this is not a breach.

The fullness check was seen to fail on two copies that were not kept as
targets: at an idle timeout of 16, lane B's records left 137 to 142 cycles
after their beats, and with lane B at a fifth of the full rate they left by
age, 2,046 to 2,053 cycles after::

    ERROR 32748.400 ns cycle 34795 test stop_drops_equal: bench: lane B's records without a stop left 137 to 142 cycles after their beats, so its reorder buffer was not full
    ERROR 32748.400 ns cycle 34795 test stop_drops_equal: bench: lane B's records without a stop left 2046 to 2053 cycles after their beats, so its reorder buffer was not full

On fb73df8, ``scripts/ci.sh`` ran ``stop-drops-equal``,
``stop-drops-equal-bad``, ``stop-drops``, ``stop-drops-bad``, ``slow-lanes``
and ``slow-lanes-bad`` on four cores, and all six passed in 15 s (5, 3, 2, 2, 2
and 2 s). ``stop-drops`` and its bad case gave DT1's figures. Built in
Verilator with the sign-off bench's options, ``+test=stop_drops_equal`` gave
the same per-stop lines. The twelve sign-off runs in the simulator gave the
same output on fb73df8 as on f9ab439, so no sign-off figure moves. Not
checked: the equal form at other FIFO depths, and finding D4, whose drops
after a ``rec_ready`` stall are still not judged.

Drops after a record stall (run ST1)
------------------------------------

Review finding D4 is the last sentence of the drop paragraph in the *Flow
stitcher interface* (Ordering): after ``rec_ready`` has been held low, a lane
whose reorder buffer is full can keep dropping until the merge has taken the
other lane's older and equal descriptors. ``tc_order_after_stall`` checked
the order there but not the drops. The interface names no time for the end
of these drops, so we derived one from the delays that the documents state.

Once the merge has taken the last of the other lane's older and equal
descriptors, the full lane's oldest descriptor follows in the next cycle, or
in the one after while the merge runs at one descriptor per two cycles. Four
cycles later the refill read has lowered the lane's SRAM count, a FIFO entry
has moved in and the read pointer has stepped. The pointer reaches the write side within 0.4 ns
and three tap cycles (5.2 ns, 5.5 core cycles), the return half of the FIFO's
round trip (*Flow stitcher specification*, Input FIFO depth), and the
descriptor whose write is decided then had its first beat two tap cycles (3.4
core cycles) before. With one cycle for the bench's count that is 9.1
cycles. The bench now holds every lane, after the rise, to these rules:

- A lane drops no descriptor whose first beat comes more than 10 cycles after
  the merge cycle of the other lane's last record ahead of the lane's oldest
  waiting descriptor with a timestamp no later than its own, or of that
  descriptor's record when there is none.
- A lane whose reorder buffer keeps room drops nothing.
- The drop counters do not move in the 2,000 cycles from 1,000 cycles after
  the rise.

The bench cannot see the merge, so it takes the cycle in which a record is
first shown at the pins less 9, which is late by any time the record waited
in the queue and so only loosens the check. The first 16 records after the
rise, which the full record queue held, are left out. Two points of the
interface's sentence cannot be checked as written: it names no time, so the
10 cycles are the bench's and not a limit of the specification, and with one
timestamp on both lanes lane A's equal descriptors keep coming at full rate,
so the bench counts only those whose records lead lane B's oldest waiting
descriptor.

``tc_stall_drops`` (``make stall-drops``, commit b05a1f0) has three forms, each
with ``rec_ready`` low until the buffers fill and about 3,700 cycles of
traffic after the rise:

- equal: one timestamp on both lanes at full rate and an idle timeout of 255,
  a stall of 1,500 cycles. Both lanes fill, and lane B waits behind lane A's
  equal descriptors.
- equal with room: the same with lane A at half rate and a stall of 1,200
  cycles, so lane B alone fills.
- skew: lane B 400 ns behind at the reset timeout and a stall of 1,500 cycles,
  as in ``tc_order_after_stall``. Both lanes fill, and lane A waits behind
  lane B's older descriptors.

Every form passed::

    tc_stall_drops_equal: lane B dropped 205 descriptors while rec_ready was low for 1500 cycles and 190 after it rose
    tc_stall_drops_equal: lane B's last drop started 2 cycles after the merge took lane A's last older or equal descriptor, 642 cycles after the rise, at most 10 after allowed
    tc_stall_drops_equal: drop counters 1000 and 3721 cycles after the rise: lane A 167 and 167, lane B 395 and 395
    tc_stall_drops_equal_room: lane A dropped 0 descriptors while rec_ready was low for 1200 cycles and 0 after it rose
    tc_stall_drops_skew: lane A's last drop started 3 cycles after the merge took lane B's last older or equal descriptor, 126 cycles after the rise, at most 10 after allowed
    CASE tc_stall_drops_skew PASS

===============  =========  ============  ============  ============  ==============  ==========
Form             Full lane  Its drops     Other lane's  Anchor after  Last drop       Bad case
                            low / after   low / after   the rise      after anchor    (cycles)
===============  =========  ============  ============  ============  ==============  ==========
equal            B          205 / 190     165 / 2       642           2               16
equal with room  B          117 / 69      0 / 0         232           1               14
skew             A          206 / 38      166 / 1       126           3               16
===============  =========  ============  ============  ============  ==============  ==========

Every other descriptor gave its record once, in its lane's order. Where the
other lane had also filled, its drops after the rise ended 3 and 5 cycles
before the merge took its oldest waiting descriptor. A probe bound into a scratch copy (not committed)
saw the full lane's oldest descriptor leave the merge in the cycle after the
other lane's last older or equal one in all three forms, and that lane's last
drop decided at the FIFO 2 to 5 cycles later. The bench's anchor lay one
cycle before the probe's figure for that merge in each form, so the queue did
not loosen the check there.

``make stall-drops-bad`` applies ``tests/cases/fifo_drop_until_empty.patch``,
with which a lane FIFO that has dropped goes on dropping until its write side
sees it empty. It fails in all three forms, first on lane B in the equal
form::

    ERROR 15786.883 ns cycle 16773 test stall_drops: tc_stall_drops_equal: lane B dropped a descriptor starting 16 cycles after the merge took lane A's last older or equal descriptor, more than 10
    ERROR 31342.706 ns cycle 33301 test stall_drops: tc_stall_drops_skew: lane A dropped a descriptor starting 16 cycles after the merge took lane B's last older or equal descriptor, more than 10

The patch adds only about 13 cycles of drops, because a FIFO of six entries
drains fast. A first margin of 14 cycles, the whole 10.3 ns round trip plus
the refill, let the bad case pass in the form with room and failed it by one
or two cycles in the others, so the bench uses the closer sum above. The other
checks were seen to fail on copies that were not kept as targets:

- lane A at full rate in the form with room::

      ERROR 25497.037 ns cycle 27090 test stall_drops: tc_stall_drops_equal_room: lane A, whose reorder buffer had room, dropped 79 descriptors

- a stall of 300 cycles in the equal form::

      ERROR 14645.231 ns cycle 15560 test stall_drops: bench: lanes A and B dropped 0 and 0 while rec_ready was low, so the buffers did not fill as meant

- the merge without its full exit (``tests/cases/no_full_exit.patch``), where
  lane B's last drop came 1,257 cycles past its anchor in the equal form::

      ERROR 15800.059 ns cycle 16787 test stall_drops: tc_stall_drops_equal: lane B dropped 435 descriptors in the 2721 cycles from 1000 cycles after rec_ready rose

With one timestamp the records match on PSN and opcode, as in run EQ1, and a
repeated PSN gives a lane two descriptors that its records cannot tell
apart. An earlier copy of the room form with lane A at full rate showed the
result: a drop was charged to a later identical descriptor, 39 cycles after
its anchor, with a false order error. The equal forms therefore send no repeated PSN. ``tc_stop_drops_equal``
still sends them. Its drop counts come from the counters, but its lane order
check could fail falsely the same way, which has not happened.

On b05a1f0, ``scripts/ci.sh`` ran the eight lane-drop targets, and all passed
in 31 s (``stall-drops`` 4 s, ``stall-drops-bad`` 5 s). The six older ones
gave the figures of runs DT1 and EQ1. Built in Verilator with the sign-off
bench's options, ``+test=stall_drops`` gave the same lines. The case adds a
test and a field of the scoreboard to the bench that the sign-off command
builds, so we ran ``make bench`` with four jobs on b05a1f0's bench and on
b79d8a3. Bench passed with 18 of 18 items on both, and the twelve runs gave the
same output. They took 92 s and 97 s in all, the machine's spread, and
Verilator's conversion took 12.1 s against 9.4 s. The lock check failed on
both in this work tree, whose ``flow_stitcher.limits.toml`` is that of
b79d8a3, so the change does not cause it. We did not look into it further. Not checked: other
FIFO depths, a ``rec_ready`` that toggles after the stall, a stall that ends
before a buffer fills, and a merge at one per two cycles between the anchor
and the full lane's head, which the margin allows but no form provoked.
``make ci`` was not run as a whole.

Latency from the merge to the pins
----------------------------------

The bench used to bound the merge cycle by a calibration (the lowest idle
lane-to-record latency less 9), so the goal ``bench_latency_cycles`` could not
fail. ``make latency-probe`` now binds a probe to the merge output register in
the simulator, outside the sign-off bench (which may not reach inside the
design), and matches every descriptor at the lane pins, at the merge register
and at the first cycle its record is offered:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Merge register to pins, without backpressure
     - 9 cycles
     - probe, all 18,350 records counted
   * - Fewest lane-to-merge cycles
     - 6
     - probe; equals the bench's constant
   * - ``bench_latency_cycles``
     - 10
     - sign-off bench, lane side less 6

The sign-off figure bounds the merge cycle from the lane side with the
constant 6, so it is one above the probe's figure by the synchronizer phase.
A stage added after the merge now raises it, and one added before the merge
fails the probe. With the limit at 11 and a true figure of 9, one more stage
does not fail the check: one added stage gives 10 (probe) and 11 (sign-off
figure), both passing; two give 11 and 12, so the sign-off goal fails; three
give 12 and 13, so both fail. ``make latency-probe-bad`` adds three record
stages and must fail on the limit, and adds one tap-clock stage before each
lane FIFO and must fail on the constant (8 cycles against 6). Both fail as
required.

Layout
------

The flow is release 1.0's from synthesis to detailed routing, unchanged but
for the RTL, with the outline fixed at the RTL freeze. A spare stage then adds
release 1.2's 60 groups to the routed database (``flow/spares.tcl``), and the
fill follows (``flow/spare_fill.tcl``). The sites come from the routed DEF
(``scripts/spare_sites.py``), with no rule about DRC windows, since no draw
exists before the layout::

    [FLOW-040] 45962 cells, 13234 of them registers, area 19416.0; the clock of 941 ps is met with 1 ps to spare, by an estimate of the layout
    spare_sites.py: 57 grid groups (33 um grid), 3 beside likely fixes, farthest standard cell 18.7 um from a grid group, 59879 of 60819 cells allowed as sites
    spares.tcl: 60 groups, 1020 cells and 120 tie nets added
    spares.tcl: groups legalized, the widest spans 12.2 um

Global routing ended with one track of overflow on one edge, which the
detailed router cleared. The router's five violations after the spare stage's
first pass were gone after its third, and no antenna violation was found. The
layout took 362 s on 8 threads, and runs R2-1 and R2 gave the same DEF (MD5
cdae2eb94aadcea42f437b4bcd3034e9).

==================================  ===========================  ===========================
Figure                              Release 1.3 (run E3-3)       Release 2.0 (run R2)
==================================  ===========================  ===========================
Setup at SS, func / shift           +51.0 / +98.1 ps             +88.4 / +95.1 ps
Hold at FF, worst of both modes     +10.2 ps                     +9.1 ps (shift)
Synthesized cells                   45,491                       45,952
Placed cells with spares            53,438                       53,967
Utilization routed                  57.6%                        57.8%
core_clk insertion / skew           315.3 / 63.2 ps              308.9 / 69.3 ps
Lane setup / hold at the pins, SS   +134.8 / +147.3 ps           +136.2 / +150.0 ps
Power at SS, workload               97.3 mW                      97.0 mW
IR drop at SS                       2.13%                        2.14%
Core chains                         1,291 or 1,292 flops         1,289 or 1,290 flops
==================================  ===========================  ===========================

The worst setup path at SS is now a key-table SRAM read into the retry
register (``u_key_table/u_way3/u_macro/rd_out[5]`` to ``k2_retry[3]``), whose
SRAM timing is typical only, so the figure is an estimate. ECO 3's revision
path, the worst in release 1.3, is gone with the spares it used. The path
class ``reorder_heads`` times the bypass into the head registers.

Sign-off
--------

Run R2-1 gave every check but one a pass: the record check failed on four
figures that the repair and the new layout moved against the release 1.3
record (bench cycles 18,039 against 17,678, lane-to-record cycles 15 against
17, cell area 8,828.2 against 8,559.1 um2 and wire length 530,440 against
504,930 um), since it ran without ``--record``::

    FAIL  record       16 of 20 items passed, 0 s
    SIGNOFF FAIL flow_stitcher (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Run R2, on a clean clone with an empty HOME, recorded the new figures and
passed every check, then every own check of the database (14 of 14 steps in
141 minutes)::

    SIGNOFF PASS flow_stitcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    14 passed, 0 failed

Eight further DRC draws (``--only drc --seed`` 1 to 8, run DR2) passed with
0 markers beyond the stock rules; with the default draw they reached 271 of
the 425 windows. Seeds 9 and 10 (run DR3) passed too and added 6 and 9
windows, 286 in all, so 139 stay unchecked, 58 of them wholly under SRAM
macros (``scripts/drc_windows.py --def``). Each draw now adds fewer than ten.

Seeds 11 to 20 (run DR4, at the configuration of main, with ``-D flow``
naming run R2's build folder) passed too, with 0 markers beyond the stock
rules, and added 7, 6, 5, 4, 3, 2, 5, 2, 3 and 3 windows. For seed 18,
``scripts/drc_windows.py`` places the 85 clipped files on only 84 grid cells
and exits 1, so that run's windows are left out of the count. Without it the
draws reached 324 of the 425 windows, and 101 stay unchecked, 52 of them
wholly under SRAM macros and 44 less than half covered by one::

    /var/cache/.../seed18: 85 clipped files give 84 grid cells
    distinct windows over 20 runs: 324
    grid of 25 columns by 17 rows, 425 windows; not reached: 101
    not reached, share under SRAM macros: 52 all covered, 5 over half, 44 half or less

The timing checks that audit every endpoint (constrained, clocks,
exceptions and sdc) took 5,730 s of run R2-1's sign-off, about 95 minutes,
against about 30 minutes for ECO 3's whole run on the same machine kind. The
cause was not looked into.

Run RL2 applied the release bars to the same database: ``signoff run
--release`` on a clean clone of commit c366287, whose only change to the
sign-off inputs is the locked ``cells = 48000``, with ``-D flow`` naming run
R2's build folder (DEF MD5 cdae2eb94aadcea42f437b4bcd3034e9). It passed every
check in 91 minutes, the audit of every endpoint taking about 52 of them. The
project's own rows in ``signoff/pending`` (then ``mutant_survivors`` and
``write_buffer_proof``) are not sign-off keys, and the release bars did not
count them::

    PASS  size         2 of 2 items passed, 76 s
    PASS  drc          3 of 3 items passed, 2159 s
    PASS  mutants      2 of 2 items passed, 2325 s
    PASS  clocks       22 of 22 items passed, 5441 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS flow_stitcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run SG1 ran ``make signoff`` with its 17 steps, the bench's carry runs and
bad cases included, on a clean clone of commit d7754bd with an empty HOME.
The layout came out identical to run R2's (DEF MD5
cdae2eb94aadcea42f437b4bcd3034e9), the sign-off run passed every check with
the same figures (setup +88.4 ps, hold +9.1 ps, 97.0 mW), and every step
passed in 172 minutes, 104 of them in the sign-off run, while DRC draws and CI
runs shared the machine::

    PASS  clocks       22 of 22 items passed, 6218 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS flow_stitcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS bench-carry (153 s, log build/signoff-steps/bench-carry.log)
    PASS bench-retry-carry (185 s, log build/signoff-steps/bench-retry-carry.log)
    PASS bench-bad-cases (1523 s, log build/signoff-steps/bench-bad-cases.log)
    17 passed, 0 failed

The bench's runs took 64 s there, against the sign-off note's 40 s.

Size limit
----------

The locked limits now give ``cells = 48000``, the statement of work's
estimate, where they gave 96,000, so the size check admits at most 72,000
synthesized cells, buffers and ties aside. Run S30 ran the checks that the
planned size enters, ``signoff run --only size,lock`` with the new limits
on run R2's synthesized netlist of release 2.0 (``-D flow`` naming run R2's
build folder)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 59 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 45896 cells (at most 72000), buffers and ties aside; 48000 planned
    figures: synth_cells=45952 logic_cells=45896 registers=13234

The size check is the only sign-off check whose bar names the planned size
(``signoff help limits`` and ``logic``).

CI
--

On a clean clone of commit 206fa1c with an empty HOME, ``make ci`` passed 14
of 15 steps (run CI1). ``layout-ci`` failed on the chain-balance bad case,
whose expected message still named release 1.0's chain lengths (1,282 to
1,284 flops after the move, 1,288 to 1,291 now), so the bad case failed for
the right reason but the check of its message did not match. Commit 16aa50b
takes any lengths, and ``layout-ci`` then passed on that clone.

On a clean clone of commit c8a8f0f, with an empty HOME, ``make ci`` passed 15
of 15 steps in 32 minutes, beside DRC draws (run CI2).

On a clean clone of commit dc42614, with the four-state bad case of the
sequence bit's cut clear back in ``gate-placed``, ``make ci`` passed 15 of 15
steps in 36 minutes (run CI3). On a clean clone of commit 2616fb8, which adds
``stop-drops``, ``slow-lanes`` and their bad cases, it passed 19 of 19 steps
in 35 minutes (run CI4)::

    PASS stop-drops (3 s, log build/ci/stop-drops.log)
    PASS slow-lanes-bad (2 s, log build/ci/slow-lanes-bad.log)
    19 passed, 0 failed

On a clean clone of commit d7754bd, ``make ci`` passed 19 of 19 steps in 36
minutes, its bench runs taking 82 s (run CI5). On a clean clone of commit
4ac1a82, which adds ``stop-drops-equal``, ``stall-drops`` and their bad cases,
it passed 23 of 23 steps in 41 minutes while a sign-off run and DRC draws
shared the machine (run CI7). Its bench runs took 86 s::

    PASS stall-drops (3 s, log build/ci/stall-drops.log)
    PASS stall-drops-bad (3 s, log build/ci/stall-drops-bad.log)
    23 passed, 0 failed
