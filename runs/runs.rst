Runs
====

One row per run that decided something. Setup figures are at SS (0.63 V, 100 C) in func mode with
5% derates and the specification's uncertainty, timed by ``scripts/placed_timing.tcl`` on the placed
DEF with ideal clocks. Hold is not judged before the clock trees. Overflow is the placer's final
figure. Cells are placed standard cells without taps and macros. Each run names its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the inputs
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells / area (um2) / utilization
     - Record
   * - P1
     - 80e2da9
     - global placement
     - -68.7 / -7,075.9 (223 endpoints)
     - not judged
     - 0.0997
     - not routed
     - 49,304 (the early sign-off run's count) / 19,256 with macros at synthesis / 56.4%
     - ``placement_rtl_paths.rst``
   * - P2
     - 6d7bfa8
     - global placement
     - -18.6 / -24.5 (2 endpoints)
     - not judged
     - 0.0993
     - not routed
     - 51,905 / 19,453 with macros at synthesis / 58%
     - ``placement_rtl_paths.rst``
   * - P3
     - 6d7bfa8 with FIFO_DEPTH 6
     - global placement
     - -52.8 / -52.8 (1 endpoint)
     - not judged
     - 0.0983
     - not routed
     - 49,805 / 19,137 with macros at synthesis / 57%
     - ``placement_fifo_depth.rst``
   * - P4
     - 602a02a
     - global placement
     - +28.4 / 0
     - not judged
     - 0.0998
     - not routed
     - 49,805 / 19,137 with macros at synthesis / 57%
     - ``placement_fifo_depth.rst``
   * - P5
     - d3dc8b3 (three head registers)
     - global placement
     - +53.8 / 0
     - not judged
     - 0.0990
     - not routed
     - 51,108 / 19,326 with macros at synthesis
     - CI run on a clean clone; the change is recorded in the commit of 36f1747
   * - A2
     - 6d7bfa8 (netlist of 16:14)
     - final report, routed
     - SS +48.8 / 0; FF +151.1
     - SS +33.2, FF +9.9
     - 0 at global route
     - 0
     - 64,487 / 61%
     - ``layout_first_pass.rst``
   * - B
     - 6d7bfa8 (netlist of 16:14)
     - final report, routed; sign-off slack and electrical pass
     - SS +49.5 / 0; FF +149.5
     - SS +27.9, FF +9.5
     - 0 at global route
     - 0
     - 59,165 / 60%
     - ``layout_first_pass.rst``
   * - C
     - 602a02a with the scripts of d3dc8b3
     - final report, routed
     - SS +27.7 / 0; FF +150.4
     - SS +29.2, FF +9.7
     - 0 at global route
     - 0
     - 56,303 / 58%
     - ``layout_first_pass.rst``
   * - D
     - RTL of 36f1747 with the scripts of bab1baf
     - routed; whole sign-off run stopped after 65 min
     - sign-off SS: shift hold -42.6 ps at ``scan_in[9]``; flow: SS +89.1 / 0
     - flow: SS +27.0, FF +9.5
     - 0 at global route
     - 0 router violations
     - 56,886 / 58.2%
     - ``layout_sign_off.rst``
   * - E
     - b2185b1, ``make signoff`` on a clean clone
     - whole sign-off run: FAIL, drc alone
     - sign-off SS +64.4 / 0; flow SS +92.7
     - sign-off FF +9.5 (shift), +9.7 (func)
     - 0 at global route
     - 902 deck markers in 2 rules beyond stock (grid vias)
     - 56,815 / 58.8%
     - ``layout_sign_off.rst``
   * - F3
     - 13851a0, ``make signoff`` on a clean clone
     - whole sign-off run: SIGNOFF PASS
     - sign-off SS +58.3 / 0; flow SS +90.3
     - sign-off FF +8.6 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 57,012 / 58.8%
     - ``layout_sign_off.rst``

   * - X3
     - 13851a0 placement, lane and stage-one trees by hand
     - final report, routed
     - flow SS +50.1
     - 2,077 hold buffers
     - 0 at global route
     - not judged
     - 53,466
     - ``layout_closure.rst``
   * - Y
     - X3 with placement buffering virtual
     - final report, routed
     - flow SS +42.4
     - 1,514 hold buffers
     - 0 at global route
     - not judged
     - 51,546
     - ``layout_closure.rst``
   * - W1
     - port delay cells, early SRAMs, early flops last on the chains
     - routed; sign-off slack and electrical
     - sign-off SS +77.7
     - sign-off FF shift -1.8 (lane inputs)
     - 0 at global route
     - not judged
     - 52,053
     - ``layout_closure.rst``
   * - W3
     - the scripts of e511a25 on Y's placement
     - routed; sign-off slack and electrical pass
     - sign-off SS +93.5
     - sign-off FF +10.2, 544 hold buffers
     - 0 at global route
     - not judged
     - 51,966
     - ``layout_closure.rst``
   * - G
     - bd7ad33, ``make signoff`` on a clean clone
     - routed, stopped
     - flow SS +67.6
     - 1,316 hold buffers
     - 0 at global route
     - not judged
     - 52,986
     - ``layout_closure.rst``
   * - G2
     - e511a25, ``make signoff`` on a clean clone
     - whole sign-off run: SIGNOFF PASS
     - sign-off SS +93.5 / 0; flow SS +85.1
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules in nine draws
     - 51,966 / 57.1%
     - ``layout_closure.rst``
   * - EC1
     - d2bdca6, ``make eco-layout`` and ``make eco-signoff-run`` in the working tree
     - functional ECO 1 on release 1.0's DEF; sign-off parasitics fail on 188 nets (new cells' names)
     - not used
     - not used
     - 0 at global route
     - 0 beyond stock rules
     - 52,418 / 57.3%
     - ``eco1.rst``
   * - EC2
     - 6226aa1, the same targets in the working tree
     - ECO sign-off: every check but the record (no row yet)
     - sign-off SS +88.8 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 52,418 / 57.3%
     - ``eco1.rst``
   * - EC3
     - 194f99b, ``make signoff`` on a clean clone
     - release 1.0 and ECO sign-off: SIGNOFF PASS for both; 14 of 14 steps
     - sign-off SS +88.8 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 52,418 / 57.3%
     - ``eco1.rst``
   * - SC0
     - working tree before 53e3ed0, spare stage, first trial
     - frozen check only; the spare check failed (120 spare clock pins on no net)
     - not timed
     - not timed
     - 0 at global route
     - not run
     - 53,438 / 57.6%
     - ``eco2.rst``
   * - SC1
     - 53e3ed0 (working tree), the spare stage as released
     - ECO 2 sign-off: every check but the record (no row yet)
     - sign-off SS +88.8 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 53,438 / 57.6%
     - ``eco2.rst``
   * - SC2
     - 6ceb708, ``make signoff SIGNOFF_EARLIER=1`` on a clean clone
     - release 1.0, ECO 1 and ECO 2 sign-off: SIGNOFF PASS for all three; 18 of 18 steps
     - sign-off SS +88.8 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 53,438 / 57.6%
     - ``eco2.rst``
   * - SC3
     - 7feba8c (working tree), the new tests on ECO 2's configuration
     - bench, gatesim, coverage and mutants pass
     - not timed
     - not timed
     - not routed
     - not run
     - 53,438 / 57.6%
     - ``eco2.rst``
   * - T1
     - ca6c455, ``make signoff SIGNOFF_FLAGS=--record`` on a new machine, sign-off 1.6d
     - release 1.0, ECO 1 and ECO 2 rebuilt, ECO 2 sign-off: SIGNOFF PASS; 16 of 16 steps
     - sign-off SS +88.8 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules in the default draw and seeds 32 to 73
     - 53,438 / 57.6%
     - ``eco2.rst``
   * - T2
     - e5f33e1 (working tree), the third round of mutant tests on ECO 2's configuration
     - bench, gatesim, coverage and mutants pass
     - not timed
     - not timed
     - not routed
     - not run
     - 53,438 / 57.6%
     - ``eco2.rst``
   * - T3
     - 464a21a, ``signoff run ... --release`` on the build of run T1
     - ECO 2 release bars: SIGNOFF PASS, 30 checks, nothing open
     - sign-off SS +88.8 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 53,438 / 57.6%
     - ``eco2.rst``
   * - FP1
     - 85b8c4e, ``make fill-probe`` and ``make fill-probe-bad``
     - patched bench's twelve runs with the fill probe: queue 16 of 16, write buffer 13 of 16
     - not timed
     - not timed
     - not routed
     - not run
     - release 1.2's netlist: 1,099 cells in write-buffer entries 14 and 15
     - ``fill_probe.rst``
   * - E3-1
     - ba69d98 (stage), ``make eco3-layout`` and ECO 3's sign-off with the old bench
     - ECO 3 on release 1.2: equiv, rtl, frozen, slack, clocks, routing, LVS, DRC pass; bench, gatesim, power, IR fail on the bench's old expectations
     - sign-off SS +51.0 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 53,438 / 57.6%, 0 cells changed, 19 nets rerouted
     - ``eco3.rst``
   * - E3-2
     - 4a3597c, ECO 3's sign-off with the updated bench
     - 29 checks pass; record fails (no row before a recorded run)
     - sign-off SS +51.0 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 53,438 / 57.6%
     - ``eco3.rst``, ``eco3_bench.rst``
   * - E3-3
     - 7e684c1, then 916cfba in the same clone, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
     - releases 1.0 to 1.3 rebuilt with their DEF MD5s, ECO 3 sign-off: SIGNOFF PASS; 17 of 17 steps (second pass)
     - sign-off SS +51.0 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 53,438 / 57.6%
     - ``eco3.rst``
   * - E3-4
     - 0d96bb7 on run E3-3's build, ``signoff run signoff/flow_stitcher_eco3.toml --release``
     - ECO 3 release bars: SIGNOFF PASS, 30 checks, nothing open
     - sign-off SS +51.0 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 53,438 / 57.6%
     - ``eco3.rst``
   * - E3-D
     - 4a3597c's database (DEF MD5 28acad90...), ``make eco3-drc-seeds``, seeds 1 to 28
     - DRC draws on the 1.3 GDS: 35 of the 38 windows that ECO 3 changed reached, stop rule met
     - not timed
     - not timed
     - not routed again
     - 0 beyond stock rules in 29 draws
     - 53,438 / 57.6%
     - ``eco3.rst``
   * - N1
     - b0ddaaf, ``make signoff`` on a clean clone on a new machine, sign-off 1.6d
     - releases 1.0 to 1.3 rebuilt with their DEF MD5s, ECO 3 sign-off: SIGNOFF PASS; 17 of 17 steps in 49 minutes
     - sign-off SS +51.0 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 53,438 / 57.6%
     - ``eco3.rst``
   * - N2
     - b0ddaaf on run N1's build, ``signoff run signoff/flow_stitcher_eco3.toml --release``
     - ECO 3 release bars: SIGNOFF PASS, 30 checks, nothing open, 31 minutes
     - sign-off SS +51.0 / 0 (func), +98.1 (shift)
     - sign-off FF +10.2 (both modes)
     - 0 at global route
     - 0 beyond stock rules
     - 53,438 / 57.6%
     - ``eco3.rst``
   * - WB1
     - b0ddaaf, ``make mutant-proof-write-buffer`` and its bad case, then k-induction forms of the bookkeeping part
     - table, cover and bound pass; bookkeeping part times out at 1,800 s, no form decides at 16 entries
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
     - ``mutants_round3_cu.rst``
   * - WB2
     - 6958ce9, ``make mutant-proof-write-buffer`` and its bad case, the bookkeeping split into one 1-induction task per property
     - PASS in 6 minutes 8 seconds, every task decided at 16 entries (longest 99 s); both bad cases fail where required; seed 3's mutants 18 and 20 and seed 4's 107 proved
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
     - ``mutants_round3_cu.rst``
   * - D24
     - 4c2bd74 and e23c7e3, the new cases of ``+test=skew`` and ``+test=lanes_and_ring``, ``make latency-probe`` and ``make stall-fifo-depth``
     - RTL: each new case fails on 4c2bd74 and passes on e23c7e3; merge to pins 9 cycles
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
     - ``release_2_0.rst``
   * - MD2
     - 206fa1c's RTL, ``signoff run --only mutants --seed N`` for seeds 2 to 5
     - 30, 26, 29 and 28 of 30; 19, 17, 18 and 20 of 20, as before
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
     - ``release_2_0.rst``
   * - R2-1
     - 206fa1c in a work tree, ``make layout`` and ``make signoff``
     - release 2.0 layout from RTL; sign-off: every check but record (run without ``--record``)
     - sign-off SS +88.4 / 0 (func), +95.1 (shift)
     - sign-off FF +9.1 (shift), +10.0 (func)
     - 1 track at the end of global routing, 0 router violations
     - 0 beyond stock rules
     - 53,967 / 57.8%
     - ``release_2_0.rst``
   * - R2
     - 206fa1c, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
     - SIGNOFF PASS, 14 of 14 steps in 141 minutes
     - sign-off SS +88.4 / 0 (func), +95.1 (shift)
     - sign-off FF +9.1 (shift), +10.0 (func)
     - 1 track at the end of global routing, 0 router violations
     - 0 beyond stock rules
     - 53,967 / 57.8%
     - ``release_2_0.rst``
   * - S30
     - 206fa1c's netlist from run R2, with the locked ``cells = 48000``; ``signoff run --only size,lock``
     - size and lock pass: 45,896 cells of at most 72,000
     - not timed
     - not timed
     - routed
     - not run
     - 45,952 synthesized
     - ``release_2_0.rst``
   * - RN2
     - 206fa1c, ``make lane-margins LANE_RUN=R2 RECORD=1`` and ``make path-classes PATHS_RUN=R2 RECORD=1`` on run R2's database and extraction
     - both pass; every figure as in run R2's reports, which named no run
     - see ``path_classes.rst``
     - see ``path_classes.rst``
     - routed
     - not run
     - 53,967 / 57.8%
     - ``lane_margins.rst``, ``path_classes.rst``
   * - RL2
     - c366287 (locked ``cells = 48000``), ``signoff run --release`` on a clean clone, on run R2's database
     - SIGNOFF PASS with the release bars, 29 checks, 91 minutes
     - sign-off SS +88.4 (func)
     - sign-off FF +9.1
     - routed
     - 0 beyond stock rules
     - 53,967 / 57.8%
     - ``release_2_0.rst``
   * - DR3
     - 206fa1c, ``signoff run --only drc --seed N`` for seeds 9 and 10 on the 2.0 GDS
     - both pass; 6 and 9 new windows, 286 of 425 reached with the earlier draws
     - not timed
     - not timed
     - routed
     - 0 beyond stock rules
     - 53,967 / 57.8%
     - ``release_2_0.rst``
   * - DR2
     - 206fa1c, ``signoff run --only drc --seed N`` for seeds 1 to 8 on the 2.0 GDS
     - every draw passes; 271 of 425 windows reached with the default draw
     - not timed
     - not timed
     - routed
     - 0 beyond stock rules
     - 53,967 / 57.8%
     - ``release_2_0.rst``
   * - CI4
     - 2616fb8, ``.ci/run`` on a clean clone with an empty HOME
     - 19 of 19 steps in 35 minutes
     - not timed
     - not timed
     - not routed
     - not run
     - placed
     - ``release_2_0.rst``
   * - CI3
     - dc42614, ``.ci/run`` on a clean clone with an empty HOME
     - 15 of 15 steps in 36 minutes
     - not timed
     - not timed
     - not routed
     - not run
     - placed
     - ``release_2_0.rst``
   * - CI2
     - c8a8f0f, ``.ci/run`` on a clean clone with an empty HOME
     - 15 of 15 steps in 32 minutes
     - not timed
     - not timed
     - not routed
     - not run
     - placed
     - ``release_2_0.rst``
   * - CI1
     - 206fa1c, ``.ci/run`` on a clean clone with an empty HOME
     - 14 of 15 steps; ``layout-ci`` failed on a stale expected message, passed after 16aa50b
     - not timed
     - not timed
     - not routed
     - not run
     - placed
     - ``release_2_0.rst``
   * - BC1
     - 8d5c01c in a work tree, ``make bench-carry``, ``bench-retry-carry`` and ``bench-bad-cases`` with ``BENCH_CASE_JOBS=4``; the four-state bad cases on run CI2's placed netlist
     - both carry runs pass (125 s, 156 s); 12 of 12 bad cases seen in 1,118 s; 3 of 3 four-state bad cases seen
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
     - ``bad_cases.rst``
   * - DT1
     - 7e6b43c, ``make stop-drops``, ``stop-drops-bad``, ``slow-lanes`` and ``slow-lanes-bad``; ``+test=stop_drops`` on copies at depths 4 and 10
     - all four pass in 12 s; at depth 6 lane A drops 3 to 5 per stop of at most 19 cycles (bound six), the slow lanes drop nothing; depth 4 drops up to 7
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
     - ``release_2_0.rst``
   * - FX1
     - RTL of b14f696, a cycle model of the reorder buffer and the merge's pick, not kept; ``make stop-drops`` after the change
     - shortest full-exit wait 872 cycles (871 at ``IDLE_TIMEOUT`` 110); order held to 871.4 cycles of skew; stop-drops passes
     - not timed
     - not timed
     - not routed
     - not run
     - model only
     - ``full_exit_wait.rst``
   * - FR1
     - d7754bd, a copy of ``rtl/`` whose sequence bit toggles at every edge with ``rec_ready`` high, ``+test=reset_core``, not kept as a target
     - fails at the pins in cycle 68, before the first record's comparison
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
     - ``bad_cases.rst``
   * - EQ1
     - fb73df8, ``make stop-drops-equal``, ``stop-drops-equal-bad``, ``stop-drops``, ``stop-drops-bad``, ``slow-lanes`` and ``slow-lanes-bad``; ``+test=stop_drops_equal`` in Verilator; two copies with lane B not full, not kept
     - all six pass in 15 s; with equal timestamps lane B drops 3 to 5 per stop of at most 19 cycles (bound six), lane A none; lane B's records 887 to 921 cycles after their beats; the bad case drops 14 or 15 per stop
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
     - ``release_2_0.rst``
   * - ST1
     - b05a1f0, ``make stall-drops``, ``stall-drops-bad`` and the six other lane-drop targets; ``+test=stall_drops`` in Verilator; ``make bench`` on b05a1f0 and b79d8a3; three copies of the case not kept; a merge probe, not kept
     - all eight pass in 31 s; after a ``rec_ready`` stall the full lane's last drop starts 1 to 3 cycles after the merge took the other lane's last older or equal descriptor (bound 10), the lane with room drops none, no drop in 2,000 cycles; the bad case 14 to 16; bench 18 of 18 with the same output, lock fails on both commits
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
     - ``release_2_0.rst``
   * - SG1
     - d7754bd, ``make signoff`` on a clean clone with an empty HOME
     - SIGNOFF PASS, 17 of 17 steps in 172 minutes; DEF identical to run R2's
     - sign-off SS +88.4 / 0 (func), +95.1 (shift)
     - sign-off FF +9.1 (shift), +10.0 (func)
     - as run R2
     - 0 beyond stock rules
     - 53,967 / 57.8%
     - ``release_2_0.rst``
   * - CI5
     - d7754bd, ``.ci/run`` on a clean clone with an empty HOME
     - 19 of 19 steps in 36 minutes
     - not timed
     - not timed
     - not routed
     - not run
     - placed
     - ``release_2_0.rst``
   * - CI7
     - 4ac1a82, ``.ci/run`` on a clean clone with an empty HOME
     - 23 of 23 steps in 41 minutes, beside runs SG1 and DR4
     - not timed
     - not timed
     - not routed
     - not run
     - placed
     - ``release_2_0.rst``
   * - DR4
     - 206fa1c's GDS (run R2), ``signoff run --only drc --seed N`` for seeds 11 to 20 at main's configuration
     - all ten pass, 0 markers beyond stock rules; 324 of 425 windows reached with the earlier draws, seed 18 not counted (85 clipped files on 84 grid cells, so ``drc_windows.py`` fails on it)
     - not timed
     - not timed
     - routed
     - 0 beyond stock rules
     - 53,967 / 57.8%
     - ``release_2_0.rst``

Runs A2, B and C are timed by the flow's own final report on the extracted database, not by the
sign-off command, except where the row says so. Cells there include the clock tree and repair
buffers. Runs D, E and F3 give the sign-off command's figures where the row says sign-off. The
utilization of runs E and F3 is the sign-off command's (cells, taps and macros over the core), and
that of run D comes from ``make check-final-layout`` (cells and macros). Runs X3 to G were layouts
made while the clock structure was reworked, from the placement of an earlier run except G; W1 and
W3 were judged by the sign-off command's slack and electrical checks alone. ``runs/signoff.csv``
holds the main figures of run SC2 for all three configurations (release 1.0's
equal run G2's and ECO 1's run EC3's), written by the sign-off command (``make
signoff SIGNOFF_EARLIER=1 SIGNOFF_FLAGS=--record``).

The status of each release, what was closed on the way and the open items in
full are kept in *Release history*.
