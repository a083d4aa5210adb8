Metal-only ECO 3 and release 1.3
================================

Release 1.3 makes record bit 48 the record sequence bit and sets ``ID`` to
0x46530003, in metal alone on release 1.2's routed database
(*Flow stitcher specification*, section Record sequence bit). It is the first
change made with the spare groups of ECO 2. Run E3-1 was the first layout of
the stage (commit ba69d98) and the first sign-off run of ECO 3's
configuration, with the bench not yet updated. Run E3-2 is the sign-off run
with the updated bench (commit 4a3597c, same database), and run E3-3
``make signoff`` on a clean clone (section Release run).

Change
------

``flow/eco_sequence.tcl`` finds every net and cell by query and printed::

    eco_sequence.tcl: take term _045039_ from _077030_, core reset net23452, rec_valid net22404, rec_ready net25368
    eco_sequence.tcl: group 30, 14.6 um from the take term
    eco_sequence.tcl: clock leaf clknet_leaf_441_core_trunk_3 of u_record_out/rec_data[123]$_DFF_P_, 6.6 um away
    eco_sequence.tcl: scan enable net23388 of u_record_out/store[123]$_DFFE_PP_
    eco_sequence.tcl: chain 7 of 1291 flops, hop from eco1_scan_hop_buffer_7_out to u_conn_update/wb_data[1273]$_DFFE_PP_, 0.0 um longer
    eco_sequence.tcl: port buffer output1415 of rec_data[48] taken from u_record_out/rec_data[48]$_DFF_P_
    eco_sequence.tcl: revision bit from group 58, 15.1 um from ring_rdata[0]
    eco_sequence.tcl: 18 nets touched
    eco_sequence.tcl: hold at spare_30_flop0/D 67.4 ps after global routing
    eco_sequence.tcl: hold at spare_30_flop0/SI 42.8 ps after global routing
    eco_sequence.tcl: hold at u_conn_update/wb_data[1273]$_DFFE_PP_/SI 59.2 ps after global routing
    eco_sequence.tcl: hold at u_control_regs/ring_rdata[0]$_DFFE_PP_/D 87.4 ps after global routing
    eco_sequence.tcl: every cell as in release 1.2

Six spares are in use: ``nor0``, ``nor1``, ``xor2``, ``flop0`` and ``inv0``
of group 30 and ``ao22`` of group 58 (``eco/eco3_spares.txt``,
*Spare groups and used spares*). No delay cell was needed, since every new
endpoint had over 40 ps of hold at either corner after global routing. The
detailed router cleared its 6 first-pass violations in two more passes, no
antenna violation was found, and the stage with the final report and the GDS
merge takes under a minute on 8 threads. The 18 nets whose pins changed are
the take term, the core reset and ``rec_valid`` inputs of the take term, the
clock leaf, the ``scan_en`` net, the chain link into and out of the fix flop,
the old source of the port buffer, ECO 1's ``ID`` term and read data net, the
five new nets of the sequence bit, the new read data net, and the tie nets of
groups 30 and 58. The sign-off command counted 19 rerouted nets, so the
router moved one neighbour.

The chain link that the fix flop joins carries one of ECO 1's scan-hop
buffers, so the fix flop's ``SI`` sits behind that buffer, and the flop lies
inside the link's bounding box. Chain 7 grew from 1,291 to 1,292 flops, and
the core chains now hold 1,292 flops (0 to 4 and 7) or 1,291 (5 and 6).

Trial: the first run of the stage stopped at the first rewire with
``ODB-0370``, since ECO 2 marked every spare dont_touch. A spare in use now
loses the flag, and a tie net keeps it around the disconnect.

Sign-off
--------

Run E3-1 passed every check that does not rest on the bench: equiv and rtl
against the patched RTL, frozen (7 of 7, the clock-tree item allowing the fix
flop), slack 42 of 42, clocks, crossings, routing, LVS and DRC. Its bench,
gate-level simulation, power and IR failed because the bench still expected
bit 48 = 0 and ``ID`` 0x46530002. Run E3-2, with the updated bench, passed 29
checks; its only failure was the record check, since ``runs/signoff.csv`` had
no row for ``flow_stitcher_eco3`` before a recorded run::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for flow_stitcher_eco3: run once with --record, and commit it

