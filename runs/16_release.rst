..  ------------------------------------------------------------------
..  16_release.rst  Release 1.0 on a clean clone
..  ------------------------------------------------------------------

====================================
Run 16: release 1.0 on a clean clone
====================================

Release 1.0 is commit e00d4e2. A clean clone of it, with ``build`` linked to
an empty folder, ran ``make signoff``, which rebuilt both levels from RTL to
GDS, ran every own check of the project and then the sign-off command on the
partition and on the top. ``signoff run --release`` then ran on both levels
in the same clone. Finally the test command of continuous integration ran on
another clean clone with an empty ``HOME``.

1. make signoff
===============

``make signoff`` took 34 min 47 s on the 15 cores of the machine that ran it.
Run times are figures of that machine: the same ``make signoff`` of commit
c7387ef on another machine of the same kind took 69 minutes, with the same
verdicts and figures. Its last lines for each level were::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vigor_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vigor: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check is not applicable in a clone outside the project's folder,
which has no locked copy beside it. The goals are each level's die area and
macro area, and the top's frame rate (419,852 um2 against 420,000, and
7,310,682 um2 against 7,325,000), and the record check reproduced every
recorded figure of run 11 within 2%.

The own checks that ``make signoff`` ran before the sign-off command all
passed. They are listed in the following table with their results.

==================================  ==================================================
Check                               Result
==================================  ==================================================
Floorplan, both levels              placed 62.9% and 62.2%, final 64.7% and 63.1%,
                                    aspect 1.1000, channels 20.16 um, corridor
                                    150.72 um; both bad floorplans rejected
Partition clocks and Gray pointers  lane_clk 1.90 ns, 0.06 ns; Gray spread 0.36 ns,
                                    longest 1.63 ns (slow)
Four-state reset, RTL and netlists  8 runs pass, both levels, both first resets
Scan shift through the top          10 chains pass
Reset domains                       no flip-flop on a foreign reset
Flat timing, both levels            func slow +0.544 ns, fast hold +0.048 ns;
                                    shift slow +2.163 ns, fast hold +0.048 ns
Clock targets, flat                 core_clk 4.05 ns, 0.28 ns; lane_clk 2.07 ns,
                                    0.18 ns
Equivalence, both levels            equivalent
Supply feed points                  the committed files match the layout
Netlist run                         12 of 12 frames, 98,304 beats
Hand-off views read back            every view of both levels passes
==================================  ==================================================

The layout is the one of run 11: the DEF files of both levels in the clone
are byte for byte those that runs 11 and 13 read.

2. Release runs
===============

``signoff run --release`` on the partition and then on the top, in the same
clone, took 28 min 43 s together on seven cores. Both passed::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS vigor_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS vigor: 30 passed; not applicable: lock, frozen, rebuilt, faults

A release leaves the kit's extra DRC rules out at this size, at both levels.
The partition's routine sign-off runs them, and they were run apart on the
top's GDS of this layout, with no marker (run 13).

3. Continuous integration
=========================

``.ci/run`` on a clean clone of e00d4e2, with an empty ``HOME``, passed in
29 min 57 s. It ran on eight of the machine's cores while the release runs
took the other seven, so it is slower than on the whole machine; run 10's
clean-clone run of the same target, before the netlist run and the new
checks were added, took 23 min on all cores.
