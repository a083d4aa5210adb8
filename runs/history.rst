Release history
===============

The flow stitcher has five releases, each a database that ``make`` rebuilds
from its own commit, and each signed off by the sign-off command with its own
configuration. This note keeps the status of each release, what was closed on
the way and the open items in full. The README keeps a short form of the
status and the open list. Each run named here has its row in *Runs* and its
record.

Releases
--------

============  ========  ====================================  ======================================
Release       Commit    Database and DEF MD5                  Record
============  ========  ====================================  ======================================
1.0           d1074a6   ``build/flow/final``,                 *Release 1.0*
                        84264421c4725fc1a839058940d19ff7
1.1           f2e0d23   ``build/eco1/final``,                 *Functional ECO 1: GAPS and BEHIND
                        3a3f0dea7811248bedd55adda1ad33c1      counters*
1.2           368775d   ``build/eco2/final``,                 *Spare cells ECO 2 and release 1.2*,
                        4b512ef8defdb7358e17e82694ea2cae      run SC2 and the ``--release`` run
1.3           0d96bb7   ``build/eco3/final``,                 *Metal-only ECO 3 and release 1.3*,
                        28acad90ead7dade405d2c4fbae8d2ba      runs E3-3 and E3-4
2.0           206fa1c   ``build/flow/final``,                 *Release 2.0: lane drops and the ring
                        cdae2eb94aadcea42f437b4bcd3034e9      gap, repaired in RTL*, runs R2 and
                                                              RL2
============  ========  ====================================  ======================================

Release 2.0 is one layout from RTL. Releases 1.1 to 1.3 were ECOs on release
1.0's database, and their RTL and test changes were patches on copies. From
commit 4c2bd74 the sources hold those patches, so the ECO builds no longer
apply: ``eco/``, ``flow/eco_*.tcl``, ``tools/eco.mk``,
``scripts/changed_windows.mk`` and ``signoff/flow_stitcher_eco*.toml`` stay in
the tree, outside ``make`` and CI. At commit fd09954 ``make layout``, ``make
eco-layout``, ``make eco2-layout`` and ``make eco3-layout`` rebuild the DEFs of
releases 1.0 to 1.3 exactly, as runs E3-3 and N1 showed, and ``make signoff``
signs off release 1.3.

Status of release 2.0
---------------------

Release 2.0 repairs two faults of release 1.3 in RTL (*Release 2.0: lane
drops and the ring gap, repaired in RTL*) and is one layout from that RTL,
with release 1.2's 60 spare groups added by a stage after detailed routing.
Its hand-off views, lane capture margins, path classes and placement picture
come from ``build/flow/final``, and ``make layout`` rebuilds it.

On a clean clone of commit 206fa1c, ``make signoff SIGNOFF_FLAGS=--record``
gave SIGNOFF PASS for ``signoff/flow_stitcher.toml`` with every own check of
the database passing (run R2, 14 of 14 steps in 141 minutes). Run R2-1,
the same ``make signoff`` in a work tree without ``--record``, gave the same
DEF and figures. The README's table of targets takes its figures from run
R2. ``signoff run --release`` on run R2's database, with the locked limits
of commit c366287 (planned size 48,000 cells), gave SIGNOFF PASS with 29
checks passing (run RL2).

Eight more DRC draws (seeds 1 to 8) on the 2.0 GDS passed with 0 markers
beyond the stock rules, and the nine draws together reached 271 of the 425
windows (run DR2). Two more (seeds 9 and 10, run DR3) passed too and brought
the total to 286. The lane margin and path class reports in ``runs/`` are
those of run R2's database (run RN2).

Status of release 1.3
---------------------

Release 1.3 is commit 0d96bb7, whose build inputs are those of 916cfba (it
adds the records). It makes record bit 48 the record sequence
bit and sets ``ID`` to 0x46530003 by a metal-only ECO on release 1.2's routed
database (ECO 3), with six spares of groups 30 and 58. No cell was added,
removed, moved or resized, and only 19 nets were routed again. Its hand-off
views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode
and the pin table), lane capture margins, path classes and placement picture
come from the ECO 3 database, and ``make eco3-layout`` rebuilds it at commit fd09954.

