..  ------------------------------------------------------------------
..  06_partition_pass.rst  Second full sign-off of the lane partition
..  ------------------------------------------------------------------

Run 06: vigor_lane signed off
=============================

After the bench was changed to judge ``reg_ack`` only from the first rising
edge of ``reg_clk`` and ``reset_min`` was changed to lower its resets before
the first ``core_clk`` edge (both are judgements made before any reset had
acted from a random start, run 04), and after a twelfth bench run,
``lanes``, was added for the partition's surviving mutants, the partition was
signed off again with ``signoff run signoff/vigor_lane.toml --record`` on the
same layout as run 04 (commit 265e51e, 3 min 29 s).

::

    SIGNOFF PASS vigor_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================  ==========  ==========
Figure                     Run 04      Run 06
=========================  ==========  ==========
gatesim                    0 of 22     22 of 22
Mutants, all               90%         96.7%
Mutants, control           75%         80%
Coverage, lines            99.2%       100%
Coverage, branches         99.1%       100%
Setup slack, slow          +0.967 ns   +0.967 ns
Hold slack, fast           +0.060 ns   +0.060 ns
=========================  ==========  ==========

The partition's remaining mutant survivors are listed in the design review.
Survivor 103 shows a case that no test reaches: a second ``pose_load`` before
the previous frame's row 0 has entered the multiply stage would overwrite the
waiting coefficient set. It needs a frame truncated right after row 0 while
the banks hold the partition back, and is open.
