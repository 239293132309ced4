..  ------------------------------------------------------------------
..  14_views.rst  Hand-off views of both levels
..  ------------------------------------------------------------------

==========================================
Run 14: hand-off views built and read back
==========================================

``make views`` built the hand-off views of both levels from the final files
of run 11, and ``make views-check`` read every view back with the tool that
would use it. On two cores, with ``-j2``, the views, the read-back and the
bad cases took 155 s together.

::

    VIEWS vigor      func  slow setup   0.544 ns  hold   0.220 ns
    VIEWS vigor      func  fast setup   2.413 ns  hold   0.082 ns
    VIEWS vigor      shift slow setup   2.187 ns  hold   0.220 ns
    VIEWS vigor_lane func  fast setup   2.042 ns  hold   0.048 ns
    signal pins 289, on the south edge 289
    pins with a label on their abstract shape: 291 of 291
    TIMING MODEL CHECK PASS  vigor func slow

1. Constraints
==============

The constraint files take their port budgets from the sign-off helper's
``at_mean_arrival``, which names the register whose clock arrives nearest the
tree's mean. The hand-off SDC is the constraint file with that register
written in as ``core_clk_reference`` or ``reg_clk_reference``, chosen with
the slow and fast corners loaded together, the helper's ``source`` line
removed and the clocks propagated. The mean ``core_clk`` arrival at the top's
registers is 3.765 ns at slow and 1.615 ns at fast on the flow's parasitics,
and the mean ``reg_clk`` arrival 0.787 ns and 0.334 ns. Read back on the
netlist and parasitics of each level, every hand-off SDC matched every
object.

2. Shift views of the top
=========================

The first top shift views were written on the partitions' functional views,
like the top's own sign-off. Their read-back found 95 pins without an arc,
the 80 lane data pins and four partition scan inputs among them, because the
partitions' functional view times the lane pins only on ``lane_clk``, which
shift mode does not define. The top's shift views and its shift-mode
read-back now use the partitions' shift views, built by
``flow/vigor_lane/handoff.tcl``. On them the top's worst shift setup is
2.187 ns, close to flat timing's 2.163 ns, where sign-off reads 3.441 ns
(run 11). The top's sign-off in shift mode therefore does not time the lane
data pins into the partitions, and flat timing does.

3. Abstract
===========

``write_abstract_lef -bloat_occupied_layers`` obstructs every layer over the
whole outline, TopMetal2 included, where the supply straps are the block's
pins. The top's views script replaces the TopMetal2 obstruction by the
outline less the straps, which keeps 80% of the outline blocked. The router
read the abstract in a test die with every pin and obstruction layer
present, and KLayout found a label in the GDS on every abstract pin.

4. Bad cases
============

``make views-check-faults`` passed: an SDC with one port misspelt failed the
timer's read-back, and a LEF with the ``gyro_ready`` pin removed failed both
the router's and KLayout's::

    FAIL  port gyro_ready of the netlist has no pin in the abstract
    FAIL  label gyro_ready in the stream is no pin of the abstract

5. Open and unchecked
=====================

- The hand-off SPEF is the flow's single extraction. Hold at fast reads up
  to 21 ps better on it than at sign-off, and setup at slow up to 72 ps
  better (the partition).
- The timing model's port slack is within 0.10 ns of the netlist's, and the
  check's tolerance is 0.15 ns.
- The typical-corner models are read for their arcs only. No typical slack is
  compared.
- The router reading is a placement in a test die. No chip route to the pins
  was tried.
