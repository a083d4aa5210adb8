Flow stitcher build and test targets
====================================

The flow stitcher builds from its own checkout with the installed tools. The
Makefile builds release 2.0, one layout from the RTL. Make runs every step,
and synthesis and layout rerun when the content of their inputs changes, not
their dates. ``build/`` is made by the flow and never committed.

Tools
-----

The project needs the sign-off command ``signoff`` (the project's sign-off;
only SIGNOFF PASS is signed off), the OpenROAD flow scripts with the ASAP7
platform at ``$FLOW_HOME``, OpenROAD, KLayout, Yosys, Verilator, SymbiYosys
(``sby``) with Yices and Z3, and the team's synthesis, layout, simulation and
equivalence tools. The *Tools* note in ``tools/`` names those tools, their
versions and which one runs each step.

Continuous integration
----------------------

The test command is ``make ci``, which ``.ci/run`` calls. It runs the steps of
``CI_STEPS`` in order and keeps going after a failure:

- the sign-off command's lock, design and bench checks (``bench``), and its
  mutant check (``mutants``);
- the proofs of four surviving mutants and their bad cases
  (``mutant-proof``, ``mutant-proof-bad``), two by the equivalence checker
  and two by k-induction in sby;
- the coverage check (``coverage``) and the FIFO unit test (``fifo-unit``);
- synthesis and layout through global placement (``place``), and the early
  sign-off run on the placed DEF (``early``);
- the constraint, floorplan, outline, chain-balance, scan-enable and
  threshold-voltage checks with their bad cases, and the bad case of the
  clock-tree check (``layout-ci``);
- the scan shift and four-state checks on the placed netlist with their bad
  cases (``gate-placed``), and equivalence of the placed netlist with the RTL
  (``equivalence-placed``);
- the latency probe from the merge to the pins, and its bad cases, which add
  three record stages or one lane stage (``latency-probe``,
  ``latency-probe-bad``);
- the stall case of the skew run at a FIFO depth of 10, and its bad case
  (``stall-fifo-depth``, ``stall-fifo-depth-bad``);
- the drops of a full lane at a stop of admission, past the order bound and
  in a run of equal timestamps, and after a record stall, and lanes below
  full rate past the order bounds, with their bad cases (``stop-drops``,
  ``stop-drops-bad``, ``stop-drops-equal``, ``stop-drops-equal-bad``,
  ``stall-drops``, ``stall-drops-bad``, ``slow-lanes``, ``slow-lanes-bad``).

Each step writes its log to ``build/ci``, and the run ends with a line ``N
passed, N failed``. CI stops the layout at global placement, so the routed
database, its sign-off run and the checks that read it are left to ``make
signoff``. The comments in ``scripts/latency_probe.mk`` give what the probe
measures and why its bad cases fail.

The last eight steps run one test of the bench each (``+test=stop_drops``,
``+test=stop_drops_equal``, ``+test=stall_drops``, ``+test=slow_lanes``) in
the simulator on a copy of the design (``scripts/lane_drops.sh``). They are
not runs of the sign-off bench, whose twelve runs already take longer than its
note of 40 s. The stop and slow-lane steps took about 11 s together (run DT1),
the two equal-timestamp steps about 6 s (run EQ1) and the two stall steps
about 9 s (run ST1).

========================  ===============================================  ===============================
Target                    Work                                             Must
========================  ===============================================  ===============================
``stop-drops``            lane A full, lane B 926 cycles behind at an      pass
                          idle timeout of 255; 1,000 cycles without a
                          stop, then 16 REPs on lane B, each an install
``stop-drops-bad``        the same, with the merge held 20 cycles longer   fail first on lane A's drops at
                          after each REQ or REP                            one stop, and on the stop seen
                          (``tests/cases/cm_stop_longer.patch``)           at the pins
``stop-drops-equal``      one timestamp for both lanes at an idle          pass
                          timeout of 255, so lane B is full; 1,000
                          cycles without a stop, then 16 REPs on lane
                          A, each an install
``stop-drops-equal-bad``  the same, with the merge held 20 cycles longer   fail first on lane B's drops at
                          (``tests/cases/cm_stop_longer.patch``)           one stop, and on the stop seen
                                                                           at the pins
