First full layout pass
======================

The flow stitcher was taken from the synthesized netlist through the clock trees, repair at SS and
FF, global and detailed routing, fill and the final report, on 2026-12-21. Runs A1, A2 and B used the
netlist of the RTL as it stood at 16:14 that day (45,793 cells, 13,563 registers, -42 ps by
synthesis' estimate), with ``make layout`` and ``make layout-from LAYOUT_FROM=cts`` at 6 threads.
Runs A1 and A2 used the same scripts and gave the same databases, so A2 stands for both below. Run B
changed only the clock tree hooks. Run C is run B's scripts on the RTL of 17:18 (43,822 cells,
12,827 registers), from synthesis on, at 4 threads.

Results
-------

Setup is at SS and hold at FF unless stated. Slacks are the flow's own, from the extracted final
database. Figures of the sign-off run follow the table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run A2
     - Run B
     - Run C
   * - Detailed placement (ideal clocks)
     - setup WNS / TNS
     - -17.8 / -24.1 ps
     - -17.8 / -24.1 ps
     - +16.7 / 0 ps
   * - Clock trees, before repair
     - setup WNS / hold WNS
     - -34.8 / -163.4 ps
     - -36.2 / -101.6 ps
     - -18.3 / -97.0 ps
   * - Clock trees, before repair
     - endpoints missing hold
     - 5,711
     - 2,906
     - 2,486
   * - Clock trees, after repair
     - setup / hold WNS
     - +0.0 / +10.0 ps
     - +35.0 / +10.0 ps
     - +13.9 / +10.0 ps
   * - Global route
     - overflow
     - 0
     - 0
     - 0
   * - Global route, after repair
     - setup / hold WNS
     - +39.2 / +10.2 ps
     - +31.2 / +10.1 ps
     - +19.4 / +10.2 ps
   * - Detailed route
     - violations
     - 0
     - 0
     - 0
   * - Final
     - setup WNS at SS / FF
     - +48.8 / +151.1 ps
     - +49.5 / +149.5 ps
     - +27.7 / +150.4 ps
   * - Final
     - hold WNS at SS / FF
     - +33.2 / +9.9 ps
     - +27.9 / +9.5 ps
     - +29.2 / +9.7 ps
   * - Final
     - TNS, setup and hold
     - 0
     - 0
     - 0
   * - Final
     - hold buffers (tree step + global route)
     - 9,518 + 1,931
     - 4,479 + 1,768
     - 4,294 + 1,578
   * - Final
     - cells without fill and taps
     - 64,487
     - 59,165
     - 56,303
   * - Final
     - utilization of the core
     - 61%
     - 60%
     - 58%
   * - Final (own check, SS)
     - lane insertion / spread
     - not run
     - 64.0 / 2.7 ps (tapa), 62.7 / 1.8 ps (tapb)
     - 63.4 / 2.0 ps (tapa), 63.6 / 2.0 ps (tapb)
   * - Final (own check, SS)
     - core_clk insertion / skew
     - 264 / 85.6 ps (run A1, no wire parasitics)
     - 310.6 / 23.9 ps
     - 302.9 / 27.6 ps

The lane and core figures of runs B and C come from ``make check-clock-trees`` on the extracted
final DEF.
The run A1 figures in the same row were taken before the check read its SPEF back, so they count no
wire delay and only show the order of the SRAM arrivals.

Run A2 took 270 s over all stages, GDS merge included, with the tree step at 90 s, global route
at 30 s and detailed route at 20 s. Run B took 168 s of stages from the tree step on, and run C
295 s over all stages at 4 threads.

Sign-off (``--only slack,clocks,electrical``) was run on the final DEF of run B and took 72 minutes.
Slack passed in both modes at SS, TT and FF (setup at SS +65.8 ps, hold at FF +8.8 ps in func and
+7.6 ps in shift), and so did the electrical check. The clocks check failed because its timer had not
finished after 60 minutes::

    ERROR clocks       0 of 1 items passed, 4300 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

Run A: trees in one call
------------------------

The FIFO entries missed hold by up to 163 ps after the tree was built. Counted by endpoint before
repair, the misses were::

    1472  u_tapa_fifo D tapa_fclk
    1464  u_tapb_fifo D tapb_fclk
     552  u_pass_through D core_clk
      82  u_tapb_fifo SI tapb_fclk
      59  u_tapa_fifo SI tapa_fclk

The tree builder got the write branch and the nets behind the 16 entry gates in one call, so the
write branch (85 to 93 ps at its sinks) never saw the time behind each gate. The entries were clocked
well after the registers that write them. Separately, each SRAM clock pin had its own buffer fed from
a leaf, so the SRAMs came one buffer after the flops (u_way2 latest, skew 85.6 ps against 80).

Run B: gated nets first, SRAMs level with the leaves
----------------------------------------------------

The nets behind the gates are now built in a call of their own, and the write branch after them.
The branch then reaches 155 to 169 ps at all 1,607 sinks, entries included. Each SRAM buffer is a
BUFx12f on the net that feeds the nearest leaf buffer, in place of a BUFx4 on the leaf. Hold misses
before repair fell to 2,906 and the hold buffers of the tree step from 9,518 to 4,479::

     662  u_tapa_fifo D tapa_fclk
     647  u_tapb_fifo D tapb_fclk
     552  u_pass_through D core_clk
      85  u_tapa_capture D tapa_fclk
      74  u_tapb_capture D tapb_fclk

The FIFO misses that remain are the second beat. The descriptor is ``{held_data, capture_data}``,
so the entries take half their bits straight from the capture flops, which are clocked at about
50 ps on purpose against about 160 ps for the entries. The pass-through misses are the stage-one
flops at the north edge, whose inputs have no minimum input delay beyond the mean arrival.

The worst setup path at SS in run B runs from u_conn_update wb_older to wb_count (+49.5 ps). In run
A it ran from the u_way3 read data through the pending-age compare (+48.8 ps), with the SRAM clocked
113 ps after the capturing flop.

Not done
--------

- Sign-off ran only slack, clocks and electrical, and only on run B. The clocks check timed out, so
  the registers on port paths have not been held to the mean arrival by sign-off. No DRC, LVS,
  routing, power or IR check has been run on these layouts.
- The congestion figures come from the global router's report alone (tightest gcell 101% of what
  detailed routing can fill, at 104, 89 um). No congestion picture was drawn.
