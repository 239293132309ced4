..  ------------------------------------------------------------------
..  11_outline_closure.rst  Both levels at the frozen outline
..  ------------------------------------------------------------------

=========================================
Run 11: both levels at the frozen outline
=========================================

The locked limits now hold a die-area goal for each level: at most 420,000
um2 for ``vigor_lane`` (176 rows of 624 um at 63%) and 7,325,000 um2 for
``vigor`` (62% outside four partitions, 1.1 times as wide as tall). Run 09's
partition was 434,004 um2 at 60.8% placed utilization, so it missed its goal.
This run rebuilt both levels at the new outline and fed the static IR
analysis where the supply really enters each level.

1. Outline
==========

The partition's area rule grew its synthesized cells by 10% for scan, trees
and repair, but placement grew them by 5.75% (199,453 over 188,621 um2), so
the core was a tenth too large. The rule now uses the measured growth and
gives 176 rows, a partition of 624 by 672.84 um. The top's rule counted its
synthesized cells without growth, which placement raised by 6.8%. With that
growth at 62% the die came out at 2,840.64 by 2,581.74 um (7,333,790 um2), over
its goal, because the top's cells are 0.1% larger than at RTL freeze. The
die is now sized at 62.5%, which returns it to 2,835.84 by 2,577.96 um.

The floorplan check accepted any utilization up to three points over the
target and none under it, and did not check the aspect ratio. It now fails a
level more than one point from its target either way, and a top die that is
not 1.1 times as wide as tall within a site or a row. Both bad floorplans now
fail on these findings too::

    FAIL  utilization 53.4 % is under the target of 62 % by more than a point
    FAIL  die aspect 1.0857 is off 1.1 by 36.00 um of width and 32.73 um of height
    FAIL  utilization 10.9 % is under the target of 63 % by more than a point

2. IR drop at the feed points
=============================

The grids of both levels were analysed as fed over all their supply pins, so
every TopMetal2 strap of the top and every TopMetal1 strap of the partition
was held at the supply along its whole length. The top is now fed at the two
ends of each full-width TopMetal2 strap, where the chip's core ring or grid
joins it (84 points on ``VDD``, 86 on ``VSS``), and the partition at the vias
that the top's straps drop onto its TopMetal1 straps (143 and 132 points).
``scripts/power_sources.tcl`` writes both lists from the final DEF files into
the files that the sign-off configurations include. The top's power counts
each partition with the 11.15 mW of its own run::

    pass drop/VDD: 0.2658 % (at most 2), 3.19 mV
    note: static, with ideal supplies: VDD at the 84 points of power.sources

The drop stays far inside the 2.0% and 1.0% shares, so the grid was not
changed. Sign-off's power note shows that the top counts each partition's
own run power, so the top's figure is no longer an estimate.

3. Results
==========

Both levels were rebuilt from the same RTL and signed off. The figures before
(runs 09 and 10) and after are compared in the following table. Setup is at
the slow corner and hold at the fast one, both from sign-off, and
utilization is that of the floorplan check.

==============================  ======================  ========================  ========================  ========================
Figure                          vigor_lane, run 09      vigor_lane, run 11        vigor, run 10             vigor, run 11
==============================  ======================  ========================  ========================  ========================
Die                             624 x 695.52 um         624 x 672.84 um           2,835.84 x 2,577.96 um    2,835.84 x 2,577.96 um
Die area, goal                  434,004 um2, none       419,852 um2, 420,000      7,310,682 um2, none       7,310,682 um2, 7,325,000
Utilization placed, final       60.8%, 62.1%            62.9%, 64.7%              62.8%, 63.8%              62.2%, 63.1%
Setup WNS, TNS                  +1.194 ns, 0            +0.881 ns, 0              +0.481 ns, 0              +0.541 ns, 0
Hold WNS                        +0.061 ns               +0.042 ns                 +0.057 ns                 +0.061 ns
IR drop VDD, VSS                0.043%, worst rail      0.049%, 0.048%            0.074%, worst rail        0.27%, 0.26%
Feed                            all TopMetal1           143 and 132 vias          all TopMetal2             170 strap ends
Power                           10.19 mW                11.15 mW                  198.6 mW                  200.8 mW
Router and DRC violations       0, 0                    0, 0                      0, 0                      0, 0
==============================  ======================  ========================  ========================  ========================

Flat timing across both levels gives +0.544 ns of setup (functional, slow)
and +0.048 ns of hold (fast), and ``core_clk`` reaches every sink within
4.05 ns with 0.28 ns of skew, against 5.1 ns and 0.8 ns. The lane clocks
reach theirs within 2.07 ns with 0.18 ns of skew. The reset domain check
passes. The partition's record check failed on the moved figures (die,
core, power, setup), which were then recorded.

4. Not checked here
===================

The kit's extra DRC rules are left out of the top's sign-off configuration.
Their run apart on this GDS, and the minimum-area shapes that an earlier
layout showed, are in run 13.
