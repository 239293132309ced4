..  ------------------------------------------------------------------
..  22_spares.rst  Spare cell groups in both levels
..  ------------------------------------------------------------------

========================================
Run 22: spare cell groups in both levels
========================================

Both levels were rebuilt with the spare cell groups of the Vigor-SAI
specification, section 14.6. ``flow/lib/spares.tcl`` is sourced by each
level's placement after repair and before legalization. It takes the scan
flop kind of each clock from the placed netlist, finds the free rows from
the rows, macros, partitions, blockages and fixed cells of the database, and
places the groups on a grid, fixed and set dont-touch. RTL, constraints and
the rest of the flow are those of commit bd5f5bf. Both levels ran on eight
threads of cores 7 to 14.

1. Grid
=======

The first version shrank a square pitch by 3% until enough grid points
found room. At the top the count jumped past the need between two steps,
since a grid gains whole columns and rows at a time, and 60 groups were
placed where 36 were needed::

    Spares              60 groups of 15 cells (4 ties), 900 cells, 1.69 % of 53409, pitch 282 x 284 um

That layout routed, with +0.549 ns of setup and +0.089 ns of hold slack in
the flow's final report and 62.4% utilization at placement, but 1.7% of its
cells were spares. The script now tries every grid whose cells are within a
third of square, and keeps the one with the fewest sites that still holds
every group::

    Spares              9 groups of 15 cells (4 ties), 135 cells, 1.05 % of 12874, pitch 205 x 222 um
    Spares              36 groups of 15 cells (4 ties), 540 cells, 1.01 % of 53409, pitch 352 x 426 um

The partition's DEF came out the same from both versions, byte for byte. At
the top, 36 of the 48 points of the 8 x 6 grid find free rows within a
third of the pitch. The points over the partition row, the bus corridor
included, and four over the bank columns find none.

.. image:: images/vigor_lane_spares.png
   :width: 400
   :alt: Partition with its nine spare groups highlighted

.. image:: images/vigor_spares.png
   :width: 400
   :alt: Top level with its 36 spare groups highlighted

The pictures above show the final layouts with the spare cells highlighted,
the partition first and the top second (``make pictures``).

2. Repair and clock trees
=========================

Later steps may size, rebuild or remove cells that were put in by hand, so
every spare cell and tie net is set dont-touch once wired. A dont-touch spare flop can
stop the clock tree builder, but here its clock pin hangs on a tie cell and
on no clock net, and both levels' trees were built without a message about
them. ``make spares`` read each final DEF and found every placed spare
present, of its placed cell and with every input on a tie cell::

    spares  9 groups, 135 cells (135 open, 0 used), 1.01 % of 13395 cells
    spares  36 groups, 540 cells (540 open, 0 used), 0.91 % of 59508 cells

The top's share of its final cells is lower, because the clock tree, hold
repair and antenna diodes come after the spares.

The partition's core tree changed with the placement around the groups. At
the tree step it has 233 buffers and 180 leaves, where the layout without
spares has 310 and 251, with 279 ps of skew against 187 ps, both within the
tree's bound of 0.3 ns::

    [INFO CTS-0901]  Latency 894.3 - 1080.8 ps, skew 186.5 ps, largest slew at a register 77.4 ps, wire 22810 um
    [INFO CTS-0901]  Latency 903.8 - 1182.7 ps, skew 278.8 ps, largest slew at a register 82.6 ps, wire 21488 um

The smaller tree lowers the partition's clock power on the workload from
3.636 to 2.968 mW, and its total from 11.148 to 10.478 mW. The first
sign-off run of the partition therefore failed only its record check::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 10.478, recorded as 11.148 (within 0.223)

The layout without spares, run through the same power check, gave 11.147 mW,
so the change comes from the new layout and not from the workload. The
recorded figures of ``runs/signoff.csv`` were then replaced by those of the
new layouts.

3. Figures
==========

The figures of each level before and after the spares are given in the
following table. The figures before come from a rebuild of commit bd5f5bf
without spares, in a copy outside the repository, whose partition gave the
power recorded for release 1.0. Its sign-off ran the power check for the
partition and the slack and power checks for the top. The top's power leaves
out the partitions, which its run without spares could not count.

