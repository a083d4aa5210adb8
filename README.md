# Kailua-FS flow stitcher

`flow_stitcher` is one flat ASAP7 block of a passive RDMA monitor. It captures the two tapped
directions of a RoCE link pair from source-synchronous lanes, merges their descriptors back into
timestamp order, looks each one up in a four-way key table, updates the connection's record in a
one-cycle read-modify-write loop and sends a 128-bit flow record east on valid/ready. A register
ring carries its configuration, and a 552-bit bus passes through it from north to south. The core
runs at 1.0625 GHz with ten SRAM macros and about 54,000 placed cells.

![Placement of release 2.0](doc/images/layout.png)

*Placement of release 2.0 (run R2), without routing: cells coloured by unit, the 60 spare groups in
black, the ten SRAMs in north and south rows, the pass-through pins on the north and south edges,
the lanes and core clock on the west edge and the record port on the east edge (`make picture`).*

## Status

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 2.0, layout from RTL | 206fa1c | R2, `make signoff SIGNOFF_FLAGS=--record` on a clean clone; RL2, `--release` on R2's database with the limits of c366287; SG1, `make signoff` on a clean clone of d7754bd, the same layout | SIGNOFF PASS, 14 of 14 steps; `--release` SIGNOFF PASS, 29 checks; SIGNOFF PASS, 17 of 17 steps |
| 1.3, metal-only ECO 3 | 0d96bb7 | E3-3 and E3-4; again on a new machine (N1, N2) | SIGNOFF PASS; `--release` 30 checks, nothing open |

Release 2.0 repairs two faults of release 1.3 in RTL: lanes at full rate dropped descriptors with
`rec_ready` high beyond the skew bound or with long runs of equal timestamps, and a ring answer ran
into a frame cut short upstream. It is one new layout from that RTL, which also holds the functions
that ECOs 1 and 3 added, with the same 60 spare groups as release 1.2 (*Release 2.0* in `runs/`).
The ECO scripts, patches and configurations of releases 1.1 to 1.3 stay in `eco/`, `flow/eco_*.tcl`,
`tools/eco.mk` and `signoff/`, outside make and CI; at commit fd09954 make rebuilds releases 1.0 to
1.3 exactly.

The figures below come from run R2 (commit 206fa1c). Figures of paths to and from the SRAMs, power
and IR drop rest on the SRAMs' typical-only models and are estimates (marked *est.*). Closed: the
RTL, `doc/`, release 2.0 with every target below and every own check of its database (*Release
history* and *Runs* in `runs/`), and the proof that write-buffer entries 14 and 15 are never
written (run WB2, commit 6958ce9).

## Targets and results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 941.18 ps | +88.4 ps in func (key-table SRAM read, *est.*), +95.1 ps in shift | sign-off slack |
| Hold at SS, TT and FF, both modes | 0 ps | +9.1 ps at FF in shift, +10.0 ps in func | sign-off slack |
| Drain rate, both taps at full rate | at least 590 per 1,000 cycles | 983 | sign-off goals, `+test=workload` |
| Dropped descriptors | 0 | 0 in the workload; 0 past the skew bound and with equal timestamps; 0 with lanes at half and 0.9 rate 1,800 cycles apart (run DT1) | sign-off goals, `+test=skew`; `make slow-lanes` |
| Merge output to record at the pins | at most 11 cycles | 9 (probe); sign-off bound 10 | `make latency-probe`, sign-off goals |
| Record sequence bit and `ID` | as the interface states | every record of every run, `ID` 0x46530003 | sign-off bench |
| Lane window at the pins, SS and FF | setup and hold at least 0 | setup +136.2 ps, hold +150.0 ps (worst flop, SS) | `make lane-margins` |
| Lane insertion delay and spread at SS | 120 ps and 30 ps | 106.8 / 1.9 ps (tapa), 106.2 / 1.5 ps (tapb) | `make check-clock-trees` |
| core_clk insertion delay and skew at SS | 350 ps and 80 ps | 308.9 / 69.3 ps over all 10,376 sinks | `make check-clock-trees` |
| Port registers near the mean clock arrival | 5% of the period (47.1 ps) | port skew 24.2 ps | sign-off clocks |
| Gray pointers and other crossings | 400 ps, clock latency ignored | every bound met | sign-off slack and crossings |
| SLVT share | at most 32% of cells | 1.2% of 53,967 | `make check-final-layout` |
| Outline | 3:2 at 52%, die at most 38,843 um2 | 241.38 x 160.92 um, 52.1% from the synthesized netlist, 57.8% routed | `make check-final-layout` |
| Layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7; M7 straps, M8 and M9 mesh | sign-off routing |
| Static IR drop at SS | at most 3% per rail | 2.14% (13.5 mV) at 97.0 mW, *est.* | sign-off ir and power |
| DRC, LVS, routing | clean | 0 markers beyond stock rules in 21 draws (324 of 425 windows counted), LVS clean, 0 router violations | sign-off drc, lvs, routing; runs DR2 to DR4 |
| Scan chains | every chain shifts, balanced within one flop per clock | 13 of 13 shift; 1,289 or 1,290, 665 and 174 flops; 120 spare flops left out | `make check-scan-shift` |
| Four-state reset | no unknown control output | rec_valid, ring_out_*, pt_out_ctrl and rec_data[48] known | `make check-four-state` |
| Coverage | 90% of lines and branches | 99.6% and 99.4% | sign-off coverage |
| Mutants | 85% and 70% | 96.7% (29 of 30; survivor 26 proved equivalent by `make mutant-proof`) and 100% | sign-off mutants |
| Spare groups | every group whole, tied and off the chains | 60 groups, 1,020 cells | `make check-spares` |
| Cells | about 48,000 placed | 45,952 synthesized (45,896 of 72,000 for the size check, run S30); 53,967 placed with the spares, 12.4% over | `signoff` size; own count |

