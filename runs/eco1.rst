Functional ECO 1: GAPS and BEHIND counters
==========================================

Release 1.1 adds the record-status counters ``GAPS`` (0x1E) and ``BEHIND``
(0x1F) to release 1.0 by an ECO on its routed database (*Flow stitcher
specification*, section Register block). Run EC2 is ``make eco-layout`` and
``make eco-signoff-run`` in the working tree at commit 6226aa1 (the ECO stage
as released, with release 1.0's database rebuilt by ``make layout``, whose DEF
equals run G2's). Run EC1, at commit d2bdca6, is recorded below because it
failed.

Change
------

The patch ``eco/record_status_counters.patch`` changes ``record_out``,
``control_regs``, ``fs_pkg`` and the top in a copy of the sources, with the
testbench and the model. Synthesis of the patched copy gives 45,648 cells
against release 1.0's 45,192, with the same register names. The ECO stage
(``flow/eco_counters.tcl``) printed::

    eco_counters.tcl: 412 cells added, 68 of them scan flops
    eco_counters.tcl: 17 new loads moved onto nearer nets of their edge's buffer tree
    eco_counters.tcl: 21 buffers on the new nets of high fanout
    eco_counters.tcl: 35 core_clk leaves take the new flops
    eco_counters.tcl: 445 new cells legalized, largest move 11.3 um
    eco_counters.tcl: 492 frozen or new nets touched, wires of 106 removed
    eco_counters.tcl: global route, new endpoints: worst setup -26.3 ps, worst hold 17.1 ps; all endpoints: -26.3 ps and 11.0 ps
    eco_counters.tcl: after repair, new endpoints: worst setup 62.9 ps, worst hold 20.8 ps; all endpoints: 62.9 ps and 11.0 ps

The 412 cells are 338 of the new registers' cones (68 flops, 270 gates, with
7 buffers of the synthesized netlist left out) and 74 of the read path. The
stage added 21 fanout buffers and 12 scan hop buffers, and the repair, held
off every frozen cell and net, added 4 setup and 3 hold buffers and sized 125
of the new cells. The whole stage runs in under 30 s on 8 threads, and two
runs gave the same DEF. The DEF of run EC2 has MD5
3a3f0dea7811248bedd55adda1ad33c1.

The new flops joined the eight core chains, eight or nine each, at the direct
hop of each chain nearest to them. The chains of the west and east slices lie
36 to 79 um from the counters, so those hops leave their flops through a
buffer.

Run EC1: unreadable names
-------------------------

The first whole sign-off of the ECO failed the parasitics check::

    FAIL  parasitics   0 of 3 items passed, 177 s
            fail SS: 188 of 54403 loaded nets have no or partial parasitics (unrouted or open?): _000119_, _000156_, clknet_leaf_238_core_trunk_3, ...

The nets were routed. The new cells had been created with names such as
``u_control_regs/low_full[14]$_DFFE_PP_``, which the DEF reads as an instance
inside a module, while release 1.0's flat names carry escapes
(``u_control_regs\/counters\[380\]$_DFFE_PP_``), so the extraction did not
join the new pins to their wires. The ECO now gives new cells escaped names
and new nets plain ones. EC1's slack figures (setup +89.9 ps, hold +10.2 ps)
had those nets without wire load and are not used.

Run EC2: sign-off of the ECO
----------------------------

``signoff run signoff/flow_stitcher_eco1.toml``: 29 checks passed, the record
failed because ``runs/signoff.csv`` had no row for the configuration yet
(antenna, rebuilt, levels and faults not applicable)::

    PASS  frozen       4 of 4 items passed, 104 s
    PASS  slack        42 of 42 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  clocks       22 of 22 items passed, 1498 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for flow_stitcher_eco1: run once with --record, and commit it

The frozen check found 0 changes of pins, pin order, outline and placement,
with ``cells_added=452 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=615``. The filler cells that the ECO removed and placed again
are not start cells of that check, so the table lists no exception. The
bound of 700 rerouted nets comes from the trial runs (615 to 643): the 492
touched nets and the neighbours that the router moved.

Before and after
----------------

