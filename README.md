# Kailua-FS flow stitcher

`flow_stitcher` is one flat ASAP7 block of a passive RDMA monitor. It captures the two tapped
directions of a RoCE link pair from source-synchronous lanes, merges their descriptors back into
timestamp order, looks each one up in a four-way key table, updates the connection's record in a
one-cycle read-modify-write loop and sends a 128-bit flow record east on valid/ready. A register
ring carries its configuration, and a 552-bit bus passes through it from north to south. The core
runs at 1.0625 GHz with ten SRAM macros and about 52,000 placed cells.

![Placement of release 1.2](doc/images/layout.png)

*Placement of release 1.2 (run SC2), without routing: standard cells coloured by unit, the 60 spare
groups in black, the ten SRAM macros named in staggered north and south rows, the pass-through pins
along the north and south edges, the lanes and the core clock on the west edge and the record port on
the east edge. Made by `make eco2-picture`.*

## Status

Release 1.2 is commit 368775d. It adds 60 spare cell groups to release 1.1 by an ECO on release
1.1's routed database (spare cells ECO 2), so that a later functional fix can be made in metal
alone; function, placement, clock trees and chains are those of release 1.1. On a clean clone of
commit 6ceb708 (whose build inputs 368775d keeps; it adds the records), `make signoff SIGNOFF_EARLIER=1 SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS** for
all three configurations, release 1.0's (`signoff/flow_stitcher.toml`), ECO 1's
(`signoff/flow_stitcher_eco1.toml`) and ECO 2's (`signoff/flow_stitcher_eco2.toml`), with every own
check of the ECO 2 database passing (run SC2, 18 of 18 steps). `signoff run
signoff/flow_stitcher_eco2.toml --release` then passed on that build at 368775d with nothing
open (30 checks, record included). The runs are recorded in `runs/eco2.rst`.

Since release 1.2, on a new machine with version 1.6d of the sign-off command, `make signoff
SIGNOFF_FLAGS=--record` on commit ca6c455 (run T1) rebuilt all three databases with the same DEFs
and gave SIGNOFF PASS for ECO 2's configuration with every own check passing and every figure of run
SC2 again. The DRC draws on the 1.2 GDS then met their stop rule, and a third round of mutant tests
landed (commit e5f33e1), whose bench, gate-level, coverage and mutant checks pass on ECO 2's
configuration (run T2). `signoff run signoff/flow_stitcher_eco2.toml --release` then passed at commit
464a21a with those tests, on run T1's build (run T3, 30 checks).

Closed:

- Specification (`doc/specification.rst`, with the sections Functional ECO 1 and Spare cells, ECO 2),
  interface (`doc/interface.rst`), review table with the findings E1 to E4 of ECO 1, P1 to P5 of the
  withdrawn recovery ECO and S1 to S4 of ECO 2 (`doc/design_review.rst`), protocol models
  (`doc/models.rst`), integration notes (`doc/integration.rst`) and the table of spare groups
  (`doc/spare_groups.rst`, generated from the DEF and checked against it).
- Release 1.0: RTL of every unit at full size, frozen; the testbench's runs; layout from a clean
  checkout to GDS; SIGNOFF PASS with every own check (`runs/release_1_0.rst`).
- Functional ECO 1 (release 1.1): `GAPS` and `BEHIND` by a patch (`eco/`) and a scripted stage on
  release 1.0's database (`flow/eco_counters.tcl`); 452 cells added, 0 moved, removed or resized
  (`runs/eco1.rst`). The carry of both counters past 65,535 is simulated by `make eco-bench-carry`
  and seen to fail on a copy whose counters never carry (`runs/mutants_eco1.rst`). Since commit
  7feba8c the patched sign-off bench runs it too, after its backpressure run, and ECO 2's bench,
  coverage and gate-level checks passed with it (run SC3 in `runs/eco2.rst`).
- Spare cells ECO 2 (release 1.2): 60 groups of 15 LVT spares and two tie cells, 1,020 cells in all,
  by a scripted stage on release 1.1's database (`flow/eco_spares.tcl`, `scripts/spare_sites.py`);
  0 cells moved, removed or resized, 177 nets rerouted (120 of them the new tie nets). Every standard
  cell lies within 19.8 um of a group, and every group within 33.6 um of an ungated core_clk leaf.
  The spare check (`make eco2-check-spares`) and both chain checks, which leave out only scan flops
  whose clock a tie cell drives, pass with their bad cases.
- DRC windows of ECO 2: 74 draws on the 1.2 GDS, each with 0 markers beyond stock rules, reached
  124 of the 128 windows that ECO 2 changed, and the last ten added none, which is the stop rule
  (`runs/eco2.rst`, section DRC windows; the four left are under Open).
- Third round of mutant tests (`runs/mutants_eco1.rst`, section Third round): of the 19 unproved
  survivors of the extra draws, seven are now caught by the sign-off bench, seed 4's mutant 0 (the
  carry flag of `CM_RETRY`) by `make eco-bench-retry-carry` outside it, and two are proved equivalent
  by k-induction (`make mutant-proof-writes`, `make mutant-proof-reorder`), each test and proof with
  a bad case that fails. A fourth round proved seed 5's mutant 12, a lane FIFO entry's clock gate,
  equivalent from the power-on reset with two free clocks (`make mutant-proof-gate`, about seven to
  ten minutes against its time-out of ten, so not a CI step).
- The own checks of the ECO 2 database: clock-tree targets over every core_clk sink, SLVT share,
  utilization and outline, chains within one flop, scan shift through all thirteen chains, four-state
  reset, spare groups, equivalence with the patched RTL, hand-off views, lane capture margins and the
  worst path of each class.
- The `rec_valid` clock-to-output of the timing models (551.7 ps at SS in release 1.1) is traced to
  three buffers of the placement stage's design repair on the register's high-fanout net, about
  145 ps; the fix for a later layout from RTL is in the *Flow stitcher integration notes* (section
  The rec_valid clock-to-output). It stays in the frozen layout, whose record budget holds.

Open:

- The DRC deck runs on a fifth of the die's windows in each draw. ECO 2 changed cells or wires in 128
  of the 425 windows. Four of them were reached by none of the 74 draws on the 1.2 GDS, and their
  changes were not checked by the deck: column 17 row 13 (6 spare cells of one group), column 17
  row 6 (two wire segments of a rerouted net) and columns 1 row 9 and 21 row 16 (refilled fillers
  alone). Over release 1.1's GDS, 51 draws reached 375 of the 425 windows; the 50 others are listed
  in `runs/eco1.rst`. Listed in `signoff/pending` as `drc_changed_windows`.
- 8 of the 106 windows in which ECO 1 changed wires (column and row 17 6, 14 8, 9 9, 14 11, 19 11,
  14 12, 8 13 and 15 13, mostly M6 and M7 over the SRAM macros) were reached by none of the 51 DRC
  draws on release 1.1's GDS, so those wires were not checked by the deck; every window with a cell
  that ECO 1 added was reached (`runs/eco1.rst`, section Windows changed by the ECO).
- The 60 spare groups are half again the plan's estimate of about 40, since the SRAM channels and edge
  strips need more groups to keep every cell within about 20 um of one (`runs/eco2.rst`).
- The placed cells (53,438 with the spares, 52,418 without) are 11.3% and 9.2% over the estimate of
  about 48,000. The sign-off size check counts the design's cells without buffers and ties (45,561)
  against 1.5 times the locked `cells = 96000`, a deliberate ceiling twice the estimate, so it does
  not bound the estimate; our own count in `runs/layout_closure.rst` does.
- 405 of release 1.0's 544 hold buffers sit on scan links between leaves of the core tree, whose local
  skew exceeds clock-to-output less the hold margin.
- Extra mutant draws on the patched copy with seeds 2 to 5 catch 30, 26, 29 and 28 of 30 mutants
  and 19, 17, 18 and 20 of 20 in control logic after three rounds of new tests (commit e5f33e1), so
  every draw passes both bars, seed 3's at 86.7% just over the bar of 85%. Of the 20 survivors,
  eight are open, each with its cause in `runs/mutants_eco1.rst` (sections Third round and Fourth
  round), and are listed in `signoff/pending` as `mutant_survivors`. Six have neither a test nor a
  proof: seed 3's mutants 18 and 20 and seed 4's 107 need write-buffer entry 14 or 15, seed 2's 101
  and seed 3's 17 rest on arguments, and seed 3's 90 only lengthens a walk pass by two cycles. Seed
  3's 93 and 97 in the ring node's handshake are proved equivalent only from an all-zero power-up
  (`make mutant-proof-ring`), which is no rule of the interface.
- `make mutant-proof-write-buffer`, the proof that write-buffer entries 14 and 15 are never written,
  fails: the part that proves the buffer's bookkeeping timed out after 30 minutes, so the bound stays
  unproved. It is not a CI step. Listed in `signoff/pending` as `write_buffer_proof`.
- The patched bench simulates 26.7 to 34.5 s against the sign-off limit of 40 s, depending on the
  machine's load (runs T2 and the third round's own runs).

## Releases

Release 1.2 is commit 368775d (`runs/eco2.rst`, run SC2 and the `--release` run). It is the ECO 2
database in `build/eco2/final` (DEF MD5 4b512ef8defdb7358e17e82694ea2cae), and its hand-off views
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and the pin table), lane
capture margins, path classes and placement picture come from it. `make eco2-layout` rebuilds it.

Release 1.1 is commit f2e0d23 (`runs/eco1.rst`) and release 1.0 is commit d1074a6
(`runs/release_1_0.rst`). Their RTL, scripts and databases stay as they are: on any later commit
`make layout` rebuilds release 1.0's DEF exactly (MD5 84264421c4725fc1a839058940d19ff7) and `make
eco-layout` release 1.1's (MD5 3a3f0dea7811248bedd55adda1ad33c1), as run SC2 did, and `make
signoff-run` and `make eco-signoff-run` judge them with their own configurations.

## RTL freeze

The RTL is frozen at commit 36f1747; no RTL file has changed since. From here an RTL change needs a
reason from a report, a review or a failing test, written in its commit. The outline is sized for 52%
starting utilization from the frozen netlist (45,192 cells, 6,685.4 um2 of cells and 12,640.3 um2 of
macros):

| Figure | Value |
|---|---|
| Die | 241.38 x 160.92 um, 3:2, 38,842.9 um2 |
| Core | 237.06 x 156.60 um, 37,123.6 um2, 2.16 um margin |
| Starting utilization | 52.06% of the core, cells and macros |

## Targets and results

Figures come from run SC2, `make signoff` on a clean clone of commit 6ceb708, which gave the same
DEF and figures as run SC1 and as run T1 on commit ca6c455; coverage and mutants are run T2's (`runs/eco2.rst`, `runs/signoff.csv`). Every target was measured again on
the ECO 2 database; none is carried over from release 1.1.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 941.18 ps | +88.8 ps in func, +98.1 ps in shift | sign-off slack |
| Hold at SS, TT and FF, both modes | 0 ps | +10.2 ps at FF (worst) | sign-off slack |
| Drain rate, both taps at full rate | at least 590 per 1,000 cycles | 983 | sign-off goals, `+test=workload` |
| Dropped descriptors | 0 | 0 | sign-off goals |
| Merge output to record at the pins | at most 11 cycles | 10 | sign-off goals |
| Lane window at the pins, SS and FF | setup and hold at least 0 | setup +134.8 ps, hold +147.3 ps (worst flop, SS) | `make eco2-lane-margins` |
| Lane insertion delay and spread at SS | 120 ps and 30 ps | 109.7 / 2.3 ps (tapa), 104.6 / 1.7 ps (tapb) | `make eco2-check-clock-trees` |
| core_clk insertion delay and skew at SS | 350 ps and 80 ps | 315.2 / 63.2 ps over all 10,391 sinks, stage one and the ten SRAMs included | `make eco2-check-clock-trees` |
| Port registers near the mean clock arrival | 5% of the period (47.1 ps) | port skew 25.8 ps (stage one) | sign-off clocks |
| Gray pointers and other crossings | 400 ps, clock latency ignored | every bound met | sign-off slack and crossings |
| SLVT share | at most 32% of cells | 2.8% of 53,438 | `make eco2-check-final-layout` |
| Outline | 3:2 at 52%, die at most 38,843 um2 | 241.38 x 160.92 um, 52.1% from the frozen netlist, 57.6% routed | `make eco2-check-final-layout`, sign-off goals |
| Layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7; M7 straps, M8 and M9 mesh, supply pins on M9 | sign-off routing |
| Static IR drop at SS | at most 3% per rail | 2.13% (13.4 mV) at 97.3 mW | sign-off ir and power |
| DRC, LVS, routing | clean | 0 markers beyond stock rules in every draw; 124 of the 128 windows that ECO 2 changed reached by 74 draws, the last ten adding none, LVS clean, 0 router violations | sign-off drc, lvs, routing, `scripts/drc_seeds.sh` |
| Scan chains | every chain shifts, balanced within one flop per clock | 13 of 13 shift; 1,291 or 1,292, 665 and 174 flops; 120 spare flops with a tied clock left out | `make eco2-check-scan-shift`, `make eco2-check-final-layout` |
| Four-state reset | no unknown control output | rec_valid, ring_out_*, pt_out_ctrl known | `make eco2-check-four-state` |
| Coverage | 90% of lines and branches | 99.6% and 99.4% | sign-off coverage |
| Mutants | 85% and 70% | 100% (30 of 30) and 100% (20 of 20) | sign-off mutants |
| Spare groups | every cell within about 20 um, leaves within 35 um | 60 groups, 19.8 um, 33.6 um (core_clk) | `make eco2-check-spares` |
| ECO 2: frozen pins, outline, placement, clock trees | no change | 0 changes; 1,020 cells added, 0 moved, removed or resized | sign-off frozen and goals |
| ECO 2: nets rerouted | at most 200, from the trial runs | 177 | sign-off goals |
| Cells | about 48,000 placed | 45,638 synthesized; 53,438 placed with 1,020 spares, 11.3% over | own count |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order and keeping going after a
failure: the sign-off command's lock, design and bench checks, its mutant check, the proofs of four
surviving mutants and their bad cases (two by the equivalence checker, two by k-induction in sby), the coverage check, the FIFO unit test, synthesis and layout
through global placement, the early sign-off run on the placed DEF, the constraint, floorplan,
chain-balance, scan-enable and threshold-voltage checks with their bad cases, the scan shift and
four-state checks on the placed netlist with their bad cases, equivalence of the placed netlist
with the RTL, ECO 1's lock, design and bench checks on the patched copy (`make eco-bench`), ECO 2's
lock and design checks (`make eco2-lock`), and the changed-window script on its own small case and
bad inputs. It ends with a line `N passed, N failed`. On a clean clone of commit f226286, with an empty HOME, it passed 15 of 15 steps in 16 minutes. The layouts of
the ECOs, their sign-off runs and the own checks of their databases need release 1.0's routed
database, which CI does not build, so they are left to `make signoff`.

`make signoff` rebuilds everything from a clean checkout: synthesis and release 1.0's layout to GDS,
ECO 1 (`make eco-layout`: the patched copy, its synthesis and the ECO stage into `build/eco1/final`),
ECO 2 (`make eco2-layout`: the spare sites and the spare stage into `build/eco2/final`), ECO 2's
whole sign-off run (`build/signoff/eco2`), the own checks of the ECO 2 database and its table of
groups, its equivalence with the patched RTL, the hand-off views of both modes and their check, the
lane capture margins, the worst path of each class and the placement picture, all from the ECO 2
database. With `SIGNOFF_EARLIER=1` it also runs the sign-off of release 1.0's and ECO 1's
configurations on their databases (`build/signoff/full`, `build/signoff/eco1`), which adds about an
hour; run SC2 took 97 minutes with it. `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv` for the configurations that run and writes the lane margin and path class reports
into `runs/`; otherwise they go under `build/eco2/`. `LANE_RUN` and `PATHS_RUN` name the run in them.

Other targets:

- `make model` runs the Murphi models (needs the Debian package rumur; not part of CI).
- `make place`, `make check-floorplan` and `make placement-picture` work on the placed design under
  `build/flow/`.
- `make layout` takes the design through clock trees, repair, routing, fill and GDS into
  `build/flow/final/` (about four minutes on eight threads). `make check-clock-trees`,
  `make check-final-layout`, `make check-scan-shift`, `make check-four-state`, `make views`,
  `make check-views`, `make layout-picture` and `make readme-picture` read its results.
- `make check-chains-tied-spare`, `make check-chains-clocked-spare-bad` and
  `make check-chains-tied-flop-bad` add one spare scan flop to the final DEF and run the chain check.
  The first passes and reports the flop left out, since a tie cell holds every input, its clock
  included. The other two must fail: the flop is clocked from a core_clk leaf and on no chain, or its
  clock is tied and it sits on a chain. `make check-scan-shift-tied-spare`,
  `make check-scan-shift-clocked-spare-bad` and `make check-scan-shift-tied-flop-bad` make the same
  three cases on the netlist of `NETLIST_FINAL` for the scan shift.
- `make coverage` runs the sign-off coverage check.
- `make lane-margins`, `make path-classes` and their `-bad` cases read the final DEF and the sign-off
  parasitics in `build/signoff/full/parasitics`, and write under `build/` unless `RECORD=1`.
- The `eco-` targets (`eco-check-final-layout`, `eco-check-clock-trees`, `eco-check-scan-shift`,
  `eco-check-four-state`, `eco-views`, `eco-check-views`, `eco-lane-margins`, `eco-path-classes`,
  `eco-picture`) run the same checks on the ECO database, and `make equivalence-eco` proves its
  netlist equal to the patched RTL.
- The `eco2-` targets (`eco2-check-final-layout`, `eco2-check-clock-trees`, `eco2-check-scan-shift`,
  `eco2-check-four-state`, `eco2-check-spares`, `eco2-spare-table`, `eco2-spare-table-check`,
  `eco2-views`, `eco2-check-views`, `eco2-lane-margins`, `eco2-path-classes`, `eco2-picture`) run
  the checks on the ECO 2 database, `make eco2-signoff-run` its sign-off, and `make equivalence-eco2`
  proves its netlist equal to the patched RTL. `make check-spares-bad` and `make
  check-spares-synthetic` run the spare check on groups added in memory to release 1.1's database.
- `$PYTHON_EXE scripts/changed_windows.py BEFORE_DEF AFTER_DEF [--reached OUT...]` lists the DRC
  windows in which two DEFs differ and whether a set of draws reached them; `make -f
  scripts/changed_windows.mk changed-windows-eco1` does so for ECO 1.
- `make eco-bench-carry` runs the patched bench's run `+test=carry`, which takes `GAPS` and `BEHIND`
  past 65,535 and reads every counter before and after each carry, and `make eco-bench-carry-bad`
  sees it fail on a copy whose two counters never carry.
- `make eco-bench-retry-carry` runs `+test=retry_carry`, which takes `CM_RETRY` past 65,535 with
  about 66,000 retransmissions of one REQ, and `make eco-bench-retry-carry-bad` sees it fail on a copy
  whose `CM_RETRY` never carries. `make eco-bench-oldest-bad` and `make eco-bench-walk-bad` see two
  new bench cases fail on hand-mutated copies of the key table, and `make mutant-tests` and `make
  mutant-tests-bad` do so for the merge, FIFO and ring cases (each mutant copy is a build of its own,
  about eight minutes together).
- `make mutant-proof-write-buffer` and its bad case run the three-part proof of the write-buffer
  bound; the good target fails, as listed under Open.
- `make mutant-proof-gate` and `make mutant-proof-ring`, with their `-bad` cases, run the two-clock
  proofs of the fourth round (minutes each; the ring proof holds only from an all-zero power-up).
- `bash scripts/drc_seeds.sh CONFIG OUT [PARALLEL [SEED]]` draws further DRC windows until every
  window is checked or ten draws add none (with `DRC_SEEDS_CHANGED="BEFORE_DEF AFTER_DEF"`, only the
  windows in which the two DEFs differ count), and `$PYTHON_EXE scripts/drc_windows.py [--def DEF] OUT...`
  places the windows of any set of draws on the die's grid and lists those that none reached.
- `python3 scripts/cell_causes.py NETLIST DEF` counts the placed cells by cause.

Synthesis and layout rerun when the content of their inputs changes, not their dates.

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed
off), the OpenROAD flow scripts with the ASAP7 platform at `$FLOW_HOME`, OpenROAD, KLayout, Yosys,
Verilator, SymbiYosys (`sby`) with Yices, and the team's synthesis, layout, simulation and equivalence tools. `tools/README.rst`
names those tools, their versions and which one runs each step. `build/` is made by the flow and
never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, its reference model, the macro models and the FIFO unit test |
| `model/` | the Murphi models of the message protocol and of the pipeline |
| `constraints/` | the constraints of the func and shift modes, in ps and fF |
| `flow/` | flow settings, floorplan, pin order, power grid, scan, clock tree and view scripts |
| `tools/` | everything that names the team's tools: synthesis script, make include, wrappers |
| `scripts/` | the project's own checks, the gate-level checks and the CI driver |
| `signoff/` | the locked limits, the sign-off configurations of release 1.0 and of both ECOs, and `pending`, the open items |
| `eco/` | functional ECO 1's RTL, testbench and model patch, ECO 2's make include and the DRC windows that its groups avoid |
| `doc/` | specification, interface, review table, models, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off record |
| `tests/` | the gate-level testbenches and the bad inputs on which the project's checks are seen to fail |
