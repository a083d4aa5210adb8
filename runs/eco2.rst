Spare cells ECO 2 and release 1.2
=================================

Release 1.2 adds 60 spare groups to release 1.1's routed database
(*Flow stitcher specification*, section Spare cells), so that a later
functional fix can be made in metal alone. Run SC0 was the first trial of the
stage, run SC1 the sign-off of the stage as released in the working tree at
commit 53e3ed0, and run SC2 ``make signoff`` on a clean clone.

Findings from reading release 1.1
----------------------------------

Four findings on release 1.1 were worked before the ECO.

- Mutant survivors: the extra draws on the patched copy and their
  survivors, before and after the new tests, are recorded in
  ``runs/mutants_eco1.rst``. After release 1.2, a third and a fourth round
  (sections Third round and Fourth round there) left 8 of the 20 survivors
  open, which ``signoff/pending`` lists.
- Counter carry: the patched bench's run ``+test=carry`` (``make
  eco-bench-carry``) takes ``GAPS`` and ``BEHIND`` past 65,535 and reads them
  against the model before and after each carry; a copy whose counters never
  carry fails it (``make eco-bench-carry-bad``). The equivalence proofs show
  that the netlist equals the RTL, not that the RTL counts past 65,535, and the
  records no longer say otherwise.
- ECO 1 and the DRC windows: ECO 1 changed cells or wires in 106 of the 425
  windows. 98 of them were reached by one of the 51 draws on release 1.1's
  GDS, and every window with an added cell was. The 8 others hold rerouted
  wires, mostly M6 and M7 over the SRAM macros, which the deck has not seen
  (``runs/eco1.rst``, section Windows changed by the ECO).
- The ``rec_valid`` clock-to-output of the models: about 145 ps of its 551.7 ps
  at SS come from three buffers that the placement stage's design repair put
  between the register and its port buffer, on the register's high-fanout net
  (*Flow stitcher integration notes*, section The rec_valid clock-to-output).
  It lies in a stage of the frozen flow and stays, with the fix for a later
  layout from RTL.

Change
------

``scripts/spare_sites.py`` read release 1.1's DEF and chose 57 grid groups
on a 32 um hexagonal grid and three beside the register block, the record
output and the connection update. Of the grids tried (30 to 43 um, six
offsets each, with groups added until every standard cell lies within 19 um
of one), the 32 um grid needed the fewest.
``flow/eco_spares.tcl`` then printed::

    eco_spares.tcl: 60 groups, 1020 cells and 120 tie nets added
    eco_spares.tcl: groups legalized, the widest spans 8.4 um, none in an unreached window

The legalizer moved 30 spares more than a row from their start, the farthest
(``spare_42_flop1``) by 9.5 um, since the sites beside their group were
taken. The detailed router finished the tie nets with 0 violations after four
passes, and the whole stage, with the final report and GDS merge, takes about
25 s on 8 threads.

Run SC0: spare flop clocks on no net
------------------------------------

The first trial connected only the pins of signal type SIGNAL, so the 120
spare clock pins (type CLOCK) were left on no net. The sign-off frozen check
passed on it (178 nets rerouted), and ``make eco2-check-spares`` failed::

    FAIL: clock pins: spare_60_flop1/CLK is on no net
    check_spares: 120 failures

The stage now ties every input pin of type SIGNAL or CLOCK. Run SC1 is the
fixed stage.

Run SC1: sign-off of ECO 2
--------------------------

``signoff run signoff/flow_stitcher_eco2.toml``: 29 checks passed, the
record failed because ``runs/signoff.csv`` had no row for the configuration
yet (antenna, rebuilt, levels and faults not applicable)::

    PASS  frozen       6 of 6 items passed, 151 s
    PASS  slack        42 of 42 items passed, 254 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  drc          3 of 3 items passed, 958 s
    PASS  clocks       22 of 22 items passed, 1639 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s

The frozen check found 0 changes of pins, pin order, outline, placement and
clock trees, with ``cells_added=1020 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=177``. The 177 nets are the 120 tie nets and 57
neighbours that the router moved. ``scripts/changed_windows.py`` finds their
changed wires in 105 windows, 92 of them holding spares. The other 13 hold one
or two changed segments of one or two nets each, so no net was held by a
scratch-session splice.

Before and after
----------------

