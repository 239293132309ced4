..  ------------------------------------------------------------------
..  20_power_analysis.rst  Power of release 1.1 by unit, group and load
..  ------------------------------------------------------------------

=============================================
Run 20: power of release 1.1 for clock gating
=============================================

Release 1.1 has no clock gate, so every flip-flop is clocked in every
cycle. This run measured where the power of release 1.1 goes, on its routed
layouts, so that a clock-gating plan can be written from it. The layouts
were rebuilt with ``make lane top eco`` in a separate checkout of commit
e048015 (the partition ``build/vigor_lane`` and the ECO top
``build/vigor_eco``). The RTL, testbench and cases of release 1.1 were read
from commit bd5f5bf, whose tree equals the ECO's patched copy file for file.
All figures are at the typical corner (1.20 V, 25 C), as in sign-off's power
check.

1. Sign-off's power check
=========================

The sign-off command's power check was run on both levels, each with its
own output folder. It extracts the typical parasitics itself, so no other
check is needed. It simulates the bench's ``workload`` run on the final
netlist (456 us at the partition, 458 us at the top), and the partition's
figure is that of ``u_lane0`` in that run::

    PASS  power        4 of 4 items passed, 160 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=11.148

    PASS  power        8 of 8 items passed, 317 s
            note: the power of vigor_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=156.25

The figures of both runs are given in the following table.

=========================  ============  ============  ===================
Figure (mW)                vigor_lane    vigor_eco,    vigor_eco, with
                                         own cells     the partitions
=========================  ============  ============  ===================
power_mw                   11.148        156.252       200.844
internal_power_mw          9.143         139.202       --
switching_power_mw         2.003         17.031        --
leakage_power_mw           0.003         0.020         --
clock_power_mw             3.636         23.803        --
sequential_power_mw        6.666         55.411        --
combinational_power_mw     0.560         4.751         --
macro_power_mw             0.286         72.288        --
=========================  ============  ============  ===================

The top's run found no sign-off run of the partition in its default folder,
because that run had been written to another folder, and counted each
partition at the zero power of its typical timing view. The column on the
right adds 4 x 11.148 mW, as sign-off counts a partition with the power of
its own run, and gives the 200.8 mW of the earlier sign-off runs. The
partition's figure rests on the activity of ``u_lane0`` alone, and the top's
sum on that figure taken four times, so both are estimates in that sense.
The SRAM figures come from the kit's typical Liberty of each macro. The kit
also ships slow and fast views of both macros, so neither rests on a
typical-only model. Their power tables are scalar, one energy per access
kind and state of ``A_MEN``.

2. Own power script
===================

``scripts/power_report.tcl`` reads a level's netlist, the typical Liberty
files of the flow's kit, the typical SPEF that the sign-off run extracted,
the drivers and loads of the level's functional constraints, and the
activity file of a simulation. Its workload activity comes from the
simulator's run of the bench's ``workload`` on the routed netlists of both
levels together, which took about 14 minutes. Its totals are compared
with sign-off's over the same instances in the following table.

==========================  =========  =========  =======
Level                       Sign-off   Own run    Diff.
==========================  =========  =========  =======
vigor_lane                  11.148     11.156     +0.07%
vigor_eco, own cells        156.252    156.064    -0.12%
==========================  =========  =========  =======

Two traps of the timer had to be worked round before the runs agreed. The
simulator's activity file lists nets, so each net's activity is set on every
pin of the net. The timer also carries activity only through combinational
arcs, and with the kit's SRAM views and the partition's view it silently
dropped the activity of every net behind a clock-to-output arc (the first
top run lost 3,685 pins, such as the buffers on the elastic buffer's read
data). The script therefore reads run-time copies of those views with the
arcs made combinational, and leaves the constraints' clocks out, so that
clock nets take the run's own activity. The first attempt, with the
constraints' ideal clocks, gave the partition 11.267 mW (+1.1%), because
ideal clocks have no slew at the register pins.

