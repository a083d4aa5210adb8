# Kailua-FS flow stitcher

`flow_stitcher` is one flat ASAP7 block of a passive RDMA monitor. It captures the two tapped
directions of a RoCE link pair from source-synchronous lanes, merges their descriptors back into
timestamp order, looks each one up in a four-way key table, updates the connection's record in a
one-cycle read-modify-write loop and sends a 128-bit flow record east on valid/ready. A register
ring carries its configuration, and a 552-bit bus passes through it from north to south. The core
runs at 1.0625 GHz with ten SRAM macros and about 52,000 placed cells.

![Placement of release 1.1](doc/images/layout.png)

*Placement of release 1.1 (run EC2, the same DEF as run EC3), without routing: standard cells coloured by unit, the ten SRAM
macros named in staggered north and south rows, the pass-through pins along the north and south
edges, the lanes and the core clock on the west edge and the record port on the east edge. Made by
`make readme-picture FINAL_DEF=build/eco1/final/flow_stitcher.def`.*

## Status

Release 1.1 is commit f2e0d23. It adds the record-status counters `GAPS` (0x1E) and `BEHIND` (0x1F)
to release 1.0 by a functional ECO on release 1.0's routed database, and `ID` reads 0x46530002. On a
clean clone of commit 194f99b (whose build inputs f2e0d23 keeps), `make signoff` gave **SIGNOFF PASS**
for both configurations, release 1.0's (`signoff/flow_stitcher.toml`, 28 checks) and the ECO's
(`signoff/flow_stitcher_eco1.toml`, 29 checks), with every own check of the ECO database passing (run
EC3, 14 of 14 steps). `signoff run signoff/flow_stitcher_eco1.toml --release` then passed on that
build at f2e0d23 with nothing open (30 checks, record included). The runs are recorded in
`runs/eco1.rst`.

Closed:

- Specification (`doc/specification.rst`, with the section Functional ECO 1), interface
  (`doc/interface.rst`), review table with the ECO's findings E1 to E4 (`doc/design_review.rst`),
  protocol models (`doc/models.rst`) and integration notes (`doc/integration.rst`).
- Release 1.0: RTL of every unit at full size, frozen; the testbench's twelve runs; layout from a
  clean checkout to GDS; SIGNOFF PASS with every own check (`runs/release_1_0.rst`).
- Functional ECO 1: the RTL, testbench and model change as a patch (`eco/`), applied by make to a
  copy in `build/eco1/src`; the ECO as a scripted stage on release 1.0's database
  (`flow/eco_counters.tcl`, `scripts/eco_cones.py`): 452 cells added, 0 moved, removed or resized,
  615 nets rerouted. The patched bench checks both counters in every run, with reads in flight, writes
  to 0x1E and 0x1F, `ID` after each reset and a read in the first core cycle after a core reset.
- The own checks of the ECO database: clock-tree targets over every core_clk sink, SLVT share,
  utilization and outline, chains within one flop (1,291 or 1,292 core flops), scan shift through all
  thirteen chains, four-state reset, equivalence with the patched RTL, hand-off views, lane capture
  margins and the worst path of each class.
- `signoff/pending` is empty and has been removed.

Open:

- The DRC deck runs on a fifth of the die's windows in each draw. On the released GDS, 51 draws (run
  EC2's and 50 seeds) reached 375 of the 425 windows, each draw with 0 markers beyond stock rules.
  The draws were stopped for time, since the last twenty added 0 to 5 windows each; the 50 windows
  that none reached, 30 of them wholly on SRAM macros, are listed in `runs/eco1.rst` and were not
  checked.
- The placed cells (52,418) are 9.2% over the estimate of about 48,000. The sign-off size check counts
  the design's cells without buffers and ties (45,561) against 1.5 times the locked `cells = 96000`,
  a deliberate ceiling twice the estimate, so it does not bound the estimate; our own count in
  `runs/layout_closure.rst` does.
- 405 of release 1.0's 544 hold buffers sit on scan links between leaves of the core tree, whose local
  skew exceeds clock-to-output less the hold margin.
