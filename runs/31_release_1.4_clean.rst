..  ------------------------------------------------------------------
..  31_release_1.4_clean.rst  Release 1.4 rebuilt and signed off
..  ------------------------------------------------------------------

===========================================================
Run 31: release 1.4 rebuilt on a clean clone and signed off
===========================================================

Commit af5afdf was cloned into an empty folder and built with an empty
HOME: first the test command (``.ci/run``, which calls ``make ci``), then
``make signoff`` in the same clone. No ``../shared/lock`` lies beside the
clone, so sign-off's lock check is not applicable there; the working
tree's release runs below compared the lock.

1. Test command
===============

``.ci/run`` passed in 886 s (14 min 46 s) with other runs on the machine.
It rebuilt both levels from RTL, ran the bench and the mutants of both
levels, the early and routed checks, and every own check with its bad
input, the bench's ``frame_count`` run included (193 s). The DEF files of
both levels equal those of run 30 byte for byte, so every layout figure of
run 30 holds for this commit. The GDS files differ only in their header's
time stamp.

2. make signoff
===============

``make signoff`` rebuilt nothing further, ran every own check, the
``frame_count`` run (247 s), the views and their read-back, and then both
levels' whole sign-off runs.

::

    SIGNOFF PASS vigor_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vigor: 30 passed; not applicable: lock, frozen, rebuilt, faults

3. Release runs
===============

On the working tree, which holds the locked copies, ``signoff run
--release`` gave the following.

::

    SIGNOFF PASS vigor_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vigor: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` took 2,285 s (38 min 5 s) and exited 0. The top's mutants
were 86.7% by the design's own bench in both top runs (26 of 30, bar 85%),
and the partition's 90%. The record checks passed on ``signoff.csv`` as run
30 wrote it.
