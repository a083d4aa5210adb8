# Kailua-FS flow stitcher

`flow_stitcher` is one flat ASAP7 block of a passive RDMA monitor. It captures the two tapped
directions of a RoCE link pair from source-synchronous lanes, merges their descriptors back into
timestamp order, looks each one up in a four-way key table, updates the connection's record in a
one-cycle read-modify-write loop and sends a 128-bit flow record east on valid/ready. A register
ring carries its configuration, and a 552-bit bus passes through it from north to south. The core
runs at 1.0625 GHz with ten SRAM macros and about 52,000 placed cells.

![Placement of release 1.3](doc/images/layout.png)

*Placement of release 1.3 (run E3-3), without routing: cells coloured by unit, the 60 spare groups in
black (six spares of groups 30 and 58 now in use), the ten SRAMs in north and south rows, the
pass-through pins on the north and south edges, the lanes and core clock on the west edge and the
record port on the east edge (`make eco3-picture`). ECO 3 changed wires alone, so the placement is
release 1.2's.*

## Status

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.3, metal-only ECO 3 | 0d96bb7 | E3-3, `make signoff` on a clean clone of 916cfba; then `--release` (run E3-4); again on a new machine at b0ddaaf (runs N1, N2) | SIGNOFF PASS for ECO 3's configuration, 17 of 17 steps; `--release` 30 checks, nothing open |
| 1.2, spare cells ECO 2 | 368775d | SC2, `make signoff` on a clean clone, then `--release`; T1 and T3 later | SIGNOFF PASS for releases 1.0, 1.1 and 1.2; `--release` 30 checks, nothing open |

Release 1.3 makes record bit 48 the record sequence bit (0 in the first record after a core reset,
inverted in each later one) and sets `ID` to 0x46530003, in metal alone on release 1.2's routed
database. Six spares of groups 30 and 58 are wired in, and no cell was added, removed, moved or
resized (*Metal-only ECO 3 and release 1.3* in `runs/`). On any later commit `make layout`,
`make eco-layout`, `make eco2-layout` and `make eco3-layout` rebuild the DEFs of releases 1.0 to
1.3 exactly (MD5 84264421..., 3a3f0dea..., 4b512ef8... and 28acad90ead7dade405d2c4fbae8d2ba,
runs E3-3 and N1), and `make signoff SIGNOFF_EARLIER=1` also signs off releases 1.0 to 1.2 with their own
configurations.

The figures below come from run E3-3 (commit 916cfba) on the ECO 3 database that release 1.3
hands off. Closed: the RTL (frozen at 36f1747), `doc/`, releases 1.0 to 1.3 with every target below
and every own check of the ECO 3 database, and four rounds of mutant tests and proofs (*Release
history* and *Runs* in `runs/`).

