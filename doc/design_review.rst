Flow stitcher design review
===========================

The plan was reviewed before any design work by reviewers who had no part in
it and read only the statement of work and the plan. Each finding came with a
case worked through the plan, and the plan was changed for every one. No
requirement was eased. A second review of the changed plan found six more
cases, listed after the first. The protocol models and the RTL then showed
three more faults, listed last. The decisions are carried in the *Flow
stitcher specification* and the *Flow stitcher interface*.

The last columns name the run that covers each case and its status on the
current RTL (``FIFO_DEPTH`` 6):

- The twelve testbench runs (``+test=basic``, ``workload``, ``forwarding``,
  ``cm``, ``psn``, ``skew``, ``flush``, ``reset_tap``, ``reset_core``,
  ``reset_ring``, ``backpressure``, ``lanes_and_ring``) pass in the sign-off
  bench check (``make bench``), with the assertions of the RTL active.
- The FIFO unit test (``make fifo-unit``) passes at depths 4, 8 and 10.
- Both Murphi models run clean with ``make model`` (message model 1,764,843
  states in 148 s, pipeline model 1,082,976 states in 85 s).
- The floorplan check (``scripts/check_floorplan.tcl`` on the design placed by
  ``make place``) passes. The eight core chains hold 1,283 or 1,284 flops,
  balanced within one flop as the plan now asks.

