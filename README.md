# Kailua-FS flow stitcher

`flow_stitcher` is one flat ASAP7 block of a passive RDMA monitor. It captures the two tapped
directions of a RoCE link pair from source-synchronous lanes, merges their descriptors back into
timestamp order, looks each one up in a four-way key table, updates the connection's record in a
one-cycle read-modify-write loop and sends a 128-bit flow record east on valid/ready. A register
ring carries its configuration, and a 552-bit bus passes through it from north to south. The core
runs at 1.0625 GHz with ten SRAM macros and about 52,000 placed cells.

![Routed layout of run G2](doc/images/layout.png)

*Routed layout of run G2 (commit e511a25): the ten macros in staggered north and south rows, the
pass-through pins along the north and south edges, the lanes and the core clock on the west edge and
the record port on the east edge. Made by `make readme-picture`.*

## Status

The sign-off command gives **SIGNOFF PASS** on run G2, the whole run of `make signoff` on a clean
clone of commit e511a25 (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable). The project's own checks of that layout pass as well. Run G2 replaces run F3: the clock
structure now meets the hold paths that F3 filled with 5,675 hold buffers, so the block has 544 hold
buffers and 51,966 placed cells (`runs/layout_closure.rst`). Release 1.0 is commit d1074a6 (below):
on a clean clone of it `make signoff` and `signoff run --release` both pass, with nothing open.

Closed:

- Specification (`doc/specification.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`),
  protocol models (`doc/models.rst`) and integration notes (`doc/integration.rst`).
