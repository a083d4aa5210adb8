Closure: hold buffers at their cause
====================================

Run F3 passed sign-off with 57,012 placed cells, 19% over the estimate of
about 48,000, and 5,675 of them were hold buffers. This record follows the
work that took those buffers out at the clock structure, from run F3 to run
G2, the whole sign-off run of ``make signoff`` on a clean clone of commit
e511a25. The RTL is unchanged (commit 36f1747).

Cause
-----

``scripts/cell_causes.py`` counts the placed cells of a routed DEF by the step
that put them there, and follows each hold buffer to the register, SRAM or
port pin that it delays (through the cells after it, by the first load of
each, so a buffer that serves several endpoints counts once, at the first).
On run F3:

- 1,972 hold buffers delayed the pass-through stage one. ``pt_in`` has no
  minimum delay outside the block and counts from the mean clock arrival,
  while stage one was clocked about 10 ps after the mean.
- 1,386 delayed the beat pairing (``held_data``) and 482 the FIFO entries,
  and 934 sat on the scan links of the entries. The capture flops were
  clocked at about 64 ps at SS, the write side at about 205 ps behind the
  tree builder's branch and the weak entry gate (``ICGx2``, 110 ps with its
  leaves).
- 618 delayed SRAM inputs, mostly the write data of the key table, the
  connection banks and the reorder buffers, which need about 50 ps of hold.
- Timing-driven placement kept 4,198 buffers of its own, of which the later
  repair of slew and timing needed little (run Y below).

Changes
-------

Each change was judged at the clock-tree stage by the hold endpoints below the
flow's 10 ps margin before repair, by group, which the tree hook now prints
(``flow/hold_groups.tcl``):

- Lanes: the capture flops hang on four buffers along the column behind a
  three-buffer delay at the pin, so they are clocked late in their 120 ps
  allowance. The write side is short: one root among the entry gates, each
  gate on one level of leaves, the other write registers on one buffer level
  and one of leaves. The gate of the RTL (``ICGx2``) is replaced in the layout
  by ``ICGx8DC`` of the same function, and each gate stands at the centre of
  its registers.
- Stage one: a branch of its own off the trunk ahead of the tree builder's
  root (a branch off the root net was taken by the tree builder as one more
  sink), clocked about 20 ps before the mean, and each ``pt_in`` port buffer a
  delay cell (``HB4xp67``).
- Lane inputs in shift mode count from the mean arrival, which the capture
  flops now share, so their port buffers are delay cells too (``HB3xp67``),
  kept from repair, which sized them back to buffers (run W2).
- The SRAMs of the reorder buffers and of the key table hang one tree level
  up, about 40 ps earlier at SS.
- Each scan chain takes the early flops of its slice last.
- Placement sizes and buffers virtually only (``GPL_KEEP_OVERFLOW = 0``), and
  repair after the tree and after global routing works to 40 ps of setup.

Runs
----

Hold endpoints are those under the 10 ps margin before repair at the tree
stage (under 0 ps in brackets). For F3 and X3, which ran before the tree hook
printed its table, the first figure is the repair's own count. Hold buffers
are those of the tree stage and of global routing. Setup is the flow's final
report at SS. The experiments were layouts from the placement of an earlier
run, in build folders of their own.

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 12 10 10

   * - Run
     - Change
     - Hold endpoints
     - Hold buffers
     - Cells
     - Setup (ps)
   * - F3
     - sign-off layout of 13851a0
     - 2,446 (1,863)
     - 3,777 + 1,898
     - 57,012
     - +90.3
   * - X1
     - lane trees by hand, entry gate of the RTL
     - (FIFO D 1,730, stage one 552)
     - 5,092 + not routed
     - not routed
     - not routed
   * - X2
     - ``ICGx8DC`` at the centre of its registers
     - (FIFO D 13, stage one 552)
     - not judged
     - not routed
     - not routed
   * - X3
     - stage one off the trunk
     - 1,161
     - 1,385 + 692
     - 53,466
     - +50.1
   * - Y
     - X3 with three delay buffers at the lane pins, placement buffering
       virtual
     - 867 (49)
     - 902 + 612
     - 51,546
     - +42.4
   * - W1
     - ``pt_in`` delay cells, early flops last on the chains, early SRAMs, setup
       margin 40 ps
     - 144 (2)
     - 206 + 344
     - 52,053
     - +70.1
   * - W2
     - stage one 30 ps later, lane delay cells
     - 634 (31)
     - 699 + 344
     - stopped
     - stopped
   * - W3
     - ``pt_in`` ``HB4xp67``, lane ``HB3xp67`` kept from repair
     - 125 (3)
     - 191 + 353
     - 51,966
     - +85.1
   * - G
     - clean clone of bd7ad33, setup margin 40 ps in the floorplan stage too
     - 513 (76)
     - 743 + 573
     - 52,986
     - +67.6
   * - G2
     - clean clone of e511a25, the sign-off run
     - 125 (3)
     - 191 + 353
     - 51,966
     - +85.1

