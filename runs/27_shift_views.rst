..  ------------------------------------------------------------------
..  27_shift_views.rst  Top sign-off on the partitions' shift views
..  ------------------------------------------------------------------

===================================================
Run 27: top sign-off on the partitions' shift views
===================================================

Until this run the top's sign-off timed shift mode on the partitions'
functional timing views. In those views the partition's lane domain runs on
``lane_clk``, so in shift mode, where the partition's clock mux puts
``core_clk`` on that domain, the 80 lane data pins and the partitions' scan
inputs had no check at the top. Flat timing across both levels timed them,
and the hand-off views of the top were already written on the partitions'
shift views (run 14). The layouts are release 1.2's of run 25.

1. Change
=========

The partition's flow now writes a shift-mode timing view at the slow and the
fast corner, each in a session of its own, from the final database, the
flow's extraction and the partition's shift-mode constraints without their
driving cells. The top's sign-off configuration gives shift mode two corners
of its own, ``shift_slow`` and ``shift_fast``. They take the kit's slow and
fast cell libraries and RC, and differ from the kit's corners only in the
partitions' views, which the ``vigor_lane`` macro names by corner. Functional
mode keeps the kit's three corners, so the typical corner, which the power
check and the clock slew check use, stays in that mode.

2. What failed on the way
=========================

The first full run of the top on the new views failed slack in shift mode::

    FAIL  slack        36 of 40 items passed, 314 s
          fail hold/shift/shift_slow: -0.80879 ns (at least 0), u_lane2/photon_data[104] to u_crossbar.g_slot[7].spare_photon[49]$_DFF_P_/D; 639 of 23096 endpoints miss, by 305.1 ns in all
          fail hold/shift/shift_fast: -0.39207 ns (at least 0), u_lane2/photon_data[104] to u_crossbar.g_slot[7].spare_photon[49]$_DFF_P_/D; 657 of 23096 endpoints miss, by 180.8 ns in all

A trial on the hand-off shift views, whose constraints come from the
hand-off SDC, had passed with the same worst hold slack as functional mode.
The difference was the clock: the hand-off SDC sets propagated clocks, and
the partition's own shift constraints leave that to the flow, so the flow's
first views took an ideal clock. Their output arcs then left out the
insertion delay of the partition's own tree, and the photon paths into the
crossbar missed hold. The view script now sets propagated clocks
itself. The output arc of ``photon_data[104]`` at the fast corner then read
0.853 ns at the smallest load and slew, against 0.861 ns in the hand-off
view on sign-off's extraction, and the run was repeated.

3. Results
==========

The repeated run gave every timing check a pass. The worst slack of each
mode and corner is given in the following table, from the top's sign-off
run on the working tree's layouts.

=========  ================  ===============  ===============
Mode       Corner            Setup (ns)       Hold (ns)
=========  ================  ===============  ===============
func       slow_1p08V_125C   +0.086           +0.257
func       typ_1p20V_25C     +1.846           +0.151
func       fast_1p32V_m40C   +2.494           +0.076
shift      shift_slow        +1.810           +0.257
shift      shift_fast        +2.386           +0.076
=========  ================  ===============  ===============

The worst shift-mode setup paths now end inside the partitions, at
``u_lane3`` from ``scan_in[6]`` (+1.810 ns) and from ``lane_data3[15]``
(+1.827 ns). The top's figures did not change, since the functional mode
holds the worst slack of both kinds.

4. Clean clone and test command
===============================

``make signoff`` ran on a clean clone of commit 9aa4ba2 and took 81 min
1 s, with the test command beside it for its first 21 min and the own checks
of both sharing the cores::

    SIGNOFF PASS vigor_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN vigor (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
    PASS  slack        40 of 40 items passed, 289 s
    PASS  corners      14 of 14 items passed, 297 s

The DEF files of both levels were identical to run 25's byte for byte, and
every figure of the record check was the same: power 129.72 mW, setup slack
+0.086 ns, hold slack +0.076 ns. Every own check passed, and the views'
read-back gave the top's shift mode +1.859 ns of setup and +0.076 ns of hold
on the hand-off views, which take sign-off's own extraction. The top stays
open on its mutants only, 23 of 30 as in run 26.

``.ci/run`` on a clean clone of the same commit with an empty HOME passed in
1,293 s (21 min 33 s), beside the ``make signoff`` above. Its routed check
of the top timed all five corners (``PASS  slack  40 of 40 items``), and the
top's mutants took 1,283 s under that load, against 1,072 s alone in run 26.
