..  ------------------------------------------------------------------
..  25_release_1.2.rst  Release 1.2 with the new top tree, clean clone
..  ------------------------------------------------------------------

============================================================
Run 25: release 1.2 with the new top tree from a clean clone
============================================================

This run rebuilt release 1.2 with the top's clock tree of run 24 from a
clean clone of commit dac5136 with ``make signoff``, after the test command
of continuous integration had run on another clean clone of the same commit
with an empty HOME.

1. Sign-off
===========

``make signoff`` rebuilt both levels from RTL to GDS, ran every own check and
the hand-off views with their read-back, and both sign-off runs. It took
74 min 51 s on the machine's 15 cores, with nothing else running::

    SIGNOFF PASS vigor_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    OPEN  mutants      1 of 2 items passed, 1583 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN vigor (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

The DEF files of both levels were identical to the working tree's of run 24
byte for byte. The record check passed at both levels against the
figures of run 24, and both power goals passed. The top's only open check is
mutants, 23 of 30 caught against the bar of 26, listed in
``signoff/pending``. The lock check was not applicable in the clone, which
has no locked copy beside it, and passed in the working tree's runs of
run 24.

2. Own checks
=============

Every own check of ``make signoff`` ran on the clean clone's layouts, with the
results in the following table.

======================================  =============================================
Own check                               Result
======================================  =============================================
Flat timing, both modes and corners     FLAT TIMING PASS in all four runs
Clocks, flow's extraction               CLOCK CHECK PASS: core_clk 2.602 ns, 0.535 ns;
                                        lane_clk 1.936 ns, 0.290 ns
Clocks, sign-off's extraction (new)     CLOCK CHECK PASS: core_clk 2.863 ns, 0.641 ns;
                                        lane_clk 2.018 ns, 0.286 ns
Partition timing and Gray pointers      LANE TIMING PASS at slow and fast
Floorplan                               PASS for both levels and the final top;
                                        final utilization 66.9% and 64.3%
Scan shift, all ten chains              PASS (10 chains, 136 spare flops left out)
Reset domains                           PASS
Four-state reset, RTL and netlists      PASS in all eight runs
Equivalence, both levels                EQUIVALENT (exit 0) in both
Supply feed points                      MATCH
Netlist run                             4, 4, 4 and 5 frames matched
Spare cells                             9 groups (135 cells) and 32 (480), all open
Views read back                         VIEWS CHECK and TIMING MODEL CHECK PASS for
                                        all views
======================================  =============================================

3. Continuous integration
=========================

``.ci/run`` on a clean clone of commit dac5136, with an empty HOME, passed in
57 min 13 s::

    FLAT TIMING PASS  func slow

    real	57m12.726s

The kit's extra DRC rules of run 24 ran on three of the cores for the first
20 minutes of it, on the cores to which the own checks are pinned, and the
power runs of run 24 on three others for a few minutes. The run
is far over the 27 min of release 1.1 (run 19), because the clock gates
double the simulator's time of the bench and of every mutant run, and the
mutants of both levels run beside the flow before anything else can start.
The aim of about 30 minutes is not met.

4. Before and after
===================

The main figures of release 1.2 before and after the new tree are compared
in the following table.

=====================================  =======================  =======================
Figure                                 Run 23                   Run 25
=====================================  =======================  =======================
core_clk insertion, skew (flow RC)     5.09 ns, 0.56 ns         2.60 ns, 0.54 ns
core_clk insertion, skew (sign-off)    5.30 ns, 0.55 ns         2.86 ns, 0.64 ns
Top's clock buffers                    3,452                    2,291
Setup slack, partition and top         +0.956, +0.126 ns        +0.956, +0.086 ns
Hold slack, partition and top          +0.082, +0.074 ns        +0.082, +0.076 ns
Power, top with partitions, workload   133.27 mW                129.72 mW
Power, top with partitions, idle       34.06 mW                 31.05 mW
core_clk mean arrival, slow and fast   4.877, 1.982 ns          2.579, 1.141 ns
Final utilization, top                 64.7%                    64.3%
Mutants caught, top and partition      23 and 28 of 30          23 and 28 of 30
=====================================  =======================  =======================

5. Not run, or left open
========================

- ``signoff run --release`` was run on the partition only (run 24). At the
  top the mutants are open, and an open item fails a release run.
- The top's mutants stay at 23 of 30, listed in ``signoff/pending``.
- The bench takes about 100 s at the top, over the 40 s that the sign-off
  command asks for.