``stall-drops``           ``rec_ready`` low until the buffers fill, with   pass
                          one timestamp on both lanes, with lane A at
                          half rate, and with lane B 400 ns behind;
                          then 2,000 cycles without a drop
``stall-drops-bad``       the same, with a lane FIFO that keeps dropping   fail first on lane B's drops
                          after an overflow until it is seen empty         after lane A's equal
                          (``tests/cases/fifo_drop_until_empty.patch``)    descriptors, and on lane A's
                                                                           in the skew form
``slow-lanes``            lane A at half rate, lane B at 0.9, 1,800        pass
                          cycles of skew, each lane late in turn, at
                          the reset timeout and at 255
``slow-lanes-bad``        the same, without the merge's full exit          fail on lane A's drop count
                          (``tests/cases/no_full_exit.patch``)             with lane B late at 255
========================  ===============================================  ===============================

Sign-off
--------

``make signoff`` builds release 2.0 from a clean checkout and runs the steps
of ``SIGNOFF_STEPS`` in order, keeping going after a failure. Each step writes
its log to ``build/signoff-steps``, and the run ends with a line ``N passed, N
failed``.

=======================  ========================================================================
Step                     Work
=======================  ========================================================================
``layout``               synthesis and the layout to GDS, with the spare stage after detailed
                         routing, into ``build/flow/final``
``signoff-run``          the whole sign-off run of ``signoff/flow_stitcher.toml`` on that database,
                         into ``build/signoff/full``
``check-final-layout``   outline, utilization, macros, pins, bands, chains, scan enable, layers and
                         SLVT share of the final DEF
``check-clock-trees``    lane insertion and spread, core insertion and skew, stage one against its
                         window, at SS
``check-scan-shift``     every chain traced and shifted in the simulator on the final netlist
``check-four-state``     the control outputs known after reset, from an unknown start
``check-spares``         the spare groups against their bounds
``spare-table-check``    the committed *Spare groups* table against the final DEF
``equivalence-final``    the final netlist against the RTL, in functional mode
``views``                the hand-off views into ``build/flow/views``
``check-views``          the views against the final DEF, and each SDC on the hand-off netlist
``lane-margins``         the capture margins of both lanes with the sign-off extraction
``path-classes``         the worst path of each class with the sign-off extraction
``picture``              the placement picture of the final DEF in ``build/flow``
``bench-carry``          ``+test=carry`` on a copy of the sources, ``GAPS`` and ``BEHIND`` past 65,535
``bench-retry-carry``    ``+test=retry_carry`` on a copy, ``CM_RETRY`` past 65,535
``bench-bad-cases``      the twelve bad cases of the bench (*Bench bad cases* below)
=======================  ========================================================================

The last three steps need no layout. They run in ``make signoff`` and not in
CI, because each copy builds the bench anew. On four build threads the three
took about 23 minutes (run BC1), well past the five minutes that CI can
spare.

``make signoff SIGNOFF_FLAGS=--record`` passes ``--record`` to the sign-off
run, which then renews ``runs/signoff.csv`` for the configuration, and it
writes the lane margin and path class reports into ``runs/`` instead of
``build/``. ``LANE_RUN`` and ``PATHS_RUN`` name the run in those reports, and
the commit is that of the checkout. Without ``--record`` the sign-off run's
record check holds its figures to ``runs/signoff.csv`` within their
tolerances, so it fails on a build whose figures have moved since the last
recorded run.

Bench bad cases
---------------

Each bad case copies ``rtl/``, ``tb/`` and ``design.json`` under
``build/bench_cases``, changes one thing, builds the bench with the options of
the sign-off bench and runs one test (``scripts/bench_cases.mk``,
``scripts/bench_bad_case.sh``). It passes only when the run ends in BENCH FAIL
with the first error written for that change, and some cases require later
lines too. The sequence bit's assertion is commented out in every copy but
that of ``bench-assertion-bad``, because drawn mutants are simulated without
assertions. ``make bench-bad-cases`` runs all twelve, keeps going after a miss,
leaves one log per case in ``build/bench_cases/logs`` and ends with a line
``bench bad cases: N of 12 seen``. ``BENCH_CASE_JOBS`` sets the build threads
(4 by default), also for ``bench-carry`` and ``bench-retry-carry``.