"Covered" means that the named run checks the case itself. The whole
sign-off run on routed run E is recorded in ``runs/layout_sign_off.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - Tap B runs 800 ns behind A and pauses longer than the idle timeout. The
       merge passes A's heads as they come, and when B resumes its
       descriptors leave behind about 250 of A's with later timestamps. An ACK
       can then come out before its request.
     - serious
     - Each descriptor is stamped with its arrival time in steps of 8 core
       cycles. With one side empty a head leaves only once it has waited the
       idle timeout. The reset value became 864 cycles (second review, case 1).
     - ``+test=skew`` (passes): lane B pauses 2 us and returns 800 ns behind
       lane A, and the records are checked in timestamp order. Message model,
       lanes part (clean).
     - covered
   * - 2
     - Requests every 10 ns with a 2 us round trip. After the first ACK frees
       the only flag, the next ACK reports 9 ns. The first packet after an
       install shows as a gap, because REQ and REP carry no PSN.
     - serious
     - Per endpoint the record keeps the expected PSN, a tracker state, the
       tracked PSN and time, and a gap count. The first packet loads the
       expected PSN. A response reports latency only when it covers the
       tracked PSN.
     - ``+test=psn`` (passes): 400 requests about 10 ns apart, each acknowledged
       2 us later, and the first packet after an install.
     - covered
   * - 3
     - Different connections of one bank, one per cycle. The merge stops at
       four below the buffer size, but nine descriptors are between M and C4,
       so the buffer ends two or three entries over and updates are lost.
     - serious
     - The merge counts every descriptor in M to C4 and admits only while that
       count, the buffer occupancy and one more fit in 16 entries.
     - Pipeline model (clean, buffer and guard scaled to 5 entries). The RTL's
       occupancy assertions hold in all twelve runs, but ``+test=forwarding``
       puts at most two connections of one bank back to back, and no run aims
       a long same-bank stream at the guard. A mutant of the guard's sum
       survived the mutant run (``make mutants``) of an earlier revision.
     - covered by ``+test=forwarding``: 32 connections of one bank at one
       per two cycles, every record checked
   * - 4
     - 64 descriptors in a row on connection 6. Each reads the bank and adds a
       buffer entry, nothing drains, and the rate falls to 0.5 per cycle
       against the 0.59 that both taps need.
     - serious
     - The buffer keeps one entry per connection and a newer result
       overwrites it. C1 skips the bank read when a newer copy is in C2 to C4
       or in the buffer.
     - ``+test=forwarding`` (passes) checks the records of hits on one
       connection at distances 1 to 5 and back to back. ``+test=workload``
       drains at 980 records per 1,000 cycles over 72 connections (limit
       590). Both runs now hold a long run on one connection to one record
       per cycle.
     - covered by ``+test=forwarding`` (one lane, 248 records in 248 cycles)
       and ``+test=skew`` (both lanes, 398 records in 398 cycles, after the
       reorder buffer gained a third head register; 432 cycles before)
   * - 5
     - Host A opens several QPs to B at once. The second REP matches two
       pending entries, takes the wrong QPN, and two connections share one
       record.
     - serious
     - Pending entries carry an age and a REP takes the oldest. A REQ already
       pending is a retransmission. REPs that return out of order stay
       mispaired, since the descriptor has no CM communication ID, and the
       interface says so.
     - ``+test=cm`` (passes): three exchanges on one address pair, in order
       and with retransmitted REQs between. Message model, table part
       (clean).
     - covered
   * - 6
     - A one-cycle core reset clears the read pointer while the write pointer
       stays at 5. The core reads five stale entries, and the write pointer
       later jumps three Gray bits into a live synchronizer. A tap reset has
       the mirror fault.
     - serious
     - The FIFO resets as a unit through a handshake across its two sides. A
       pointer is cleared only after the other side has stopped, and neither
       side restarts before the other has left the handshake (second review,
       case 5).
     - ``+test=reset_tap`` and ``+test=reset_core`` (pass): one-cycle and long
       resets of each domain in mid-traffic. FIFO unit test (passes at 4, 8
       and 10): one-cycle and long resets of each side. Message model, FIFO
       part (clean). The one-cycle resets are shorter than the four cycles
       that the interface asks for.
     - covered
   * - 7
     - After an odd number of ring requests a core reset clears the
       acknowledge toggle and the core runs the last request again, for
       example a second flush. A ring reset clears the request toggle and the
       core makes a phantom write.
     - serious
     - First fixed by realigning the toggles after a reset. Replaced by a
       4-phase level handshake held through a reset of either side (second
       review, case 2).
     - ``+test=reset_ring`` (passes): odd and even request counts with
       one-cycle and long ring resets. ``+test=reset_core`` (passes): writes
       handed over across core resets of 1, 2 and 1,500 cycles. Message
       model, ring part (clean, one side reset at a time).
     - covered
   * - 8
     - At 800 ns of skew the earlier lane's buffer holds 250. A flush with a
       256-cycle blocking walk adds 75 more and drops about 60. After the ID
       counter restarts, a new connection reads the old record and reports a
       false gap and a stale latency.
     - serious
     - A flush flips an epoch bit in one cycle and a background walk clears
       the old entries in free port cycles, so traffic continues. Every
       install writes a fresh record. Only a core reset walks with traffic
       stopped.
     - ``+test=flush`` (passes): three flushes at full rate with lane B 800 ns
       behind, no drops, and new connections that start with FIRST, gap 0 and
       IDs from 0.
     - covered
   * - 9
     - With the macros flush against the north and south edges, 170 to 290 of
       each stage's 552 pass-through flops have no site near their pins, and
       over the buffer columns the bits must pass a 10 um channel together
       with the SRAM pins.
     - serious
     - Both macro rows stand 5 um inside their core edge, and the strips hold
       the pass-through flops.
     - ``scripts/check_floorplan.tcl`` (passes: bands and macro positions).
       The sign-off port budgets of ``pt_in`` and ``pt_out`` (425 ps) have not
       been checked.
     - open: port timing
   * - 10
     - At depth 10 a plain Gray count wraps from 19 to 0 (11010 to 00000),
       three bits at once. A torn capture reads 13 entries in a 10-deep FIFO.
     - minor at depth 8, serious if the depth moves
     - Pointers count modulo twice the depth in a reflected Gray sequence
       that also steps one bit at the wrap, for any depth from 4 to 10.
     - FIFO unit test (passes at depths 4, 8 and 10), which checks one bit per
       step on both pointers. Depth 6 runs in all twelve bench runs with the
       RTL's one-bit assertion.
     - covered
   * - 11
     - Only R0 and MY are legal, so an outer key way's pins face the body of
       the next macro. About 80 pins have no access where the two abut.
     - minor
     - A pin side that faces another macro keeps a channel of at least 10 um,
       and other sides keep 5 um.
     - ``scripts/check_floorplan.tcl`` (passes: macro spacing and
       orientation).
     - covered

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - No.
     - Failing case
     - Severity
     - Decision
     - Covered by
     - Status
   * - 1
     - Tap B silent and tap A at full rate, 0.294 descriptors per core cycle.
       A 900-cycle hold needs 265 places, but the buffer and its head hold
       258, so one-way traffic loses descriptors.
     - serious
     - The idle timeout resets to 108 x 8 = 864 cycles (857 to 871 with the
       8-cycle steps, at most 257 places). A head also leaves when its
       reorder buffer is full.
     - ``+test=skew`` (passes): lane A alone at full rate for 3,500
       core cycles (about 1,000 descriptors), with no drop on either lane.
     - covered
   * - 2
     - Realigning the ring toggles during a reset of one side repeats or
       invents a request.
     - serious
     - A 4-phase level handshake. The ring node holds a handed-over request
       until its acknowledge, and the core holds or makes it across its own
       reset. Cases: ring reset just after a hand-over (made once, answer
       dropped), core reset with a request pending (made once after the
       reset), a request in the first ring cycle after a reset.
     - ``+test=reset_ring`` (passes): an install handed over just before a
       ring reset is made once without an answer, and a request follows the
       reset at once. ``+test=reset_core`` (passes): a write handed over
       during a core reset is made once after it. Message model, ring part
       (clean).
     - covered
   * - 3
     - A CM REQ that is never answered stays pending and mispairs a later
       connection on the same address pair.
     - serious
     - Pending entries hold a 9-bit time tick and expire after
       ``REQ_TIMEOUT``. Expired entries are free and never matched. Case:
       REQ with QPN 10 unanswered, wait past the timeout, REQ with QPN 11 and
       REP with QPN 20 must install the pair 11 and 20.
     - ``+test=cm`` (passes): a stale REQ, 6,200 cycles against a timeout of
       4,096, then REQ and REP install the new pair, and a packet to the
       stale QPN misses.
     - covered
   * - 4
     - A repeated CM exchange, or a reused QPN, installs the same key twice,
       and a lookup then hits two ways.
     - serious
     - Every install first searches both keys, rewrites a key found in its
       way and keeps the ID when both keys belong to one connection. Case:
       REQ and REP, REP lost, REQ and REP again must leave one connection, one
       key per endpoint, the same ID and a fresh record.
     - ``+test=cm`` (passes): that case, and repeated exchanges in a full
       bucket. Message model, table part (clean).
     - covered
   * - 5
     - A tap reset clears the write pointer before the core has seen the
       reset, and the core reads stale FIFO entries.
     - serious
     - The FIFO reset handshake freezes the write pointer and clears it only
       after the core has stopped reading. Case: tap reset with the FIFO
       empty at non-zero pointers must give no extra record, checked by a
       testbench assertion.
     - ``+test=reset_tap`` (passes): that case on both lanes with the
       assertion. FIFO unit test (passes): a tap reset of an empty FIFO gives
       no read.
     - covered
   * - 6
     - A 1 MB write uses PSNs 0 to 1023 and only 1023 is acknowledged. With
       ten tracked bits held at the first packet, the ACK is 1023 ahead and
       never matches, and a later ACK reports a wrong latency.
     - serious
     - The tracked PSN follows the message to its last packet, with state 01
       while the message is still being sent. Case: a 1,024-packet write
       acknowledged once reports the latency from its first packet, and a
       short write after it reports its own.
     - ``+test=psn`` (passes): that case.
     - covered

