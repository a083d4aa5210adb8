Flow stitcher integration notes
===============================

The flow stitcher is one flat ASAP7 block, one for each tapped link pair of
the monitor. It holds ten fakeram macros and 53,438 placed standard cells
(release 1.2: release 1.0's layout of run G2, functional ECO 1 of run EC2 and
the 1,020 spare cells of ECO 2). The die is 241.38 x 160.92 um. Signals use
M1 to M7, which also holds narrow supply straps under the mesh. M8 and M9
carry the supply mesh alone, with the block's supply pins (``VDD``, ``VSS``)
on M9. What the block does at its ports is given in the *Flow stitcher
interface*. These notes cover what the chip needs to place, connect,
constrain and test it. Every timing, clock and power figure here was measured
again on release 1.2's database (run SC1, the sign-off of ECO 2, and the own
checks on its database; run SC2 gave the same DEF) and equals run EC2's on
release 1.1 unless the text says otherwise. Release 1.0's and 1.1's figures
are in their records.

Clocks and resets
-----------------

=============  ==================  ================  ==========  ==========================================
Clock          Pins                Functional        Shift       Source
=============  ==================  ================  ==========  ==========================================
``core_clk``   west, middle        1.0625 GHz        100 MHz     chip PLL
``tapa_fclk``  west, north half    625 MHz ±100 ppm  100 MHz     forwarded with lane A, among its data pins
``tapb_fclk``  west, south half    625 MHz ±100 ppm  100 MHz     forwarded with lane B, among its data pins
``ring_clk``   north               100 MHz           100 MHz     register ring
=============  ==================  ================  ==========  ==========================================

The four clocks are asynchronous to one another in both modes. Each enters
at its pin and the block builds its own trees. The chip balances its own
registers against the mean arrival at the block's registers of each clock,
which the functional SDC gives in its header:

=============  ========  ========  ========
Mean arrival   SS        TT        FF
=============  ========  ========  ========
``core_clk``   255.6     194.1     159.7
``ring_clk``   80.5      62.4      52.5
``tapa_fclk``  105.2     77.9      62.7
``tapb_fclk``  98.4      73.0      59.0
=============  ========  ========  ========

The arrivals are in ps from the pin, without the driver of the port, and the
shift-mode SDC gives its own (the lanes read lower there, because the timer
of the views does not pass the clock through the held-open entry gates). The core
tree is balanced to at most 350 ps insertion delay and 80 ps skew, with two
groups clocked early on purpose: the pass-through stage-one flops, about
20 ps before the mean (inside the 47 ps that sign-off allows port registers),
and the eight SRAMs of the reorder buffers and the key table, one tree level
up. Each lane drives its 98 capture flops from one level of buffers beside its
pins, behind a delay at the pin, at about 105 ps and at most 120 ps, and the
FIFO write side no later than that.

Each domain has an active-low reset pin. It is asserted asynchronously and
released inside the block by a two-flop synchronizer, so the chip needs no
synchronizer of its own for it. The rules are:

- A reset stays low for at least four cycles of its own clock, and that clock
  runs meanwhile.
- At power-on all four resets are low together for at least four cycles of
  ``ring_clk`` (40 ns).
- A lane reset alone keeps the descriptors already in the core, and a reset
  of the ring or the core alone loses no register access.
- A ring reset and a core reset that overlap, or that start less than 40 ns
  after the other's pin rises, can lose a register access that was under way.
  The ring master gets no answer and repeats it.
- A lane closes during its own reset and the core reset, and opens again
  within 24 cycles of its forwarded clock after the later release.

Pins
----

The committed pin order is ``flow/pin_order.tcl``, and ``make views`` writes
the pins of the routed block as a table (``flow_stitcher_pins.csv``: order,
port, edge, layer, centre and direction), which the view check holds to the
LEF and to the committed order. Each group is centred at a
fraction of its edge, measured from the west or south end, and its pins are
spread evenly over the span. Pins run west to east on the north and south
edges and north to south on the west and east edges. North and south pins lie
on M5 tracks, west and east pins on M4 tracks.

=====  ======  ======  ============================================================================
Edge   Centre  Span    Pins in order
=====  ======  ======  ============================================================================
north  0.045   16 um   ``scan_in[8:11]``, ``scan_out[8:11]``, ``scan_in[0:3]``, ``scan_out[0:3]``
north  0.42    160 um  ``pt_in_data[0:511]``, ``pt_in_ctrl[0:39]``
north  0.83    12 um   ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``,
                       ``ring_out_valid``, ``ring_out_data[7:0]``
