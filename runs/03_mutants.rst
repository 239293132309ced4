..  ------------------------------------------------------------------
..  03_mutants.rst  Mutants and coverage of the top-level RTL
..  ------------------------------------------------------------------

Run 03: mutants of the top
==========================

``signoff run signoff/vigor.toml --only mutants,coverage`` drew 30 mutants
over all modules and 20 in control logic. Coverage passed at once. The bench
caught 24 of the 30, below the bar of 85%:

::

    fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    survivor 8:  rtl/vigor_regs.sv:241, access_addr[3] stuck at 0 in the LANE3_ERRORS read
    survivor 10: rtl/vigor_lane_buffer.sv:159, the freed-row condition stuck at 1
    survivor 12: rtl/vigor_pose.sv:332, a case match of the sequencer stuck at 1
    survivor 14: rtl/vigor_sram_2p.sv:17, the write clock of the buffer inverted
    survivor 16: rtl/vigor_reset_sync.sv:13, a synchronizer stage stuck at 1
    survivor 18: rtl/vigor_clock_mux.sv:13, the register clock mux select stuck at 1

Two tests were added. The ``sof`` case now reads every lane's error register
before lane 3 is reset, with exactly one symbol error on lane 3 (the replaced
byte encodes as D.0.0, which leaves the running disparity as it was). The
register port monitor now holds ``reg_ack`` and ``reg_rdata`` to the rising
edges of ``reg_clk``, since they are launched by that clock.

==================  ==========  ==========
Figure              Before      After
==================  ==========  ==========
mutants, all        80%         86.7%
mutants, control    passed      100%
==================  ==========  ==========

Survivors 10, 12, 14 and 16 remain. 14 changes only the edge that writes the
buffer, which a simulation without delays cannot see. 10 needs a buffer full
to its last row while the core reads that row, and 12 needs a nonzero rate in
the sample before a frame, whose extrapolation depends on timing that the
reference model does not hold. They are listed here as weaknesses of the
bench.
