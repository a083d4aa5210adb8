Release 1.0
===========

Release 1.0 of the flow stitcher is commit d1074a6. It holds the frozen RTL
of commit 36f1747, the layout scripts of run G2 and the records of that run,
including ``runs/signoff.csv``. Two runs were made on a clean clone of
d1074a6 with an empty home folder, on 2026-12-22:

- ``make signoff SIGNOFF_JOBS=6 THREADS=8 LANE_RUN=R PATHS_RUN=R``, the whole
  rebuild with the sign-off run, the own checks and the views (run R);
- ``signoff run signoff/flow_stitcher.toml --release -j 6 --out
  build/signoff/release`` on the same build, started once its layout stood.

The layout of run R gave the same DEF as runs W3 and G2 (MD5
84264421c4725fc1a839058940d19ff7), so the views, the lane margins and the
path classes of run R are those of the signed-off database.

Sign-off, whole run
-------------------

The sign-off run of ``make signoff`` (without ``--record``) passed in 74
minutes, and the whole ``make signoff`` ended with 11 of 11 steps passed, with the same figures as run G2 and its record check within 2% of
``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS flow_stitcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run
-----------

The release run took 69 minutes beside the whole rebuild and passed every
check, with the record check comparing its figures with ``runs/signoff.csv``
of run G2::

    PASS  slack        42 of 42 items passed, 981 s
    PASS  electrical   13 of 13 items passed, 976 s
    PASS  power        6 of 6 items passed, 1666 s
    PASS  ir           2 of 2 items passed, 1851 s
    PASS  gatesim      24 of 24 items passed, 2080 s
    PASS  drc          3 of 3 items passed, 2387 s
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
            note: 53627 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2574 s
    PASS  clocks       22 of 22 items passed, 4142 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=97.253 period_ns=0.94118 setup_slack_ns=0.093471 hold_slack_ns=0.010192 ...
    SIGNOFF PASS flow_stitcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Frozen, rebuilt, levels and faults are not applicable, because the
configuration freezes nothing, lists no rebuilt view, has no hardened block
and lists no fault of its own, and antenna because ASAP7 has no antenna
rules. The figures are those of run G2: setup +93.5 ps at SS, hold +10.2 ps at
FF, 97.3 mW on the workload, 45,094 cells for the size check (96,000
planned).

Own checks
----------

Each step of ``make signoff`` on the release clone (run R):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``layout``
     - pass, 193 s; DEF equal to run G2's
   * - ``signoff-run``
     - SIGNOFF PASS, 29 checks, 4,410 s
   * - ``check-final-layout``
     - pass: utilization 52.1% from synthesis, 57.1% routed; SLVT 2.9% of 51,966;
       chains balanced; scan_en tree
   * - ``check-clock-trees``
     - pass: lanes 109.7 / 2.3 ps and 104.6 / 1.7 ps; core 312.9 / 60.8 ps over
       9,771 sinks (every sink but stage one, as that check counted; see
       ``layout_closure.rst``, section Core skew over every sink); early SRAMs 269.9 / 17.8 ps; stage one 14.7 to 19.8 ps early
   * - ``check-scan-shift``
     - pass: 13 of 13 chains, 13,099 scan flops
   * - ``check-four-state``
     - pass: 4 of 4 control outputs known after reset
   * - ``views``, ``check-views``
     - pass, 282 s and 484 s: every view agrees with the layout; both SDCs read
       on the hand-off netlist with no warning and the layout's worst slacks;
       1,483 pins in the table, the LEF and the pin order
   * - ``lane-margins``
     - pass, 231 s: the same figures as run G2 (``runs/lane_margins.rst``)
   * - ``path-classes``
     - pass, 298 s: the same slacks as run G2 (``runs/path_classes.rst``)

Views
-----

The views of run R equal those of run G2 byte for byte (LEF, the three
Liberty models, netlist, SPEF, both SDCs and the pin table), and the GDS
differs only in its time stamps. The functional SDC gives the mean arrivals of
``core_clk`` as 255.6, 194.1 and 159.7 ps at SS, TT and FF, and the models
give ``rec_valid`` a clock-to-output of 544.6, 404.7 and 325.7 ps.

Continuous integration
----------------------

``.ci/run`` on a clean clone of d1074a6 with an empty home folder passed 11 of
11 steps in 19 minutes: bench, mutants, the mutant proof and its bad case,
coverage, the FIFO unit test, placement, the early sign-off run, the layout
checks with their bad cases (chain balance and scan enable among them), the
gate-level checks of the placed netlist and its equivalence with the RTL.

Not checked
-----------

- The DRC deck draws 85 of the 425 windows of the die in each run. With the
  eight further seeds of run G2's GDS, 269 windows were checked and 156 were
  not (``runs/layout_closure.rst``).
- The SRAM views are typical only, so every timing, power and IR figure that
  passes through an SRAM is an estimate.
- The scan chains were shifted in simulation with a zero-delay netlist. No
  test patterns were made.