3. Power by group and unit
==========================

The groups are found in the netlist: the clock network is every cell found
by walking back from the clock pins of registers and macros, and the
registers are the timer's. The clock-pin power of each register is its
internal power with every other pin held still. Each clock cell's power is
shared equally among the clock pins below it, which gives each register its
share of the tree. The powers are sign-off's, from ``power/instances.tsv``.
The following table gives the groups of each level.

===============================  ==============  ==============
Group (mW)                       vigor_lane      vigor_eco
===============================  ==============  ==============
clock network                    3.632           23.803
registers, clock pins            6.443           52.066
registers, other pins            0.223           3.345
combinational                    0.564           4.751
macros (SRAM)                    0.286           72.288
partitions, 4 x 11.148           --              44.592
total                            11.148          200.844
===============================  ==============  ==============

The clock network and the registers' clock pins take 10.07 mW of the
partition's 11.15 mW (90%) and 75.9 mW of the top's own 156.3 mW (49%). The
sixteen banks' SRAMs take 72.3 mW, and a bank's macro is enabled in 69% of
the cycles of this workload. The partition's own clock-network group is
3.632 mW against sign-off's 3.636 mW, because sign-off's grouping counts a
few cells differently.

The units of the top are the first level of each instance's name. Cells
that synthesis left unnamed take the unit of the nearest registers and
macros that they feed. The following table lists the top's units.

===================  =======  =========  ==========  ======  ======  ======
Unit (mW)            Clock    Clock      Other reg.  Comb.   Macro   Total
                     tree     pins       pins
===================  =======  =========  ==========  ======  ======  ======
u_lane0 to u_lane3   0.22     --         --          0.02    44.59   44.83
u_bank0 to u_bank15  12.75    25.57      1.75        3.00    72.29   115.36
u_crossbar           5.39     12.94      1.48        1.54    --      21.35
u_readout            2.63     6.52       0.07        0.14    --      9.36
u_pose               1.86     4.70       0.02        0.01    --      6.58
u_regs               0.61     1.57       0.00        0.00    --      2.18
u_deskew             0.18     0.42       0.02        0.01    --      0.62
u_reg_bridge         0.16     0.33       0.00        0.00    --      0.49
other                0.01     0.02       0.00        0.03    --      0.07
===================  =======  =========  ==========  ======  ======  ======

Each bank takes 7.09 to 7.31 mW. The units of the partition are given in the
following table.

===================  =======  =========  ==========  ======  ======  ======
Unit (mW)            Clock    Clock      Other reg.  Comb.   Macro   Total
                     tree     pins       pins
===================  =======  =========  ==========  ======  ======  ======
u_mapper             2.27     4.37       0.07        0.39    --      7.09
u_finder             0.62     1.05       0.07        0.09    --      1.83
u_buffer             0.49     0.53       0.01        0.03    0.29    1.35
u_status_sync        0.12     0.26       --          --      --      0.38
u_decode             0.09     0.12       0.06        0.05    --      0.33
other                0.05     0.11       0.00        0.01    --      0.17
===================  =======  =========  ==========  ======  ======  ======

4. Idle
=======

``scripts/power_idle.sv`` runs the routed netlists with every clock at its
nominal rate (lane clocks at exactly 25 MHz), every reset released after
200 ns, ``CTRL.ENABLE`` clear as after reset, the lanes sending K28.0 only,
no gyro sample and no register access. It checks that every lane is open and
free of symbol errors at the end. The activity is taken from 10 us to 30 us,
after the banks' clear. The same power script gives the following figures.

==========================================  ==========  ==========
Level                                       Idle (mW)   Workload
==========================================  ==========  ==========
vigor_eco, own cells                        79.461      156.252
vigor_lane, in the top                      10.548      11.148
vigor_lane, alone                           10.548      11.148
vigor_eco, partitions as sign-off counts    121.653     200.844
==========================================  ==========  ==========

