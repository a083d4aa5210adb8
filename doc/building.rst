Flow stitcher build and test targets
====================================

The flow stitcher builds from its own checkout with the installed tools. Make
runs every step, and synthesis and layout rerun when the content of their
inputs changes, not their dates. ``build/`` is made by the flow and never
committed.

Tools
-----

The project needs the sign-off command ``signoff`` (the project's sign-off;
only SIGNOFF PASS is signed off), the OpenROAD flow scripts with the ASAP7
platform at ``$FLOW_HOME``, OpenROAD, KLayout, Yosys, Verilator, SymbiYosys
(``sby``) with Yices, and the team's synthesis, layout, simulation and
equivalence tools. The *Tools* note in ``tools/`` names those tools, their
versions and which one runs each step.

Continuous integration
----------------------

The test command is ``make ci``, which ``.ci/run`` calls. It runs, in order
and keeping going after a failure:

- the sign-off command's lock, design and bench checks, and its mutant check;
- the proofs of four surviving mutants and their bad cases (two by the
  equivalence checker, two by k-induction in sby);
- the coverage check and the FIFO unit test;
- synthesis and layout through global placement, and the early sign-off run
  on the placed DEF;
- the constraint, floorplan, chain-balance, scan-enable and threshold-voltage
  checks with their bad cases;
- the scan shift and four-state checks on the placed netlist with their bad
  cases, and equivalence of the placed netlist with the RTL;
- ECO 1's lock, design and bench checks on the patched copy (``make
  eco-bench``), ECO 2's lock and design checks (``make eco2-lock``) and
  ECO 3's lock, design and bench checks on its own patched copy (``make
  eco3-bench``);
- the changed-window script on its own small case and bad inputs.

It ends with a line ``N passed, N failed``. The layouts of the ECOs, their
sign-off runs and the own checks of their databases need release 1.0's routed
database, which CI does not build, so they are left to ``make signoff``.

Sign-off
--------

``make signoff`` rebuilds everything from a clean checkout: synthesis and
release 1.0's layout to GDS, ECO 1 (``make eco-layout``: the patched copy, its
synthesis and the ECO stage into ``build/eco1/final``), ECO 2 (``make
eco2-layout``: the spare sites and the spare stage into ``build/eco2/final``),
ECO 3 (``make eco3-layout``: the metal-only stage into ``build/eco3/final``),
ECO 3's whole sign-off run (``build/signoff/eco3``), the own checks of the
ECO 3 database and its table of groups with used spares, its equivalence with
ECO 3's patched RTL, the hand-off views of both modes and their check, the
lane capture margins, the worst path of each class and the placement picture,
all from the ECO 3 database. The ``eco3-`` targets run each of these alone,
``make eco3-trial`` stops the stage after global routing, ``make
eco3-drc-seeds`` draws DRC windows on the 1.3 GDS and ``make
changed-windows-eco3`` lists the changed windows that no draw reached. The bad
cases of ECO 3 are ``eco3-bench-bad``, ``eco3-check-spares-bad``,
``eco3-check-four-state-bad`` and ``eco3-check-scan-shift-bad``.

With ``SIGNOFF_EARLIER=1`` it also runs the sign-off of release 1.0's, ECO
1's and ECO 2's configurations on their databases (``build/signoff/full``,
``build/signoff/eco1``, ``build/signoff/eco2``), which adds about an hour and
a half. Run SC2 took 97 minutes
with it. ``make signoff SIGNOFF_FLAGS=--record`` also renews
``runs/signoff.csv`` for the configurations that run and writes the lane
margin and path class reports into ``runs/``. Otherwise they go under
``build/eco2/``. ``LANE_RUN`` and ``PATHS_RUN`` name the run in them.

Other targets
-------------

- ``make model`` runs the Murphi models (needs the Debian package rumur; not
  part of CI).
- ``make place``, ``make check-floorplan`` and ``make placement-picture`` work
  on the placed design under ``build/flow/``.
- ``make layout`` takes the design through clock trees, repair, routing, fill
  and GDS into ``build/flow/final/`` (about four minutes on eight threads).
  ``make check-clock-trees``, ``make check-final-layout``, ``make
  check-scan-shift``, ``make check-four-state``, ``make views``, ``make
  check-views``, ``make layout-picture`` and ``make readme-picture`` read its
  results.
- ``make check-chains-tied-spare``, ``make check-chains-clocked-spare-bad``
  and ``make check-chains-tied-flop-bad`` add one spare scan flop to the final
  DEF and run the chain check. The first passes and reports the flop left
  out, since a tie cell holds every input, its clock included. The other two
  must fail: the flop is clocked from a core_clk leaf and on no chain, or its
  clock is tied and it sits on a chain. ``make check-scan-shift-tied-spare``,
  ``make check-scan-shift-clocked-spare-bad`` and ``make
  check-scan-shift-tied-flop-bad`` make the same three cases on the netlist of
  ``NETLIST_FINAL`` for the scan shift.