Release run
-----------

Run E3-3 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 7e684c1 with an empty HOME. It rebuilt releases 1.0, 1.1, 1.2 and 1.3
with the same DEF MD5s (84264421..., 3a3f0dea..., 4b512ef8... and
28acad90...), but its sign-off step failed: ``files.synth`` was missing,
because the rule's prerequisite named the netlist through a variable that a
later include defined, so make never built it. Commit 37252bd moves the
variable ahead of the rule. In the same clone, at commit 916cfba, the second
pass built the netlist, and every step passed (17 of 17, 35 min). From the
sign-off step's log::

    PASS  frozen       7 of 7 items passed, 100 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  slack        42 of 42 items passed, 182 s
    PASS  bench        18 of 18 items passed, 304 s
    PASS  gatesim      24 of 24 items passed, 751 s
    PASS  drc          3 of 3 items passed, 806 s
    PASS  clocks       22 of 22 items passed, 1419 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flow_stitcher_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

That pass wrote the ECO 3 rows of ``runs/signoff.csv`` (commit 0d96bb7, whose
message calls the run SC3, a name that an earlier run already had), and the
lane margins and path classes were written again with the run's name.
Run E3-4, ``signoff run signoff/flow_stitcher_eco3.toml --release`` on that
build at commit 0d96bb7, passed with nothing open in 29 minutes::

    SIGNOFF PASS flow_stitcher_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

On a clean clone of commit 916cfba with an empty HOME, ``make ci`` passed 16
of 16 steps in 13 minutes, ``eco3-bench`` among them.

Rebuild on a new machine
------------------------

The machine was replaced after release 1.3. On the new one, with the same
sign-off 1.6d, ``make signoff`` on a clean clone of commit b0ddaaf with an
empty HOME (run N1) rebuilt releases 1.0 to 1.3 with the same DEF MD5s
(84264421..., 3a3f0dea..., 4b512ef8..., 28acad90...) and passed 17 of 17
steps in 49 minutes. Its sign-off figures equal those that run E3-3 recorded
in ``runs/signoff.csv``, and the record check passed 20 of 20::

    PASS eco3-signoff-run (1914 s, log build/signoff-steps/eco3-signoff-run.log)
    figures: ... setup_slack_ns=0.050981 hold_slack_ns=0.010192 ... power_mw=97.332
    SIGNOFF PASS flow_stitcher_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    17 passed, 0 failed

Run N2, ``signoff run signoff/flow_stitcher_eco3.toml --release`` on run N1's
build, passed with nothing open in 31 minutes. Its mutant draw caught 29 of 30
and 20 of 20 control mutants. The survivor, mutant 26 on the merge's admission
guard, is proved equivalent to the RTL in *Mutant 26: proof that it is
equivalent*. Coverage was 99.6% of lines and 99.4% of branches. ``make ci``
on another clean clone of b0ddaaf passed 16 of 16 steps in 17 minutes while run N1 shared the machine.
The lane margins and path classes were not written again, since these runs
did not record.

Targets before and after
------------------------

Release 1.2 is run SC2 on the ECO 2 database, and release 1.3 runs E3-2 and
E3-3 with the project's own checks on the ECO 3 database (DEF MD5
28acad90ead7dade405d2c4fbae8d2ba). E3-3 gave every figure of E3-2 but the bench's simulation time, which
follows the machine's load.

=========================================  =======================  =======================
Figure                                     Release 1.2              Release 1.3
=========================================  =======================  =======================
Setup at SS, func / shift (ps)             +88.8 / +98.1            +51.0 / +98.1
Hold, worst corner (ps)                    +10.2 (FF)               +10.2 (FF)
Port skew (ps)                             25.8                     25.8
core_clk sinks, insertion, skew (ps)       10,391, 315.2, 63.2      10,392, 315.3, 63.2
Lane window, worst setup / hold (ps)       +134.8 / +147.3          +134.8 / +147.3
Power at the workload (mW)                 97.3                     97.3
Static IR drop                             2.13% (13.4 mV)          2.13% (13.4 mV)
Coverage, lines / branches                 99.6% / 99.4%            99.6% / 99.4%
Mutants, all / control                     30 of 30, 20 of 20       30 of 30, 20 of 20
Bench simulation (s, limit 40)             26.7 (T2)                25.1 (E3-3), 27.5 (E3-2)
Scan chains                                13 of 13 shift           13 of 13 shift
Four-state outputs known after reset       4 of 4                   5 of 5 (rec_data[48])
Cells added, removed, moved, resized       1,020, 0, 0, 0           0, 0, 0, 0
Nets rerouted                              177                      19 (at most 24)
=========================================  =======================  =======================