On a clean clone, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt releases 1.0
to 1.3 with their DEF MD5s and gave SIGNOFF PASS for ECO 3's configuration
(``signoff/flow_stitcher_eco3.toml``) with every own check of the ECO 3
database passing (run E3-3, 17 of 17 steps; its first pass at commit 7e684c1
lacked the resynthesized netlist, and the second ran at 916cfba). ``signoff run
signoff/flow_stitcher_eco3.toml --release`` then passed on that build at
0d96bb7 with nothing open (30 checks, record included) (run E3-4). The
README's table of targets takes its figures from run E3-3. After the machine
was replaced, the same two runs on a clean clone of b0ddaaf (runs N1 and N2)
gave the same DEF MD5s, the same recorded figures and SIGNOFF PASS in both.

Status of release 1.2
---------------------

Release 1.2 is commit 368775d. It adds 60 spare cell groups to release 1.1 by
an ECO on release 1.1's routed database (spare cells ECO 2), so that a later
functional fix can be made in metal alone. Function, placement, clock trees
and chains are those of release 1.1.

On a clean clone of commit 6ceb708, whose build inputs 368775d keeps (it adds
the records), ``make signoff SIGNOFF_EARLIER=1 SIGNOFF_FLAGS=--record`` gave
SIGNOFF PASS for all three configurations: release 1.0's
(``signoff/flow_stitcher.toml``), ECO 1's (``signoff/flow_stitcher_eco1.toml``)
and ECO 2's (``signoff/flow_stitcher_eco2.toml``). Every own check of the ECO 2
database passed (run SC2, 18 of 18 steps). ``signoff run
signoff/flow_stitcher_eco2.toml --release`` then passed on that build at
368775d with nothing open (30 checks, record included).

The README's table of targets takes its figures from run SC2, which gave the
same DEF and figures as run SC1 and as run T1 on commit ca6c455. Coverage and
mutants are run T2's. Every target was measured again on the ECO 2 database,
and none is carried over from release 1.1.

Since release 1.2
-----------------

- The README was cut to its short form. Its history went here and its list
  of make targets to *Flow stitcher build and test targets*.
- ECO 3 and release 1.3 (above, and *Metal-only ECO 3 and release 1.3*). CI
  runs ECO 3's lock, design and bench checks on its patched copy; on a clean
  clone of commit 916cfba, with an empty HOME, ``make ci`` passed 16 of 16
  steps in 13 minutes.

- Run T1: on a new machine with version 1.6d of the sign-off command, ``make
  signoff SIGNOFF_FLAGS=--record`` on commit ca6c455 rebuilt all three
  databases with the same DEFs and gave SIGNOFF PASS for ECO 2's configuration,
  with every own check passing and every figure of run SC2 again.
- The DRC draws on the 1.2 GDS met their stop rule (section DRC windows of
  *Spare cells ECO 2 and release 1.2*).
- Run T2: a third round of mutant tests landed (commit e5f33e1), and the bench,
  gate-level, coverage and mutant checks pass on ECO 2's configuration.
- Run T3: ``signoff run signoff/flow_stitcher_eco2.toml --release`` passed at
  commit 464a21a with those tests, on run T1's build (30 checks).
- A fourth round of mutant proofs landed (commit f226286).
- CI: on a clean clone of commit f226286, with an empty HOME, ``make ci``
  passed 15 of 15 steps in 16 minutes.
- Run FP1 (commit 85b8c4e): the fill probe of the patched bench saw the write
  buffer at 13 records at most and the record queue at all 16 of its places,
  and release 1.2's netlist spends 1,099 cells on write-buffer entries 14 and
  15, which serve no function (*Fill probe of the write buffer and the record
  queue*).

RTL freeze
----------

The RTL is frozen at commit 36f1747, and no RTL file has changed since. From
there an RTL change needs a reason from a report, a review or a failing test,
written in its commit. The outline is sized for 52% starting utilization from
the frozen netlist (45,192 cells, 6,685.4 um2 of cells and 12,640.3 um2 of
macros):

====================  ==============================================
Figure                Value
====================  ==============================================
Die                   241.38 x 160.92 um, 3:2, 38,842.9 um2
Core                  237.06 x 156.60 um, 37,123.6 um2, 2.16 um margin
Starting utilization  52.06% of the core, cells and macros
====================  ==============================================