Release 1.1 is run EC3 and the own checks on its database. Release 1.2 is run
SC1 and the own checks on the ECO 2 database. Every target was measured
again on the ECO 2 database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO 2)
   * - Setup at SS, func / shift
     - +88.8 / +98.1 ps
     - +88.8 / +98.1 ps
   * - Hold at FF, both modes (TT, SS)
     - +10.2 ps
     - +10.2 ps (+20.8 at TT, +34.4 at SS)
   * - Record output setup at SS (``rec_valid``)
     - +127.9 ps
     - +127.2 ps
   * - Port skew at SS (limit 47.1 ps)
     - 25.8 ps
     - 25.8 ps
   * - Clock slew (limit 60 ps)
     - 33.3 ps
     - 33.3 ps
   * - core_clk insertion / skew at SS, every sink
     - 315.2 / 63.2 ps over 10,391 sinks
     - 315.2 / 63.2 ps over 10,391 sinks
   * - Lane insertion / spread at SS
     - 109.7 / 2.3 ps (tapa), 104.6 / 1.7 ps (tapb)
     - 109.7 / 2.3 ps (tapa), 104.6 / 1.7 ps (tapb)
   * - Power at SS, IR drop (VDD / VSS)
     - 97.32 mW, 2.13%
     - 97.33 mW, 2.13% / 2.05%
   * - Placed standard cells, SLVT share
     - 52,418, 2.9%
     - 53,438, 2.8%
   * - Utilization, routed
     - 57.3%
     - 57.6%
   * - Scan chains
     - 13 of 13 shift, 13,167 flops
     - 13 of 13 shift, 13,167 flops, 120 spare flops with a tied clock left out
   * - Coverage, lines / branches
     - 99.6 / 99.4%
     - 99.6 / 99.4%
   * - Mutants, all / control
     - 100% / 100%
     - 100% (30 of 30) / 100% (20 of 20)
   * - LVS, routing
     - clean
     - clean, 0 router violations

The spares drive nothing and their tie nets stay inside each group. Of the
57 rerouted neighbours, two are core_clk leaf nets
(``clknet_leaf_548_core_trunk_3`` and ``clknet_leaf_766_core_trunk_3``) and
55 are signal nets. The worst slack of each sign-off check is unchanged but
for the record output's setup, which moved by 0.7 ps, and the worst path of
each class (``runs/path_classes.rst``, run SC2) moved by 0.8 ps or less:
``rec_out`` setup +127.9 to +127.2 ps, ``rec_ready`` +89.5 to +90.2 ps,
``pt_in`` +257.8 to +258.5 ps, ``pt_out`` +318.7 to +317.9 ps. Those paths
were not traced further. The lane capture margins (``runs/lane_margins.rst``,
run SC2) are release 1.1's within 0.1 ps. The own checks on the
ECO 2 database pass: ``make eco2-check-final-layout`` (outline, utilization,
macros, pins, bands, chains, scan enable, layers, SLVT),
``eco2-check-clock-trees``, ``eco2-check-scan-shift``,
``eco2-check-four-state``, ``eco2-check-spares``, ``eco2-spare-table-check``
and ``equivalence-eco2`` (equivalent to the patched RTL).

The spare check printed::

    groups: 60 (at least 40)
    inputs: 1980 spare input pins on the tie nets of their own groups
    clock pins: 120 spare clock pins on the tie nets of their own groups
    outputs: 900 spare output pins on no net
    tie nets: 120, each holding its tie cell and inputs of its own group alone
    compact: largest 6.5 um from a group's centre (spare_27_flop0, limit 10.0)
    cell distance: largest 19.8 um over 52405 standard cells (_075297_ to group 53, limit 20.0)
    leaf core_clk: group to nearest leaf 0.1 to 33.6 um (largest at group 55), leaf to nearest group at most 16.8 um (clknet_leaf_169_core_trunk_3)
    leaf tapa_fclk: group to nearest leaf 1.1 to 206.2 um (largest at group 11), leaf to nearest group at most 11.1 um (tapa_write_leaf_2)
    leaf tapb_fclk: group to nearest leaf 4.2 to 209.0 um (largest at group 11), leaf to nearest group at most 9.8 um (tapb_write_leaf_7)
    leaf ring_clk: group to nearest leaf 0.1 to 158.3 um (largest at group 04), leaf to nearest group at most 16.0 um (clknet_leaf_9_ring_clk)
    check_spares: every spare group holds

Group 55 stands at the north edge, where the pass-through's stage-one flops
have their own early branch, so its nearest balanced core_clk leaf lies
33.6 um away. The leaf bound is 35 um: 35 um of M4 adds about 0.7 kohm and
7 fF to a leaf, about 2 ps at the fix flop.

Run SC2: make signoff on a clean clone
--------------------------------------

