Flow stitcher design review
===========================

The plan was reviewed before any design work by reviewers who had no part in
it and read only the statement of work and the plan. Each finding came with a case worked through the plan, and the plan was
changed for every one. No requirement was eased. A second review of the
changed plan found six more cases, listed after the first. The decisions are
carried in the *Flow stitcher specification* and the *Flow stitcher
interface*.

The last columns name the run that covers each case: a testbench run
(``+test=NAME``), the FIFO unit test, a Murphi model or the floorplan check.
None of them has run yet, so every status is planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 14 6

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
     - ``+test=skew``
     - planned
   * - 2
     - Requests every 10 ns with a 2 us round trip. After the first ACK frees
       the only flag, the next ACK reports 9 ns. The first packet after an
       install shows as a gap, because REQ and REP carry no PSN.
     - serious
     - Per endpoint the record keeps the expected PSN, a tracker state, the
       tracked PSN and time, and a gap count. The first packet loads the
       expected PSN. A response reports latency only when it covers the
       tracked PSN.
     - ``+test=psn``
     - planned
   * - 3
     - Different connections of one bank, one per cycle. The merge stops at
       four below the buffer size, but nine descriptors are between M and C4,
       so the buffer ends two or three entries over and updates are lost.
     - serious
     - The merge counts every descriptor in M to C4 and admits only while that
       count, the buffer occupancy and one more fit in 16 entries.
     - ``model/pipeline.m``, ``+test=forwarding`` with the occupancy
       assertion
     - planned
   * - 4
     - 64 descriptors in a row on connection 6. Each reads the bank and adds a
       buffer entry, nothing drains, and the rate falls to 0.5 per cycle
       against the 0.59 that both taps need.
     - serious
     - The buffer keeps one entry per connection and a newer result
       overwrites it. C1 skips the bank read when a newer copy is in C2 to C4
       or in the buffer.
     - ``+test=forwarding``, ``+test=workload`` (throughput figure)
     - planned
   * - 5
     - Host A opens several QPs to B at once. The second REP matches two
       pending entries, takes the wrong QPN, and two connections share one
       record.
     - serious
     - Pending entries carry an age and a REP takes the oldest. A REQ already
       pending is a retransmission. REPs that return out of order stay
       mispaired, since the descriptor has no CM communication ID, and the
       interface says so.
     - ``+test=cm``, ``model/message.m``
     - planned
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
     - ``+test=reset_tap``, ``+test=reset_core``,
       ``tests/run_fifo_unit.sh``
     - planned
   * - 7
     - After an odd number of ring requests a core reset clears the
       acknowledge toggle and the core runs the last request again, for
       example a second flush. A ring reset clears the request toggle and the
       core makes a phantom write.
     - serious
     - First fixed by realigning the toggles after a reset. Replaced by a
       4-phase level handshake held through a reset of either side (second
       review, case 2).
     - ``+test=reset_ring``, ``+test=reset_core``, ``model/message.m``
     - planned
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
     - ``+test=flush``
     - planned
   * - 9
     - With the macros flush against the north and south edges, 170 to 290 of
       each stage's 552 pass-through flops have no site near their pins, and
       over the buffer columns the bits must pass a 10 um channel together
       with the SRAM pins.
     - serious
     - Both macro rows stand 5 um inside their core edge, and the strips hold
       the pass-through flops.
     - ``scripts/check_floorplan.tcl``, and the sign-off port budgets of
       ``pt_in`` and ``pt_out`` (425 ps)
     - planned
   * - 10
     - At depth 10 a plain Gray count wraps from 19 to 0 (11010 to 00000),
       three bits at once. A torn capture reads 13 entries in a 10-deep FIFO.
     - minor at depth 8, serious if the depth moves
     - Pointers count modulo twice the depth in a reflected Gray sequence
       that also steps one bit at the wrap, for any depth from 4 to 10.
     - ``tests/run_fifo_unit.sh`` at depths 4, 8 and 10, with a
       one-bit-per-step assertion on both pointers
     - planned
   * - 11
     - Only R0 and MY are legal, so an outer key way's pins face the body of
       the next macro. About 80 pins have no access where the two abut.
     - minor
     - A pin side that faces another macro keeps a channel of at least 10 um,
       and other sides keep 5 um.
     - ``scripts/check_floorplan.tcl``
     - planned

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 14 6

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
     - ``+test=skew``, one lane silent and the other at full rate for a long
       run, with no loss
     - planned
   * - 2
     - Realigning the ring toggles during a reset of one side repeats or
       invents a request.
     - serious
     - A 4-phase level handshake. The ring node holds a handed-over request
       until its acknowledge, and the core holds or makes it across its own
       reset. Cases: ring reset just after a hand-over (made once, answer
       dropped), core reset with a request pending (made once after the
       reset), a request in the first ring cycle after a reset.
     - ``+test=reset_ring``, ``+test=reset_core``, ``model/message.m``
     - planned
   * - 3
     - A CM REQ that is never answered stays pending and mispairs a later
       connection on the same address pair.
     - serious
     - Pending entries hold a 9-bit time tick and expire after
       ``REQ_TIMEOUT``. Expired entries are free and never matched. Case:
       REQ with QPN 10 unanswered, wait past the timeout, REQ with QPN 11 and
       REP with QPN 20 must install the pair 11 and 20.
     - ``+test=cm``
     - planned
   * - 4
     - A repeated CM exchange, or a reused QPN, installs the same key twice,
       and a lookup then hits two ways.
     - serious
     - Every install first searches both keys, rewrites a key found in its
       way and keeps the ID when both keys belong to one connection. Case:
       REQ and REP, REP lost, REQ and REP again must leave one connection, one
       key per endpoint, the same ID and a fresh record.
     - ``+test=cm``, ``model/message.m``
     - planned
   * - 5
     - A tap reset clears the write pointer before the core has seen the
       reset, and the core reads stale FIFO entries.
     - serious
     - The FIFO reset handshake freezes the write pointer and clears it only
       after the core has stopped reading. Case: tap reset with the FIFO
       empty at non-zero pointers must give no extra record, checked by a
       testbench assertion.
     - ``+test=reset_tap``, ``tests/run_fifo_unit.sh``
     - planned
   * - 6
     - A 1 MB write uses PSNs 0 to 1023 and only 1023 is acknowledged. With
       ten tracked bits held at the first packet, the ACK is 1023 ahead and
       never matches, and a later ACK reports a wrong latency.
     - serious
     - The tracked PSN follows the message to its last packet, with state 01
       while the message is still being sent. Case: a 1,024-packet write
       acknowledged once reports the latency from its first packet, and a
       short write after it reports its own.
     - ``+test=psn``
     - planned
