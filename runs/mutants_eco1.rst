Patched bench: counter carry and mutant draws
=============================================

``GAPS`` and ``BEHIND`` count in two 16-bit halves, and the upper half steps on
a registered flag that the lower half is all ones. The sign-off bench takes no
counter past 65,535, so that carry was left to the equivalence proofs.

Counter carry
-------------

The patched bench has a thirteenth run, ``+test=carry``, which is not in the
design file and so not one of the sign-off runs. It installs two connections,
one per lane, and sends requests that are by turns a GAP and a BEHIND against
the model's expected PSN. Every counter is read with the lanes quiet at each
of these points, and ``GAPS`` and ``BEHIND`` are also read while the records
stream in the first and the last step:

=====================  ===========  ===========
Step                   GAPS         BEHIND
=====================  ===========  ===========
Below the carry        65,000       64,000
Lower halves at FFFF   65,535       65,535
Carry of GAPS          65,536       65,535
Carry of BEHIND        65,536       65,536
Past the carry         68,000       67,000
=====================  ===========  ===========

The two counters carry in separate steps, so a carry taken from the other
counter's flag would show. ``RECORDS`` and both lanes' descriptor counters pass
65,535 in the same run and are read at every step.

``make eco-bench-carry`` builds the patched copy in Verilator with the options
of the sign-off bench and runs it. ``make eco-bench-carry-bad`` applies
``tests/cases/counters_no_carry.patch`` to a copy, which keeps the upper halves
of ``GAPS`` and ``BEHIND`` from taking the carry, and passes only when the run
fails at the first read after the carry of ``GAPS``. Both ran on the commit
that added them, on 4 threads:

================================  ========  =========  ==========  =================
Target                            Build     Run        Whole       Result
================================  ========  =========  ==========  =================
``make eco-bench-carry``          29 s      13 s       42 s        BENCH PASS
``make eco-bench-carry-bad``      28 s      13 s       41 s        BENCH FAIL, as
                                                                   required
================================  ========  =========  ==========  =================

The good run checked 135,004 records, 234 us of simulated time. The bad copy
failed where it should::

    ERROR 220888.400 ns cycle 234693 test carry: register 1e after the carry of GAPS reads 0, expected 65536 to 65536
    ERROR 224328.400 ns cycle 238348 test carry: register 1f after the carry of BEHIND reads 0, expected 65536 to 65536