north  0.93    14 um   ``scan_en``, ``scan_in[4:7]``, ``scan_in[12]``, ``scan_out[4:7]``,
                       ``scan_out[12]``
south  0.42    160 um  ``pt_out_data[0:511]``, ``pt_out_ctrl[0:39]``
west   0.75    70 um   ``tapa_rst_n``, ``tapa_lane_first``, ``tapa_lane_valid``,
                       ``tapa_lane_data[95:48]``, ``tapa_fclk``, ``tapa_lane_data[47:0]``
west   0.50    2 um    ``core_clk``, ``core_rst_n``
west   0.25    70 um   ``tapb_rst_n``, ``tapb_lane_first``, ``tapb_lane_valid``,
                       ``tapb_lane_data[95:48]``, ``tapb_fclk``, ``tapb_lane_data[47:0]``
east   0.50    120 um  ``rec_valid``, ``rec_ready``, ``rec_data[127:0]``
=====  ======  ======  ============================================================================

The pass-through groups on the north and south edges line up bit for bit, so
each bit runs straight through the block. The chip owns the function of the
two pass-through stages, and the block places them in strips along those
edges.

Budgets at the ports
--------------------

The core and ring budgets count from the mean clock arrival at the block's
registers of that clock: an input delay of 425 ps means that the data reaches
the pin 425 ps after the edge reaches that mean arrival. The lane window
counts from the forwarded clock at its pin, because the lane tree lies inside
the window. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
drives 5 fF. The ``pt_in`` pins have no minimum delay outside the block, so
their stage-one flops are clocked early and their port buffers are delay
cells (``HB4xp67``). The lane port buffers are delay cells too
(``HB3xp67``), for the shift mode, in which the lanes count from the mean
arrival.

==================================  =====  ===========================================================
Ports                               Mode   Budget
==================================  =====  ===========================================================
``tapa_lane_*``, ``tapb_lane_*``    func   stable from 200 ps before to 200 ps after each rising edge
``pt_in_*``                         func   425 ps input delay
``pt_out_*``                        func   425 ps output delay
``rec_data``, ``rec_valid``         func   470 ps output delay
``rec_ready``                       func   520 ps input delay
``ring_in_*``, ``ring_out_*``       func   4 ns input and output delay
every port                          shift  40% of the 10 ns period, against the clock of its chain
reset pins                          both   400 ps, clock latency ignored
==================================  =====  ===========================================================

Lane capture margins
--------------------

The capture margins of both lanes come from ``make eco2-lane-margins`` on run
SC2 (commit 6ceb708), with the sign-off extraction of each corner. Each corner is
timed alone with the functional constraints, so with a derate of 5%, 48 ps of
setup and 8 ps of hold uncertainty. The lane window of ±200 ps counts from the
forwarded clock at its pin. The slack is the worst over the 98 capture flops
of the lane, and its spread is the best less the worst. The insertion delay is
the latest clock arrival at those flops from the ideal edge at the port, and
the clock spread is the latest less the earliest arrival. The pointer
crossings are bounded at 400 ps with clock latency ignored. All figures are in
ps.

========  ======  =====  ============  =====  ===========  =========  ============  =============  ============
Lane      Corner  Setup  Setup spread  Hold   Hold spread  Insertion  Clock spread  Write pointer  Read pointer
========  ======  =====  ============  =====  ===========  =========  ============  =============  ============
``tapa``  SS      139.3  2.6           147.3  2.9          109.7      2.3           263.6          239.6
``tapa``  FF      157.3  2.1           155.4  2.9          64.4       2.3           338.0          328.3
``tapb``  SS      134.8  2.4           152.4  2.6          104.6      1.7           260.9          247.1
``tapb``  FF      155.2  1.9           158.1  2.7          61.8       1.8           336.6          330.4
========  ======  =====  ============  =====  ===========  =========  ============  =============  ============

The limits are 120 ps of insertion delay and 30 ps of clock spread at both
corners, and every slack must be 0 or more. Every capture flop is clocked on
the rising edge, so a duty cycle of 45% to 55% moves no slack, and it enters
only the pulse width at the clock pins. The report ``runs/lane_margins.rst``
names the worst and best flops and gives the pulse widths.

Hold at the ports
-----------------