===========================  ===========================================  ============
Target                       Change in the copy                           Run
===========================  ===========================================  ============
``bench-carry-bad``          ``GAPS`` and ``BEHIND`` never carry into     carry
                             their upper halves
                             (``tests/cases/counters_no_carry.patch``)
``bench-retry-carry-bad``    ``CM_RETRY`` never sets its carry flag       retry_carry
                             (``tests/cases/retry_no_carry.patch``)
``bench-oldest-bad``         the key table's oldest leaves out the age    cm
                             comparison of ways 2 and 3
``bench-walk-bad``           ``walk_clean`` stuck at 0                    flush
``bench-clear-bad``          the clear of the sequence bit does not wait  reset_core
                             for ``rec_valid``
``bench-valid-toggle-bad``   the bit toggles on ``rec_valid`` alone       workload
``bench-ready-toggle-bad``   the bit toggles on ``rec_ready`` alone       basic
``bench-reset-take-bad``     a take in core reset toggles the bit         reset_core
``bench-no-toggle-bad``      the bit never toggles                        basic
``bench-no-clear-bad``       the core reset never clears the bit          reset_core
``bench-id-bad``             ``RESET_ID`` left at 0x46530002              basic,
                                                                          reset_core
``bench-assertion-bad``      as ``bench-clear-bad``, with the assertion   reset_core
                             left in
===========================  ===========================================  ============

Other targets
-------------

- ``make lock``, ``make mutants`` and ``make coverage`` run one part of the
  sign-off command each, and ``make bench`` its lock, design and bench checks.
- ``make model`` runs the Murphi models, and ``make model-probes`` sees each
  probe, one changed rule or constant, fail with its listed message (both
  need the Debian package rumur and are not CI steps).
- ``make synth`` writes the synthesized netlist, and ``make equivalence``
  proves it equal to the RTL.
- ``make place``, ``make check-floorplan`` and ``make placement-picture`` work
  on the placed design under ``build/flow/``.
- ``make layout`` takes the design through clock trees, repair, routing, the
  spare stage, fill and GDS into ``build/flow/final/`` (about four minutes on
  eight threads). ``make layout-from LAYOUT_FROM=STAGE`` starts again from
  ``resize``, ``cts``, ``grt``, ``route``, ``spares``, ``fill`` or ``final``
  on an earlier run, without placing again.
- ``make check-clock-trees``, ``make check-final-layout``, ``make
  check-scan-shift``, ``make check-four-state``, ``make equivalence-final``,
  ``make views``, ``make check-views``, ``make layout-picture`` and ``make
  readme-picture`` read the results of ``make layout`` and never start it.
  ``make check-views-bad``, ``make check-scan-shift-bad``, ``make
  check-four-state-bad`` and ``make check-four-state-sequence-bad`` see those
  checks fail on damaged copies. The sequence bit's case has two copies, one
  whose flop holds its own value and one whose input logic never sees the
  core reset. ``make gate-netlist`` writes the netlist from
  the final DEF where only the DEF is at hand.
- ``make check-chains-tied-spare``, ``make check-chains-clocked-spare-bad``
  and ``make check-chains-tied-flop-bad`` add one spare scan flop to the final
  DEF and run the chain check. The first passes and reports the flop left
  out, since a tie cell holds every input, its clock included. The other two
  must fail: the flop is clocked from a core_clk leaf and on no chain, or its
  clock is tied and it sits on a chain. ``make check-scan-shift-tied-spare``,
  ``make check-scan-shift-clocked-spare-bad`` and ``make
  check-scan-shift-tied-flop-bad`` make the same three cases on the netlist of
  ``NETLIST_FINAL`` for the scan shift.