``make signoff SIGNOFF_EARLIER=1 SIGNOFF_FLAGS=--record LANE_RUN=SC2
PATHS_RUN=SC2`` on a clean clone of commit 6ceb708, with an empty HOME,
passed 18 of 18 steps in 97 minutes, beside three DRC draws and mutant runs
on the same machine::

    PASS layout (108 s)
    PASS eco-layout (33 s)
    PASS eco2-layout (35 s)
    PASS eco2-signoff-run (1708 s)
    PASS eco2-check-final-layout (9 s)
    PASS eco2-check-clock-trees (95 s)
    PASS eco2-check-scan-shift (10 s)
    PASS eco2-check-four-state (4 s)
    PASS eco2-check-spares (10 s)
    PASS eco2-spare-table-check (12 s)
    PASS equivalence-eco2 (27 s)
    PASS eco2-views (140 s)
    PASS eco2-check-views (189 s)
    PASS eco2-lane-margins (113 s)
    PASS eco2-path-classes (168 s)
    PASS eco2-picture (3 s)
    PASS signoff-run (1692 s)
    PASS eco-signoff-run (1512 s)

All three configurations gave SIGNOFF PASS, each with the record written
rather than compared::

    SIGNOFF PASS flow_stitcher_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS flow_stitcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS flow_stitcher_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0's DEF came out with MD5 84264421c4725fc1a839058940d19ff7, release