The new worst setup path at SS is the revision bit: ECO 1's read data of
``ring_rdata[0]`` now runs to ``spare_58_ao22``, 15 um away, and back, and
the path from ``access_address[4]`` ends at +51.0 ps. The sequence bit from
``rec_ready`` through the take term's ``AND3x1``, which now drives a 15 um
wire to the group, ends at +59.7 ps, inside the review's estimate of +40 to
+60 ps. The bit reaches its pin with +97.3 ps of setup, and every new path
has over 40 ps of hold at FF (path classes ``eco3_*``, ``make
eco3-path-classes``). The port skew figure is unchanged because the fix flop
hangs on a leaf of the record output's own ``rec_data`` flops.

Own checks
----------

- ``make eco3-check-spares``: the six used spares on the 21 listed nets,
  every other spare on its tie nets. Its eight bad cases fail as written
  (``make eco3-check-spares-bad``): a used input back on its tie net or left
  open, a pin missing from the list, a wrong net in the list, a free spare
  connected, a missing spare, an unparsed line, and the database judged
  without the list.
- ``make eco3-check-four-state``: 5 of 5 outputs known after reset, with
  ``rec_data[48]`` 0. A fix flop that holds its value and a clear that never
  arrives both fail (``make eco3-check-four-state-bad``).
- ``make eco3-check-scan-shift``: 13 of 13 chains shift, 13,287 scan flops,
  119 spare flops with a tied clock left out. ``make eco3-check-final-layout``
  passes its chain, SLVT (2.8%) and outline items.
- ``make eco3-check-clock-trees``: every clock target holds at SS.
- ``make equivalence-eco3``: the ECO 3 netlist equals ECO 3's patched RTL in
  functional mode.
- ``make eco3-views eco3-check-views``: the hand-off views of release 1.3 and
  their check pass. ``make eco3-lane-margins`` gives the same figures as
  release 1.2.

The bench, its eight bad cases and the mutant draws on ECO 3's patched copy
are recorded in *ECO 3 bench*.

DRC windows
-----------

The wires of 38 of the 425 windows differ between the 1.2 and 1.3 DEFs, none
with a changed cell (``make changed-windows-eco3``). Seeds were drawn on the
1.3 GDS with ``make eco3-drc-seeds``, four side by side (run E3-D, seeds 1 to
28 beside run E3-1's default draw). Every draw found 0 markers beyond the
rules that stock blocks break. The draws reached 35 of the changed windows by
seed 16, and the twelve after it added none, so the stop rule ended them::

    changed windows: 38 of 425 (38 with cells or wires, 0 with filler cells only)
    changed windows reached by no draw: 3 (3 with cells or wires)
      column 18 row  1
      column 17 row  7
      column 17 row  8
    FAIL: 3 changed windows were reached by no draw

The wires in those three windows were not checked by the deck: one segment
of one net in column 18 row 1, 10 segments of one net in column 17 row 7 and
11 segments of three nets in column 17 row 8. Column 17 was
reached in none of rows 3 to 8 and 13 to 15 by any of the 29 draws, and
column 17 rows 6 and 13 are among the four windows of ECO 2 that no draw
reached, so the draw seems to pass over that column's middle rows. The
windows stay listed in ``signoff/pending`` (``drc_changed_windows``).

Not checked
-----------

- The revision bit's load condition (finding M1) cannot be seen at the ports:
  a copy that loads the bit on the address alone passes the bench, so only
  equivalence covers it.
- The reset phase against ``core_clk`` is not swept in the bench's new case,
  which asserts the reset 0.2 cycles after a falling edge.
- The four-state run takes no record, so it does not toggle the bit.