- ``make spare-table`` writes ``doc/spare_groups.rst`` from the final DEF.
  ``make check-spares-synthetic``, ``make spare-table-synthetic`` and ``make
  check-spares-bad`` run the spare check on the routed DEF before the spare
  stage (``5_2_route.def``), which holds no groups, with groups added in
  memory.
  ``make check-spares-used-bad`` needs a database with spares in use and
  their list (``SPARES_DEF``, ``SPARES_USED``). Its cases are those of ECO 3,
  so it runs at commit fd09954.
- ``make lane-margins``, ``make path-classes`` and their ``-bad`` cases read
  the final DEF and the sign-off parasitics in
  ``build/signoff/full/parasitics``, and write under ``build/`` unless
  ``RECORD=1``.
- ``make mutant-tests`` runs the bench cases aimed at four surviving mutants
  on an unchanged copy, and ``make mutant-tests-bad`` sees them fail on the
  mutated copies of the merge (three) and of lane A's FIFO (one). Each copy
  is a build of its own.
- ``make mutant-proof-write-buffer`` and its bad case run the three-part
  proof of the write-buffer bound. The good target passes in about six
  minutes (run WB2) and is not a CI step.
- ``make mutant-proof-gate`` and ``make mutant-proof-ring``, with their
  ``-bad`` cases, run the two-clock proofs of the fourth round (minutes each;
  the ring proof holds only from an all-zero power-up).
- ``make fill-probe`` runs twelve runs of the sign-off bench with a probe of
  the largest write-buffer and record-queue fill, and ``make fill-probe-bad``
  sees it fail on a merge with one more queue credit (not CI steps).
- ``make clean`` empties ``build/``.
- ``bash scripts/drc_seeds.sh CONFIG OUT [PARALLEL [SEED]]`` draws further DRC
  windows until every window is checked or ten draws add none, and
  ``$PYTHON_EXE scripts/drc_windows.py [--def DEF] OUT...`` places the windows
  of any set of draws on the die's grid and lists those that none reached.
- ``python3 scripts/cell_causes.py NETLIST DEF`` counts the placed cells by
  cause, and ``python3 scripts/entry_cells.py NETLIST ENTRY...`` counts the
  cells that serve chosen write-buffer entries.

Releases 1.0 to 1.3
-------------------

Releases 1.1 to 1.3 were ECOs on release 1.0's database. Their makefiles
(``eco/eco.mk``, ``eco/eco2.mk``, ``eco/eco3.mk``, ``tools/eco.mk`` and
``scripts/changed_windows.mk``), their stages (``flow/eco_*.tcl``) and their
sign-off configurations (``signoff/flow_stitcher_eco*.toml``) stay in the
tree, but the Makefile no longer includes them, and they run at commit
fd09954. There ``make layout``, ``make eco-layout``, ``make eco2-layout`` and
``make eco3-layout`` build releases 1.0 to 1.3, and ``make signoff`` signs off
release 1.3. The bench's carry runs and bad cases of ECO 1 and ECO 3 now run
on copies of ``rtl/`` and ``tb/`` (*Bench bad cases*).

Layout of the repository
------------------------

================  ================================================================
Folder            Contents
================  ================================================================
``rtl/``          the RTL, one module per file; SRAMs, clock gates and
                  synchronizers behind wrappers
``tb/``           the self-checking testbench, its reference model, the macro
                  models and the FIFO unit test
``model/``        the Murphi models of the message protocol and of the pipeline
``constraints/``  the constraints of the func and shift modes, in ps and fF
``flow/``         flow settings, floorplan, pin order, power grid, scan, clock
                  tree, spare stage and view scripts
``tools/``        everything that names the team's tools: synthesis script, make
                  include, wrappers
``scripts/``      the project's own checks, the gate-level checks, the probes
                  and the CI driver
``signoff/``      the locked limits, the sign-off configuration of release 2.0,
                  those of the ECOs, and ``pending``, the open items
``eco/``          the make includes, patches and lists of the ECOs of releases
                  1.1 to 1.3, which run at commit fd09954
``doc/``          specification, interface, review table, models, integration
                  notes, spare groups, these targets
``runs/``         the table of runs, a record of each run that decided
                  something, the release history, the sign-off record
``tests/``        the gate-level testbenches, the formal proof files, the
                  latency probe and the bad inputs on which the project's
                  checks are seen to fail
================  ================================================================