Run Z, between Y and W1, is left out of the table: a loop variable in the
SRAM step of the tree hook overwrote the SRAM's clock pin, which left four SRAM
clock pins unconnected and moved the input of a tree buffer. The clock-tree
check of the routed layout failed on it (``no rising core_clk edge at
u_reorder_a/u_ram_high/u_macro/clk``), and the layout was thrown away.

Run W1 showed three misses, each fixed in W2 or W3:

- Stage one lay 46.5 to 52.0 ps before the mean at SS, outside the sign-off
  window of 47.1 ps. A buffer added to its delay moved it to 16.7 to 21.7 ps,
  and the ``pt_in`` port delay cells grew from ``HB2xp67`` to ``HB4xp67``.
- The core skew of the clock-tree check read 83.3 ps over its 80 ps limit,
  from stage one and the early SRAMs, which are early on purpose. The check
  was then changed to hold stage one to its window alone and to judge the
  eight early SRAMs as a group as well. It left the SRAMs in the core skew,
  though, and it now judges every sink again (see Core skew over every sink).
- The sign-off slack check failed hold in shift mode at FF by 1.8 ps on 91 lane
  inputs, which count from the mean arrival in that mode. The layout's
  constraints hold the lanes to their functional window only, so the flow did
  not see it.

Run G, the first clean clone, placed the design otherwise than the
experiments, since the floorplan stage also repairs setup and took the new
40 ps margin. Its tree builder made 436 buffers where W3 had 846, and it needed
1,316 hold buffers. The margin is now raised only in the hooks after the tree
(commit e511a25), and a layout from scratch then gave W3's DEF exactly.

Placed cells by cause
---------------------

From ``scripts/cell_causes.py`` on the final DEF and the synthesized netlist.
Scan swaps each flop in place and adds no cell. Its 26 chain port buffers are
counted with the port buffers.

.. list-table::
   :header-rows: 1

   * - Cause
     - Run F3
     - Run G2
   * - Synthesis (45,182 cells), kept
     - 44,756
     - 44,935
   * - Tie cells
     - 13
     - 13
   * - Port buffers (input, output and chain ports)
     - 1,479
     - 1,479
   * - Clock trees
     - 678
     - 1,043
   * - Setup and slew repair
     - 4,411
     - 3,952
   * - Hold buffers
     - 5,675
     - 544
   * - Placed standard cells
     - 57,012
     - 51,966

.. list-table::
   :header-rows: 1

   * - Hold buffers by the pin they delay
     - Run F3
     - Run G2
   * - Pass-through stage one, D
     - 1,972
     - 0
   * - Lane capture unit (beat pairing), D
     - 1,386
     - 16
   * - FIFO entries and write side, D
     - 482
     - 33
   * - FIFO write side, scan links (SI)
     - 934
     - 109
   * - SRAM inputs
     - 618
     - 89
   * - Other scan links (SI)
     - 233
     - 296
   * - Other registers and ports
     - 50
     - 1