Closed
------

- Documents: the *Flow stitcher specification* (with the sections Register
  block and Spare cells), the *Flow stitcher interface*, the *Flow
  stitcher design review* with the findings E1 to E4 of ECO 1, P1 to P5 of the
  withdrawn recovery ECO and S1 to S4 of ECO 2, the *Protocol models*, the
  *Flow stitcher integration notes* and the table of spare groups (generated
  from the DEF and checked against it).
- Release 1.0: RTL of every unit at full size, frozen; the testbench's runs;
  layout from a clean checkout to GDS; SIGNOFF PASS with every own check
  (*Release 1.0*).
- Functional ECO 1 (release 1.1): ``GAPS`` and ``BEHIND`` by a patch
  (``eco/``) and a scripted stage on release 1.0's database
  (``flow/eco_counters.tcl``); 452 cells added, 0 moved, removed or resized
  (*Functional ECO 1: GAPS and BEHIND counters*). The carry of both counters
  past 65,535 is simulated by ``make eco-bench-carry`` and seen to fail on a
  copy whose counters never carry (*Patched bench: counter carry and mutant
  draws*). Since commit 7feba8c the patched sign-off bench runs it too, after
  its backpressure run, and ECO 2's bench, coverage and gate-level checks
  passed with it (run SC3).
- Spare cells ECO 2 (release 1.2): 60 groups of 15 LVT spares and two tie
  cells, 1,020 cells in all, by a scripted stage on release 1.1's database
  (``flow/eco_spares.tcl``, ``scripts/spare_sites.py``). 0 cells were moved,
  removed or resized, and 177 nets rerouted (120 of them the new tie nets).
  Every standard cell lies within 19.8 um of a group, and every group within
  33.6 um of an ungated core_clk leaf. The spare check (``make
  eco2-check-spares``) and both chain checks, which leave out only scan flops
  whose clock a tie cell drives, pass with their bad cases.
- DRC windows of ECO 2: 74 draws on the 1.2 GDS, each with 0 markers beyond
  stock rules, reached 124 of the 128 windows that ECO 2 changed, and the last
  ten added none, which is the stop rule (*Spare cells ECO 2 and release 1.2*,
  section DRC windows). The four left are under Open.
- Third round of mutant tests (*Patched bench: counter carry and mutant
  draws*, section Third round): of the 19 unproved survivors of the extra
  draws, seven are now caught by the sign-off bench, seed 4's mutant 0 (the
  carry flag of ``CM_RETRY``) by ``make eco-bench-retry-carry`` outside it, and
  two are proved equivalent by k-induction (``make mutant-proof-writes``,
  ``make mutant-proof-reorder``), each test and proof with a bad case that
  fails.
- The write-buffer bound: ``make mutant-proof-write-buffer`` passes in about
  six minutes on commit 6958ce9 (run WB2), so write-buffer entries 14 and 15
  are never written and the buffer holds 13 records at most. The bookkeeping
  part now decides at 16 entries as one 1-induction task for each property,
  and both bad cases fail where they must. This proves seed 3's mutants 18
  and 20 and seed 4's 107, which the draws still count as survived. The
  target is not a CI step, and it rests on our reading that ``control_regs``
  holds a command until the key table takes it.
- Fourth round of mutant proofs: seed 5's mutant 12, a lane FIFO entry's clock
  gate, is proved equivalent from the power-on reset with two free clocks
  (``make mutant-proof-gate``, about seven to ten minutes against its time-out
  of ten, so not a CI step).
- The own checks of the ECO 2 database: clock-tree targets over every core_clk
  sink, SLVT share, utilization and outline, chains within one flop, scan
  shift through all thirteen chains, four-state reset, spare groups,
  equivalence with the patched RTL, hand-off views, lane capture margins and
  the worst path of each class.
- The ``rec_valid`` clock-to-output of the timing models (551.7 ps at SS in
  release 1.1) is traced to three buffers of the placement stage's design
  repair on the register's high-fanout net, about 145 ps. It stayed in the
  frozen layout, whose record budget held. In release 2.0 the slow model
  gives 477.3 ps (*Flow stitcher integration notes*, section The rec_valid
  clock-to-output).
