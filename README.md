# Kailua-FS flow stitcher

`flow_stitcher` is one flat ASAP7 block of a passive RDMA monitor. It captures the two tapped
directions of a RoCE link pair from source-synchronous lanes, merges their descriptors back into
timestamp order, looks each one up in a four-way key table, updates the connection's record in a
one-cycle read-modify-write loop and sends a 128-bit flow record east on valid/ready. A register
ring carries its configuration, and a 552-bit bus passes through it from north to south. The core
runs at 1.0625 GHz with ten SRAM macros and about 52,000 placed cells.

![Placement of release 1.2](doc/images/layout.png)

*Placement of release 1.2 (run SC2), without routing: cells coloured by unit, the 60 spare groups in
black, the ten SRAMs in north and south rows, the pass-through pins on the north and south edges,
the lanes and core clock on the west edge and the record port on the east edge
(`make eco2-picture`).*

## Status

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.2, spare cells ECO 2 | 368775d | SC2, `make signoff` on a clean clone of 6ceb708, whose build inputs 368775d keeps; then `--release` | SIGNOFF PASS for the configurations of releases 1.0, 1.1 and 1.2, 18 of 18 steps; `--release` 30 checks, nothing open |
| 1.2, later runs | ca6c455, e5f33e1, 464a21a | T1 (rebuild on a new machine), T2 (third mutant round), T3 (`--release`) | T1 and T3 SIGNOFF PASS with every figure of SC2; T2 bench, gate-level, coverage and mutants pass |
| 1.3, metal-only ECO 3 | | | |

The figures below come from run SC2 (commit 6ceb708) on the ECO 2 database that release 1.2 hands
off (DEF MD5 4b512ef8defdb7358e17e82694ea2cae), and coverage and mutants from run T2. Release 1.1 is
commit f2e0d23 and release 1.0 is commit d1074a6. The closed items are the RTL (frozen at 36f1747),
the documents in `doc/`, releases 1.0 to 1.2 with every target below and every own check of the ECO 2
database, the DRC draws to their stop rule, four rounds of mutant tests and proofs, and the trace
of the `rec_valid` clock-to-output. *Release history* in `runs/` gives each item with its run, and
*Runs* lists the runs.

## Targets and results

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
| DRC, LVS, routing | clean | 0 markers beyond stock rules in 74 draws (124 of the 128 windows that ECO 2 changed), LVS clean, 0 router violations | sign-off drc, lvs, routing, `scripts/drc_seeds.sh` |
| Scan chains | every chain shifts, balanced within one flop per clock | 13 of 13 shift; 1,291 or 1,292, 665 and 174 flops; 120 spare flops with a tied clock left out | `make eco2-check-scan-shift`, `make eco2-check-final-layout` |
| Four-state reset | no unknown control output | rec_valid, ring_out_*, pt_out_ctrl known | `make eco2-check-four-state` |
| Coverage | 90% of lines and branches | 99.6% and 99.4% | sign-off coverage |
| Mutants | 85% and 70% | 100% (30 of 30) and 100% (20 of 20) | sign-off mutants |
| Spare groups | every cell within about 20 um, leaves within 35 um | 60 groups, 19.8 um, 33.6 um (core_clk) | `make eco2-check-spares` |
| ECO 2: frozen pins, outline, placement, clock trees | no change | 0 changes; 1,020 cells added, 0 moved, removed or resized | sign-off frozen and goals |
| ECO 2: nets rerouted | at most 200, from the trial runs | 177 | sign-off goals |
| Cells | about 48,000 placed | 45,638 synthesized; 53,438 placed with 1,020 spares, 11.3% over | own count |

## Open

*Release history* gives each item in full. The keys are rows of `signoff/pending`.

- Write-buffer entries 14 and 15 are never written, since the merge's guard holds the buffer to 13
  records. They cost 1,099 cells of release 1.2 (run FP1). A later layout from RTL should take a
  depth of 14 or a guard that counts the drains (*Flow stitcher specification*, section Record
  update).
- `write_buffer_proof`: the proof of that bound times out in its bookkeeping part, so it is
  unproved.
- `mutant_survivors`: 8 of the 20 survivors of the extra mutant draws are open. Six have neither a
  test nor a proof, and two are proved only from an all-zero power-up.
- `drc_changed_windows`: no DRC draw reached 4 of the 128 windows that ECO 2 changed. Nor did any
  reach 8 of the 106 windows in which ECO 1 changed wires.
- 60 spare groups against the plan's estimate of about 40, and 53,438 placed cells, 11.3% over the
  estimate of about 48,000.
- 405 of release 1.0's 544 hold buffers sit on scan links between core leaves.
- The patched bench simulates 26.7 to 34.5 s against the sign-off limit of 40 s (run T2).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design,
bench, mutant and coverage checks, the mutant proofs, the flow through global placement with the
early sign-off run and the project's own checks with their bad cases, and ends with a line
`N passed, N failed`. On a clean clone of commit f226286, with an empty HOME, it passed 15 of 15
steps in 16 minutes. `make signoff` rebuilds every release from a clean checkout and signs off the
ECO 2 database. Every target is described in *Flow stitcher build and test targets* in `doc/`.

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), the OpenROAD flow scripts with the ASAP7 platform at `$FLOW_HOME`, OpenROAD, KLayout,
Yosys, Verilator, SymbiYosys (`sby`) with Yices, and the team's synthesis, layout, simulation and
equivalence tools. `tools/` holds everything that names them, and its README.rst gives their
versions and which one runs each step. `build/` is made by the flow and never committed.