Flat timing at the top sees the block's port paths with the chip's own clock
skew added. Hold inside a block read 4 to 6 ps worse in flat timing than
alone on a comparable ASAP7 block, so the chip should keep that much of the
margins below. They are the worst hold slack at FF of each port group in
functional mode, from ``make eco2-path-classes`` on run SC2
(``runs/path_classes.rst``), with the budgets above and the block's own clock
tree:

==================================  ==========
Ports                               Hold (ps)
==================================  ==========
``pt_in_*``                         +17.3
``pt_out_*``                        +49.1
``rec_data``, ``rec_valid``         +74.1
``rec_ready``                       +42.3
``ring_in_*``                       +32.8
``ring_out_*``                      +82.5
``tapa_lane_*``                     +155.4
``tapb_lane_*``                     +158.1
==================================  ==========

The ``pt_in`` margin rests on the early stage-one clock and the delay cells at
the pins (section Budgets at the ports). The lane margins count from the
forwarded clock at the pin and include the lane trees.

Constraints
-----------

Each mode has its own file, arranged by clock and interface. Both take the
mean clock arrival of the built tree from the procedure ``at_mean_arrival``,
which the sign-off installation provides, and before the tree exists they
count from the clock edge. The SDC handed to the chip names the register
that each budget counts from and gives the arrivals as numbers in its header
(section Hand-off views).

``constraints/func.sdc`` is the functional mode: the clocks at their periods,
setup uncertainty of 3% of each period, hold uncertainty of 8 ps, a derate of
5% on cells and wires and of 10% on the SRAMs, whose views are typical only.
``constraints/shift.sdc`` runs all four clocks at 10 ns with 300 ps of setup
uncertainty. The exceptions:

.. list-table::
   :header-rows: 1
   :widths: 34 10 46

   * - Exception
     - Mode
     - Reason
   * - ``scan_en`` and ``scan_in`` at 0 by case analysis
     - func
     - shift is off and every clock gate follows its enable, so the chain
       inputs carry nothing
   * - ``scan_en`` at 1 by case analysis
     - shift
     - every scan flop shifts and every clock gate is open
   * - 400 ps max delay to ``scan_out``, no hold
     - func
     - the chain outputs carry nothing in this mode and stay timed by the
       bound
   * - 400 ps max delay from the reset pins, no hold
     - both
     - assertion is asynchronous, and the synchronizer takes the release
   * - 400 ps max delay, clock latency ignored, from each clock to the first
       stage of each synchronizer and to the qualified registers, no hold
     - both
     - Gray pointers, handshake levels, the count codes and the words that a
       synchronized flag qualifies (FIFO read data, ring payload, read data)
       must arrive within a fraction of the faster period
   * - ``scan_en`` timed at 4 ns from ``core_clk``, no hold
       (``FLOW_SCAN_FREE``)
     - func, layout only
     - the layout times the shift paths so that it repairs their hold, and
       sign-off uses the case analysis

The crossings are listed by lane and by direction in both files. A
constraint that matches no object stops the constraint check of the flow.

Register ring
-------------

The ring is a daisy chain of the monitor's stitchers on ``ring_clk``
(100 MHz in both modes). The chip connects ``ring_out_data`` and
``ring_out_valid`` of one stitcher to ``ring_in_data`` and ``ring_in_valid``
of the next, and the master to the first and the last. A request addresses a
stitcher by its hop count, and the frames are given in the *Flow stitcher
interface* (section Ring). The ring pins have 4 ns input and output budgets
from the mean ``ring_clk`` arrival, so a hop between neighbours needs no more
than the chip's own skew on ``ring_clk``. The ring reaches the core registers
through a four-phase handshake, so ``ring_clk`` and ``core_clk`` need no
relation, and an access takes a few cycles of each clock.

Scan chains
-----------

The block has 13 chains, one clock each, shifting at 100 MHz with
``scan_en`` held at 1. No chain crosses a domain, so none needs a lockup
latch. The first stages of the synchronizers (58 flops) and the reset
synchronizers are plain flops and stay off the chains.

=======  =============  ======================  ===============
Chains   Clock          Flops (run EC2)         Pins
=======  =============  ======================  ===============
0 to 3   ``core_clk``   1,292 each              north-west
4 to 7   ``core_clk``   1,292 (4), 1,291 each   north-east
8, 9     ``tapa_fclk``  665 each                north-west
10, 11   ``tapb_fclk``  665 each                north-west
12       ``ring_clk``   174                     north-east
=======  =============  ======================  ===============