1.1's with 3a3f0dea7811248bedd55adda1ad33c1 and ECO 2's with
4b512ef8defdb7358e17e82694ea2cae, the DEF of run SC1, and every figure of run
SC1 above was given again. Its GDS differs from SC1's only in the time stamps
of its records (KLayout's layout comparison finds them equal). The
``flow_stitcher_eco2`` rows of ``runs/signoff.csv``,
``runs/lane_margins.rst``, ``runs/lane_margins_summary.rst`` and
``runs/path_classes.rst`` are that run's; the rows of the other two
configurations were written again with the same values.

Release run
-----------

With the records of run SC2 committed (commit 368775d, pulled into the same
clone), ``signoff run signoff/flow_stitcher_eco2.toml --release -j 8`` on the
build of run SC2 passed in 29 minutes with nothing open::

    PASS  frozen       6 of 6 items passed, 208 s
    PASS  clocks       22 of 22 items passed, 1733 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS flow_stitcher_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is commit 368775d.

Run SC3: the new tests on ECO 2's configuration
-----------------------------------------------

After release 1.2, commit 7feba8c brought the second round of mutant tests
(``runs/mutants_eco1.rst``) and the counter carry into the patched sign-off
bench, after its backpressure run. ``signoff run
signoff/flow_stitcher_eco2.toml --only lock,design,bench,gatesim,coverage,mutants``
in the working tree at that commit (run SC3) passed every check it ran in 11
minutes::

    PASS  bench        18 of 18 items passed, 322 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  gatesim      24 of 24 items passed, 517 s
    PASS  mutants      2 of 2 items passed, 657 s

Coverage stayed at 99.6% of lines and 99.4% of branches. The mutant draw
caught 29 of 30 and 20 of 20, with mutant 26 of ``ts_merge`` alive, the one
that ``make mutant-proof`` proves equivalent. The layout checks of ECO 2 read
no testbench and were not run again.

Run T1: the whole build again on a new machine
----------------------------------------------

The machine was replaced after run SC3, and the sign-off command came as
version 1.6d. ``make signoff SIGNOFF_FLAGS=--record`` in a new checkout of
commit ca6c455 (run T1) rebuilt release 1.0, ECO 1 and ECO 2 from the committed
files and passed 16 of 16 steps in 45 minutes, beside DRC draws and mutant runs::

    PASS layout (105 s)
    PASS eco-layout (27 s)
    PASS eco2-layout (32 s)
    PASS eco2-signoff-run (1692 s)
    PASS equivalence-eco2 (29 s)
    PASS eco2-views (155 s)
    PASS eco2-check-views (196 s)
    16 passed, 0 failed

    SIGNOFF PASS flow_stitcher_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The three DEFs came out with the MD5 sums of run SC2 (84264421…, 3a3f0dea…
and 4b512ef8…). The record left ``runs/signoff.csv`` unchanged, so every
figure of run SC2 was given again. The lane margin and path class reports
differed only in their run name and session times and were not committed.

Run T2: the third round of mutant tests on ECO 2's configuration
----------------------------------------------------------------

Commit e5f33e1 merged the third round of mutant tests (``runs/mutants_eco1.rst``,
section Third round). ``signoff run signoff/flow_stitcher_eco2.toml --only
lock,design,bench,gatesim,coverage,mutants -j 4`` on the build of run T1 in the
working tree at that commit (run T2) passed every check it ran in 12 minutes,
beside DRC draws::

    PASS  bench        18 of 18 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  gatesim      24 of 24 items passed, 560 s
    PASS  mutants      2 of 2 items passed, 687 s

The bench simulated 26.7 s against its limit of 40 s, coverage stayed at 99.6%
of lines and 99.4% of branches, and the draw caught 30 of 30 (two more proved
equivalent by the sign-off command) and 20 of 20. The layout checks of ECO 2
read no testbench and were not run again.

Run T3: release run on the new tests
------------------------------------

With the third round of mutant tests and the rows of ``signoff/pending``
committed, ``signoff run signoff/flow_stitcher_eco2.toml --release -j 6`` at
commit 464a21a on the build of run T1 (run T3) passed in 35 minutes, beside a
CI run on a clean clone. The project's own rows of ``signoff/pending`` name no
check of the sign-off command and left its verdict alone::

    PASS  bench        18 of 18 items passed, 443 s
    PASS  gatesim      24 of 24 items passed, 1227 s
    PASS  drc          3 of 3 items passed, 1255 s
    PASS  mutants      2 of 2 items passed, 1385 s
    PASS  clocks       22 of 22 items passed, 2064 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS flow_stitcher_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRC windows
-----------

``scripts/changed_windows.py`` on release 1.1's DEF and run SC1's (``make -f
scripts/changed_windows.mk changed-windows-eco2``) lists the windows whose
cells or wires differ: 128 of the 425, 92 with spare cells, 13 with changed
wires alone (one or two segments of a rerouted neighbour each) and 23 with
refilled filler cells alone. Seed draws run on the 1.2 GDS by
``DRC_SEEDS_CHANGED="build/eco1/final/flow_stitcher.def
build/eco2/final/flow_stitcher.def" bash scripts/drc_seeds.sh
signoff/flow_stitcher_eco2.toml build/drc_seeds/eco2 3``, three side by side
at about 19 minutes a draw, which stops once every changed window has been
reached or ten draws in a row reach none of the rest. Every draw passed with 0
markers beyond the stock rules.

The default draw of run SC1 and seeds 1 to 31 (32 draws) reached 110 of
the 128 changed windows and 331 of the die's 425. Seeds 1 to 24 ran three
side by side through the script; seeds 25 to 31 ran seven side by side by the
same command, since the script counts its idle draws from its own start.
Seeds 27 and 28 added three windows and 29 to 31 none before that session
ended, which left 18 changed windows unreached.

On the new machine of run T1, whose 1.2 GDS came from the same DEF, seeds 32
to 73 were drawn on it in batches of four to nine side by side, each by
``signoff run signoff/flow_stitcher_eco2.toml --only drc --seed N -j 2``, at
20 to 37 minutes a draw with the machine loaded. After each batch,
``scripts/changed_windows.py`` with ``--reached`` marked which of the 18 each
draw reached. Every draw passed with 0 markers beyond the stock rules.

======  =======================================
Seed    Changed windows first reached (column, row)
======  =======================================
32      9 5
33      2 10
34      8 1
35      23 3
45      2 1, 24 3
47      10 4
48      1 1
50      7 11
53      2 9
55      9 4
56      23 16
60      22 16
63      24 0
======  =======================================

Seeds 64 to 73, ten in a row, reached none of the four left, so the draws
stopped there by the rule. The 74 draws (the default and seeds 1 to 73)
reached 124 of the 128 changed windows. The 43 draws of this machine alone
(run T1's default and seeds 32 to 73) reached 368 of the die's 425 windows
and 118 of the changed ones. The four changed windows that no draw reached
are listed by column and row (column 0 at the west edge, row 0 at the south
edge) with what changed in them. Two hold spare cells or changed wires, and
their changes were not checked by the deck::

    column 17 row  6: 2 wire segments
    column  1 row  9: 54 filler cells
    column 17 row 13: 6 spare cells, 10 filler cells
    column 21 row 16: 36 filler cells

What failed or went unchecked
-----------------------------

- Run SC0 left every spare flop's clock pin on no net; the spare check caught
  it, and the stage was fixed before run SC1.
- The 60 groups are half again the plan's estimate of about 40, since the
  SRAM channels and edge strips need more groups for the 20 um bound.
- The tap and ring trees' leaves are judged from the leaf to the nearest
  group, not from each group, since those trees cover their own units alone.
- 4 of the 128 changed DRC windows (one with 6 spare cells, one with two
  wire segments of a rerouted net, two with refilled fillers alone) were
  reached by none of the 74 draws on the 1.2 GDS, after which ten draws in a
  row added none (see DRC windows). Those changes were not checked by the
  deck.