- The `rec_valid` clock-to-output of the timing models, 551.7 ps at SS (544.6 ps in release 1.0),
  is about 100 ps over a data bit from the same spot. Its port buffer hangs behind three buffers of
  the placement stage's design repair on the register's high-fanout net. It stays in release 1.1,
  whose record budget holds with +127.9 ps, and the fix for a later layout is given in the
  *Flow stitcher integration notes* (section The rec_valid clock-to-output). The 473.9 ps of run F3
  was not traced, because its database is not kept.
- The carry into the upper half of `GAPS` and `BEHIND` (about 135,000 records) now follows the
  backpressure run of the patched sign-off bench, so the ECO's bench, mutant and gate checks see it.
  It was not yet run at gate level, since the ECO's whole sign-off has not been run again. No run
  takes another counter past 65,535.
- Extra mutant draws on the patched copy with seeds 2 to 5 catch 28, 26, 27 and 27 of 30 mutants
  and 19, 17, 17 and 19 of 20 in control logic after two rounds of new tests, so every draw passes
  both bars. Their 20 survivors are listed with reasons in `runs/mutants_eco1.rst`. Seed 4's mutant
  95 is proved equivalent (`make mutant-proof-lane`), ten rest on arguments without proof (two of
  them on write-buffer entries 14 and 15, which the buffer never reaches), and nine have no test,
  among them seed 4's mutant 0, the carry flag of `CM_RETRY`, which no run takes past 65,535. The
  sign-off command's own draws catch 30 of 30 on both configurations.

## Releases

Release 1.1 is commit f2e0d23 (`runs/eco1.rst`, runs EC3 and the `--release` run). Release 1.0 is
commit d1074a6 (`runs/release_1_0.rst`). Release 1.0's RTL, scripts and database stay as they are: `make layout` on any later commit rebuilds its DEF exactly (MD5 84264421c4725fc1a839058940d19ff7),
and `make signoff-run` judges it with `signoff/flow_stitcher.toml`. Release 1.1 is the ECO database in
`build/eco1/final`, and its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC
of each mode and the pin table), lane capture margins and path classes come from it.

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

Figures come from run EC3, `make signoff` on a clean clone of commit 194f99b, which gave the same
DEF and figures as run EC2 (`runs/eco1.rst`, `runs/signoff.csv`). Every target was measured again on
the ECO database; none is carried over from release 1.0.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 941.18 ps | +88.8 ps in func, +98.1 ps in shift | sign-off slack |
| Hold at SS, TT and FF, both modes | 0 ps | +10.2 ps at FF (worst) | sign-off slack |
| Drain rate, both taps at full rate | at least 590 per 1,000 cycles | 983 | sign-off goals, `+test=workload` |
| Dropped descriptors | 0 | 0 | sign-off goals |
| Merge output to record at the pins | at most 11 cycles | 10 | sign-off goals |
| Lane window at the pins, SS and FF | setup and hold at least 0 | setup +134.8 ps, hold +147.3 ps (worst flop, SS) | `make eco-lane-margins` |
| Lane insertion delay and spread at SS | 120 ps and 30 ps | 109.7 / 2.3 ps (tapa), 104.6 / 1.7 ps (tapb) | `make eco-check-clock-trees` |
| core_clk insertion delay and skew at SS | 350 ps and 80 ps | 315.2 / 63.2 ps over all 10,391 sinks, stage one and the ten SRAMs included | `make eco-check-clock-trees` |
| Port registers near the mean clock arrival | 5% of the period (47.1 ps) | port skew 25.8 ps (stage one) | sign-off clocks |
| Gray pointers and other crossings | 400 ps, clock latency ignored | every bound met | sign-off slack and crossings |
| SLVT share | at most 32% of cells | 2.9% of 52,418 | `make eco-check-final-layout` |
| Outline | 3:2 at 52%, die at most 38,843 um2 | 241.38 x 160.92 um, 52.1% from the frozen netlist, 57.3% routed | `make eco-check-final-layout`, sign-off goals |
| Layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7; M7 straps, M8 and M9 mesh, supply pins on M9 | sign-off routing |
| Static IR drop at SS | at most 3% per rail | 2.13% (13.4 mV) at 97.3 mW | sign-off ir and power |
| DRC, LVS, routing | clean | 0 markers beyond stock rules in 51 draws over 375 of 425 windows, LVS clean, 0 router violations | sign-off drc, lvs, routing, `scripts/drc_seeds.sh` |
| Scan chains | every chain shifts, balanced within one flop per clock | 13 of 13 shift; 1,291 or 1,292, 665 and 174 flops | `make eco-check-scan-shift`, `make eco-check-final-layout` |
| Four-state reset | no unknown control output | rec_valid, ring_out_*, pt_out_ctrl known | `make eco-check-four-state` |
| Coverage | 90% of lines and branches | 99.6% and 99.4% | sign-off coverage |
| Mutants | 85% and 70% | 100% (30 of 30) and 100% (20 of 20) | sign-off mutants |
| ECO: frozen placement, pins, outline | no change | 0 changes; 452 cells added, 0 moved, removed or resized | sign-off frozen and goals |
| ECO: nets rerouted | at most 700, from the trial runs | 615 | sign-off goals |
| Cells | about 48,000 placed | 45,638 synthesized; 52,418 placed, 9.2% over | own count |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order and keeping going after a
failure: the sign-off command's lock, design and bench checks, its mutant check, the proofs of two
surviving mutants and their bad cases, the coverage check, the FIFO unit test, synthesis and layout
through global placement, the early sign-off run on the placed DEF, the constraint, floorplan,
chain-balance, scan-enable and threshold-voltage checks with their bad cases, the scan shift and
four-state checks on the placed netlist with their bad cases, equivalence of the placed netlist
with the RTL, and the ECO configuration's lock, design and bench checks on the patched copy
(`make eco-bench`). It ends with a line `N passed, N failed`. On a clean clone of commit d1074a6,
before the ECO, it passed 11 of 11 steps in 19 minutes; on a clean clone of commit f1f628b, with the
ECO's bench, 12 of 12 in 12 minutes. The ECO's layout, sign-off run and own checks are left to
`make signoff`.

