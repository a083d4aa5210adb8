First whole sign-off run
========================

The RTL of commit 36f1747, unchanged since, was taken through ``make layout``
and the whole sign-off run (``signoff run signoff/flow_stitcher.toml``) on
2026-12-21. Run D used the layout scripts of commit bab1baf. Runs E and F3
were made by ``make signoff`` on clean clones (commits b2185b1 and 13851a0)
with an empty home folder, at 8 threads for the layout and 6 sign-off jobs.
Runs F and F2 were layouts only, made to choose the power grid. The flow gives
the same DEF for the same inputs and thread count: run D's layout was made
twice with equal DEFs, and so was run E's.

Run D: port hold in shift mode
------------------------------

The sign-off run on run D was stopped after 65 minutes, once its slack and
electrical checks had failed. Every check that had finished by then passed
(lock, design, placement, size, structure, grid, lvs, equiv, parasitics,
corners, crossings, rtl, routing, bench, coverage, macros, power and ir)::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[8], scan_in[9]
    FAIL  slack        36 of 42 items passed
            fail hold/shift/SS: -0.042578 ns (at least 0), scan_in[9] to u_tapa_fifo/g_entry[3].entry[1]$_DFF_P_/SI
            fail output_hold/shift/FF: -0.023201 ns (at least 0), u_tapa_capture/capture_valid$_DFF_P_/QN to scan_out[8]

The layout's constraints held the chain ports constant, as functional mode
does, so the flow never saw the hold relations that shift mode gives them.
Chain 9 starts at a FIFO entry on the deep write branch of ``tapa_fclk`` and
chain 8 ends at a lane capture flop on the early branch, so both ends missed
hold. With the ports constant, repair also removed the port buffers of
``scan_in[8]`` and ``scan_in[9]``.

In run E the layout's constraints give each chain port the shift mode's hold
relation at the mean arrival of its chain's clock, and the stitching script
marks the port buffers do-not-touch.

Run E: the whole run fails only DRC
-----------------------------------

Run E passed every check of the sign-off run but DRC, in 75 minutes for
``make signoff`` (the clock check alone took 67 minutes)::

    PASS  slack        42 of 42 items passed, 685 s
    PASS  electrical   13 of 13 items passed, 682 s
    PASS  gatesim      24 of 24 items passed, 1614 s
    FAIL  drc          3 of 5 items passed, 1899 s
            fail rule/M7.W.2: 77 of 'Max. horizontal width of M7 : 640nm' at (157.36, 99.87) ... stock blocks have none
            fail rule/V6.S.1-2-3: 825 of 'Min. spacing between V6 : 45nm' at (157.84, 99.99) ... stock blocks have none
    PASS  mutants      2 of 2 items passed, 2021 s
    PASS  clocks       22 of 22 items passed, 4048 s
    SIGNOFF FAIL flow_stitcher (not signed off): 27 passed; failed: drc

Both rule classes lie in the power grid, at the stacked vias from the M6
straps to the M9 straps. The stack leaves an M7 pad of 1.576 um, as wide as
the M9 strap, and M7 may be at most 640 nm wide. Its V6 array put cuts 34 nm
apart, where 45 nm are needed. The deck ran on 85 of the die's 425 windows,
and 34,451 markers lay in the 16 rules that stock blocks also break.

Runs F, F2 and F3: M7 straps
----------------------------

The grid now brings the M8 and M9 mesh down to M6 through M7 straps of
0.544 um under the M9 straps, with V6 cuts at a pitch of 0.078 um. Each step
was judged by the drop that the flow's final report estimates (slow corner,
the flow's default activity, 89 mW), before the sign-off run:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid above M6
     - Drop VDD / VSS
     - Setup at SS / hold at FF (flow)
   * - E
     - stacked vias from M6 to M9, M8 at 21.6 um
     - 2.10 / 2.62%
     - +92.7 / +9.3 ps
   * - F
     - one M7 strap under each M9 strap, M8 at 21.6 um
     - 2.95 / 3.43%
     - +95.6 / +8.3 ps
   * - F2
     - one M7 strap, M8 at 10.8 um
     - 2.60 / 2.93%
     - +80.1 / +9.8 ps
   * - F3
     - two M7 straps under each M9 strap, M8 at 10.8 um
     - 2.09 / 2.54%
     - +90.3 / +9.4 ps