## Targets and results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 941.18 ps | +51.0 ps in func (the revision bit), +98.1 ps in shift | sign-off slack |
| Hold at SS, TT and FF, both modes | 0 ps | +10.2 ps at FF (worst) | sign-off slack |
| Drain rate, both taps at full rate | at least 590 per 1,000 cycles | 983 | sign-off goals, `+test=workload` |
| Dropped descriptors | 0 | 0 | sign-off goals |
| Merge output to record at the pins | at most 11 cycles | 10 | sign-off goals |
| Record sequence bit and `ID` | as the interface states | every record of every run, 8 first records after a core reset, `ID` 0x46530003 | sign-off bench |
| Lane window at the pins, SS and FF | setup and hold at least 0 | setup +134.8 ps, hold +147.3 ps (worst flop, SS) | `make eco3-lane-margins` |
| Lane insertion delay and spread at SS | 120 ps and 30 ps | 109.7 / 2.3 ps (tapa), 104.6 / 1.7 ps (tapb) | `make eco3-check-clock-trees` |
| core_clk insertion delay and skew at SS | 350 ps and 80 ps | 315.3 / 63.2 ps over all 10,392 sinks | `make eco3-check-clock-trees` |
| Port registers near the mean clock arrival | 5% of the period (47.1 ps) | port skew 25.8 ps, the fix flop included | sign-off clocks |
| Gray pointers and other crossings | 400 ps, clock latency ignored | every bound met | sign-off slack and crossings |
| SLVT share | at most 32% of cells | 2.8% of 53,438 | `make eco3-check-final-layout` |
| Outline | 3:2 at 52%, die at most 38,843 um2 | 241.38 x 160.92 um, 52.1% from the frozen netlist, 57.6% routed | `make eco3-check-final-layout` |
| Layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7; M7 straps, M8 and M9 mesh | sign-off routing |
| Static IR drop at SS | at most 3% per rail | 2.13% (13.4 mV) at 97.3 mW | sign-off ir and power |
| DRC, LVS, routing | clean | 0 markers beyond stock rules in 29 draws (35 of the 38 windows that ECO 3 changed), LVS clean, 0 router violations | sign-off drc, lvs, routing, `make eco3-drc-seeds` |
| Scan chains | every chain shifts, balanced within one flop per clock | 13 of 13 shift; 1,291 or 1,292, 665 and 174 flops; 119 spare flops left out | `make eco3-check-scan-shift` |
| Four-state reset | no unknown control output | rec_valid, ring_out_*, pt_out_ctrl and rec_data[48] known | `make eco3-check-four-state` |
| Coverage | 90% of lines and branches | 99.6% and 99.4% | sign-off coverage |
| Mutants | 85% and 70% | 100% (30 of 30) and 100% (20 of 20) | sign-off mutants |
| Spare groups | spares in use as listed, the rest tied | 6 of 900 spares in use, 60 groups | `make eco3-check-spares` |
| ECO 3: frozen pins, outline, placement, base layers, clock trees | no change but the fix flop's sink | 0 cells added, removed, moved or resized | sign-off frozen and goals |
| ECO 3: nets rerouted | at most 24, from trial E3-1 | 19 | sign-off goals |
| Cells | about 48,000 placed | 45,491 synthesized (ECO 3); 53,438 placed with 1,020 spares, 11.3% over | own count |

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
- `drc_changed_windows`: no DRC draw reached 3 of the 38 windows whose wires ECO 3 changed (run
  E3-D), 4 of the 128 windows that ECO 2 changed, or 8 of the 106 in which ECO 1 changed wires.
- ECO 3's revision bit is now the worst setup path at SS (+51.0 ps, from +88.8 ps in release 1.2),
  and its load condition is covered by equivalence alone, since the bench cannot see it.
- 60 spare groups against the plan's estimate of about 40, and 53,438 placed cells, 11.3% over the
  estimate of about 48,000. `limits_cells`: the locked `cells = 96000` is twice that estimate, so
  only our own count holds the design to it.
- 405 of release 1.0's 544 hold buffers sit on scan links between core leaves.
- The patched bench simulates 25.1 to 34.5 s against the sign-off limit of 40 s, with the load (runs
  E3-3 and T2).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design,
bench, mutant and coverage checks, the mutant proofs, the flow through global placement with the
early sign-off run and the project's own checks with their bad cases, and ends with a line
`N passed, N failed`. On a clean clone of commit 98d94cd, with an empty HOME, it passed 16 of 16
steps in 22 minutes beside another CI run. `make signoff` rebuilds every release from a clean checkout and signs off the
ECO 3 database. Every target is described in *Flow stitcher build and test targets* in `doc/`.

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), the OpenROAD flow scripts with the ASAP7 platform at `$FLOW_HOME`, OpenROAD, KLayout,
Yosys, Verilator, SymbiYosys (`sby`) with Yices, and the team's synthesis, layout, simulation and
equivalence tools. `tools/` holds everything that names them, and its README.rst gives their
versions and which one runs each step. `build/` is made by the flow and never committed.
