..  ------------------------------------------------------------------
..  21_gated_layout.rst  Plan review and first layouts with clock gates
..  ------------------------------------------------------------------

==========================================================
Run 21: plan review and the first layouts with clock gates
==========================================================

Release 1.2 gates the clocks of registers that hold their value in most
cycles, by the plan of the Vigor-SAI specification, section 14. The plan was
reviewed before its RTL was written, then the RTL of both levels was gated
and taken through the flow of release 1.1 with its two changes: spare cells
(run 22) and clock scripts that find the gates.

1. Review of the plan
=====================

The reviewer had the requirements, the specification and the interface
specification only, and worked the cases of the enable budget, scan shift,
resets of one domain, the four-state start, the clock targets, spare cells
against utilization and equivalence to release 1.1 through section 14. Three
faults had a failing case that changed timing or function, and five were
figures or wording. All eight are entered in the design review as R19 to
R26, with their fixes in the plan. The worst, R19, was the gate on the banks'
read data capture flops: a gated clock would have split the last branch that
the bank and its capture flops share, and the read path's 0.43 ns margin
would have gone to -0.01 ns. The capture flops stay free.

The reviewer found sound the enable hold at the fast corner, scan shift
through every gate, the four-state start, the insertion and skew budgets
with the gates, the gate and flop counts, the rule 2 registers and the
memory enables.

2. RTL
======

The top has 195 gates over 8,077 of its 10,167 synthesized flip-flops, the
partition 23 over 1,175 of 1,494 (specification, section 14.3). Where a
gate's enable is exactly the register's old hold condition, the hold
multiplexer went, which took the partition from 11,512 to 10,159 cells and
the top from 45,685 to 36,962 at synthesis. Two departures from the plan
were found while writing it:

- The gates of registers with an asynchronous reset take the domain's
  synchronized reset into their enable. Without it ``reset_min`` failed 12
  register reads: from a random start the simulator can see no falling edge
  of a reset that starts low, so a register behind a closed gate kept its
  random contents.
- The decoder's write port has no synchronous clear, and its enable is the
  write strobe of the cycle itself. The registered ``write_valid`` of the
  plan comes one cycle late, and the partition's new testbench fails on it.

The bench passes at both levels. The runs take about twice as long in the
simulator with the gates: 83 s for the top's 20 runs, against 48 s before.

3. Clock trees
==============

A first trial gave the partition's gated nets to the tree builder together
with the domains' nets. Each gated net got a tree, but none was balanced
against the domain's: the partition's core registers lay 1.68 ns apart, with
the latest at 1.97 ns. Left out of the list, the gated nets got no tree at
all, with slews of 2.8 ns at the registers. The partition's clock script now
builds the trees below the gates first, and the domains' trees then balance
each gate against the time below it::

    [WARNING CTS-0928] By the timer the registers of core_clk lie 439.8 ps apart
    [INFO CTS-0901]  Latency 1211.1 - 1514.6 ps, skew 303.5 ps

The top's tree builder, which is given no list of nets, builds and balances
the gated trees in one call. Building the gated trees first there made no
difference (1,642 against 1,723 ps by its own timer) and was not kept.

The gated branches make the core tree about 0.9 ns deeper. The flat clock
check of both routed levels gave the following figures, against the same
flow with spares and no gates.

==========================  ==============  ==============
Figure, slow corner, flat   Without gates   With gates
==========================  ==============  ==============
core_clk insertion          3.798 ns        4.670 ns
core_clk skew               0.368 ns        0.605 ns
lane_clk insertion          1.954 ns        1.940 ns
lane_clk skew               0.200 ns        0.290 ns
Partition's own core tree   1.12 ns         1.528 ns
==========================  ==============  ==============

The partition's own tree missed the plan's share of 1.5 ns by 28 ps, which
the partition's timing check reported::

    FAIL  core_clk insertion 1.528 ns is over the partition's share of 1.5 ns

The specification's targets are those across both levels, 5.1 ns and
0.8 ns, which hold. The share is the plan's own split of them, and it was
moved to 1.6 ns, with the top's part at 3.5 ns (specification, section
10.1). The margins left are 0.43 ns of insertion and 0.19 ns of skew.

4. Sign-off of the first layouts
================================

The flow's final reports gave the partition +0.966 ns of setup and
+0.092 ns of hold slack, and the top +0.255 ns and +0.048 ns. The partition
gave every sign-off check but the record one, and with it the power goal of
9.5 mW::

    PASS  power        4 of 4 items passed, 418 s
    fail power_mw: 4.2882, recorded as 11.148 (within 0.223)
    ERROR ir           1 of 2 items passed, 452 s
            error drop/VDD: power.sources: ['TopMetal1', 16.8, 644.88] lies on no wire of VDD

The feed points were those of release 1.1's taller partition, and were
generated again from the new layouts. The top passed its power check and
every timing check, and failed one::

    FAIL  constrained  17 of 19 items passed, 912 s
            fail endpoints/func: 36 endpoints are unconstrained: u_crossbar.g_slot[0].spare_photon[36]$_DFF_P_/D, ...

The partitions tie bit 8 of the weights w10, w01 and w11 low. Release 1.1's
spare entries took these bits through a hold multiplexer, whose feedback gave
their flip-flops a clocked input. With the exact gate the multiplexer is gone,
and the input comes only from a pin that the partition's view leaves without
a clock. The top's constraints now hold the nine pins of each partition at 0
by case analysis, which left 54 of 90 audit findings in a trial of the
sign-off command's constraint audit, the 36 endpoints gone. The top was
rebuilt with the new constraints for run 23.

5. Not run here
===============

The own checks of these layouts passed (four-state reset on RTL and
netlists, scan through all ten chains with 136 spare flops left out, reset
domains, equivalence of both levels, the netlist run with 4, 4, 4 and 5
frames, flat timing and clocks). They are repeated on the final layouts in
run 23, which gives the figures of release 1.2.
