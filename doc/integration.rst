Flow stitcher integration notes
===============================

The flow stitcher is one flat ASAP7 block, one for each tapped link pair of
the monitor. Release 2.0 is one layout from the RTL, which holds the ``GAPS``
and ``BEHIND`` counters, the record sequence bit and ``ID`` 0x46530003. A
spare stage after detailed routing adds 60 spare groups. The block holds ten
fakeram macros and 53,967 placed standard cells, 1,020 of them spares. The die
is 241.38 x 160.92 um. Signals use M1 to M7, which also holds narrow supply
straps under the mesh. M8 and M9 carry the supply mesh alone, with the
block's supply pins (``VDD``, ``VSS``) on M9. What the block does at its ports
is given in the *Flow stitcher interface*. These notes cover what the chip
needs to place, connect, constrain and test it.

Every timing, clock and power figure here comes from release 2.0's database
in run R2 (``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
206fa1c, DEF MD5 cdae2eb94aadcea42f437b4bcd3034e9) unless the text says
otherwise. Releases 1.0 to 1.3 build at commit fd09954, and their figures are
in their records (*Release history*).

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
registers against the mean arrival at the block's registers of each clock:

=============  ========  ========  ========
Mean arrival   SS        TT        FF
=============  ========  ========  ========
``core_clk``   246.8     189.0     157.0
``ring_clk``   71.1      56.5      48.7
``tapa_fclk``  105.8     78.4      63.2
``tapb_fclk``  103.8     76.7      61.7
=============  ========  ========  ========

The arrivals are in ps from the pin, without the driver of the port, as
``make views`` measures them in functional mode. The header of each hand-off
SDC repeats the arrivals of the clocks whose budgets count from a register:
``core_clk`` and ``ring_clk`` in the functional SDC, all four in the shift
SDC. The lanes read lower in shift mode (92.0 and 95.9 ps at SS), because the
timer of the views does not pass the clock through the held-open entry gates.

The core tree is balanced to at most 350 ps insertion delay and 80 ps skew,
and reaches 308.9 ps and 69.3 ps at SS over its 10,376 sinks. Two groups are
clocked early on purpose. The pass-through stage-one flops arrive 13.4 to
18.5 ps before the mean at SS, and sign-off puts the farthest port register
24.2 ps from the mean, inside the 47.1 ps that it allows port registers. The
eight SRAMs of the reorder buffers and the key table hang one tree level up.
Each lane drives its 98 capture flops from one level of buffers beside its
pins, behind a delay at the pin. They are clocked at most 106.8 ps (``tapa``)
and 106.2 ps (``tapb``) after the pin at SS, against a limit of 120 ps, and
the FIFO write side no later than that.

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

The capture margins of both lanes come from ``make lane-margins`` on run R2,
with the sign-off extraction of each corner. Each corner is timed alone with
the functional constraints, so with a derate of 5%, 48 ps of setup and 8 ps
of hold uncertainty. The lane window of ±200 ps counts from the forwarded
clock at its pin. The slack is the worst over the 98 capture flops of the
lane, and its spread is the best less the worst. The insertion delay is the
latest clock arrival at those flops from the ideal edge at the port, and the
clock spread is the latest less the earliest arrival. The pointer crossings
are bounded at 400 ps with clock latency ignored. All figures are in ps.

========  ======  =====  ============  =====  ===========  =========  ============  =============  ============
Lane      Corner  Setup  Setup spread  Hold   Hold spread  Insertion  Clock spread  Write pointer  Read pointer
========  ======  =====  ============  =====  ===========  =========  ============  =============  ============
``tapa``  SS      136.2  3.0           150.0  3.2          106.8      1.9           260.6          256.7
``tapa``  FF      156.0  2.1           156.9  3.0          62.8       2.0           336.2          335.0
``tapb``  SS      136.5  2.2           150.8  2.1          106.2      1.5           238.5          257.7
``tapb``  FF      156.1  1.6           157.4  2.2          62.6       1.7           326.7          334.7
========  ======  =====  ============  =====  ===========  =========  ============  =============  ============

The limits are 120 ps of insertion delay and 30 ps of clock spread at both
corners, and every slack must be 0 or more. Every capture flop is clocked on
the rising edge, so a duty cycle of 45% to 55% moves no slack, and it enters
only the pulse width at the clock pins. The *Lane capture margins* report in
``runs/`` names the worst and best flops and gives the pulse widths.

Hold at the ports
-----------------

Flat timing at the top sees the block's port paths with the chip's own clock
skew added. Hold inside a block read 4 to 6 ps worse in flat timing than
alone on a comparable ASAP7 block, so the chip should keep that much of the
margins below. They are the worst hold slack at FF of each port group in
functional mode, from ``make path-classes`` on run R2 (the *Worst paths by
class* report in ``runs/``), with the budgets above and the block's own clock
tree:

==================================  ==========
Ports                               Hold (ps)
==================================  ==========
``pt_in_*``                         +20.4
``pt_out_*``                        +49.5
``rec_data``, ``rec_valid``         +70.3
``rec_ready``                       +31.4
``ring_in_*``                       +19.9
``ring_out_*``                      +82.7
``tapa_lane_*``                     +156.9
``tapb_lane_*``                     +157.4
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
latch. The first stages of the synchronizers and the reset synchronizers, 62
plain flops in all, stay off the chains, and so do the 120 spare flops, whose
clock pins are tied.

=======  =============  ======================  ===============
Chains   Clock          Flops (run R2)          Pins
=======  =============  ======================  ===============
0 to 3   ``core_clk``   1,289 (0), 1,290 each   north-west
4 to 7   ``core_clk``   1,289 (4), 1,290 each   north-east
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
chains hold 1,289 or 1,290 flops (12.9 us per load at 100 MHz), since their
number is fixed by the 13 scan ports of the interface.