Run G2: sign-off
----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 THREADS=8`` on a clean
clone of commit e511a25, with an empty home folder, gave the same DEF as run
W3 (the layout took 222 s) and passed the whole sign-off run in 62 minutes::

    PASS  slack        42 of 42 items passed, 761 s
    PASS  power        6 of 6 items passed, 1451 s
    PASS  ir           2 of 2 items passed, 1944 s
    PASS  drc          3 of 3 items passed, 2627 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 53627 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2812 s
            note: survivor 26 (all): rtl/ts_merge.sv:124: bit 2 of '{1'b0, in_flight} + wb_count' ...
    PASS  clocks       22 of 22 items passed, 3711 s
            note: 196 listed registers are not held to the mean arrival
    SIGNOFF PASS flow_stitcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Run F3
     - Run G2
   * - Setup slack at SS, func / shift
     - +58.3 / +112.1 ps
     - +93.5 / +98.1 ps
   * - Hold slack at FF, func / shift
     - +8.6 / +8.6 ps
     - +10.2 / +10.2 ps
   * - Power on the workload, at SS
     - 98.1 mW
     - 97.3 mW
   * - Static IR drop, VDD / VSS
     - 2.14% / not recorded
     - 2.13% (13.4 mV) / 2.05% (12.9 mV)
   * - Port skew of core_clk at SS (at most 47.1 ps)
     - 9.8 ps
     - 25.5 ps (stage one, early on purpose)
   * - Clock slew at TT (at most 60 ps)
     - not recorded
     - 28.7 ps
   * - Cell area, wire length
     - 8,976.2 um2, 516,456 um
     - 8,559.1 um2, 504,930 um
   * - DRC markers beyond stock rules
     - 0
     - 0

The worst functional setup path is now ``rec_ready`` into the record queue
(+93.5 ps), no longer the 400 ps bound to ``scan_out``. Its worst hold path is
a scan link between two FIFO entries of lane B (+10.2 ps at FF).

Own checks on the same DEF, from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Run F3
     - Run G2
   * - Lane insertion delay / spread at SS
     - 120 / 30 ps
     - 63.8 / 1.9 ps on each lane
     - 109.7 / 2.3 ps (tapa), 104.6 / 1.7 ps (tapb)
   * - core_clk insertion delay / skew at SS
     - 350 / 80 ps
     - 315.3 / 22.5 ps, 10,323 sinks (every sink)
     - 312.9 / 60.8 ps, 9,771 sinks (every sink but stage one)
   * - Early SRAMs, insertion / skew
     - 350 / 80 ps
     - not apart
     - 269.9 / 17.8 ps, 8 SRAMs
   * - Stage one from the mean arrival at SS
     - within 47.1 ps
     - not apart
     - 14.7 to 19.8 ps early
   * - SLVT share of standard cells
     - 32%
     - 3.2%
     - 2.9% (1,498 of 51,966)
   * - Utilization, cells and macros
     - 52% at synthesis
     - 52.1%, 58.2% routed
     - 52.1%, 57.1% routed
   * - Scan chains
     - every chain shifts, balanced within one flop
     - 13 of 13
     - 13 of 13, 13,099 flops
   * - Four-state reset
     - no unknown control output
     - 4 of 4 known
     - 4 of 4 known

The core skew rose from 22.5 to 60.8 ps, within its 80 ps target. The rise
comes from the eight early SRAMs, which the check of run G2 still counted in
the core skew. The flops of the balanced tree alone span 25.3 ps (see Core
skew over every sink).

Aim and outcome
---------------

- Hold buffers: 544 against 5,675, a cut of 90% (aim: two thirds).
- Placed cells: 51,966, 8.3% over the estimate of about 48,000 (aim: about
  10%). Synthesis gives 45,182. The rest are port buffers (1,479, of which
  552 ``pt_in`` and 196 lane delay cells), clock trees (1,043) and the repair
  of slew and setup (3,952).
- Power on the workload: 97.3 mW against 98.1 mW. The clock trees grew by
  365 cells while the repair and hold buffers fell by about 5,600, so the
  saving is small.
- Every target holds, with setup at SS 35 ps better than in run F3 and hold
  at FF 1.6 ps better.

Worst paths and DRC
-------------------

``runs/path_classes.rst`` gives the worst setup path at SS and hold path at
FF of each class on run G2, and ``runs/lane_margins.rst`` the capture margins
of each lane.

