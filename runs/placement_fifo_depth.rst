Placement runs P3 and P4: FIFO depth and the scan pins
======================================================

The input FIFO depth moves the size most. With depth 8, P2 placed 51,905 cells against the estimate
of 48,000. We synthesized the same RTL at depths 6 and 4:

=====  =================  ============
Depth  Synthesized cells  Placed cells
=====  =================  ============
8      45,793             51,905
6      43,822             49,805
4      43,880             not placed
=====  =================  ============

Depth 4 saves no cells over depth 6, so we chose 6. It is the nearest to the estimate and keeps two
entries over the FIFO's round trip of about 2.9 descriptor times. P3 placed it.

P3 missed by 52.8 ps on one endpoint, ``u_tapb_capture/capture_valid`` to ``scan_out``. Each chain
snakes north through a vertical slice of its domain's flops and ends at the north edge of that
slice, but all scan pins stood at the north-east corner. The lane chains and the western core
chains therefore ended about 200 um from their ``scan_out`` pins. P4 moved the scan pins of chains
0 to 3 and 8 to 11 to the north-west corner and left the others at the north-east (commit 602a02a).

==============================  ==========  ==========
Figure                          P3          P4
==============================  ==========  ==========
Setup WNS                       -52.8 ps    +28.4 ps
Setup TNS                       -52.8       0
Failing endpoints               1           0
Final overflow                  0.0983      0.0998
==============================  ==========  ==========

The floorplan check passes on P4 but for the chain length, which stays in ``signoff/pending``: the
eight core chains hold 1,240 or 1,241 flops each, against the plan's 1,000.