Idle power is 61% of the workload's. At the top, 23.80 mW of it is the clock
network and 55.62 mW the registers' clock pins, and in the partition 3.63 and
6.91 mW. Everything else together is below 0.1 mW at either level. The
registers' clock pins draw slightly more when idle than under the workload,
because their internal energy depends on the state of their data pins.

5. Register loads
=================

The fraction of clock cycles in which each register loads a new value was
measured on the RTL of release 1.1 with the bench's ``workload`` run
(``scripts/power_activity.sv`` dumps the design, ``scripts/power_loads.py``
counts). A register is the RTL's vector or array, found with its always
blocks in the elaborated RTL by ``scripts/power_registers.tcl``. It loads in
a cycle when its value changes at that edge. Core registers count over
58,525 ``core_clk`` cycles, lane registers over about 11,430 cycles of
their own lane clock, from 1 us to the end of the run. The estimated saving
of a gate is (1 - load fraction) x (the register's clock-pin power + its
share of the clock tree), with the powers of section 3. The copies of a
register in the sixteen banks or the four partitions are added together in
the following table, sorted by that saving.

==============================  =====  =====  ==============  ========  ========
Register                        Flops  Units  Load fraction   Clock     Saving
                                                              (mW)      (mW)
==============================  =====  =====  ==============  ========  ========
u_bank*.return_out              1024   16     0.018 - 0.061   7.88      7.57
u_readout.buffer                1024   1      0.035           7.73      7.46
u_bank*.captured                1024   16     0.316 - 0.322   9.26      6.31
u_bank*.queue_weight            576    16     0.000           4.35      4.35
u_lane*.u_mapper.skid_record    624    4      0.138 - 0.140   4.87      4.20
u_lane*.u_mapper.out_record     624    4      0.258 - 0.263   4.62      3.42
u_bank*.queue_word              576    16     0.299 - 0.307   3.60      2.51
u_crossbar.head_tap             960    1      0.647           6.70      2.37
u_lane*.u_mapper.column_b       264    4      0.000           2.18      2.18
u_bank*.modify_value            256    16     0.000           1.97      1.97
u_bank*.read_value              256    16     0.000           1.96      1.96
u_lane*.u_finder.row_bits       256    4      0.035           1.91      1.85
u_crossbar.spare                660    1      0.623           4.81      1.81
u_lane*.u_mapper.column_a       264    4      0.206 - 0.210   2.14      1.70
u_lane*.u_finder.assembly_bits  256    4      0.140           1.90      1.64
u_lane*.u_status_sync.stage, q  192    4      0.000           1.54      1.54
u_bank*.queue_shift             192    16     0.000           1.45      1.45
u_bank*.forward_sum             256    16     0.411 - 0.422   1.92      1.12
u_bank*.op_word_q               144    16     0.025           1.03      1.01
u_lane*.u_mapper.position_y     108    4      0.035           0.85      0.82
==============================  =====  =====  ==============  ========  ========

The per-unit sums of all 1,081 registers are given in the following table.
Together they come to 93.5 mW, which is an upper bound (see section 6).

===================  =====  ==============  =========  ========
Unit                 Flops  Mean load       Clock      Saving
                            fraction        (mW)       (mW)
===================  =====  ==============  =========  ========
u_lane0 to u_lane3   5976   0.128           40.22      36.27
u_bank0 to u_bank15  5024   0.175           38.13      31.51
u_readout            1213   0.043           9.15       8.75
u_crossbar           2586   0.607           18.32      7.22
u_pose               864    0.009           6.55       6.50
u_regs               290    0.001           2.18       2.18
u_deskew             82     0.024           0.60       0.58
u_reg_bridge         108    0.001           0.49       0.49
===================  =====  ==============  =========  ========

The macro enables of the same run are given in the following table. They
are sampled before each rising edge of the named clock.