The chains are stitched by location after the first global placement. Each
domain's scan flops are sorted west to east and cut into as many slices as
the domain has chains, chain k taking the k-th slice from the west. A chain
snakes from south to north through bands of 10 um, east-going and west-going
in turn, from a buffer at its ``scan_in`` pin to a buffer at its ``scan_out``
pin. The early flops of a slice (pass-through stage one, the lane capture
flops) come last, in a band of their own, so that the chain leaves them only
once. The order is therefore known only after placement, and it is read from
the stitched netlist.

ASAP7's scan flop has only an inverted output (QN), and each flop drives the
scan input of the next from it. A chain therefore inverts at every flop, and
test patterns must be made from the stitched netlist, which holds both the
order and the inversions.

The chains of each clock are balanced within one flop of each other. The core
chains hold 1,291 or 1,292 flops (12.9 us per load at 100 MHz), since their
number is fixed by the 13 scan ports of the interface. Functional ECO 1 put its
68 new flops into the core chains, eight or nine each, at the hop of each chain
nearest to the new counters, so release 1.1's chain order differs from release
1.0's there; the stitched netlist of the release holds it.

Spare groups
------------

Release 1.2 holds 60 spare groups (*Flow stitcher specification*, section
Spare cells), so that a functional fix after tapeout can be made in
metal alone. Each group holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``,
an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, an ``AO22x1``, a ``BUFx2``,
an ``HB1xp67`` and an ``HB4xp67`` delay cell, and two ``SDFHx1`` scan flops,
all LVT. Every input is tied low by one of the group's two ``TIELOx1`` cells,
the flops' clock pins included, and every output is open. Every standard cell
lies within 20 um of a group's centre. The *Spare groups* table gives each
group's place and the nearest ungated leaf of each clock with its distance.

A metal-only fix uses a group as follows.

- A spare input is freed by cutting its wire to the tie net and routing the
  new signal to it. Inputs that the fix does not use stay on the tie net, and
  the tie cells stay.
- A fix flop hangs on the nearest ungated leaf of its clock that the table
  gives, never on a clock gate's output or on a leaf that drives stage-one,
  lane capture or SRAM clock pins, which are clocked early or late on
  purpose. The core_clk leaves lie within 34 um of every group. The tap and
  ring trees cover their own units alone, so a fix in those domains takes a
  group beside the unit.
- A leaf adds a few ps at the fix flop. Its hold must be timed at FF in both
  modes, and the group's ``HB1xp67`` and ``HB4xp67`` go ahead of D where the
  margin is short.
- A clocked fix flop must join a chain of its clock, with its ``SE`` pin on the
  nearest ``scan_en`` net: the chain checks leave out only flops whose clock
  pin a tie cell drives. It takes the hop of the shortest chain of its clock
  nearest to it, which keeps the chains within one flop of each other for a
  single flop.
- The fix's own sign-off configuration starts [frozen] from release 1.2's
  database and keeps ``base_layers`` (the same cells in the same places, fill
  too), ``pins``, ``pin_order``, ``outline``, ``placement`` and
  ``clock_tree``. The spares that the fix clocks are listed under ``except``
  for the clock-tree item with their reason.

Power
-----

The supply pins are the M9 straps of the block's mesh, 1.6 um wide at a pitch
of 21.6 um. Static IR drop is limited to 3% of 0.63 V per rail, 18.9 mV at SS,
and that whole share is the block's, from its M9 pins down. The block uses
2.13% (13.4 mV on VDD, 2.05% on VSS) of it, with 97.3 mW on the workload of the testbench at SS. The drop of
the chip's grid down to those pins adds to it and must be budgeted at the
top. The macro power is taken as 5 mW per 256x128 and 3 mW per 256x64, 46 mW
in all. These figures are estimates, because the fakeram views are typical
only.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/flow/views``.
It reads the final DEF and GDS that ``make layout`` leaves in
``build/flow/final`` and never starts the layout itself. ``make check-views``
then holds the views to that DEF, and ``make check-views-bad`` shows the check
failing on five damaged copies. Release 1.2's views are made the same way from
the ECO 2 database by ``make eco2-views`` into ``build/eco2/views`` and
checked by ``make eco2-check-views``, as in run SC2.