Protocol models and RTL
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A lane at full rate whose reorder buffer is full lets up to three heads
       go together, the youngest 872 or more core cycles after it reached the
       core (871 with ``IDLE_TIMEOUT`` 110 or less). The full exit does not
       wait for the timeout, so with ``IDLE_TIMEOUT`` at 110 or more and a
       skew between that wait and the timeout, the full lane's head leaves
       ahead of an older descriptor of the other lane.
     - serious above the reset value
     - The interface bounds the skew that keeps order by both the idle
       timeout and 872 core cycles, 871 at ``IDLE_TIMEOUT`` 110 (*Flow
       stitcher specification*, section Idle timeout). At the reset value the
       timeout is the smaller bound.
     - Message model, lanes part (clean with skew, timeout and fill time at
       one bound). The rule as first written fails as expected (probe
       ``lanes-buffer-full-exit``). ``+test=skew`` (passes):
       ``tc_order_fill_limit`` sets ``IDLE_TIMEOUT`` to 255 with lane A's older
       descriptor 800 and 1,000 cycles late, and ``tc_order_skew_boundary``
       runs lane B 850 and 880 cycles behind at the reset value.
     - covered
   * - 2
     - A core reset within about 5 ns after another FIFO handshake raises
       ``core_clear`` while ``tap_ack_sync`` still shows the old
       acknowledge. The core clears its read pointer and reads again before
       the tap clears its write pointer, and then reads up to 15 stale or
       repeated entries at depth 8.
     - serious
     - Strict four-phase handshake. ``core_clear`` rises only while
       ``tap_ack_sync`` is 0, a core reset that comes meanwhile is kept until
       its round starts, and reads stop while a round is wanted.
     - Message model, FIFO part (clean, from any power-on state and with two
       resets). The rule as first written fails as expected (probe
       ``fifo-stale-acknowledge``). The FIFO unit test (passes) runs
       ``tc_fifo_core_reset_after_handshake`` at depths 4, 8 and 10, with a
       second core reset 0 to 20 ns after the first and a 2.6 ns tap clock,
       under which the rule as first written reads stale entries.
     - covered
   * - 3
     - The ring node's ``req`` and the core's ``ack`` have no reset. In a
       four-state simulation that starts from unknown flops they stay
       unknown, so the first request is never handed over and every later one
       is answered busy. Silicon settles, but the four-state check fails.
     - minor
     - The ring node takes the core reset through its acknowledge
       synchronizer and clears ``req`` while both domains are in reset. The
       core makes an access only while ``req_sync`` is 1 and abandons a
       captured one when it falls. A flush or install that an abandoned
       command raised still runs, and the next command waits for it.
     - The twelve bench runs pass two-state. The four-state reset check
       (``make check-four-state``) passes on the routed netlist of run E:
       with the interface's power-on reset, ``rec_valid``, ``ring_out_*`` and
       ``pt_out_ctrl`` are known in reset and for 2 us after it. The FIFO
       handshake needs a first core reset of 16 core cycles to leave the
       unknown state, which the power-on rule covers. The message model does
       not include the rule.
     - covered, except the model

