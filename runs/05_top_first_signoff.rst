..  ------------------------------------------------------------------
..  05_top_first_signoff.rst  Top level placed, routed and signed off
..  ------------------------------------------------------------------

Run 05: first full sign-off of vigor
====================================

The top was synthesized against the routed partition's slow view (45,355
cells), floorplanned by the area rule (die 2,828.16 x 2,570.40 um, 61.6% of
the core outside the partitions at the floorplan), placed, given scan chains 8
and 9, clock trees, hold repair in both modes, routing with antenna repair and
fill, and streamed to GDS with the kit's cells, the banks and the partition's
GDS. The early sign-off of the placed DEF passed every check it judges, which
covers review finding R11. Placed setup slack was +0.49 ns at the slow corner
with 5% OCV and the locked uncertainty, within the -0.39 ns that the
trial-netlist stage allows.

``signoff run signoff/vigor.toml`` then took 19 min 5 s:

::

    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  antenna      0 of 1 items passed
      fail nets: net8125 on Metal3 at u_lane3/pose_tx[0] (ratio 211.44, at most 200.00)
    FAIL  crossings    3 of 5 items passed
      fail unlisted/func: 44 crossings with no [[crossing]] entry: scan_in[0]
           (asynchronous) to u_lane0.scan_in[0] (lane_clk0) ...
      fail reset/core_rst_n: core_rst_n reaches u_lane0.core_rst_n, which is no flip-flop ...
    ERROR lvs          11 of 12 items passed
      error inside/vigor_lane: nothing shows that this macro is clean
    FAIL  levels       0 of 1 items passed
      fail vigor_lane: no run of its own has judged this GDS
    SIGNOFF FAIL vigor (not signed off): 26 passed; failed: crossings, antenna, lvs, levels, record

The main figures are the following.

=============================  ==============  ===========================
Figure                         Value           Target
=============================  ==============  ===========================
Setup slack, slow              +0.297 ns       0 or more
Hold slack, fast               +0.085 ns       0 or more
core_clk latency, top          4.79 ns         5.1 ns across all levels
core_clk skew, top registers   0.19 ns         0.8 ns across all levels
Router violations, DRC         0, 0
IR drop                        0.064%          2.0%
Power (workload)               158 mW
Placed cells                   58,381
Wire length                    5.08 m
=============================  ==============  ===========================

The lvs and levels failures needed a sign-off run of the partition on the
same GDS, which run 06 then gave. The crossings failures come from the
partition being a black box at this level: its scan inputs and reset pins are
seen as crossings into pins that are no flip-flops. The antenna fault sits on
a net into the partition, whose abstract carries no antenna values.

Global routing of the placed top ended with no overflow (the first routes
were short of 24,645 tracks, and the iterations cleared them), at 13% to 21%
use of Metal2 to Metal4. Detailed routing fell from 116 violations to 0. The
band above the partitions is 370 um, far wider than the 100 um that review
finding R9 asked for, because the area rule made the die taller than the
arrangement needs.
