..  ------------------------------------------------------------------
..  26_mutants_ci.rst  A case for mutant 11, and CI in 18 minutes
..  ------------------------------------------------------------------

==================================================
Run 26: a case for mutant 11, and CI in 18 minutes
==================================================

This run tried a test for the top's mutant 11, found the rate limit of a
single partition on the way, and shortened the test command of continuous
integration from 57 min to 18 min. The layouts are release 1.2's of run 25,
and the DEF files of both levels built by the new test command were
identical to them byte for byte.

1. Mutant 11
============

Mutant 11 makes the mapper of ``u_lane3`` stall whenever slot 1's output
register is full, whether or not its skid entry is free. With slot 1 fed in
every cycle the partition then advances every other cycle, 1.5 photons a
cycle for its three slots. A case was written to show that: every photon of
a frame in one lane's stripe, four frames for each lane in turn, at identity
pose with a translation of (0.5, -0.5) pixels, every lane clock 300 ppm fast,
skews of 0, 6, 3 and 9 symbols, ``FRAMES`` = 4, the rate of each group
measured against 40,000 fps and each image compared with the model. A copy
of the RTL with the mutant made by hand in all four partitions ran beside the
design. The results are given in the following table.

==================================  =============================  =============================
Stripe content                      Design, fps per lane group     Mutant copy
==================================  =============================  =============================
95% of even columns                 41,901 to 41,929, pass         the same to the nanosecond
45% of all columns                  42,570 to 42,599, pass         the same
52% of all columns                  38,849 to 39,134, fail         the same
60% of all columns                  29,351 to 30,011, frames       the same
                                    dropped, fail
==================================  =============================  =============================

At 45% the mapper of lane 3 stalled in 4,789 cycles with the mutant and in
4,737 without it, because in both the crossbar held the partition back: it
passes a single partition about 1.25 photons a cycle, below the mutant's
1.5, and no time at the ports changed. The case therefore cannot
catch the mutant and was not kept. The limit that it found is new: a scene
whose photons crowd one lane's stripe keeps 40 kfps only up to about 11% of
the frame's pixels set. It is given in the specification, section 1.1, and
in the README's open items. No other survivor of the top was found to be
reachable at the ports (testbench README, section 5), so the top's mutants
stay at 23 of 30, listed in ``signoff/pending``.

2. Test command
===============

The test command of run 25 ran the bench, the mutants of both levels one
after the other, and the flow side by side, then the early and routed checks,
then every own check in turn. Its 57 min were spent as follows::

    05:54  start: bench, top mutants, flow
    06:11  top mutants done, partition mutants start
    06:17  partition mutants done; early and routed checks
    06:26  own checks in turn
    06:33  netlist-run-faults starts
    06:41  netlist-run-faults done (8 min 21 s)
    06:51  flat timing done, end

The bad netlist of ``netlist-run-faults`` had its first two-input NAND made a
NOR. On release 1.2's partition netlist that gate stopped a handshake, and
the run waited out the testbench's time-outs. The bad case now changes the
first NAND on the mapper's ``product_x`` registers, which corrupts photon
positions and stops nothing: the run compares all four images, matches none
of the four frames, and both bad cases take 33 s.

The test command now runs the top's mutants on six cores from the start, and
the partition's mutants on three, followed by the bench. The flow runs beside
them, and once it has written both levels the early and routed checks start
together with three groups of own checks: flat timing, clocks and reset
domains on cores 7 to 10, with the four flat timing sessions side by side;
the netlist, scan and four-state simulations on cores 11 and 12; and the
floorplan, partition timing, equivalence, feed points and spares on cores 13
and 14. The content stamps are now written through a temporary file of each
make, since several makes visit them at once.

On a clean clone of commit c444457 with an empty HOME, ``.ci/run`` passed
in 1,080 s (18 min 0 s)::

    12:49:34  start
    12:51:29  partition GDS
    12:55:16  top GDS; early, routed and own checks start
    13:05:05  partition mutants done, bench starts
    13:05:24  top's routed checks done
    13:06:40  bench of both levels done
    13:07:30  top mutants done (1,072 s), the last step
    CI wall 1079.62 s
    rc 0

Every check gave the same result as in run 25, from the signoff verdicts
to the bad cases' expected failures. The flat timing of both modes and
corners read::

    func   fast  setup WNS   2.487 ns  TNS    0.000 ns  hold WNS   0.099 ns  TNS    0.000 ns
    func   slow  setup WNS   0.178 ns  TNS    0.000 ns  hold WNS   0.238 ns  TNS    0.000 ns
    shift  fast  setup WNS   2.442 ns  TNS    0.000 ns  hold WNS   0.099 ns  TNS    0.000 ns
    shift  slow  setup WNS   1.949 ns  TNS    0.000 ns  hold WNS   0.238 ns  TNS    0.000 ns

The load average reached about 20 on 15 cores while the own checks ran
beside both mutant runs, for about 10 min. The top's mutants, 1,072 s on six
cores, are now the longest step.

3. Sign-off of the head
=======================

``make signoff`` then ran on a clean clone of the same commit, with nothing
else running, and took 53 min 36 s::

    SIGNOFF PASS vigor_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN vigor (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF wall 3216.43 s

The DEF files of both levels were again identical to run 25's, and the
figures were the same: power 129.72 mW at the top and 4.29 mW in the
partition, setup slack +0.086 ns and +0.956 ns, hold slack +0.076 ns and
+0.082 ns. Every own check passed: flat timing, clocks, partition timing,
floorplan, scan through all ten chains, reset domains, the four-state reset
check in all eight runs, equivalence of both levels, feed points, the netlist
run (4, 4, 4 and 5 frames matched), the spare cell lists and the views'
read-back. The top stays open on its mutants only.

``signoff run signoff/vigor_lane.toml --release`` on the working tree's
partition, whose DEF is the same, gave ``SIGNOFF PASS vigor_lane: 30
passed``, with the lock compared. The top's release run was not made, since
its open mutants fail it.