The models found six more faults, described in the *Protocol models* note
(section Findings). The two drain faults, the starved walk and the flush that
stopped traffic are fixed in the RTL, and the pipeline model checks the fixed
rules. The drain is fixed in a form of its own (see the *Flow stitcher
specification*, section Record update). A core reset shortly after a ring
reset, and pending entries whose REP never comes, are stated as limits in the
*Flow stitcher interface* (sections Resets and Connection table). Each model
counterexample is a case of the top-level bench, and all of them pass (the
*Protocol models* note, section Test cases for the top-level bench).

Functional ECO 1
----------------

The ECO that adds ``GAPS`` and ``BEHIND`` (*Flow stitcher specification*,
section Register block) was reviewed the same way before it was made: one
reviewer who had no part in it read the requirements, the plan and the
released interface, register block and record output, and worked cases
through the ECO. Four faults were shown, and the plan carries each fix. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - ``ring_rdata`` has no enable pin, so it holds through logic at D. With
       new read data gated by the address alone, a GAPS read of 0x0000FFFF
       held while a GAP record is counted becomes 0x0001FFFF, a count that
       never existed, and a write to 0x1E is answered with the data ORed with
       GAPS.
     - serious
     - New read data is gated by the register's own load condition (a read
       executed at the address), built from registers in the ECO.
     - Patched bench: reads of both counters with GAP and BEHIND records in
       flight, held to the free order (``+test=workload``, ``backpressure``,
       ``psn``, ``reset_ring``), and writes to 0x1E and 0x1F (``psn``). A
       copy of the RTL that ORs a count into the held answer fails
       ``workload``, ``psn`` and ``reset_ring``. Equivalence of the ECO
       netlist with the patched RTL (``make equivalence-eco``, and the
       sign-off equiv check against the resynthesized netlist).
     - covered
   * - E2
     - ``ID`` cannot change if no existing function changes: at 0x00 the new
       logic gives 0 and the old cells still answer 0x46530001.
     - medium
     - The same gated term turns ``ID`` bits 1:0 from 01 into 10. Reads of
       0x00, 0x1E and 0x1F change, and nothing else does.
     - Patched bench: ``ID`` after each reset kind (``reset_tap``,
       ``reset_core``, ``reset_ring``, ``basic``, ``lanes_and_ring``). A copy
       of the RTL with the old ``ID`` fails five runs. Equivalence as for E1.
     - covered
   * - E3
     - Event nets routed beside the ``rec_ready`` tree move neighbouring
       wires and the core_clk trunk, so clock arrivals and the mean that the
       port budgets count from move. A bound on rerouted nets set from the
       touched nets alone fails.
     - medium
     - Clock, lane and port-register targets are measured again on the ECO
       database. The bound on rerouted nets comes from the trial runs.
     - The ECO's own sign-off run (clocks, slack, goals), ``make
       eco-check-clock-trees`` and ``make eco-lane-margins`` on the ECO
       database.
     - covered
   * - E4
     - The release database is filled, so new cells find no legal site
       without removing fillers, which the frozen placement check would count.
     - low
     - Fillers are removed and placed again. The frozen check does not count
       them as start cells, so no exception is listed.
     - The ECO sign-off run's frozen check (placement: 0 changes).
     - covered