.. list-table::
   :header-rows: 1
   :widths: 18 26 40 16

   * - View
     - File
     - Made by
     - Corner
   * - GDS
     - ``flow_stitcher.gds``
     - the GDS merge of the layout flow, copied
     - none
   * - LEF abstract
     - ``flow_stitcher.lef``
     - the abstract writer of the place-and-route tool
     - none
   * - Pin table
     - ``flow_stitcher_pins.csv``
     - read from the final DEF, in the committed order
     - none
   * - Liberty timing model
     - ``flow_stitcher_slow.lib``
     - the model writer of the place-and-route tool, in a session of its own
     - SS (0.63 V, 100 C)
   * - Liberty timing model
     - ``flow_stitcher_typical.lib``
     - the same, in a session of its own
     - TT (0.70 V, 25 C)
   * - Liberty timing model
     - ``flow_stitcher_fast.lib``
     - the same, in a session of its own
     - FF (0.77 V, 0 C)
   * - Netlist
     - ``flow_stitcher.v``
     - the Verilog writer of the place-and-route tool
     - none
   * - Parasitics
     - ``flow_stitcher.spef``
     - extraction of the final DEF with the platform's rules
     - every corner
   * - Functional constraints
     - ``flow_stitcher_func.sdc``
     - ``constraints/func.sdc`` read on the routed block and written out flat
     - every corner
   * - Shift constraints
     - ``flow_stitcher_shift.sdc``
     - ``constraints/shift.sdc`` read on the routed block and written out flat
     - every corner

The abstract has the outline of the die, 241.38 x 160.92 um, and its 1,485
pins where the layout has them. Signal pins lie on M4 on the west and east
edges and on M5 on the north and south edges, and ``VDD`` and ``VSS`` are the
M9 straps. Every layer that the block uses (M1 to M9 and the threshold
implants) is blocked over the whole die, so the chip routes nothing across
the block.

Each SDC holds the clocks, uncertainties, derates, drivers, loads, case
analysis and exceptions of its mode under the names of the hand-off netlist,
and needs neither the sign-off installation nor ``FLOW_SCAN_FREE``. The port
budgets count from the clock pin of one named register near the mean
arrival, so they hold at every corner in flat timing with the netlist and the
SPEF, and the mean arrivals of each corner are given in the header. The view
check reads each SDC on the hand-off netlist alone and compares its worst
setup and hold slack with the layout's. In shift mode the clock gates are held
open through their test enable, which the timer of the view check does not
pass, so 2,208 registers behind the gates show as unconstrained there, as they
do with the source constraints. The sign-off command times them.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session that loads only the libraries of
its corner, from a copy of the functional constraints without
``set_driving_cell``. With several corners loaded, the fast model can take the
slow clock-to-output, which would hide hold misses at the top, and the driver
of the clock port would add its delay to every arc.

=======================================  ========  ========  ========
Figure                                   SS        TT        FF
=======================================  ========  ========  ========
``rec_valid`` clock-to-output (ps)       551.7     409.9     329.5
=======================================  ========  ========  ========

Release 1.0's models gave 544.6, 404.7 and 325.7 ps. Functional ECO 1 hangs
the new event logic on the ``rec_valid`` register, whose clock-to-output grew
by 4 to 7 ps.

The clock-to-output is the late arc at the first point of its tables: no
clock transition, and no load but the port's own net (0.34 fF at
``rec_valid``). The models do not show:

- the shift mode, for which only the SDC is handed over;
- exceptions given with ``-to`` or ``-through``, among them the 400 ps bound
  and the hold exception on ``scan_out``, so the models can be tighter than
  the constraints;
- the crossings between the block's clocks, which the block closes inside;
- the spread of the registers about each mean arrival (stage one about 20 ps
  early, the lane capture flops held to their pin window), which the SDC with
  its named reference pins and the SPEF do show;
- anything but typical behaviour of the SRAMs, whose views are typical only
  and carry a 10% derate; every SRAM figure is an estimate.

The netlist holds the 51,976 instances of the layout (10 SRAMs included)
with the clock trees, the repair buffers and the stitched scan chains, but no
supply connections. The fill, decap and tap cells have no signal pin and are
left out. One SPEF serves every corner, because ASAP7 has one set of
extraction rules.

The rec_valid clock-to-output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow model gives ``rec_valid`` 551.7 ps, while the 128 data bits read
445 to 532 ps. We traced the arc in OpenSTA on the database of run EC2 (the
same DEF as run EC3) with the SS libraries only. With the settings of the
model (the SPEF of the views, no derate, no load outside the port and an edge
without transition at the ``core_clk`` pin) the path arrives at 551.2 ps, so
the figure is the real path of the block and not an effect of the model
writer. With the settings of sign-off (its SS extraction, the 5% derate, the
``BUFx4`` driver on every input and 5 fF at the port) the same path arrives at
610.9 ps against 738.9 ps required, the +127.9 ps that sign-off reports for
the 470 ps output budget of the record port.