Release 1.0 is run G2 (sign-off) and the corrected clock check on its DEF.
Release 1.1 is run EC2 and the own checks on the ECO database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Setup at SS, func / shift
     - +93.5 / +98.1 ps
     - +88.8 / +98.1 ps
   * - Worst setup path, func
     - ``rec_ready`` to ``rec_data[110]``
     - ``counters[496]`` to ``counters[511]`` (BEHIND's upper half)
   * - Hold at FF, both modes
     - +10.2 ps
     - +10.2 ps (the same scan link)
   * - Port skew at SS (limit 47.1 ps)
     - 25.5 ps
     - 25.8 ps
   * - Clock slew (limit 60 ps)
     - 28.7 ps
     - 33.3 ps, at a new counter flop
   * - core_clk insertion / skew at SS, every sink
     - 312.9 / 60.8 ps over 10,323 sinks
     - 315.2 / 63.2 ps over 10,391 sinks
   * - Lane insertion / spread at SS
     - 109.7 / 2.3 ps (tapa), 104.6 / 1.7 ps (tapb)
     - 109.7 / 2.3 ps (tapa), 104.6 / 1.7 ps (tapb)
   * - Power at SS, IR drop
     - 97.25 mW, 2.13% (VDD)
     - 97.32 mW, 2.13% (VDD)
   * - ``rec_valid`` clock-to-output in the models, SS / TT / FF
     - 544.6 / 404.7 / 325.7 ps
     - 551.7 / 409.9 / 329.5 ps
   * - Placed standard cells, SLVT share
     - 51,966, 2.9%
     - 52,418, 2.9%
   * - Utilization, routed
     - 57.1%
     - 57.3%
   * - Core chains
     - 1,283 or 1,284 flops
     - 1,291 or 1,292 flops
   * - Coverage, lines / branches
     - 99.6 / 99.4%
     - 99.6 / 99.4%
   * - Mutants, all / control
     - 96.7% / 100%
     - 100% (30 of 30) / 100%

Worst slack of each path class in func mode (``make path-classes`` on run
G2, ``make eco-path-classes`` on run EC2), setup at SS and hold at FF, in ps.
Only the classes that the ECO reaches moved: the new counters' carry path is
now the worst core register path, and ``rec_ready`` and ``rec_valid`` carry
the new loads.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, release 1.0
     - Hold, release 1.0
     - Setup, ECO
     - Hold, ECO
   * - core_register
     - +108.1
     - +10.9
     - +88.8
     - +10.9
   * - rec_ready
     - +93.5
     - +41.7
     - +89.5
     - +42.4
   * - rec_out
     - +134.7
     - +74.1
     - +127.9
     - +74.1
   * - pt_in
     - +258.4
     - +17.3
     - +257.8
     - +17.3
   * - pt_out
     - +318.1
     - +49.1
     - +318.7
     - +49.1
   * - conn_write, sram_write
     - +105.9
     - +24.7, +14.6
     - +105.8
     - +24.7, +14.6
   * - tapa_lane, tapb_lane
     - +139.3, +134.8
     - +155.4, +158.1
     - +139.3, +134.8
     - +155.4, +158.1

The key table, connection read, update and loop classes and the ring classes
moved by 0.2 ps or less. The lane capture margins are those of release 1.0
but for one pointer crossing (239.7 to 239.6 ps).

The own checks on the ECO database pass: ``make eco-check-final-layout``
(outline, utilization, macros, pins, bands, chains, scan enable, layers,
SLVT), ``eco-check-clock-trees``, ``eco-check-scan-shift`` (13 of 13 chains,
13,167 scan flops), ``eco-check-four-state`` and ``equivalence-eco``
(equivalent to the patched RTL in 25 s).

Run EC3: make signoff on a clean clone
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 LANE_RUN=EC3
PATHS_RUN=EC3`` on a clean clone of commit 194f99b, with an empty HOME, passed
14 of 14 steps in 80 minutes, beside DRC draws on the same machine::

    PASS layout (125 s)
    PASS signoff-run (1650 s)
    PASS eco-layout (32 s)
    PASS eco-signoff-run (2079 s)
    PASS eco-check-final-layout (14 s)
    PASS eco-check-clock-trees (111 s)
    PASS eco-check-scan-shift (12 s)
    PASS eco-check-four-state (7 s)
    PASS equivalence-eco (33 s)
    PASS eco-views (156 s)
    PASS eco-check-views (226 s)
    PASS eco-lane-margins (175 s)
    PASS eco-path-classes (188 s)
    PASS eco-picture (4 s)

Both configurations gave SIGNOFF PASS, each with the record written rather
than compared::

    SIGNOFF PASS flow_stitcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS flow_stitcher_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0's DEF came out with MD5 84264421c4725fc1a839058940d19ff7 (run G2's)
and the ECO's with 3a3f0dea7811248bedd55adda1ad33c1 (run EC2's), and every
figure of run EC2 above was given again. ``runs/signoff.csv`` (both
configurations), ``runs/lane_margins.rst``, ``runs/lane_margins_summary.rst``
and ``runs/path_classes.rst`` are that run's.