Recovery ECO 2, withdrawn
-------------------------

A second ECO was first planned to re-stitch the scan links that carry hold
buffers and to recover power by threshold-voltage swaps and downsizing. It
was reviewed the same way and withdrawn. Measured against the SS libraries,
leakage is about 1% of the block's power, so the swaps could not pay for the
risk, and the scan fix needs a new chain order, which belongs to a layout
from RTL. The spare cells ECO below took its place. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - No.
     - Failing case
     - Severity
     - Outcome
   * - P1
     - Downsizing takes the pass-through delay cells below hold.
       ``pt_in_data[6]`` passes one HB4xp67 (42.1 ps at FF) with +257.8 ps
       setup and +17.3 ps hold. A setup-only guard passes HB4 to HB1
       (17.9 ps), leaving about -7 ps hold at FF.
     - serious
     - Plan withdrawn. A later sizing stage keeps HB delay cells, port
       buffers and hold buffers out of its candidates and guards FF hold in
       both modes.
   * - P2
     - The link rule was judged on SS leaf order, not FF hold. Two leaves at
       300 ps at SS, one all cell delay and one with 30 ps of wire, arrive at
       187.5 and 198.8 ps at FF, so the capture is 11 ps late, below the
       +10.2 ps worst link.
     - serious
     - Plan withdrawn. A chain order is judged on timed FF hold in both
       modes with derates.
   * - P3
     - A local re-stitch cannot make the FIFO links safe. 109 of the 405
       scan-link hold buffers are tapa and tapb FIFO entry links under
       separate clock gates, interleaved by bit, and a non-rising order needs
       the whole chain reordered, latest gate first.
     - serious
     - Plan withdrawn. The chain order by clock group is a change for the
       next layout from RTL.
   * - P4
     - Rerouting moves the clock wiring that the link choice relied on. ECO 1
       rerouted 615 nets for 492 touched, and re-stitched links are
       functional Q nets, so leaf arrivals move after the links are chosen.
     - medium
     - Plan withdrawn. ECO 2 keeps the clock trees under [frozen] and times
       every target again on its own database.
   * - P5
     - DRC cannot be aimed at the windows that an ECO changes. 50 of 425
       windows were reached by none of 51 draws, one of them holding the
       ``rec_valid`` and ``rec_ready`` pins and their port buffers.
     - medium
     - Carried into ECO 2: spare groups keep 5 um clear of every window that
       no draw of release 1.1 reached (``eco/unreached_windows.txt``, checked
       by ``flow/eco_spares.tcl``), and the changed windows are drawn again
       on the 1.2 GDS.

Spare cells, ECO 2
------------------

