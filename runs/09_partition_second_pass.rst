..  ------------------------------------------------------------------
..  09_partition_second_pass.rst  Partition after the review fixes
..  ------------------------------------------------------------------

Run 09: vigor_lane signed off after the review fixes
====================================================

The partition was rebuilt from synthesis to GDS and views with the review
fixes of run 08 in its RTL (the crossings' ready and open handshake, the
mapper's full-width clamp) and two flow changes, then signed off with
``signoff run signoff/vigor_lane.toml --record`` (commit a6bdd99, sign-off in about
8 minutes).

::

    SIGNOFF PASS vigor_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first flow change is the core clock tree. Its insertion of 1.589 ns was
over the partition's 1.5 ns share (the only miss of run 07). The tree now uses
``sg13g2_buf_16`` at the root and in the trunk, 200 um apart, in place of
``sg13g2_buf_8`` every 100 um. A trial on the placed partition gave
1,318 to 1,541 ps at the clock stage with the old buffers and 848 to 1,076 ps
with the new ones, and 1.10 ns after routing.

The second change followed the first sign-off of this layout, which passed
with 8 ps of hold at the fast corner in shift mode, on the core-to-lane
crossings into ``u_buffer.u_freed_sync``. In shift mode both ends are on
``core_clk``, and the shorter core tree had taken most of the margin that one
delay cell ahead of each lane-side synchronizer gave. Two cells in series now
stand there, and the hold slack rose to 61 ps.

================================  ==========  ==========  ==========
Figure                            Run 06      First       Run 09
================================  ==========  ==========  ==========
Synthesized cells                 11,076      11,512      11,512
Setup slack, slow                 +0.967 ns   +1.290 ns   +1.194 ns
Hold slack, fast                  +0.060 ns   +0.008 ns   +0.061 ns
core_clk insertion, slow          1.589 ns    1.140 ns    1.138 ns
lane_clk insertion, slow          2.808 ns    2.115 ns    2.113 ns
Gray spread, longest path         0.43, 1.17  0.29, 0.99  0.37, 1.68 ns
Utilization                       62.6%       62.2%       62.1%
Static IR drop                    0.073%      --          0.043%
Power, workload activity          10.3 mW     10.2 mW     10.2 mW
Mutants, all and control          96.7, 80%   --          93.3, 85%
Coverage, lines and branches      100, 100%   --          100, 98.4%
================================  ==========  ==========  ==========

The insertion and Gray-pointer figures come from the project's own partition
check (``make lane-check``), the others from the sign-off report. The Gray
pointers' longest path grew by the second delay cell on the freed pointer,
which is still far inside its 5.0 ns bound, and their spread is unchanged in
kind because every bit gets the same cells. The branch coverage fell because
the new handshake adds branches that only a reset in a narrow window takes.

The partition's DRC ran the kit's main and extra rules and found nothing. Not
run: the stricter antenna deck of the sign-off notes, which was run on the
top's GDS only (run 10).
