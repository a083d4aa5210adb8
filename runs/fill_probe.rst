Fill probe of the write buffer and the record queue
===================================================

The connection update's write buffer and the record queue each have 16
places, and the merge admits a descriptor only while ``in_flight + wb_count +
1 <= 16`` and ``in_flight + queue_count + 1 <= 16``. The mutant rounds showed
that the write buffer never gets near its 16 (*Patched bench: counter carry
and mutant draws*, section Second round, and *Mutant draws, third round:
write buffer, counter carry and ring withdrawal*, section The write-buffer
bound). We probed both fills on the same bench, counted what the two unused
write-buffer entries cost in release 1.2's netlist, and asked whether the
record queue's last places are ever used.

The probe
---------

The second round probed ``wb_count`` in a build copy that was not kept. This
time the probe is a module of its own (``tests/cases/fill_probe.sv``), bound
into ``ts_merge`` in a Verilator build of the patched copy, so the bench and
the RTL stay as they are. It records, over the cycles out of core reset, the
largest ``queue_count`` and ``wb_count``, the largest ``in_flight`` plus each,
and the cycles with ``queue_count`` at 16. The RTL assertions stay in, so a
queue or buffer that overfills stops the run. ``make fill-probe`` runs the
patched bench's twelve sign-off runs, ``+test=backpressure +carry`` included,
and fails on a run that fails or prints no probe line.

On commit 85b8c4e (``make fill-probe``, built in 55 s, 715,194 core cycles in
all):

====================  =======  =====  ===============  ===========  ======  ================
Run                   Cycles   Queue  In flight and    Cycles with  Buffer  In flight and
                                      queue            queue at 16          buffer
====================  =======  =====  ===============  ===========  ======  ================
basic                 26,111   1      7                0            3       9
workload              17,972   16     16               675          9       16
forwarding            34,388   16     16               4,589        13      16
cm                    141,424  1      6                0            1       6
psn                   28,651   1      10               0            2       10
skew                  33,751   16     16               682          4       11
flush                 29,575   1      10               0            4       11
reset_tap             36,832   16     16               2,291        6       15
reset_core            35,802   11     16               0            3       9
reset_ring            27,133   1      6                0            2       8
backpressure, carry   261,783  16     16               277          6       15
lanes_and_ring        41,772   16     16               1,469        4       13
====================  =======  =====  ===============  ===========  ======  ================

``make fill-probe-bad`` applies ``tests/cases/queue_credit_17.patch``, which
lets the merge admit while ``in_flight + queue_count + 1 <= 17``, and passes
only when the probe fails. On the same commit it failed in both of its runs,
at the queue's overflow assertion::

    [5550000000] %Error: record_out.sv:120: Assertion failed in flow_stitcher_tb.dut.u_record_out: 'assert' failed.
    fill probe: run backpressure failed (exit 1, no verdict, no probe line)
    [1668000000] %Error: record_out.sv:120: Assertion failed in flow_stitcher_tb.dut.u_record_out: 'assert' failed.
    fill probe: run forwarding failed (exit 1, no verdict, no probe line)

Write buffer
------------

The buffer held 13 records at most, in ``+test=forwarding``, as in the second
round. That agrees with the argument: once the merge's guard stops admitting,
C1 is empty in at least three cycles before the last admitted descriptor's
own write at C4, and each of those cycles drains a record, so the buffer
stays at 16 - 3 = 13. A lowest-free allocation takes entry 13 while entries 0
to 12 are valid and one of them drains in the same cycle, and takes entry 14
only with entries 0 to 13 valid. Entries 14 and 15 are therefore never
written, and their storage and their part of the search, allocation and drain
logic serve no function.

We counted their cells in the netlist of release 1.2's database
(``build/eco2/final/flow_stitcher.v``, DEF MD5
4b512ef8defdb7358e17e82694ea2cae) with ``python3 scripts/entry_cells.py
NETLIST 14 15``. Registers are counted by name: ``wb_data``, ``wb_id``,
``wb_valid``, ``c1_wb_hit`` and ``c1_wb_written`` of entries 14 and 15, and
every ``wb_older`` bit whose row or column is 14 or 15 (the flattened index is
16 x row + column). Synthesis names no gate, so gates are counted by their
connections, stopping at registers, macros and ports. A gate counts on the
write side when all its loads end at data pins of those registers (the hold
and enable selects, allocation, age update, repair buffers), and on the
search side when its inputs come from those registers and from no register
of entries 0 to 13 (the ID compares, the select terms of the forwarding and
drain data, the age terms of the oldest-entry search). A gate that merges
entries 14 or 15 with another entry, such as the last levels of an OR tree
over all entries, is not counted, so the gate figure is a lower bound. Scan
links are not followed.

==========================================  ===========
Cells of entries 14 and 15, release 1.2     Count
==========================================  ===========
``wb_data`` registers                       256
``wb_id`` registers                         18
``wb_valid`` registers                      2
``wb_older`` registers                      58
``c1_wb_hit`` and ``c1_wb_written``         4
Registers                                   338
Gates, write side only                      387
Gates, search side only                     95
Gates on both sides                         279
Cells in all                                1,099
==========================================  ===========

The 1,099 cells are 2.1% of the 53,438 placed cells. Release 1.0's netlist
gives 1,098 and release 1.1's 1,099. As a check of the method, entries 12
and 13 give 1,091 and entries 0 and 1 give 1,112, and the script fails on an
entry that has no registers::

    $ python3 scripts/entry_cells.py build/eco2/final/flow_stitcher.v 16
    entry cells: no register of entries [16] in build/eco2/final/flow_stitcher.v

The frozen layout keeps the two entries. A later layout from RTL should take
a buffer depth of 14 under the present guard, or keep 16 entries and let the
guard count the three drains. Either change needs the bound proved again
(``make mutant-proof-write-buffer`` on the changed RTL), and a depth of 14 also
removes seed 3's mutants 18 and 20 and seed 4's control mutant 107, which live
in the two entries.

Record queue
------------

The queue held 16 records, the head register and all 15 places of the
store, in six of the twelve runs, for up to 4,589 cycles of a run, and
``in_flight + queue_count`` never exceeded 16. Its last places are reachable.
Unlike the write buffer, the queue has no drain of its own: a record leaves
only when ``rec_ready`` is high, and the record writer may hold it low for any
time. Once ``in_flight + queue_count`` reaches 16 with ``rec_ready`` low, every
descriptor in flight that gives a record lands in the queue, so the credit
rule is its only bound, and the bad case shows that one more credit
overfills it. The queue's depth matches its rule, and no place of it is idle.

What was not covered
--------------------

- A simulation reaches fills and bounds none. The probe shows that the queue
  reaches 16 and the buffer 13 in these runs. That the buffer never exceeds
  13 rests on the argument above and on ``make mutant-proof-write-buffer``,
  whose bookkeeping part is undecided (``write_buffer_proof`` in
  ``signoff/pending``). That the queue never exceeds 16 rests on the credit
  rule and the RTL assertions, which are simulation too.
- The probe ran on the patched copy (release 1.1's and 1.2's function) with
  one seed and the bench's own stimulus. Release 1.0's copy, the carry runs
  outside the sign-off bench and the gate-level netlist were not probed.
- The cell count reads connections, not logic. It does not tell which of the
  gates common to several entries would also shrink at a depth of 14, and no
  synthesis at a depth of 14 was run.
- Neither target is a CI step. ``make fill-probe`` took under 2 minutes and
  ``make fill-probe-bad`` about 1, most of it the build.