The sign-off DRC draws 85 of the die's 425 windows. On run G2's GDS (equal to
run W3's) the drc check ran with eight more seeds, each with its own
``--out``, and ``scripts/drc_windows.py`` counted the windows:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Markers beyond stock rules
     - Stock markers, not judged
   * - default (the sign-off run of G2)
     - 85
     - 0
     - 53,627 in 16 rules
   * - ``--seed 1``
     - 85
     - 0
     - 55,118 in 16 rules
   * - ``--seed 2``
     - 85
     - 0
     - 55,892 in 14 rules
   * - ``--seed 3``
     - 85
     - 0
     - 57,235 in 16 rules
   * - ``--seed 4``
     - 85
     - 0
     - 55,979 in 15 rules
   * - ``--seed 5``
     - 85
     - 0
     - 54,718 in 16 rules
   * - ``--seed 6``
     - 85
     - 0
     - 54,394 in 16 rules
   * - ``--seed 7``
     - 85
     - 0
     - 55,177 in 16 rules
   * - ``--seed 8``
     - 85
     - 0
     - 59,832 in 16 rules

The nine draws covered 269 distinct windows of the 425 (63%), each draw
passing the drc check with no marker beyond the stock rules, so no marker
needed a fix. The draws overlap more than independent draws of 85 would
(about 370 expected), which suggests the command does not draw uniformly.
The seeds ran as ``signoff run signoff/flow_stitcher.toml --only drc
-D flow=build/flow_w --seed N -j 2 --out build/drc_seeds/w3_seedN`` on run
W3's GDS, which equals G2's (their DEFs are equal).

Core skew over every sink
-------------------------

The clock-tree check as changed after run W1, and as run on G2 and release
1.0, took the core sinks from ``all_registers``. That command returns the SRAM
clock pins too, so the core line held every core_clk sink but stage one, all
ten SRAMs included, and the eight early SRAMs were judged a second time as a
group. The 60.8 ps over 9,771 sinks is the skew of that set, from an early
SRAM (``u_key_table/u_way3/u_macro/clk``) to the latest flop. Stage one was
held to its port window only and entered no skew figure. The printed line
"core_clk sinks include 2 SRAM clock pins" was ten SRAMs less eight, not a
count.

The check now judges insertion delay and skew over every core_clk sink, stage
one and the ten SRAM clock pins included. Each group is printed on a line of
its own with the number of pins found in the design. Stage one is still held
to its window, and the lanes are judged as before. The stage-one flops must
match the ``pt_in`` ports in number (552), and the SRAMs must split into
eight early and two others.

The release 1.0 final DEF (equal to run G2's) was measured again by ``make
check-clock-trees THREADS=4`` at commit ba2c0bb with the corrected check::

    core_clk         10323 sinks  insertion  312.9 ps (limit 350.0)  skew   60.8 ps (limit  80.0)
    core flops        9761 sinks  arrival  287.6 to  312.9 ps  spread   25.3 ps
    core stage one     552 sinks  arrival  267.4 to  272.8 ps  spread    5.4 ps
    core early SRAMs     8 sinks  arrival  252.1 to  269.9 ps  spread   17.8 ps
    core other SRAMs     2 sinks  arrival  292.0 to  293.9 ps  spread    1.9 ps
    stage one          552 sinks   -19.8 to  -14.7 ps from the mean arrival of 274.6 ps (window 47.1)
    check_clock_trees: every clock target holds at SS

Stage one arrives between the early SRAMs and the flops, so the skew over
every sink is the same 60.8 ps and the target holds. The early SRAMs take
35.5 ps of the 80 ps ahead of the earliest flop.

.. list-table::
   :header-rows: 1

   * - core_clk at SS, release 1.0 final DEF
     - Check of run G2
     - Corrected check
   * - Sinks in the skew
     - 9,771, every sink but stage one
     - 10,323, every sink
   * - SRAM clock pins among them
     - 10 (printed as 2)
     - 10
   * - Insertion delay / skew
     - 312.9 / 60.8 ps
     - 312.9 / 60.8 ps
   * - Stage one
     - window only, 14.7 to 19.8 ps early
     - in the skew, and 14.7 to 19.8 ps early

A second bad case clocks stage one through a buffer after the delay cell of
the flops, so that it lies 29.4 ps after the mean arrival, inside its window.
On it ``make check-clock-trees-bad`` at the same commit fails on the skew
alone (101.6 ps over 80 ps). The check of run G2 passes that case on timing
(48.4 ps of core skew without stage one) and fails it only on its count of
stage-one flops.

The check judges late arrivals at SS alone, as before. The core skew at FF
was not measured.

Not done
--------

- The DRC deck saw only the windows counted above, 269 of 425. The other 156
  were not checked.
- The remaining hold buffers sit mostly on scan links (405 of 544), where the
  core tree's local skew exceeds clock-to-output less the hold margin. The
  chain order follows placement, not the tree's leaves.
