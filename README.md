# Kailua-FS flow stitcher

`flow_stitcher` is one flat ASAP7 block of a passive RDMA monitor. It captures the two tapped
directions of a RoCE link pair from source-synchronous lanes, merges their descriptors back into
timestamp order, looks each one up in a four-way key table, updates the connection's record in a
one-cycle read-modify-write loop and sends a 128-bit flow record east on valid/ready. A register
ring carries its configuration, and a 552-bit bus passes through it from north to south. The core
runs at 1.0625 GHz with ten SRAM macros and about 50,000 placed cells.

![Placement of run P4](doc/images/placement.png)

*Global placement of run P4 (commit 602a02a): the ten macros in staggered north and south rows, the
pass-through pins along the north and south edges, the lanes and the core clock on the west edge and
the record port on the east edge. Made by `make readme-picture`.*

## Status

The block is **not signed off**. The RTL, the testbench, the protocol models and the flow through
global placement are in place and pass CI. The flow also runs through clock trees, routing and GDS
(`make layout`, outside CI); its routed runs meet setup and hold in the flow's own timing and the
clock targets in the project's own check, but the whole sign-off run has not been made on them.

Closed:

- Specification (`doc/specification.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`),
  protocol models (`doc/models.rst`) and integration notes (`doc/integration.rst`).
- Full RTL of every unit at full size, with FIFO depth 6 chosen from the cell count
  (`runs/placement_fifo_depth.rst`) and three head registers per reorder buffer, so that both lanes
  together sustain one descriptor per cycle.
- Testbench: all twelve runs pass in the sign-off bench check, and the mutant check passes its bars;
  the FIFO unit test passes at depths 4, 8 and 10, with the models' handshake counterexample.
- Protocol models: both run clean with `make model` (outside CI).
- Floorplan, pins, power grid, scan stitching and global placement at the real clock; the placed
  netlist is proved equal to the RTL; the early sign-off run passes.

Open (see `signoff/pending` and `doc/design_review.rst`):

- The whole sign-off run on a routed layout: DRC, LVS, routing, antenna, power and IR have not been
  run. On routed run B only slack and electrical were run, and passed; the clocks check timed out
  after 60 minutes.
- The scan shift simulation through every chain and the four-state reset simulation on the final
  netlist, and coverage through the sign-off command (the testbench writer measured 99.6% of lines
  and 99.3% of branches with the simulator, not with the sign-off check).
- The eight core scan chains hold 1,283 or 1,284 flops each (run D), against the plan's 1,000
  (`floorplan_chain_length` in `signoff/pending`).
- Most counterexamples of the protocol models are not yet directed bench cases; only the FIFO
  handshake case is (in the FIFO unit test).
- One mutant of the write-buffer guard survives; it changes no output (the comparison depends only
  on the sum's top bit), which the mutant check could not prove within its time limit.
- RTL freeze has not been declared, so the outline (241.38 x 160.92 um) may still move.

## Targets and results

Bench, mutant and placement figures come from the CI run on a clean clone of commit d3dc8b3
(placement run P5). Routed figures come from run C (RTL of 602a02a, before the third head register,
with the layout scripts of d3dc8b3). Both are recorded in `runs/`. Routed timing is the flow's own final report with extracted
parasitics, not the sign-off command's.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 941.18 ps | +27.7 ps routed; +53.8 ps at placement, ideal clocks | runs C and P5 |
| Hold at SS and FF | 0 ps | +29.2 ps at SS, +9.7 ps at FF, routed | run C |
| Drain rate, both taps at full rate | at least 590 per 1,000 cycles | 983 | bench, +test=workload |
| Dropped descriptors | 0 | 0 | bench, +test=workload |
| Merge output to record at the pins | at most 11 cycles | 9 by structure, 10 as the bench's upper bound | bench |
| Lane insertion delay and spread at SS | 120 ps and 30 ps | A 63.4 / 2.0 ps, B 63.6 / 2.0 ps | run C, `scripts/check_clock_trees.tcl` |
| core_clk insertion delay and skew at SS | 350 ps and 80 ps | 302.9 / 27.6 ps, SRAM clock pins included | run C, `scripts/check_clock_trees.tcl` |
| Gray pointer and other crossings | 400 ps, clock latency ignored | constrained; constraint checks pass; not yet timed by sign-off | early sign-off run |
| Port budgets | 425, 470, 520 ps and 4 ns | in the constraints; sdc check passes | early sign-off run |
| SLVT share | at most 32% of cells | 4.7% of 51,108 placed cells | run P5 |
| Outline | 3:2 at 52% | 241.38 x 160.92 um die, 52.0% at first synthesis, 57% placed, 58% routed | runs P4 and C |
| Layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7 with pins on M1; mesh on M8 and M9 | run C |
| Routing | no overflow, no violation | 0 overflow, 0 detailed-route violations | run C |
| Static IR drop | at most 3% per rail | not measured | open |
| Sign-off | SIGNOFF PASS | lock, design, bench and mutants (29 of 30, control 20 of 20) pass; early run PARTIAL; slack and electrical pass on run B | CI, run B |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order and keeping going after a
failure: the sign-off command's lock, design and bench checks, its mutant check, the FIFO unit test,
synthesis and layout through global placement, the early sign-off run on the placed DEF, the
constraint and floorplan checks with their bad cases, and equivalence of the placed netlist with the
RTL. It ends with a line `N passed, N failed` and took 16 minutes on this machine.

Other targets:

- `make model` runs the Murphi models (needs the Debian package rumur; not part of CI).
- `make place`, `make check-floorplan`, `make placement-picture` and `make readme-picture` work on
  the placed design under `build/flow/`.
- `make layout` takes the design through clock trees, repair, routing, fill and GDS into
  `build/flow/final/` (about five minutes on six threads), and `make check-clock-trees` measures the
  clock targets on its DEF.
- `make coverage` runs the sign-off coverage check.

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed
off), the OpenROAD flow scripts with the ASAP7 platform at `$FLOW_HOME`, OpenROAD, Verilator, and the
team's synthesis, layout, simulation and equivalence tools. `tools/README.rst` names those tools,
their versions and which one runs each step. `build/` is made by the flow and never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, its reference model, the macro models and the FIFO unit test |
| `model/` | the Murphi models of the message protocol and of the pipeline |
| `constraints/` | the constraints of the func and shift modes, in ps and fF |
| `flow/` | flow settings, floorplan, pin order, power grid, scan and placement scripts |
| `tools/` | everything that names the team's tools: synthesis script, make include, hooks |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, review table, models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the bad inputs on which the project's checks are seen to fail |