- The bench's carry runs and the twelve bad cases of ECO 1's and ECO 3's
  bench tests run on copies of ``rtl/`` and ``tb/`` in ``make signoff``, and
  every case failed as required (run BC1). Two expected messages follow the
  RTL of e23c7e3. The four-state bad case whose clear never reaches the
  sequence bit is back in ``gate-placed`` (*Bench bad cases on the main
  sources*).
- Review finding D3 has a bench case: ``make stop-drops`` keeps lane A full
  past the order bound through 16 REPs that each stop admission, and holds it
  to the interface's six drops per stop. Run DT1 saw 3 to 5 per stop, stops of
  at most 19 cycles bounded from the pins, and no other loss, and the bad case
  with a stop 20 cycles longer fails. ``make slow-lanes`` sends lane A at half
  rate and lane B at 0.9 with 1,800 cycles of skew, each lane late in turn, at
  two timeouts, with no drop, every record and each lane's order (*Release
  2.0*, section Stops of admission and slow lanes).
- The form of finding D3 with equal timestamps has its case too: ``make
  stop-drops-equal`` gives both lanes one timestamp, so lane B is full, and
  holds lane B to six drops at each of 16 stops. Run EQ1 saw 3 to 5 per stop,
  none of lane A and no other loss, with lane B's records showing the full
  exit at every stop, and the bad case fails (*Release 2.0*, section Stops of
  admission with equal timestamps).
- Review finding D4 has a bench case: ``make stall-drops`` holds ``rec_ready``
  low until the buffers fill, with both lanes full on equal timestamps, with
  lane A keeping room and with lane B 400 ns behind. The full lane's drops
  after the rise end 1 to 3 cycles after the merge took the other lane's last
  older or equal descriptor, against 10 allowed, the lane with room drops
  none, and no lane drops in the 2,000 cycles that follow. The bad case, a
  lane FIFO that keeps dropping until it is seen empty, fails with 14 to 16
  (run ST1, *Release 2.0*, section Drops after a record stall).
- The second order bound is 872 cycles, and 871 at ``IDLE_TIMEOUT`` 110 or
  less, where the interface gave 873. With both lanes running, the full flag
  can find two heads, and at 110 the age exit can leave it one (run FX1,
  *Shortest wait at the full exit*).
- ``make signoff`` passed all 17 steps on a clean clone of d7754bd with run
  R2's layout (run SG1).

Open
----

These are the open items of release 2.0.

- Since the reorder-buffer bypass, ``bench-no-clear-bad`` stops at the
  bench's error limit before a record after a core reset is compared, so no
  bad case shows the record comparison failing on the first record after a
  reset. It cannot be the first check to fail there: the pins checks that the
  bit leaves the reset at 0 and changes only at a take fix that record's bit,
  and a copy with the bit toggling on ``rec_ready`` alone failed at the pins
  first (run FR1, *Bench bad cases on the main sources*).
- The sign-off DRC deck ran on 85 of the die's 425 windows in run R2, as the
  command draws them. Twenty more draws (runs DR2 to DR4) brought the total
  to 324, seed 18's not counted since the window count fails on it, so the
  deck has not checked 101 windows of this layout, 52 of them wholly under
  SRAM macros.
- A full lane past the order bound, or in a long run of equal timestamps, has
  only its input FIFO left. A stop of admission costs it about 0.3
  descriptors per stopped cycle beyond the FIFO's margin, so a REQ or REP
  that stops admission for 20 cycles can drop up to six descriptors at
  ``FIFO_DEPTH`` 6 with ``rec_ready`` high (review finding D3). ``make
  stop-drops`` holds the skew form to that bound (3 to 5 per stop, run DT1),
  and ``make stop-drops-equal`` the form with equal timestamps (3 to 5 per
  stop, run EQ1). After a ``rec_ready`` stall a full lane can keep dropping
  until the other lane's older and equal descriptors have gone (finding D4).
  The interface names no time for the end, so the 10 cycles past that point
  that ``make stall-drops`` allows are the bench's own margin (run ST1).
- ``ID`` reads 0x46530003 in release 2.0 as in release 1.3, so software
  cannot tell the two apart by it.
