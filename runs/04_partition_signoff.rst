..  ------------------------------------------------------------------
..  04_partition_signoff.rst  First full sign-off of the lane partition
..  ------------------------------------------------------------------

Run 04: first full sign-off of vigor_lane
=========================================

The partition was built from a clean build folder with ``make lane
THREADS=4`` (synthesis, floorplan, grid, scan, placement, clock trees,
routing, finishing, a timing view for each corner in a session of its own,
GDS), about 30 s, and then signed off with ``signoff run
signoff/vigor_lane.toml --record`` in 3 min 10 s. 28 checks passed, gate
simulation failed, and five had nothing to judge.

::

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      0 of 22 items passed
      fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL workload:
           1 errors, after: ERROR 44000 ps register port: reg_ack high during reset
      fail synth/test=reset_min: fails from seed1, ones: vigor_bank.sv:223:
           Assertion failed in vigor_tb.dut.u_bank0
    SIGNOFF FAIL vigor_lane (not signed off): 28 passed; failed: gatesim

The main figures are the following.

==============================  ================  ===============================
Figure                          Value             Target
==============================  ================  ===============================
Synthesized cells               11,076            at most 44,000
Die                             624 x 680.4 um
Utilization                     62.6%             63%
Setup slack, slow, func         +0.967 ns         0 or more
Hold slack, fast, func          +0.060 ns         0 or more
Hold slack, fast, shift         +0.060 ns         0 or more
core_clk arrival, slow          1.53 ns           about 1.5 ns
lane_clk arrival, slow          2.56 ns           at most 4.6 ns
Router violations, DRC, LVS     0, pass, pass
IR drop                         0.073%            at most 1.0%
Power (workload)                10.3 mW
Mutants (all, control)          90%, 75%          85%, 70%
Coverage (lines, branches)      99.2%, 99.1%      90%, 90%
==============================  ================  ===============================

Gate simulation runs the top's bench with the partition as a netlist and the
rest as RTL, from three random starts and from all ones. Both failures are
judgements made before the resets have acted: the register port monitor sees
``reg_ack`` high at 44 ns, before the first edge of ``reg_clk`` has applied
the reset held since time 0, and the bank's assertion fires on a random
state before the first reset in ``reset_min``, which starts without one. Both
belong to the bench and the assertions, not to the netlist; they stay listed
until the bench waits for the reset.