## Open

*Release history* gives each item in full. The keys are rows of `signoff/pending`.

- No bench bad case shows the record comparison failing on the first record after a core reset,
  since `bench-no-clear-bad` now stops at the error limit first (run BC1). It cannot fail first
  there: the pins checks fix that record's bit 48, and a copy with the bit toggling on `rec_ready`
  alone failed at the pins first (run FR1).
- `mutant_survivors`: 5 of the 20 survivors of the extra mutant draws (seeds 2 to 5) are open.
  Seed 3's mutants 18 and 20 and seed 4's 107 are proved by `make mutant-proof-write-buffer` (run
  WB2, commit 6958ce9, about 6 minutes, not a CI step), which shows that write-buffer entries 14
  and 15 are never written, but the draws still count them as survived.
- A full lane past the order bound or in a long run of equal timestamps has only its FIFO left, so a
  REQ or REP that stops admission for 20 cycles can drop up to six of its descriptors (*Flow stitcher
  interface*, Ordering). `make stop-drops` and `make stop-drops-equal` hold both forms to that bound,
  3 to 5 per stop of at most 19 cycles (runs DT1, commit 7e6b43c, and EQ1, commit fb73df8). After a
  `rec_ready` stall a full lane drops until the merge has taken the other lane's older and equal
  descriptors (review finding D4). The interface names no time for the end, so `make stall-drops`
  holds every lane to 10 cycles past that point, a margin derived in run ST1, which saw 1 to 3 (commit
  b05a1f0).
- 101 of the die's 425 DRC windows were reached by none of 21 draws (runs DR2 to DR4, seed 18 not
  counted), 52 of them wholly under SRAM macros. The last ten draws added 2 to 7 each.
- `ID` reads 0x46530003, as in release 1.3.
- 60 spare groups against the plan's estimate of about 40, and 53,967 placed cells, 12.4% over the
  estimate of about 48,000. The sign-off size check, which bounds synthesized cells at 1.5 times the
  locked `cells = 48000`, passes with 45,896 of 72,000 (run S30).
- The bench's runs take 64 to 86 s in all (runs SG1, CI5 and CI7) against the sign-off note's 40 s.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design,
bench, mutant and coverage checks, the mutant proofs, the latency probe, the stall check at
`FIFO_DEPTH` 10, the drop cases of a stop of admission (past the order bound and with equal timestamps), of a `rec_ready` stall and of slow lanes, the flow through global placement with the early sign-off run and the project's own
checks with their bad cases, and ends with a line `N passed, N failed`. On a clean clone of commit
4ac1a82, with an empty HOME, it passed 23 of 23 steps in 41 minutes while other runs shared the
machine (run CI7). `make signoff` rebuilds release 2.0 from a clean checkout and signs it off, then
runs the bench's two counter carry runs and its twelve bad cases, which are too long for CI. On a
clean clone of commit d7754bd it passed 17 of 17 steps in 172 minutes, with the layout of run R2
(run SG1). Every target is described in *Flow
stitcher build and test targets* in `doc/`.

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), the OpenROAD flow scripts with the ASAP7 platform at `$FLOW_HOME`, OpenROAD, KLayout,
Yosys, Verilator, SymbiYosys (`sby`) with Yices and Z3, and the team's synthesis, layout,
simulation and equivalence tools. `tools/` holds everything that names them, and its README.rst
gives their versions and which one runs each step. `build/` is made by the flow and never
committed.