==================================  ===========  ===========  ===========  ===========
Figure                              vigor_lane   vigor_lane   vigor        vigor
                                    before       after        before       after
==================================  ===========  ===========  ===========  ===========
spare groups, cells                 0, 0         9, 135       0, 0         36, 540
utilization at placement            62.9%        63.4%        62.2%        62.3%
utilization, final                  64.7%        64.8%        63.2%        63.3%
setup slack, sign-off (ns)          +0.881       +0.796       +0.515       +0.319
hold slack, sign-off (ns)           +0.042       +0.073       +0.067       +0.045
power on the workload (mW)          11.148       10.478       156.7        156.9
==================================  ===========  ===========  ===========  ===========

The partition's slack before is the figure recorded for release 1.0. The top loses 0.196 ns of setup slack. Its
worst path runs through the crossbar, from ``u_crossbar.head_mask[26]`` to
``u_crossbar.head_tap[91]``, where two minimum-size gates drive long nets::

     4  120.5456    1.6381    1.4152    6.8871 v _050571_/Y (sg13g2_nand3b_1)
     2  147.8013    1.3716    1.1683   10.2998 v _055815_/Y (sg13g2_nand2_1)

The flow's own final timing, on its nominal extraction, gives that layout
+0.494 ns, so repair saw no need to size them. Sign-off's maximum RC, 1.12
times the capacitance, slows both gates by some 0.2 ns. Spare group 3_2 lies
in the crossbar's area, at x = 1,216 to 1,250 um and y = 1,073 to 1,081 um,
but legalization moved cells no further than without spares (195 um at most
against 221 um, 2.7 um on average against 3.0 um), and the partition's
changed timing views also change the top's placement, so the loss is not
traced to the group. The slack is still positive, and the figure is
recorded in ``runs/signoff.csv`` with the others (section 5).

4. Checks
=========

The project's own checks ran on the final layouts, with the results in the
following table. The logs are the make targets' files under ``build``.

=================================  ==================================================
Command                            Result
=================================  ==================================================
``make floorplan-check``           pass: 63.4% and 62.3% placed, 63.3% final at the
                                   top, bad floorplans rejected
``make spares spares-faults``      pass, as in section 2; a partition with a spare
                                   removed and one resized is rejected
``make top-scan``                  pass: ten chains, 16,123 flops in chains, 20 reset
                                   synchronizer stages and 144 spare flops out of
                                   them, each named
``make top-scan-faults``           pass: a broken and a swapped chain, a flop left out
                                   of the chains and a spare in one, all rejected
``make reset-domains``             pass: 144 spare flops in the spare row, all tied
``make reset-domains-faults``      pass: six faults, the spare case among them
``make clock-check``               pass: core_clk 3.798 ns and 0.368 ns, lane clocks
                                   1.954 ns and 0.200 ns at most
``make equiv``                     EQUIVALENT (exit 0) at both levels
=================================  ==================================================

5. Sign-off
===========

Both levels ran the whole sign-off. The first run of each failed only its
record check, the partition on power (section 2) and the top on setup slack
(section 3)::

    fail setup_slack_ns: 0.31923, recorded as 0.54124 (within 0.156)

Every other check passed with the spare cells in the netlists and no entry
for them in the configurations. The figures of both levels were then recorded, in a copy of the record
that release 1.2's figures have since replaced, and both levels passed, the top with its level check
on the partition's run::

    SIGNOFF PASS vigor_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vigor: 30 passed; not applicable: lock, frozen, rebuilt, faults

The partition's run took 15 min and the top's 35 min on cores 7 to 14. The
lock check was not applicable, since no locked copy of the limits lies
beside the working tree that ran them.

6. Not run
==========

The flat timing across both levels, the netlist run, the four-state reset
check of the netlists, the hand-off views and the kit's extra DRC rules on
the top were not run on these layouts, and neither was ``make ci``. The
figures of release 1.0 in the README and in the specification's sections
8.1 and 11 stay those of run 11.
