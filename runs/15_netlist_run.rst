..  ------------------------------------------------------------------
..  15_netlist_run.rst  Testbench on the routed netlists of both levels
..  ------------------------------------------------------------------

==================================
Run 15: netlist run of both levels
==================================

The routed netlists of both levels were simulated together with the
testbench's new run ``netlist``: the top's final netlist, with the
partition's final netlist bound to all four ``u_lane`` instances, the PDK's
standard-cell models and the behavioural models of the SRAMs, in four states
from X and in zero delay with the specify blocks off. The run was developed
on the netlists of run 10 and then made on those of run 11. The three runs,
at every lane clock 300 ppm fast, 300 ppm slow, and two fast and two slow,
matched the reference model in every frame on both.

1. Races behind the clock trees
===============================

The PDK's flip-flop models change Q within the time step of the clock edge,
so a flip-flop behind more clock buffers can take its neighbour's new value,
depending on the order in which the simulator takes the events of one time
step. The unchanged models did not show it: all three runs passed with them.
The run still must not depend on that order, so the cell models are copied
at run time under ``build/netlist`` with the output of every flip-flop and
latch primitive delayed by 0.1 ns. The clock gates' latches are left at zero
delay. The SRAM models change their read data by a non-blocking assignment,
after every clock of the time step, and are read unchanged.

The delay broke one check of the bench, the register port monitor, which
expects ``reg_ack`` and ``reg_rdata`` to change in the time step of the rising
edge of ``reg_clk``:

::

    ERROR 981950 ps register port: reg_ack or reg_rdata changed 100 ps after a rising edge of reg_clk
    image 0 matches at 450070550 ps
    BENCH FAIL workload: 72 errors

Moving the flip-flops' update into a non-blocking assignment of the same time
step kept the monitor as it was and passed, but made the simulation some 75
times slower. A first fix in the bench made the block's register clock lead
``reg_clk`` by the delay. It passed the netlist runs, but failed the
``registers`` run with 86 errors, because in test mode the register port runs
on ``core_clk``. The fix kept was to run the register master on its own clock
delayed by the same 0.1 ns, and to let it see the port through copies that
change after its edge. The delay reaches the bench by ``+clk_to_q_ns``, and at
0, in every RTL run, the bench is unchanged.

The set-ups tried on the netlists of run 10 are compared in the following
table, on one core each.

=============================================  ===============  ===========  =========================
Flip-flop models and bench                     Run              Wall time    Result
=============================================  ===============  ===========  =========================
unchanged models, zero delay                   netlist (three)  10 to 12 s   pass
output delayed 0.1 ns                          workload         11 s         fail, 72 monitor errors
output by non-blocking assignment              workload         14 min 15 s  pass
output delayed 0.1 ns, register clock leads    registers        19 s         fail, 86 monitor errors
output delayed 0.1 ns, master clock delayed    workload         13 s         pass
output delayed 0.1 ns, master clock delayed    registers        19 s         pass
output delayed 1.0 ns, master clock delayed    netlist (three)  16 to 18 s   pass
=============================================  ===============  ===========  =========================

2. Results
==========

``make netlist-run`` compares every frame's image beat for beat, and after
each image reads the frame and drop counters, the pose registers and the lane
error counts. The results of the three runs on the netlists of run 11 are
listed below, made side by side.

======  ======  ======  ======  ==============  =========
Run     Frames  Images  Beats   Register reads  Wall time
======  ======  ======  ======  ==============  =========
fast    4       4       32,768  58              7 s
slow    4       4       32,768  58              7 s
mixed   4       4       32,768  58              7 s
======  ======  ======  ======  ==============  =========

::

    compared 4 frames, 4 images of 32768 beats in all, 58 register reads
    FIGURE netlist_frames_matched 4
    BENCH PASS

The whole target took 9 s with ``-j3``. On the netlists of run 10, the other
twelve runs of the bench, run outside the target, all passed, ``reset_min`` from X included: ``workload`` 13 s,
``rotated`` 30 s, ``weights`` 13 s, ``pose_step`` 18 s, ``gyro`` 13 s, ``sof``
9 s, ``readout`` 16 s, ``banks`` 7 s, ``resets`` 16 s, ``lanes`` 19 s,
``registers`` 19 s and ``reset_min`` 14 s.

3. Bad cases
============

``make netlist-run-faults`` passed in 56 s on the netlists of run 11. With the partition's first
two-input NAND made a NOR, every lane overflowed and no image came out:

::

    ERROR 504513100 ps command 25: register 11 reads 0000, expected 0001 under mask ffff
    compared 4 frames, 4 images of 0 beats in all, 58 register reads
    FIGURE netlist_frames_matched 0
    BENCH FAIL netlist: 42 errors

With beat 4000 of the third expected image changed, the run failed at that
beat alone:

::

    ERROR 258184394 ps image 2 beat 4000 pixel (128, 62): expected 4369, got 0
    ERROR 290924486 ps image 2: 4 of 32768 pixels differ, first in beat 4000
    FIGURE netlist_frames_matched 3
    BENCH FAIL netlist: 5 errors

Sign-off's bench on the RTL passed at both levels after the change:
``lock``, ``design`` and ``bench`` passed for ``vigor`` (20 of 20 bench items)
and for ``vigor_lane`` (16 of 16), each ending SIGNOFF PARTIAL.

4. Not checked
==============

- The run is in zero delay, so it shows the netlists' function and not their
  timing, which static timing covers.
- The argument against races holds while every clock path is made of
  zero-delay gates. The netlists hold no clock gate, and their two latches
  are scan lock-up latches.
- The run is not among sign-off's bench entries, because the bench already
  has twelve runs, the most that sign-off takes. ``make signoff`` and CI call
  ``make netlist-run``, and CI also ``make netlist-run-faults``.
- Each run has four frames, at two poses, without gyro samples, lane faults
  or image backpressure.
- The simulator exits 0 after ``BENCH FAIL``, so the target reads the log.
- The changed gate is the first two-input NAND of the partition's netlist. A
  rebuild can put another NAND first, and if that one cannot be seen at the
  ports, ``netlist-run-faults`` fails and the bad case must be changed.