`make signoff` rebuilds everything from a clean checkout: synthesis and release 1.0's layout to GDS
and its whole sign-off run (`build/signoff/full`), then the ECO (`make eco-layout`: the patched copy,
its synthesis and the ECO stage into `build/eco1/final`), the ECO's whole sign-off run
(`build/signoff/eco1`), the own checks of the ECO database, its equivalence with the patched RTL, the
hand-off views of both modes and their check, the lane capture margins, the worst path of each class
and the placement picture, all from the ECO database. `make signoff SIGNOFF_FLAGS=--record` also
renews `runs/signoff.csv` for both configurations and writes the lane margin and path class reports
into `runs/`; otherwise they go under `build/eco1/`. `LANE_RUN` and `PATHS_RUN` name the run in them.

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
- `make eco-bench-carry` runs the patched bench's run `+test=carry`, which takes `GAPS` and `BEHIND`
  past 65,535 and reads every counter before and after each carry, and `make eco-bench-carry-bad`
  sees it fail on a copy whose two counters never carry.
- `bash scripts/drc_seeds.sh CONFIG OUT [PARALLEL [SEED]]` draws further DRC windows until every
  window is checked or ten draws add none, and `$PYTHON_EXE scripts/drc_windows.py [--def DEF] OUT...`
  places the windows of any set of draws on the die's grid and lists those that none reached.
- `python3 scripts/cell_causes.py NETLIST DEF` counts the placed cells by cause.

Synthesis and layout rerun when the content of their inputs changes, not their dates.

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed
off), the OpenROAD flow scripts with the ASAP7 platform at `$FLOW_HOME`, OpenROAD, KLayout, Yosys,
Verilator, and the team's synthesis, layout, simulation and equivalence tools. `tools/README.rst`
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
| `signoff/` | the locked limits and the sign-off configurations of release 1.0 and of the ECO |
| `eco/` | functional ECO 1: the RTL, testbench and model patch and its make include |
| `doc/` | specification, interface, review table, models, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off record |
| `tests/` | the gate-level testbenches and the bad inputs on which the project's checks are seen to fail |