The spare cells ECO (*Flow stitcher specification*, section Spare
cells) was reviewed the same way before it was made, including the later
metal-only fix that the spares exist for. Four faults were shown, and the
plan carries each fix. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - About 80 SDFHx1 spares off the chains fail the project's chain
       checks: the layout check counts fewer flops on chains than scan flops,
       and the scan trace stops with scan flops on no chain before any shift.
     - serious
     - Both checks leave out a scan flop only when a tie cell drives its
       clock pin, never by name, and report how many.
     - ``make eco2-check-final-layout`` and ``eco2-check-scan-shift`` on the
       ECO 2 database (120 flops left out, 13 of 13 chains shift). Bad cases
       each way on release 1.1: a spare-named flop on a core_clk leaf and
       on no chain (``check-chains-clocked-spare-bad``,
       ``check-scan-shift-clocked-spare-bad``) and a tied-clock flop stitched
       into a chain (``check-chains-tied-flop-bad``,
       ``check-scan-shift-tied-flop-bad``) fail both checks.
     - covered
   * - S2
     - The frozen clock-tree item lists every added cell with a clock pin, so
       every spare flop counts as a change.
     - serious
     - ``spare_*`` under ``except`` with its reason. The spare check proves
       every spare clock pin is on a tie net of its own group.
     - The ECO 2 sign-off run's frozen check (clock_tree: 120 excepted
       changes) and ``make eco2-check-spares``. Its bad case with a spare
       flop clocked from a leaf fails (``check-spares-bad``).
     - covered
   * - S3
     - DRC checks neither the moved wires nor the same windows again. Routing
       the tie nets can move the core_clk trunk through windows never
       reached, and a seed draws other windows on a changed GDS.
     - serious
     - Every window whose cells or wires differ between the 1.1 and 1.2 DEFs
       is listed (``scripts/changed_windows.py``) and seeds are drawn on the
       1.2 GDS until each is reached or ten draws in a row add none.
     - Seed draws on the 1.2 GDS, ``runs/eco2.rst`` (DRC windows).
     - stop rule met: 124 of 128 changed windows reached by 74
       draws, the last ten adding none; the other 4 (one with spares,
       one with wires) are listed unchecked
   * - S4
     - "Nearest leaf" hangs a fix flop on a gated or early branch. A west
       group's nearest tapa_fclk leaf is a FIFO entry's gated branch, and a
       stage-one leaf is up to 25.8 ps early against +10.2 ps of FF hold.
     - serious
     - A fix uses the nearest ungated leaf of the balanced tree (not a gate
       output, stage-one, capture or SRAM leaf), given with its distance in
       the table of groups. Each group holds two HB delay cells.
     - ``make eco2-check-spares`` bounds the leaf distances, and its bad
       cases fail; the table of groups (*Spare groups*) is checked against
       the database by ``make eco2-spare-table-check``.
     - covered

Metal-only ECO 3
----------------

The record sequence bit and the new ``ID`` (*Flow stitcher specification*,
section Record sequence bit) were reviewed the same way before the change was
made, with record traffic with and without backpressure, a core reset with a
record waiting, the other resets, scan shift, a ring read of ``ID`` next to
other accesses, and the budgets of the new paths. Two faults were shown, and
the plan carries each fix. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The revision bit is ORed in without the load condition of the read
       data register. A read of ``IDLE_TIMEOUT`` leaves 0x6C in
       ``ring_rdata``; an ``ID`` access is captured and a core reset begins
       before it runs, so the RTL's register holds 0x6C while a term of
       address 0 and a read alone loads bit 0 = 1. Equivalence fails on
       ``ring_rdata[0]``.
     - serious
     - The term is ECO 1's gated read term of ``ID`` (the access runs, is a
       read and addresses ``ID``), ORed into the D of ``ring_rdata[0]``
       behind ECO 1's gate. The stage checks that it finds exactly that net.
     - The ECO 3 sign-off run's equiv and rtl checks against the patched RTL.
       The bench reads ``ID`` right after four other reads (``basic``) and in
       the first cycle after a core reset, after a read of ``IDLE_TIMEOUT``
       (``reset_core``). A copy of the RTL that loads the bit on the address
       alone still passes those runs, since the fault cannot be seen at the
       ports, so equivalence alone covers it.
     - covered by equivalence
   * - M2
     - The sequence bit can clear one edge before ``rec_valid`` falls. The
       reset reaches the fix flop and ``rec_valid`` by different wires, so a
       record waiting under backpressure with bit 1 is offered with bit 0
       for one edge, the writer takes it and reports a duplicate.
     - medium
     - The clear is taken only at an edge at which the core reset is asserted
       and ``rec_valid`` is 0, from the take term's own reset and
       ``rec_valid`` inputs. The patch carries the same rule.
     - An assertion in the patched ``record_out``; the bench judges
       ``rec_data[48]`` in every cycle and ``reset_core`` starts four core
       resets with a record waiting, raising ``rec_ready`` at the first,
       second or third edge (run record *ECO 3 bench*). A copy whose clear
       does not wait fails. Equivalence of the ECO 3 netlist.
     - covered

Release 2.0: lane drops and the ring gap
----------------------------------------