The parts of the path at SS, in ps, against two data bits. ``rec_data[127]``
has the next output pin, beyond ``rec_ready`` and 1.9 um away, and its
register sits 3 um from the ``rec_valid`` register. ``rec_data[69]`` is the
worst data bit at sign-off.

==========================  ===============  ==================  ===================  ==================
Part                        rec_valid model  rec_valid sign-off  rec_data[127] model  rec_data[69] model
==========================  ===============  ==================  ===================  ==================
Insertion to the register   269.1            301.9               262.3                258.6
Register clock-to-output    77.1             80.2                109.3                118.5
Wire and inverter           39.5             40.5                26.2                 84.8
Repair buffers and wires    144.6            153.0               0.1                  1.4
Port buffer                 20.8             34.3                61.9                 54.1
Wire to the port            0.0              1.0                 18.0                 11.6
Arrival at the port         551.2            610.9               477.7                529.0
Liberty model               551.7                                477.8                529.1
Load at the port (fF)       0.34             5.34                18.06                15.04
Sign-off setup slack                         +127.9              +206.8               +147.6
==========================  ===============  ==================  ===================  ==================

The repair buffers make the difference. The ``rec_valid`` register selects
between holding and advancing each of the 128 data bits and the queue state,
so in the placed netlist its output had 274 loads and the inverted copy, which
also drives the port buffer, another 143. The design repair of the placement
stage in release 1.0's layout (``repair_design``, 2,147 buffers in 1,074
nets) split both nets into trees by slew and capacitance. The port, at the north end of the east group,
was the farthest load, and its buffer now hangs from the deepest branch:
``_046187_`` (INVx2, 13 loads), ``load_slew22398`` (BUFx3, 14 loads),
``load_slew22400`` (BUFx3, 26 loads), ``load_slew22401`` (BUFx2) and
``output1473``. The branch runs 35 um south to the inverter, 83 um east and
86 um north along the east edge, about 230 um between cell centres against
160 um straight from the register to the pin. ``rec_data[127]`` leaves the
same spot through its own inverter and port buffer and reaches its pin about
100 ps sooner.

The other parts do not explain the figure. The register is clocked 13 ps
after the mean arrival (255.7 ps), within the skew of the tree. Its
clock-to-output is the fastest of the three registers (an SLVT flop with
three loads), and its port buffer drives only the pin. The load of the model
does not raise it either: the first point of 108 of the 128 data bits lies
above 5 fF (up to 23 fF), because most of their port buffers stand by their
registers, and ``rec_valid`` reads 563.8 ps at the 5 fF of the constraints.

Release 1.0 has the same chain (145.4 ps). Functional ECO 1 added an INVx1
(``eco1_046647_``) as the third load of the register, which adds 6.1 ps to
its clock-to-output and 2.2 ps to the inverter. We traced release 1.0 with
its sign-off extraction, since the SPEF of its views is not kept, and got
543.5 ps against 544.6 ps in its model. The database of run F3 is not kept,
so its 473.9 ps was not traced.

The chain comes from a stage of the frozen flow and stays in release 1.1,
whose record budget holds with +127.9 ps. For a later layout from RTL, the
port should get a branch of its own before the placement repair: a buffer by
the register that drives only the port buffer, with its net kept from the
repair, or a second ``rec_valid`` register for the port alone, which would
need a reason in the RTL commit. From the ``rec_data[127]`` path we expect
about 480 ps at SS, an estimate that no layout has checked.

Unused write-buffer entries
---------------------------

The connection update's write buffer has 16 entries, but the merge's
admission rule and the drains behind it hold it to 13 records, so entries 14
and 15 are never written (*Flow stitcher specification*, section Record
update). Their registers and their part of the search, allocation and drain
logic serve no function. In release 1.2 they take 1,099 cells, 338 registers
and at least 761 gates, 2.1% of the block's placed cells, counted by name and
connection in the netlist of release 1.2's database (run FP1). The bound is seen
in simulation and argued, and its proof is undecided. The frozen layout keeps
the two entries. A later layout from RTL should take a buffer depth of 14, or
an admission rule that counts the drains, with the bound proved again.

The record queue is not affected. It fills all 16 places while ``rec_ready``
is low, as the record writer may hold it, and then holds the merge (run FP1).