Spare groups
------------

Release 2.0 holds 60 spare groups (*Flow stitcher specification*, section
Spare cells), so that a functional fix after tapeout can be made in metal
alone. No spare is in use. Each group holds two ``INVx2``, two ``NAND2x1``,
two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, an ``AO22x1``,
a ``BUFx2``, an ``HB1xp67`` and an ``HB4xp67`` delay cell, and two ``SDFHx1``
scan flops, all LVT. Every input is tied low by one of the group's two
``TIELOx1`` cells, the flops' clock pins included, and every output is open.
Every standard cell lies within 20 um of a group's centre (19.0 um at most).
The *Spare groups* table gives each group's place and the nearest ungated
leaf of each clock with its distance.

A metal-only fix uses a group as follows.

- A spare input is freed by cutting its wire to the tie net and routing the
  new signal to it. Inputs that the fix does not use stay on the tie net, and
  the tie cells stay.
- A fix flop hangs on the nearest ungated leaf of its clock that the table
  gives, never on a clock gate's output or on a leaf that drives stage-one,
  lane capture or SRAM clock pins, which are clocked early or late on
  purpose. The core_clk leaves lie within 29.0 um of every group. The tap and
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
- The fix's own sign-off configuration starts [frozen] from release 2.0's
  database and keeps ``base_layers`` (the same cells in the same places, fill
  too), ``pins``, ``pin_order``, ``outline``, ``placement`` and
  ``clock_tree``. The spares that the fix clocks are listed under ``except``
  for the clock-tree item with their reason.

Power
-----

The supply pins are the M9 straps of the block's mesh, 1.6 um wide at a pitch
of 21.6 um. Static IR drop is limited to 3% of 0.63 V per rail, 18.9 mV at SS,
and that whole share is the block's, from its M9 pins down. The block uses
2.14% (13.5 mV) on ``VDD`` and 2.06% (13.0 mV) on ``VSS``, both worst at the
SRAM ``u_reorder_a/u_ram_high``, with 97.0 mW on the workload of the testbench
at SS. The drop of the chip's grid down to those pins adds to it and must be
budgeted at the top.

The SRAMs take 76.2 mW of the total: 46 mW taken as their own (5 mW per
256x128 and 3 mW per 256x64) and 30.2 mW from their Liberty views. The power
and IR figures are estimates, because the fakeram views are typical only. The
activity comes from a simulation without cell delays, so glitch power is left
out.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/flow/views``.
It reads the final DEF and GDS that ``make layout`` leaves in
``build/flow/final`` and never starts the layout itself. ``make check-views``
then holds the views to that DEF, and ``make check-views-bad`` shows the check
failing on five damaged copies.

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
pass, so 2,208 endpoints show as unconstrained there (2,190 of them in the
lane FIFOs and capture registers), as they do with the source constraints.
The sign-off command times them.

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
``rec_valid`` clock-to-output (ps)       477.3     346.8     277.4
=======================================  ========  ========  ========

The clock-to-output is the late arc at the first point of its tables: no
clock transition, and no load but the port's own net (3.35 fF at
``rec_valid``). The models do not show:

- the shift mode, for which only the SDC is handed over;
- exceptions given with ``-to`` or ``-through``, among them the 400 ps bound
  and the hold exception on ``scan_out``, so the models can be tighter than
  the constraints;
- the crossings between the block's clocks, which the block closes inside;
- the spread of the registers about each mean arrival (stage one 13 to 19 ps
  early, the lane capture flops held to their pin window), which the SDC with
  its named reference pins and the SPEF do show;
- anything but typical behaviour of the SRAMs, whose views are typical only
  and carry a 10% derate. Every figure that rests on an SRAM path is an
  estimate.

The netlist holds the 53,977 instances of the layout (the 10 SRAMs and the
1,020 spare cells included) with the clock trees, the repair buffers and the
stitched scan chains, but no supply connections. The fill, decap and tap
cells have no signal pin and are left out. One SPEF serves every corner,
because ASAP7 has one set of extraction rules.

The rec_valid clock-to-output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.3 the slow model gave ``rec_valid`` a clock-to-output
well above that of every data bit, because its port buffer hung from the
deepest branch of the placement repair's tree on the register's high-fanout
net (*Release history*). In release 2.0 the slow model gives ``rec_valid``
477.3 ps, inside the 428.2 to 524.3 ps of the 128 ``rec_data`` bits, whose
worst is ``rec_data[70]``. The record port keeps +143.1 ps of setup at SS in
sign-off, also at ``rec_data[70]``. We have not traced the ``rec_valid`` path
on this database.

Unused write-buffer entries
---------------------------

The connection update's write buffer has 16 entries (``WB_DEPTH``), but the
merge's admission rule and the drains behind it hold it to 13 records, so
entries 14 and 15 are never written (*Flow stitcher specification*, section
Record update). Their registers and their part of the search, allocation and
drain logic serve no function. Release 2.0 keeps both entries, since this
release made no change to them. In run R2's final netlist they take 1,061
cells, 338 registers and at least 723 gates, 2.0% of the block's placed cells,
counted by name and connection with ``scripts/entry_cells.py``. The bound is
seen in simulation and proved by ``make mutant-proof-write-buffer`` (run
WB2).

The record queue is not affected. It fills all 16 places while ``rec_ready``
is low, as the record writer may hold it, and then holds the merge. Run FP1
saw this on the testbench of release 1.1, and the probe has not been run on
release 2.0's RTL.
