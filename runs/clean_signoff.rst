Sign-off from a clean checkout
==============================

``make signoff THREADS=8`` ran in a fresh clone of commit 29040c3 with an empty
build folder and an empty HOME. It rebuilt synthesis, every layout stage and
the GDS, ran the whole sign-off in func, shift and capture at the slow, typical
and fast corners, and then the project's own checks. It took 12.5 minutes.

Lines from the sign-off report::

    PASS  slack        66 of 66 items passed, 271 s
    PASS  clocks       24 of 24 items passed, 419 s
    PASS  lvs          11 of 11 items passed, 533 s
    PASS  drc          3 of 3 items passed, 687 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS chinaberry_fhi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check read N/A only because the clone had no locked limits beside it;
the project's copy equals them (``signoff lock``: LOCK PASS). The record check
found the main figures within 2% of ``runs/signoff.csv``, so the rebuild gives
the signed-off layout.

Lines from the project's own checks::

    scan-shift: chain 7 length 978 expected 978 faults 0
    scan-shift: passed
    four-state: 1385 samples, 0 with an unknown control output, 7 beats and 1 frames out
    tree   func     slow    clk_core    6381   6.693   7.489   0.796  insertion over 3.80 ...
    tree   func     slow    clk_eth     1331   4.917   5.577   0.660  insertion over 3.80 ...
    make check-clock-report failed

``make signoff`` therefore exits with an error: the clock insertion delay and
skew miss their targets, as ``signoff/pending`` lists. The floorplan check
prints utilization as open for the same reason.

Not checked here: the hand-off views, which ``make views`` builds from the same
layout in about a minute.