A single M7 strap has a third of the V6 cuts that the stack had, and each M6
strap had to reach an M8 strap up to 10.8 um away along it. Doubling M8 costs
no signal tracks, and the second M7 strap takes about 2.5% more of M7's.

Run F3: sign-off passes
-----------------------

``make signoff`` on a clean clone of commit 13851a0 gave the same DEF as the
layout of run F3 and passed every step in 69 minutes, 58 of them in the
sign-off run::

    PASS  slack        42 of 42 items passed, 586 s
    PASS  electrical   13 of 13 items passed, 581 s
    PASS  power        6 of 6 items passed, 1786 s
    PASS  ir           2 of 2 items passed, 1959 s
    PASS  gatesim      24 of 24 items passed, 2063 s
    PASS  drc          3 of 3 items passed, 2512 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 53724 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2633 s
    PASS  clocks       22 of 22 items passed, 3490 s
            note: 196 listed registers are not held to the mean arrival
    SIGNOFF PASS flow_stitcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Run E
     - Run F3
   * - Setup slack at SS, func / shift
     - +64.4 / +106.9 ps
     - +58.3 / +112.1 ps
   * - Hold slack at FF, func / shift
     - +9.7 / +9.5 ps
     - +8.6 / +8.6 ps
   * - Power on the workload, at SS
     - 98.0 mW
     - 98.1 mW
   * - Static IR drop, worst rail
     - 1.95% (12.3 mV)
     - 2.14% (13.5 mV)
   * - DRC markers beyond stock rules
     - 902
     - 0
   * - Placed cells, utilization
     - 56,815, 58.8%
     - 57,012, 58.8%
   * - Wire length, vias
     - 516,096 um, 596,029
     - 516,456 um, 597,293
   * - core_clk latency, port skew
     - 262.8 ps, 14.4 ps
     - 283.5 ps, 12.7 ps

The stock markers rose from 34,451 to 53,724, nearly all in V7.M8.AUX.2
(18,670), the enclosure of the new V7 arrays between the M7 and M8 straps.
Stock blocks break that rule in their grids too, and the command does not
judge it. The worst setup path at SS in functional mode is the 400 ps bound
from the last flop of chain 8 to ``scan_out[8]``, through the hold buffers
that shift mode needs there. The run recorded its main figures in
``runs/signoff.csv``.

Own checks
----------

These ran on the final DEF and netlist of each run with ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Run E
     - Run F3
   * - Lane insertion delay / spread at SS (``check-clock-trees``)
     - 120 / 30 ps
     - 63.4 / 1.6 ps (tapa), 64.1 / 1.7 ps (tapb)
     - 63.8 / 1.9 ps (tapa), 63.8 / 1.9 ps (tapb)
   * - core_clk insertion delay / skew at SS, 10,323 sinks with the SRAM clock pins
     - 350 / 80 ps
     - 293.6 / 24.0 ps
     - 315.3 / 22.5 ps
   * - SLVT share of standard cells (``check-final-layout``)
     - 32%
     - 3.4% (1,913 of 56,815)
     - 3.2% (1,809 of 57,012)
   * - Utilization of the core, cells and macros
     - 52% at synthesis
     - 52.1% from the synthesized netlist, 58.2% routed
     - 52.1%, 58.2% routed
   * - Scan chains (``check-scan-shift``)
     - every chain shifts
     - 13 of 13 chains pass, 13,099 flops
     - 13 of 13 chains pass, 13,099 flops
   * - Outputs after a four-state reset (``check-four-state``)
     - no unknown control output
     - 4 of 4 known
     - 4 of 4 known
   * - Hand-off views (``check-views``)
     - agree with the layout
     - pass
     - pass

The Gray pointers and every other crossing are bounded at 400 ps with clock
latency ignored in the constraints, and the sign-off slack check times those
bounds with the other paths. Its worst setup path at SS in functional mode is
such a bound, from the last flop of chain 8 to ``scan_out[8]`` (+64.4 ps in
run E), through the hold buffers of the shift mode.

Not done
--------

- The sign-off run on run D was stopped once it had failed, so its DRC,
  clock, gate-level simulation and mutant checks did not run.
- The core scan chains hold 1,283 or 1,284 flops against the plan's 1,000
  (``floorplan_chain_length`` in ``signoff/pending``).
- The DRC deck ran on a fifth of the die's windows, as the sign-off command
  chooses. Other windows were not checked.