- RTL of every unit at full size, frozen (below). The testbench's twelve runs pass, with a case for
  each counterexample of the protocol models; coverage and mutants by the sign-off command as in the
  table. The one surviving mutant (26, a bit of the write-buffer guard's sum) is proved equivalent to
  the RTL by `make mutant-proof` (`runs/mutant_proof.rst`).
- Layout from a clean checkout to GDS with `make signoff`: scan chains balanced within one flop per
  clock, clock trees built for hold (`runs/layout_closure.rst`), repair at SS and FF in both modes,
  routing on M2 to M7, fill, GDS and the hand-off views of both modes.
- The project's own checks of the routed layout: clock-tree targets, SLVT share, utilization and
  outline, scan shift through all thirteen chains, four-state reset, hand-off views, lane capture
  margins (`runs/lane_margins.rst`) and the worst path of each class (`runs/path_classes.rst`).
- `signoff/pending` is empty and has been removed.

Open:

- The DRC deck runs on a fifth of the die's windows in each draw. Nine draws on run G2's GDS
  (the sign-off run's and eight more seeds) covered 269 of the 425 windows, all clean beyond
  stock rules. The other windows were not checked.
- The placed cells (51,966) are 8.3% over the estimate of about 48,000. The sign-off size check
  counts the design's cells without buffers and ties (45,094) against 1.5 times the locked
  `cells = 96000`, a deliberate ceiling twice the estimate, so it does not bound the estimate; our
  own count in `runs/layout_closure.rst` does.
- 405 of the 544 hold buffers sit on scan links between leaves of the core tree, whose local skew
  exceeds clock-to-output less the hold margin.

## Release 1.0

Release 1.0 is commit d1074a6. On a clean clone of it, `make signoff` gave SIGNOFF PASS with every
own check passing (run R, the same DEF as run G2), and `signoff run signoff/flow_stitcher.toml
--release` then passed on that build with nothing open. The release run, its figures and what went
unchecked are recorded in `runs/release_1_0.rst`. The hand-off views (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF, the SDC of each mode and the pin table) come from that database through
`make views`, and the lane capture margin report from `make lane-margins`.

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

Figures come from run G2, the whole run of `make signoff` on a clean clone of commit e511a25,
recorded in `runs/layout_closure.rst` and `runs/signoff.csv`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 941.18 ps | +93.5 ps in func, +98.1 ps in shift | sign-off slack |
| Hold at SS, TT and FF, both modes | 0 ps | +10.2 ps at FF (worst) | sign-off slack |
| Drain rate, both taps at full rate | at least 590 per 1,000 cycles | 983 | sign-off goals, `+test=workload` |
| Dropped descriptors | 0 | 0 | sign-off goals |
| Merge output to record at the pins | at most 11 cycles | 10 | sign-off goals |
| Lane window at the pins, SS and FF | setup and hold at least 0 | setup +134.8 ps, hold +147.3 ps (worst flop, SS) | `make lane-margins` |
| Lane insertion delay and spread at SS | 120 ps and 30 ps | 109.7 / 2.3 ps (tapa), 104.6 / 1.7 ps (tapb) | `make check-clock-trees` |
| core_clk insertion delay and skew at SS | 350 ps and 80 ps | 312.9 / 60.8 ps over 9,771 sinks; stage one and 8 SRAMs early on purpose | `make check-clock-trees` |
| Port registers near the mean clock arrival | 5% of the period (47.1 ps) | port skew 25.5 ps (stage one) | sign-off clocks |
| Gray pointers and other crossings | 400 ps, clock latency ignored | every bound met | sign-off slack and crossings, `make lane-margins` |
| SLVT share | at most 32% of cells | 2.9% of 51,966 | `make check-final-layout` |
| Outline | 3:2 at 52%, die at most 38,843 um2 | 241.38 x 160.92 um, 52.1% from the frozen netlist, 57.1% routed | `make check-final-layout`, sign-off goals |
| Layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7; M7 straps, M8 and M9 mesh, supply pins on M9 | sign-off routing |
| Static IR drop at SS | at most 3% per rail | 2.13% (13.4 mV) at 97.3 mW | sign-off ir and power |
| DRC, LVS, routing | clean | 0 markers beyond stock rules in nine draws, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Scan chains | every chain shifts, balanced within one flop per clock | 13 of 13 shift; 1,283 or 1,284, 665 and 174 flops | `make check-scan-shift`, `make check-floorplan` |
| Four-state reset | no unknown control output | rec_valid, ring_out_*, pt_out_ctrl known | `make check-four-state` |
| Coverage | 90% of lines and branches | 99.6% and 99.4% | sign-off coverage |
| Mutants | 85% and 70% | 96.7% (29 of 30) and 100% (20 of 20); survivor 26 proved equivalent | sign-off mutants, `make mutant-proof` |
| Cells | about 48,000 placed | 45,182 synthesized; 51,966 placed, 8.3% over | own count (`scripts/cell_causes.py`) |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order and keeping going after a
failure: the sign-off command's lock, design and bench checks, its mutant check, the proof of the
surviving mutant and its bad case, the coverage check, the FIFO unit test, synthesis and layout
through global placement, the early sign-off run on the placed DEF, the constraint, floorplan,
chain-balance, scan-enable and threshold-voltage checks with their bad cases, the scan shift and
four-state checks on the placed netlist with their bad cases, and equivalence of the placed netlist
with the RTL. It ends with a line `N passed, N failed`. On a clean clone of commit d1074a6 it passed
11 of 11 steps in 19 minutes.

`make signoff` rebuilds everything from a clean checkout: synthesis, layout to GDS, the whole sign-off
run (`build/signoff/full`), the own checks of the routed layout, the hand-off views of both modes
and their check, the lane capture margins, the worst path of each class and the layout picture. It
took 89 minutes for run G2, most of it in the sign-off command's clock check.
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`; `LANE_RUN` and `PATHS_RUN`
name the run in the generated reports.

Other targets:

- `make model` runs the Murphi models (needs the Debian package rumur; not part of CI).
- `make place`, `make check-floorplan` and `make placement-picture` work on the placed design under
  `build/flow/`.
- `make layout` takes the design through clock trees, repair, routing, fill and GDS into
  `build/flow/final/` (about four minutes on eight threads). `make check-clock-trees`,
  `make check-final-layout`, `make check-scan-shift`, `make check-four-state`, `make views`,
  `make check-views`, `make layout-picture` and `make readme-picture` read its results.
- `make coverage` runs the sign-off coverage check.
- `make lane-margins`, `make path-classes` and their `-bad` cases read the final DEF and the sign-off
  parasitics in `build/signoff/full/parasitics`.
- `python3 scripts/cell_causes.py NETLIST DEF` counts the placed cells by cause, and
  `$PYTHON_EXE scripts/drc_windows.py OUT...` counts the windows that DRC draws covered.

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
| `signoff/` | the locked limits and the sign-off configuration |
| `doc/` | specification, interface, review table, models, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off record |
| `tests/` | the gate-level testbenches and the bad inputs on which the project's checks are seen to fail |