Release run
-----------

With the record of run EC3 committed (commit f2e0d23, pulled into the same
clone), ``signoff run signoff/flow_stitcher_eco1.toml --release -j 8`` on the
build of run EC3 passed in 28 minutes with nothing open::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS flow_stitcher_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its mutant draw left mutant 26 of ``ts_merge`` alive (a bit of the write
buffer guard's sum), the one that ``make mutant-proof`` proves equivalent on
release 1.0's RTL; the patch leaves ``ts_merge`` as it was. Release 1.1 is
commit f2e0d23.

DRC windows of the released GDS
-------------------------------

The drc check runs the deck on 85 of the die's 425 windows of about 10 um (25
columns by 17 rows) in each draw. On the ECO's GDS (run EC2's, equal to run
EC3's) the default draw of run EC2 and 50 more draws (``--seed`` 1 to 20, 101
to 118 and 201 to 212, by ``scripts/drc_seeds.sh`` in three loops of 2, 2 and
4 draws side by side, each draw with its own ``--out``) all passed, with 0
markers beyond the stock rules in every draw. ``scripts/drc_windows.py
--def build/eco1/final/flow_stitcher.def`` placed each clipped window on the
grid and counted them: every draw gave 85 distinct windows, and together they
reached 375 of the 425 windows.

Neither stopping rule was met. The draws do not fall evenly: the first ten
added 85 to 9 new windows each in the order counted, the last twenty 0 to 5, and windows over the
SRAM macros came up least. The draws were stopped for time after 51, at about
17 minutes a draw with eight side by side. The 50 windows that no draw reached
are listed by column and row (column 0 at the west edge, row 0 at the south
edge) with the share of each under the SRAM macros, which the deck sees as
black boxes. 30 lie wholly on macros, 2 more over half, and 18 have half or
less under them. These 50 windows were not checked by the deck.

::

    column 24 row  0: 0% under macros
    column  1 row  1: 0% under macros
    column  2 row  1: 24% under macros
    column  3 row  1: 100% under macros
    column 18 row  1: 26% under macros
    column  3 row  2: 100% under macros
    column  8 row  2: 0% under macros
    column 11 row  2: 100% under macros
    column 17 row  2: 100% under macros
    column  6 row  3: 100% under macros
    column  8 row  3: 0% under macros
    column 11 row  3: 100% under macros
    column  3 row  4: 100% under macros
    column  8 row  4: 0% under macros
    column 17 row  4: 100% under macros
    column 22 row  4: 100% under macros
    column 23 row  4: 50% under macros
    column 17 row  5: 100% under macros
    column 17 row  6: 100% under macros
    column 22 row  6: 100% under macros
    column  6 row  7: 100% under macros
    column 17 row  7: 100% under macros
    column  0 row  8: 0% under macros
    column  3 row  8: 100% under macros
    column  6 row  8: 100% under macros
    column 14 row  8: 100% under macros
    column  2 row  9: 24% under macros
    column  3 row  9: 100% under macros
    column  9 row  9: 73% under macros
    column 19 row  9: 100% under macros
    column  8 row 10: 100% under macros
    column 19 row 10: 100% under macros
    column  3 row 11: 100% under macros
    column 14 row 11: 100% under macros
    column 19 row 11: 100% under macros
    column  3 row 12: 100% under macros
    column 14 row 12: 100% under macros
    column  8 row 13: 100% under macros
    column 15 row 13: 48% under macros
    column 19 row 13: 100% under macros
    column  6 row 14: 100% under macros
    column  8 row 14: 100% under macros
    column 24 row 14: 0% under macros
    column  7 row 15: 47% under macros
    column 10 row 15: 0% under macros
    column 15 row 15: 48% under macros
    column 22 row 15: 0% under macros
    column 24 row 15: 0% under macros
    column 19 row 16: 24% under macros
    column 23 row 16: 0% under macros

Windows changed by the ECO
--------------------------

A window that the ECO left alone holds the same layout as in release 1.0, so
the draws matter most in the windows where cells or wires changed. We listed
those with ``scripts/changed_windows.py``, run as ``make -f
scripts/changed_windows.mk changed-windows-eco1`` on release 1.0's DEF (MD5
84264421c4725fc1a839058940d19ff7) and release 1.1's (run EC2's, MD5
3a3f0dea7811248bedd55adda1ad33c1) with the 51 draws above. A component counts
when it was added, removed, moved or given another master, in every window
its placed box touches in either DEF. A net counts when its routing statements
differ, and then only the wire segments, vias and rectangles that one DEF
alone holds, each by its own box with half the wire width added on every side.
Filler, decap and tap cells are counted apart, because the ECO removes and
refills them. The draws are read as ``scripts/drc_windows.py`` reads them, on
the same grid.

