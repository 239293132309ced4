..  ------------------------------------------------------------------
..  10_top_second_pass.rst  Top level after the review fixes
..  ------------------------------------------------------------------

Run 10: vigor signed off after the review fixes
===============================================

The top was rebuilt from synthesis to GDS with the review fixes of run 08 in
its RTL (the register bridge's handshake, the pose unit's limits, the
deskew's wait after a truncated frame) and on the partition views of run 09,
whose core tree is now 1.1 ns instead of 1.6 ns. ``signoff run
signoff/vigor.toml --record`` on the layout of commit 3893afa took about 14
minutes:

::

    SIGNOFF PASS vigor: 30 passed; not applicable: frozen, rebuilt, faults, record
    note: the kit's extra rules were not run: decks.extra_rules is false in a
          design of over 10,000 cells

===============================  ===========  ===========  ===================
Figure                           Run 07       Run 10       Target
===============================  ===========  ===========  ===================
Checks passed                    30           30
Setup slack, slow, func          +0.411 ns    +0.481 ns    0 or more
Setup slack, slow, shift         +2.080 ns    +3.563 ns    0 or more
Hold slack, fast, func           +0.028 ns    +0.057 ns    0 or more
Hold slack, fast, shift          +0.028 ns    +0.057 ns    0 or more
core_clk latency, top registers  4.20 ns      3.80 ns
Router violations, DRC markers   0, 0         0, 0
IR drop                          0.060%       0.074%       2.0%
Power (workload)                 199 mW       199 mW
Synthesized cells                45,355       45,535
Mutants (all, control)           86.7%, 100%  86.7%, 100%  85%, 70%
Coverage (lines, branches)       99.4, 99.3%  99.1, 98.2%  90%, 90%
Frame rate, workload run         42,742 fps   42,764 fps   40,000 fps
===============================  ===========  ===========  ===================

The IR drop is an estimate, because the partition's Liberty view carries no
power. The project's own checks on the same layout gave the following.

================================================  ===============================  =========
Check                                             Result                           Target
================================================  ===============================  =========
Flat timing, func, slow and fast                  setup +0.528 ns, hold +0.072 ns  0 or more
Flat timing, shift, slow and fast                 setup +2.569 ns, hold +0.072 ns  0 or more
core_clk insertion and skew, flat, 14,882 sinks   3.919 ns, 0.406 ns               5.1, 0.8
lane_clk insertion and skew, flat                 2.282 ns, 0.185 ns               4.6, 0.5
Reset domains                                     no fault                         none
Scan shift, all ten chains through the top        flush, pattern and order pass
Placed utilization outside the partitions         62.8%                            62%
Plain channels, corridor                          20.16 um, 150.72 um              25 um
================================================  ===============================  =========

The flat shift-mode hold rose from +0.017 ns on the first layout of this run
to +0.072 ns once the partition's lane-side synchronizers had two delay cells
(run 09). The release from the deskew reaches every partition's buffer read
port within the cycle with at least 3.79 ns of setup slack.

Clean rebuild
-------------

``make signoff`` on a clean clone of commit ace5473, with an empty ``HOME``,
rebuilt both levels from RTL to GDS, ran the project's own checks (partition
clock and Gray-pointer check, four-state reset check, scan shift of all ten
chains, reset domains, flat timing, clock targets, equivalence) and then the
sign-off command on both levels, in 32 min 28 s:

::

    SIGNOFF PASS vigor_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vigor: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  record       16 of 16 items passed

The ``record`` check held every figure of both levels within 2% of
``runs/signoff.csv``, so the rebuild reproduced the recorded layouts. The
``lock`` check was not applicable there, because the clone has no locked
limits beside it to compare.

Extra rules and antennas
------------------------

The top's sign-off configuration leaves out the kit's extra DRC rules, which
take about 110 minutes on this die. They were run apart, with the same
configuration and ``extra_rules = true``, once on the layout built just before
the deskew change of run 08, and the kit's antenna deck with diodes taken out
of the count (the stricter copy that the sign-off notes describe) was run on
the same layout and on the final GDS:

==========================================  =============================  ==========================
Run                                         Layout                         Markers
==========================================  =============================  ==========================
Extra rules                                 before the deskew change       2: M4.d and M5.d
Stricter antenna deck                       before the deskew change       0
Stricter antenna deck                       final (run 10)                 0
Extra rules                                 final (run 10)                 0 (drc passes, 110 min)
==========================================  =============================  ==========================

The two markers were minimum-area shapes, 0.104 um2 of Metal4 at (1075.1,
718.2) and 0.058 um2 of Metal5 at (2418.1, 721.5) against 0.144 um2, just
above the north edges of ``u_lane2`` and ``u_lane0``, where the top's routes
meet the partitions' pins. A scan of the final GDS for merged Metal2 to Metal5
shapes under 0.144 um2 found none, and the same scan found both markers on
the earlier layout.