Two faults of release 1.3 were shown after its release, each with an input
that fails at the ports (D1 and D2). Both are repaired in RTL for release 2.0,
and the repair was reviewed the same way before its layout: one reviewer who
had no part in it read the requirements, the specification, the interface and
the change, and worked cases through the RTL with a harness of the FIFO,
reorder buffer and merge. It found no fault in the repair and three risks,
D3 to D5. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - Both lanes at full rate, ``rec_ready`` high, ``IDLE_TIMEOUT`` 255,
       lane B 926 cycles behind lane A. A lane counted as waiting from its
       SRAM write on but offered its head two cycles later, so lane B waited
       about three of every 3.4 cycles and lane A, full, left only in the
       rest: 0.12 to 0.2 exits per cycle against 0.294 brought, 236 drops
       in 17,000 cycles. Equal timestamps on both lanes dropped on lane B
       the same way.
     - serious
     - A descriptor that finds the SRAM empty, no read in flight and a head
       free goes straight into the heads. The merge rule is unchanged, so a
       lane with a backlog in its SRAM still holds the other lane's lone
       head and order after a stall is kept.
     - ``+test=skew``: ``tc_full_rate_skew_926``, ``tc_full_rate_skew_1391``,
       ``tc_full_rate_equal_timestamps`` (no drops, every record, lane order)
       and ``tc_order_after_stall``; ``make stall-fifo-depth`` at
       ``FIFO_DEPTH`` 10, whose bad case with the full lane leaving whenever
       the other offers no head fails on order.
     - covered
   * - D2
     - A read of ``ID``, one idle cycle, then a frame for a later node cut
       after two bytes. The gap cycle had ``ring_in_valid`` low, so the
       answer started at once and ``ring_out`` carried ``a4 25 80 00 46 53 00
       03`` with no gap; the next node took six of them as a frame.
     - serious
     - The gap cycle that cuts a forwarded frame counts as forwarding.
     - ``+test=lanes_and_ring``: ``tc_ring_answer_after_cut_frame``, cuts
       after 1 to 5 bytes following the request by 1 or 2 idle cycles.
     - covered
   * - D3
     - Past the order bound, or in a long run of equal timestamps, a full
       lane has only its input FIFO left. A stop of admission of 20 cycles
       (a REQ or REP) dropped five or six descriptors at ``FIFO_DEPTH`` 6,
       7 or 8 at depth 4.
     - medium
     - None short of more storage. The *Flow stitcher interface* (Ordering)
       states the cost, about 0.3 descriptors per stopped cycle beyond the
       FIFO's margin.
     - ``make stop-drops`` (``+test=stop_drops``, ``tc_stop_drops``): 16
       REPs, each an install, with lane A full past the order bound. At most
       six drops of lane A per stop, none of lane B, none without a stop and
       every other record. The stop, bounded from the records at the pins,
       is at most 20 cycles. Run DT1 saw 3 to 5 drops and stops of at most
       18 or 19 cycles. ``make stop-drops-bad`` holds the merge 20 cycles
       longer and fails on the drop bound. ``make stop-drops-equal``
       (``tc_stop_drops_equal``) does the same with one timestamp on both
       lanes, so lane B is full and the 16 REPs go on lane A, and checks
       from its records' waits that lane B was full at each stop. Run EQ1
       saw 3 to 5 drops of lane B, none of lane A and stops of at most 18
       or 19 cycles, and its bad case fails on the drop bound.
     - covered
   * - D4
     - After a ``rec_ready`` stall with both buffers full and equal
       timestamps, lane B keeps dropping after ``rec_ready`` rises until lane
       A's equal descriptors have gone.
     - low
     - None: order is kept there. The interface names older and equal
       descriptors.
     - ``tc_order_after_stall`` checks the order. ``make stall-drops``
       (``+test=stall_drops``, ``tc_stall_drops``): both lanes full on
       equal timestamps, lane A keeping room on equal timestamps, and lane A
       full behind lane B's older descriptors. After the rise a lane may
       drop nothing whose first beat comes more than 10 cycles after the
       merge took the other lane's last older or equal descriptor, a lane
       with room nothing, and no lane anything in 2,000 cycles. Run ST1 saw
       1 to 3 cycles. ``make stall-drops-bad``, a lane FIFO that drops until
       it is seen empty, fails with 14 to 16.
     - covered; the interface names no time, so the 10 cycles are derived
       in run ST1
   * - D5
     - The bypass adds a 192-bit mux in front of the head registers and makes
       the SRAM enables depend on the ``stored == 0`` test.
     - low
     - The new paths start from flops (the FIFO's read register and its
       valid, the SRAM output). A path class times them.
     - Path class ``reorder_heads`` in ``make path-classes`` on the release
       2.0 database.
     - see *Path classes*
