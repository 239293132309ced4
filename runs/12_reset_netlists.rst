..  ------------------------------------------------------------------
..  12_reset_netlists.rst  Four-state reset check on both netlists
..  ------------------------------------------------------------------

==========================================
Run 12: four-state reset check on netlists
==========================================

The four-state reset check had run on the RTL only. It now runs the top's
harness on the top's final netlist with every partition bound to the
partition's final netlist, and a partition harness with four copies of the
partition, each at the clock phase of one of the top's lanes. Both start from
the simulator's unknown state on the kit's cell and SRAM models, without
delays, and check the control outputs and every lane buffer and register
bridge handshake after each reset.

1. Finding
==========

On the netlists of run 10, a core reset held alone for its 125 ns minimum
from the start state failed. The harness printed, for the partition::

    ERROR ... core reset alone from the start state: copy 3 {row_avail, ...} = xxx1000x00000
    RESET XCHECK FAIL: 66 of 1528 checks found unknown control outputs or a closed handshake

and 1,186 failed checks at the top, where ``gyro_ready`` stayed unknown until
the next core reset and lane 3's row, photon and status pins until lane 3's
own reset. Every reset together passed at both levels, and so did the RTL in
both orders.

The core reset reaches the other domains only through the ready and open
handshake of each crossing. A half that its own reset has never reached
settles its flags four cycles of its own clock after the core reset falls:
two through the synchronizer of the core's ready flag, one to close and one to
set ready. Lane 3, whose clock edge falls latest after the core reset, needs
172 ns, and the core halves leave a 125 ns reset at about 144 ns and sample
its flags before they settle. In the simulator the unknown then circulates
between the halves. The RTL hides the same case, because ``if`` on an
unknown value takes the else branch. Two-state runs of the top netlist from
40 random start states opened every port and presented no row.

2. Fix
======

The minimum length was too short for the handshakes that the core reset must
clear from power-up. The Vigor-SAI interface specification, section 12.3,
now asks for a core reset of at least 250 ns (four ``reg_clk`` cycles) when it
is asserted alone after power-up. Every other reset keeps its minimum. With
``+first_reset_ns`` the top netlist failed at 140 and 160 ns and passed from
180 ns, and the partition passed from 140 ns. The harness holds the first
core reset alone for 250 ns.

3. Results
==========

The runs before and after the change are compared in the following table.
Times are per simulator call, compilation included.

==============================  ================  =======================  =======================
Run                             First reset       Netlists of run 10       Netlists of run 11
==============================  ================  =======================  =======================
top RTL                         core / together   pass / pass              pass / pass
partition RTL, four copies      core / together   pass / pass              pass / pass
partition netlist               core / together   66 failed / pass         pass / pass (0.4 s)
top netlist with partitions     core / together   1,186 failed / pass      pass / pass (1.5 s)
==============================  ================  =======================  =======================

The runs of run 10's netlists held the first core reset for 125 ns and those
of run 11 for 250 ns. A copy of the partition's netlist with the feed of the
reset-less ``lane_open`` synchronizer cut fails 1,202 of 1,528 checks with
every reset together, as ``make reset-xcheck-faults`` requires.

The kit's flop models change Q in the time step of the clock edge. A copy of
the models with 10 ps of clock-to-output gave the same value at every check on
both levels, and models built from Liberty gave the same results, so the
kit's own models are used.

4. Not covered
==============

The check moves no traffic, so registers that only traffic sets are neither
set nor checked, and data outputs and ``scan_out`` are not checked. It has no
delays, so recovery, removal and metastability are left to the reset domain
check and the crossing checks. Resets at other offsets or clock phases, and
resets in shift mode, are not run.