=========================================  ==========  ================
Enable                                     Clock       Fraction high
=========================================  ==========  ================
bank SRAM ``A_MEN``, u_bank0 to u_bank15   core_clk    0.683 - 0.700
elastic buffer write, u_lane0 to u_lane3   lane_clkN   0.716 - 0.717
elastic buffer read, u_lane0 to u_lane3    core_clk    0.140
readout bank reads (``op_valid``, read)    core_clk    0.035
readout bank clears (``op_valid``, clear)  core_clk    0.007
=========================================  ==========  ================

The lane-domain registers draw little: the largest, ``u_buffer.flag_first``
and ``flag_good`` (256 flops each over four partitions), load in 0.8% and
0.6% of lane cycles and could save 0.44 mW each.

6. Limits of the figures
========================

The following was not measured, or rests on an assumption.

- The workload runs at identity pose with one translation, so the pose,
  coefficient and weight registers (``queue_weight``, ``queue_shift``,
  ``read_value``, ``modify_value``, ``column_b``, the mapper's coefficient
  sets, ``u_pose.partial``) hardly change. Their fractions hold for this
  workload only, and a rotating camera loads them more often.
- A register loads when its value changes. An enable that reloads the same
  value is not counted, so the fractions are lower bounds of the enables and
  the savings upper bounds. The power of the gates, their enable logic and
  any change of the tree are not subtracted.
- The dump shows each unpacked or packed array as one vector, so an array is
  one register here (``u_crossbar.head_tap``, ``spare``, the banks' queues).
  A gate for each entry would save more than the table says.
- The clock tree is shared equally among the clock pins below each cell,
  without regard to wire length. The partitions' ``core_clk`` pins at the
  top take 0.22 mW of the tree.
- The simulations have no cell delays, so glitch power is left out, as in
  sign-off. The lane clocks of the idle run are exactly nominal, with no
  ppm offset.
- Variables local to an always block (``u_mapper``'s ``sum_x``, ``push``
  and others, 28 in all) are written before they are read in every cycle,
  hold no state and were left out.
- The first RTL dump, with Verilator's tracing, stopped with an internal
  fault of Verilator on the testbench. The simulator of the netlist runs
  wrote the dump in 9 s instead.

The own checks were each seen to fail on a bad input: the breakdown on a
table without its ``total_w`` column and on the idle activity judged against
sign-off's workload (-5.38%, over the 3% allowed), the power script on an
activity file whose scope leaves 37,965 pins without activity, and the load
count on a dump with an unparsed line.

7. Commands
===========

The sign-off runs were made from the checkout of commit e048015::

    signoff run signoff/vigor_lane.toml --only power --out build/power-r11/lane
    signoff run signoff/vigor_eco.toml --only power --out build/power-r11/top

Everything else is made by the make include of the power runs, read after
the Makefile, with the layouts, the sign-off folders and the release's
sources given as variables::

    make -f Makefile -f tools/power.mk power-check power-idle power-loads \
        POWER_TOP_DIR=LAYOUTS/vigor_eco POWER_LANE_DIR=LAYOUTS/vigor_lane \
        POWER_SIGNOFF_TOP=LAYOUTS/power-r11/top POWER_SIGNOFF_LANE=LAYOUTS/power-r11/lane \
        POWER_SOURCES=RELEASE POWER_OUT=OUT NETLIST_DIR=OUT/netlist

``power-check`` writes the own runs and the breakdown under ``OUT/workload``
and ``OUT/breakdown`` and fails when an own total is more than 3% from
sign-off's. ``power-idle`` writes ``OUT/idle/summary.txt``, and
``power-loads`` the tables ``loads.tsv``, ``copies.tsv``, ``blocks.tsv``,
``units.tsv`` and ``enables.tsv`` under ``OUT/loads``. With the defaults the
same targets judge the current layouts in ``build/vigor`` and
``build/vigor_lane`` and the sign-off runs in ``build/signoff``.