- The 60 spare groups are half again the plan's estimate of about 40, since
  the SRAM channels and edge strips need more groups to keep every cell within
  about 20 um of one (*Flow stitcher specification*, section Spare cells).
- The placed cells (53,967 with the spares, run R2) are 12.4% over the
  estimate of about 48,000. The sign-off size check counts the design's
  synthesized cells without buffers and ties (45,896) against 1.5 times the
  locked ``cells = 48000``, the estimate, so at most 72,000, and passes (run
  S30); the placed count, with clock tree, repair buffers and spares, is
  our own.
- In release 1.0, 405 of 544 hold buffers sat on scan links between leaves of
  the core tree (*Closure: hold buffers at their cause*). Release 2.0 keeps
  the same chain order by location and was not counted again.
- Extra mutant draws with seeds 2 to 5 catch 30, 26, 29 and 28 of 30
  mutants and 19, 17, 18 and 20 of 20 in control logic, on the patched copies
  before and on the RTL of release 2.0 (run MD2), so every draw passes both
  bars, seed 3's at 86.7% just over the bar of 85%. Of the 20 survivors,
  five are open, each with its cause in *Patched bench: counter carry and
  mutant draws* (sections Third round and Fourth round), and are listed in
  ``signoff/pending`` as ``mutant_survivors``. Three have neither a test nor
  a proof: seed 2's 101 and seed 3's 17 rest on arguments, and seed 3's 90
  only lengthens a walk pass by two cycles. Seed 3's 93 and 97 in the ring
  node's handshake are proved equivalent only from an all-zero power-up
  (``make mutant-proof-ring``), which is no rule of the interface. Seed 3's
  18 and 20 and seed 4's 107 are proved (run WB2, under Closed).
- Write-buffer entries 14 and 15 serve no function. The merge's guard holds
  the buffer to 13 records, in entries 0 to 13 (proved in run WB2), so the
  two entries cost 1,061
  cells of release 2.0's netlist (run R2). Release 2.0 made no change to
  them (*Flow stitcher specification*, section Record update).
- The bench's twelve runs take 46 to 86 s in all against the sign-off
  note's 40 s, depending on the machine's load (runs D24, R2-1, SG1, CI5 and
  CI7).

Open in releases 1.1 to 1.3
---------------------------

These items concern the ECO databases, which build at commit fd09954.

- The DRC deck runs on a fifth of the die's windows in each draw. ECO 3
  changed the wires of 38 of the 425 windows. Three of them were reached by
  none of the 29 draws on the 1.3 GDS (run E3-D), and their wires were not
  checked by the deck: column 18 row 1 (one segment), column 17 row 7 (10
  segments of one net) and column 17 row 8 (11 segments of three nets).
  Listed in ``signoff/pending`` as ``drc_changed_windows`` until release 2.0.

- ECO 3's revision path is the worst setup path at SS, +51.0 ps against
  +88.8 ps before, since ECO 1's read data of ``ring_rdata[0]`` now runs to
  the AO22 of group 58 and back. Its load condition (review finding M1) can't
  be seen at the ports, so equivalence alone covers it.

- The DRC deck runs on a fifth of the die's windows in each draw. ECO 2
  changed cells or wires in 128 of the 425 windows. Four of them were reached
  by none of the 74 draws on the 1.2 GDS, and their changes were not checked
  by the deck: column 17 row 13 (6 spare cells of one group), column 17 row 6
  (two wire segments of a rerouted net) and columns 1 row 9 and 21 row 16
  (refilled fillers alone). Over release 1.1's GDS, 51 draws reached 375 of
  the 425 windows, and the 50 others are listed in *Functional ECO 1: GAPS
  and BEHIND counters*. Listed in ``signoff/pending`` until release 2.0 as
  ``drc_changed_windows``.

- 8 of the 106 windows in which ECO 1 changed wires (column and row 17 6, 14
  8, 9 9, 14 11, 19 11, 14 12, 8 13 and 15 13, mostly M6 and M7 over the SRAM
  macros) were reached by none of the 51 DRC draws on release 1.1's GDS, so
  those wires were not checked by the deck. Every window with a cell that
  ECO 1 added was reached (*Functional ECO 1: GAPS and BEHIND counters*,
  section Windows changed by the ECO).
