..  ------------------------------------------------------------------
..  23_release_1.2.rst  Release 1.2 from a clean clone, CI
..  ------------------------------------------------------------------

==============================================
Run 23: release 1.2 from a clean clone, and CI
==============================================

Release 1.2 is the gated RTL of both levels (run 21) with spare cells
(run 22), laid out anew by the flow of release 1.1 with the clock scripts of
run 21, and with one constraint added at the top: the partitions' tied
weight bits held at 0 by case analysis (run 21, section 4). This run rebuilt
it from a clean clone with ``make signoff``, ran the test command of
continuous integration on another clean clone with an empty HOME, and
measured the idle power.

1. Sign-off
===========

``make signoff`` on a clean clone of commit 8a6c593 rebuilt both levels from
RTL to GDS, ran every own check and the hand-off views, and both sign-off
runs. It took 76 min 14 s, with the CI run of section 5 and other runs
beside it on the machine's 15 cores::

    SIGNOFF PASS vigor_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN vigor (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

The record check passed at both levels, so the clean clone reproduced the
working tree's figures. The DEF files of both levels were identical to the
working tree's byte for byte. The top's only open check is mutants, 23 of 30
caught against the bar of 26, listed in ``signoff/pending``. Both power goals
passed. The lock check was not applicable in the clone, and passed in the
working tree's bench run.

2. Own checks
=============

Every own check of ``make signoff`` ran on the clean clone's layouts, with
the results in the following table.

====================================  =============================================
Own check                             Result
====================================  =============================================
Flat timing, both modes and corners   FLAT TIMING PASS in all four runs
Clocks (flow's extraction)            CLOCK CHECK PASS: core_clk 5.089 ns, 0.555 ns;
                                      lane_clk 1.934 ns, 0.290 ns
Partition timing and Gray pointers    LANE TIMING PASS at slow and fast; worst spread
                                      0.37 ns, longest 1.66 ns
Floorplan                             PASS for both levels and the final top
Scan shift, all ten chains            PASS (10 chains, 136 spare flops left out)
Reset domains                         PASS
Four-state reset, RTL and netlists    PASS in all eight runs
Equivalence, both levels              EQUIVALENT (exit 0) in both
Supply feed points                    MATCH
Netlist run                           4, 4, 4 and 5 frames matched
Spare cells                           9 groups (135 cells) and 32 (480), all open
Views read back                       VIEWS CHECK PASS for all 8 views
====================================  =============================================

The project's clock check passes on the flow's extraction, 11 ps inside the
target::

    core_clk   insertion 5.089 of 5.1 ns  skew 0.555 of 0.8 ns  pass

The first gated top of run 21 gave 4.670 ns. The final top, rebuilt for the
constraint of run 21's section 4, came out 0.42 ns later, with the same
flow and settings. Run on sign-off's own extraction of both levels, the same
script gives::

    core_clk   all              14904     4.746     5.300     0.554
    FAIL  core_clk insertion 5.300 ns at u_readout.buffer[68]$_DFF_P_/CLK, over 5.1 ns

The gated branches deepened the top's tree: its buffers stand 22 to 34
deep, against 20 to 28 without gates, and the mean arrival at the top's
registers on sign-off's extraction rose from 3.878 ns (release 1.1, run 18)
to 4.877 ns. This miss of the specification's 5.1 ns is listed in
``signoff/pending``. Building the top's gated trees first, as in the
partition, did not lower it (run 21). A tree whose trunk reaches the gated
branches earlier, or gates of the readout's 256-flop slots split in two,
were not tried.

3. Power
========

The power of both levels with the workload's activity, by sign-off's power
check, and idle, by the project's own run, is given in the following table
against release 1.1 (run 20).

=====================================  ==============  ==============  ======
Figure                                 Release 1.1     Release 1.2     Goal
=====================================  ==============  ==============  ======
Top with four partitions, workload     200.84 mW       133.27 mW       170
Partition, workload                    11.15 mW        4.29 mW         9.5
Top's clock network                    23.80 mW        17.37 mW
Top's sequential cells                 55.41 mW        21.83 mW
Top's combinational cells              4.75 mW         4.63 mW
Banks                                  72.29 mW        72.29 mW
Top with four partitions, idle         121.65 mW       34.06 mW
Top's own cells, idle                  79.46 mW        25.21 mW
Partition, idle                        10.55 mW        2.21 mW
=====================================  ==============  ==============  ======

The idle run is ``make -f Makefile -f tools/power.mk power-idle`` on
``build/vigor`` and ``build/vigor_lane``, with sign-off's typical extraction
of each level::

    idle top without partitions   25.206 mW
    idle partition in the top     2.214 mW
    idle partition alone          2.214 mW
    idle top, partitions as sign-off counts them  34.062 mW

4. Before and after
===================

The main figures of release 1.1 and release 1.2 are compared in the
following table. Release 1.1's are those of runs 17 to 19 unless noted.

=====================================  =======================  =======================
Figure                                 Release 1.1              Release 1.2
=====================================  =======================  =======================
Synthesized cells, partition and top   11,512 and 45,640        10,158 and 36,997
Clock gates, partition and top         0 and 0                  23 and 195
Flip-flops gated, partition and top    0 of 1,494, 0 of 10,167  1,175 and 8,077
Spare cells, partition and top         none                     135 and 480
Utilization at placement               62.9% and 62.2%          63.4% and 62.6%
Die                                    7,310,682 um2            7,118,962 um2
core_clk insertion, skew (flow RC)     4.05 ns, 0.28 ns         5.09 ns, 0.56 ns
lane_clk insertion, skew               2.07 ns, 0.18 ns         1.93 ns, 0.29 ns
Setup slack, partition and top         +0.881, +0.541 ns        +0.956, +0.126 ns
Hold slack, partition and top          +0.042, +0.061 ns        +0.082, +0.074 ns
IR drop, VDD, top and partition        0.27%, 0.049%            0.17%, 0.027%
Mutants caught, top and partition      26 and 28 of 30          23 and 28 of 30
=====================================  =======================  =======================

The setup and hold slack include the clock-gating checks of every gate,
which are the gates' own setup and hold arcs and are timed in both modes at
both corners.

5. Continuous integration
=========================

``.ci/run`` on a clean clone of commit 95de105, with an empty HOME, passed
in 66 min 4 s. That is far over the 27 min of release 1.1 (run 19), but the
machine was not free: the clean-clone ``make signoff`` of section 1, a
whole sign-off of an earlier layout and the idle power runs shared its 15
cores for most of the time, and the own checks of both runs are pinned to
the same cores 3 to 6. The clock gates also double the simulator's time of
the bench and of every mutant run. The time of CI alone on this release
was not measured. Commits after 95de105 add the power scripts, a row of
``signoff/pending`` and documents, and leave every file that CI reads
as it was::

    FLAT TIMING PASS  func slow
    rc=0
    real	66m3.976s

6. Failed on the way, or not run
================================

- A check in the top's gating testbench that compared every bank's read
  stage with its value at the edge before, whenever the stage's gate was
  closed, was meant to catch the surviving mutant that holds a gate's test
  enable at 1. The mutant runs read the design flattened, where no reference
  into a bank's registers builds, so the whole mutant check stopped. The
  check was taken out again, and the survivor stays listed.
- The top's mutants catch 23 of 30 drawn, under the bar of 26, which is
  listed in ``signoff/pending``.
- The kit's extra DRC rules and the stricter antenna deck were not run on
  release 1.2's GDS.
- ``signoff run --release`` was not run, because the top's mutants and
  clock insertion are open.
