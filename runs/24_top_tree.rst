..  ------------------------------------------------------------------
..  24_top_tree.rst  Top clock tree at its reach, hold into the banks
..  ------------------------------------------------------------------

=====================================================
Run 24: the top's clock tree, and hold into the banks
=====================================================

Release 1.2 of run 23 met the core_clk insertion target of 5.1 ns by 11 ps
on the flow's extraction and missed it on sign-off's, at 5.30 ns. This run
found the cause in the tree builder's buffer distance, rebuilt the top from
its placement with a longer one, and raised the top's hold margin after the
first such layout left 5 ps of hold into a bank. The partition was not
changed.

1. Cause
========

The top's clock tree of run 23 held 3,452 buffers, 22 to 34 deep, for
10,188 sinks. Its latencies at the clock stage, on placement parasitics,
were read at every gate's clock pin and at the gate's registers. The
readout's four 256-flop slot gates clock registers spread over about 1.1 by
1.2 mm, and their trees took up to 2.17 ns below the gate, against 0.4 to
0.6 ns below a bank's gates::

    u_readout.g_buffer[3].u_gate  256 flops  gate 2.879 ns  registers 4.971 to 5.046 ns
    u_bank0.u_read_gate            28 flops  gate 4.491 ns  registers 5.017 to 5.026 ns

Every other sink was balanced to the readout's latest register, so the
partitions' clock pins were reached at 3.48 to 3.51 ns, to which their own
trees add about 1.5 ns. The builder puts a cell at least every 200 um along
a branch, the distance that the top had taken from the partition, so the
trunk to the readout gates alone took 2.9 ns.

2. Trials at the clock stage
============================

The clock stage was run from the same placement with the settings below,
each on three threads beside the others. The first trial allowed the tree
builder to copy clock gates, which would split the readout's wide trees.
It made no copy, and the tree was the same as without it. The others
lengthen the buffer distance, since 800 um of clock wire on Metal3 to Metal5
adds about 30 ps behind a ``sg13g2_buf_16``.

==========================  =========  ========  ===================  ========
Setting                     Buffers    Depth     Latency (ps)         Setup
==========================  =========  ========  ===================  ========
200 um (run 23)             3,452      22-34     3,306 to 4,806       +0.04
200 um, gates copied        3,452      22-34     3,306 to 4,806       +0.04
500 um                      2,623      7-17      1,378 to 2,853       +0.47
800 um                      2,291      4-15      939 to 2,511         +0.52
1,200 um                    2,464      4-13      827 to 2,310         +0.47
==========================  =========  ========  ===================  ========

The latency is the tree builder's own report, from the partitions' clock
pins to the latest register, and setup is the worst slack after the stage's
repair, in ns. At 800 um the latest register was reached at 2.64 ns and the
partitions' pins at 0.99 to 1.07 ns. At 1,200 um the tree came out only
0.2 ns shorter, with more buffers, so the top took 800 um.

3. Hold into the banks
======================

The first layout at 800 um (the rest of the flow unchanged) met every target
of the clock check, but sign-off's hold at the fast corner fell to +0.005 ns
on a bank's address pin::

    hold/func/fast_1p32V_m40C 0.004728 ns (at least 0), u_bank9.modify_word[0]$_DFF_P_/Q to u_bank9.u_sram.u_macro/A_ADDR[0]

The bank's hold time there is 0.324 ns, and its clock, behind the leaf
buffer of the bank clock script and one more cell of the tree, arrived
0.08 ns after the modify register's. The flow had repaired hold to 0.10 ns
at global routing, but its own extraction after routing read 0.041 ns on
this path, and sign-off, which takes 0.88 of the nominal capacitance at the
fast corner, read 0.005 ns. The top's hold margin was raised to 0.15 ns at
the clock and routing stages, which gave the layout of the following
sections.

4. Results
==========

Both layouts at 800 um are compared with run 23's in the following table.
Sign-off's figures come from its runs of the working tree. The clock check
on sign-off's extraction is ``make views-clock-check``, new in this run,
which reads the hand-off views' parasitics.

=====================================  =================  =================  =================
Figure                                 Run 23             800 um             800 um, hold 0.15
=====================================  =================  =================  =================
core_clk insertion, skew (flow RC)     5.089, 0.555 ns    2.580, 0.506 ns    2.602, 0.535 ns
core_clk insertion, skew (sign-off)    5.300, 0.554 ns    2.804, 0.571 ns    2.863, 0.641 ns
lane_clk insertion, skew (flow RC)     1.932, 0.290 ns    1.938, 0.290 ns    1.936, 0.290 ns
Clock buffers of the top               3,452              2,291              2,291
Setup slack, top (sign-off)            +0.126 ns          +0.196 ns          +0.086 ns
Hold slack, top (sign-off)             +0.074 ns          +0.005 ns          +0.076 ns
Top with partitions, workload          133.27 mW          129.68 mW          129.72 mW
=====================================  =================  =================  =================

The hold repair costs setup, which falls to +0.086 ns on a bank's write
data, whose pins now also carry hold buffers::

    setup/func/slow_1p08V_125C 0.086172 ns (at least 0), u_bank2.modify_field[0]$_DFF_P_/Q to u_bank2.u_sram.u_macro/A_DIN[9]

The shorter tree takes the top's clock network from 17.37 to 13.96 mW by
sign-off's power check, and the top with its partitions from 133.27 to
129.72 mW. The idle power of the top's own cells, from the project's power
run on the routed netlist with sign-off's extraction, fell from 25.21 to
22.19 mW, and that of the top with four partitions from 34.06 to
31.05 mW::

    idle top without partitions   22.193 mW
    idle top, partitions as sign-off counts them  31.049 mW


5. Sign-off and release bars
============================

The sign-off run of the working tree's top at 800 um with the hold margin
of 0.15 ns, with ``--record``, gave::

    SIGNOFF OPEN vigor (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Its figures are those that ``runs/signoff.csv`` now holds. The partition,
unchanged, passed ``signoff run --release``::

    SIGNOFF PASS vigor_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views of the new top were built and read back. The first
read-back failed: the timing view's port slack differed from the netlist's
by up to 0.184 ns, over the check's 0.15 ns. The hand-off constraints drive
every input with a ``sg13g2_buf_4``, the clock pin too, and the check's
session of the view drove only the probed ports. The new tree starts
0.48 mm inside the die, so the ``core_clk`` pin carries 94 fF, and that
driver took 0.139 ns on the netlist and nothing on the view. With the same
driver on the view's clock pin the port slack of every view lies within
0.026 ns of the netlist's, and all eight views pass.

The stricter antenna deck of the sign-off notes found no marker in the
partition's GDS (3 min 41 s) or in the new top's (79 min, beside other
runs). The kit's extra DRC rules, run on the new top's GDS with a copy of
the configuration that sets ``extra_rules = true`` and ``--only drc``,
passed in 6,833 s beside other runs::

    PASS  drc          3 of 3 items passed, 6833 s
    ran 862 KLayout rules

The routine run checks 590 rules. The partition's own sign-off runs all
862.

6. Failed on the way, or not run
================================

- Run 23's record gave the top's mutants as 25 of 30. Its report gave 23
  of 30, and the documents now give that figure.
- A sign-off run of the top, started while the partition's own sign-off
  was rerun into its folder, found that folder emptied: its LVS check
  failed on the partition's black box, and its power counted the
  partitions by their Liberty alone (112.57 mW). That run's figures were
  not kept, and the top was run again alone.