.. list-table::
   :header-rows: 1

   * - Change from release 1.0 to release 1.1
     - Count
   * - Cells added
     - 452, none removed, moved or given another master
   * - Filler cells
     - 225 added, 547 removed, 119 given another master
   * - Nets
     - 452 new and 163 rerouted (615), special nets unchanged
   * - Wire segments, vias and rectangles
     - 3,070 only in release 1.0, 16,458 only in release 1.1
   * - Windows changed
     - 106 of 425, all with changed wires, 19 with added cells, none with fillers alone
   * - Changed windows reached by a draw
     - 98 of 106

The changed windows are listed by row, with the 8 that no draw reached in
parentheses. The 19 windows with added cells lie in rows 7 to 14, most of the
cells in columns 11 to 13 of rows 12 and 13, and every one of them was
reached.

::

    row  3: 16
    row  4: 16
    row  5: 15 16 19
    row  6: 15 16 (17) 18 19
    row  7: 5 8 9 12 13 14 15 16 18
    row  8: 5 7 8 9 12 13 (14) 15 16 17 18 19 20 21 22
    row  9: 5 6 7 8 (9) 10 11 12 13 14 15 16 17 22
    row 10: 5 9 10 11 12 13 14 15 22
    row 11: 5 10 11 12 13 (14) 15 16 17 18 (19) 20 21 22
    row 12: 4 5 6 7 8 9 10 11 12 13 (14) 15 16 17 18 19 20
    row 13: 4 5 6 7 (8) 9 10 11 12 13 14 (15) 16 17 18
    row 14: 11 12 13

Eight changed windows were reached by none of the 51 draws, so the ECO's
wires in them have not been checked by the deck. None of them holds an added
cell. Seven hold only M6 and M7 wires and vias of new or rerouted nets (scan
hop nets among them), most of them across the SRAM macros. The eighth, column
15 row 13, also holds the M3 to M5 wires and vias of ``eco1_scan_hop_4_out``.

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - Under macros
     - Changed shapes
     - Nets
     - Layers
   * - 17, 6
     - 100%
     - 1
     - 1
     - M6
   * - 14, 8
     - 100%
     - 5
     - 2
     - M6, M7
   * - 9, 9
     - 73%
     - 5
     - 2
     - M6, M7 (and a decap given another master)
   * - 14, 11
     - 100%
     - 2
     - 2
     - M6, M7
   * - 19, 11
     - 100%
     - 1
     - 1
     - M6
   * - 14, 12
     - 100%
     - 12
     - 6
     - M6, M7
   * - 8, 13
     - 100%
     - 1
     - 1
     - M6
   * - 15, 13
     - 48%
     - 13
     - 3
     - M3 to M7

The script counts a changed segment in every window its box touches, so a
wire whose end alone moved marks windows that its unchanged part crosses. A
layer-by-layer XOR of the two DEFs read by KLayout with the platform's LEFs
found changed metal in 105 of the 106 windows, every unreached one included.
The 106th, column 13 row 8, holds only the unchanged part of an M6 wire of net
``_015007_`` whose east end the ECO shortened by 0.19 um. That XOR was a
one-off check and is not kept as a script.

What failed or went unchecked
-----------------------------

- Run EC1 failed on parasitics, as above.
- The sign-off bench takes no counter past 65,535. The carry into the upper
  half of ``GAPS`` and ``BEHIND`` is simulated by ``make eco-bench-carry``
  alone, outside sign-off and CI (see Patched bench: counter carry and mutant
  draws).
- Extra mutant draws on the patched copy (seeds 2 to 5) catch 28, 24, 25
  and 27 of 30 mutants after three new tests, so seeds 3 and 4 stay under the
  85% bar. The survivors and their reasons are listed in Patched bench:
  counter carry and mutant draws. The sign-off command's own draw passes.
- Core skew is judged at SS only, as for release 1.0.
- 50 of the die's 425 DRC windows were reached by none of 51 draws on the
  released GDS (see DRC windows of the released GDS).
- 8 of the 106 windows in which the ECO changed wires were reached by none of
  the 51 draws (columns and rows 17 6, 14 8, 9 9, 14 11, 19 11, 14 12, 8 13
  and 15 13), so those ECO wires were not checked by the deck (see Windows
  changed by the ECO). Every window with an added cell was reached.
