Shortest wait at the full exit
==============================

The second order bound was 873 cycles, derived from a full flag that finds
three heads. With both lanes running, a head taken by order just before the
flag can leave the flag two heads, and the youngest then goes one cycle
sooner. Run FX1 checked the new derivation in a cycle model of the reorder
buffer and the merge's pick, written for this run and not kept in the
repository. It follows ``reorder_buffer``'s port, count, read and head
equations and ``ts_merge``'s pick and age window, with no admission holds. The
input FIFO offers a descriptor two core cycles after the tap writes it and
takes two cycles per entry. Lanes run at full rate with +/-100 ppm, and
timestamps count 1 per ns.

Waits
-----

Waits count to the cycle in which the merge takes the head, from its write and
from the cycle in which it reached the buffer (its write unless the full flag
held the write back). Runs of lane B alone have 4,000 descriptors. Runs of both
lanes have 4,000 per lane, lane A late by a skew of 868 to 875 cycles, or
drawn between 870 and 875 in the 48 runs at 255.

=====================  ===============  =================================  ==============================
``IDLE_TIMEOUT``       Lanes, runs      Shortest wait at the full exit     Heads at that wait
=====================  ===============  =================================  ==============================
255                    B alone, 4       873 / 873                          3,011 of 14,976
255                    both, 48         872 / 872, and 871 / 872           8,269 and 9
111                    B alone, 8       873 / 873                          5,996 of 29,952
111                    both, 8          872 / 872                          868 of 8,743
110                    B alone, 8       871 / 871                          744 of 11,238
110                    both, 8          870 / 871                          4 of 3,828
=====================  ===============  =================================  ==============================

The first figure counts from the write and the second from the cycle the head
reached the buffer. The 871 at 110 comes from the one-head case of the
specification's derivation. The model's lines (cycle, lane with 1 for B,
timestamp, exit, wait from the write) for one of them:

::

    (1184, 1, 286, 'age', 876)
    (1185, 1, 289, 'age', 874)
    (1186, 1, 292, 'full', 871)

Lane B's two heads ahead go by age in the two cycles before the flag, and the
flag finds one head. At 111 the head just ahead has waited at most 874 cycles
when it would have to go, short of the 881 that the timeout needs, and no run
showed a wait below 872 from the cycle of reaching the buffer. A held write
shortens only the wait from the write, by one cycle (871 / 872 at 255 and
870 / 871 at 110). The one such run we examined had a skew of 874.8 cycles,
past the bound.

Order
-----

With both lanes at full rate, order held up to a skew of 871.4 cycles at
``IDLE_TIMEOUT`` 110, 111 and 255, in 40 runs of 2,000 descriptors per lane
for each skew from 870.6 to 871.8 in steps of 0.2 cycle. The first records out
of order came at 871.6 (110) and 871.8 (111 and 255), and each followed a head
of lane B that had left by the full exit 872 cycles after its write.

At 110 the one-head case can still be reached from the other lane. In a run
of lane B alone, a descriptor of lane A with the timestamp of a head that left
871 cycles after reaching the buffer was placed to reach the core in the cycle
in which that head left. In 20 of 20 such probes lane B's head went first, one
or two cycles ahead of lane A's descriptor of equal timestamp, which would
have gone first had it waited. A timestamp finer than the lanes' spacing would
make that a record out of order at a skew of 871 cycles.

What changed
------------

The interface's second bound is 872 cycles with ``IDLE_TIMEOUT`` 111 or more
and 871 with 110 or less. From 110, where the bounds are 873 and 871, the
second bound decides. The specification derives the figure once, for three,
two and one head, and the known limits, design review row 1 and the *Protocol
models* note give it. The bench's stop-drops case, which requires lane A's
records to leave the pins more than the bound after their beats, now names
872 in its comment and its check, which is unchanged in effect. ``make
stop-drops`` passed after the change, with lane A's records 887 to 889 cycles
after their beats.

Not done
--------

No bench test sends the one-head case. The model is not the RTL, and its
FIFO timing and the absence of admission holds are simplifications. The
figures of the two-head case rest on the model and on the derivation, and
those of the one-head case on the derivation, the model and the probe above.