- ``make coverage`` runs the sign-off coverage check.
- ``make lane-margins``, ``make path-classes`` and their ``-bad`` cases read
  the final DEF and the sign-off parasitics in
  ``build/signoff/full/parasitics``, and write under ``build/`` unless
  ``RECORD=1``.
- The ``eco-`` targets (``eco-check-final-layout``, ``eco-check-clock-trees``,
  ``eco-check-scan-shift``, ``eco-check-four-state``, ``eco-views``,
  ``eco-check-views``, ``eco-lane-margins``, ``eco-path-classes``,
  ``eco-picture``) run the same checks on the ECO database, and ``make
  equivalence-eco`` proves its netlist equal to the patched RTL.
- The ``eco2-`` targets (``eco2-check-final-layout``,
  ``eco2-check-clock-trees``, ``eco2-check-scan-shift``,
  ``eco2-check-four-state``, ``eco2-check-spares``, ``eco2-spare-table``,
  ``eco2-spare-table-check``, ``eco2-views``, ``eco2-check-views``,
  ``eco2-lane-margins``, ``eco2-path-classes``, ``eco2-picture``) run the
  checks on the ECO 2 database, ``make eco2-signoff-run`` its sign-off, and
  ``make equivalence-eco2`` proves its netlist equal to the patched RTL.
  ``make check-spares-bad`` and ``make check-spares-synthetic`` run the spare
  check on groups added in memory to release 1.1's database.
- ``$PYTHON_EXE scripts/changed_windows.py BEFORE_DEF AFTER_DEF [--reached
  OUT...]`` lists the DRC windows in which two DEFs differ and whether a set
  of draws reached them, and ``make -f scripts/changed_windows.mk
  changed-windows-eco1`` does so for ECO 1.
- ``make eco-bench-carry`` runs the patched bench's run ``+test=carry``,
  which takes ``GAPS`` and ``BEHIND`` past 65,535 and reads every counter
  before and after each carry, and ``make eco-bench-carry-bad`` sees it fail
  on a copy whose two counters never carry.
- ``make eco-bench-retry-carry`` runs ``+test=retry_carry``, which takes
  ``CM_RETRY`` past 65,535 with about 66,000 retransmissions of one REQ, and
  ``make eco-bench-retry-carry-bad`` sees it fail on a copy whose
  ``CM_RETRY`` never carries. ``make eco-bench-oldest-bad`` and ``make
  eco-bench-walk-bad`` see two new bench cases fail on hand-mutated copies of
  the key table, and ``make mutant-tests`` and ``make mutant-tests-bad`` do so
  for the merge, FIFO and ring cases (each mutant copy is a build of its own,
  about eight minutes together).
- ``make mutant-proof-write-buffer`` and its bad case run the three-part
  proof of the write-buffer bound. The good target fails, as the open items
  list.
- ``make mutant-proof-gate`` and ``make mutant-proof-ring``, with their
  ``-bad`` cases, run the two-clock proofs of the fourth round (minutes each;
  the ring proof holds only from an all-zero power-up).
- ``make fill-probe`` runs the patched bench's twelve sign-off runs with a
  probe of the largest write-buffer and record-queue fill, and ``make
  fill-probe-bad`` sees it fail on a merge with one more queue credit (about
  two minutes and one; not CI steps).
- ``bash scripts/drc_seeds.sh CONFIG OUT [PARALLEL [SEED]]`` draws further DRC
  windows until every window is checked or ten draws add none (with
  ``DRC_SEEDS_CHANGED="BEFORE_DEF AFTER_DEF"``, only the windows in which the
  two DEFs differ count), and ``$PYTHON_EXE scripts/drc_windows.py [--def DEF]
  OUT...`` places the windows of any set of draws on the die's grid and lists
  those that none reached.
- ``python3 scripts/cell_causes.py NETLIST DEF`` counts the placed cells by
  cause, and ``python3 scripts/entry_cells.py NETLIST ENTRY...`` counts the
  cells that serve chosen write-buffer entries.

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
                  tree and view scripts
``tools/``        everything that names the team's tools: synthesis script, make
                  include, wrappers
``scripts/``      the project's own checks, the gate-level checks and the CI
                  driver
``signoff/``      the locked limits, the sign-off configurations of release 1.0
                  and of the ECOs, and ``pending``, the open items
``eco/``          the RTL, testbench and model patches of the functional ECOs,
                  their make includes and the DRC windows that ECO 2's groups
                  avoid
``doc/``          specification, interface, review table, models, integration
                  notes, spare groups, these targets
``runs/``         the table of runs, a record of each run that decided
                  something, the release history, the sign-off record
``tests/``        the gate-level testbenches, the formal proof files and the bad
                  inputs on which the project's checks are seen to fail
================  ================================================================
