..  ------------------------------------------------------------------
..  29_eco.rst  Release 1.3 metal-only ECO at both levels
..  ------------------------------------------------------------------

======================================================
Run 29: release 1.3 as a metal-only ECO at both levels
======================================================

Release 1.3 holds the lane error counts at 255 and adds ``STATUS.DROPPED``
and ``ID`` 0x5A03 (Vigor-SAI interface specification, sections 10.1, 10.3
and 10.4). Release 1.2's RTL, bench, model, cases and scripts stay as they
are. ``make eco`` applies ``eco/*.patch`` to a copy of the sources and runs
the steps of ``flow/vigor_lane/eco.tcl`` and ``flow/vigor/eco.tcl`` (patch,
route, finish) on release 1.2's routed databases into
``build/vigor_lane_eco`` and ``build/vigor_eco``. The mapping of each level
is given in the Vigor-SAI specification, section 15. The sign-off
configurations are ``signoff/vigor_lane_eco.toml`` and
``signoff/vigor_eco.toml``.

1. Change at each level
=======================

The following table compares each ECO with release 1.2's layout. Cell and
net figures are those of sign-off's frozen check, which agree with
``scripts/eco_changes.py`` (``build/*_eco/changes.txt``).

==============================  ==========================  ==========================
Figure                          Partition                   Top
==============================  ==========================  ==========================
Spare cells used                25 of 135 (110 left)        20 of 480 (460 left)
By type                         10 NAND2, 6 INV, 4 NOR2,    9 NOR2, 6 NAND2, 2 INV,
                                3 MUX2, 2 AOI21             AOI21, MUX2, BUF
By group                        0_2: 9, 1_1: 5, 0_1: 5,     3_0: 7, 3_1: 6, 2_1: 4,
                                1_2: 4, 2_1: 3              2_2: 2, 3_2: 1
Cells added, removed            0, 0                        0, 0
Cells resized, moved            0, 0                        0, 0
Nets whose pins changed         61                          43
Nets rerouted (goal)            63 (at most 64)             50 (at most 53)
Layers changed                  Metal1 to Metal5,           Metal1 to Metal5,
                                Via1 to Via4                Via1 to Via4
Layers unchanged                base layers, TopVia1,       base layers, TopVia1,
                                TopMetal1, TopVia2,         TopMetal1, TopVia2,
                                TopMetal2                   TopMetal2
Router violations, antennas     0, 0                        0, 0
==============================  ==========================  ==========================

The global router laid the touched nets on Metal2 and Metal3, but the
detailed router took branches of about half the new nets up to Metal4 and
Metal5, where the lower layers are full near the registers. A top layer of
Metal3 for the detailed router is not usable on a routed design: the router
then routes every net with wire above it anew (2,488 nets in the
partition). Routing the touched nets first without timing, which keeps
them to their guides' layers where it can, did not keep them off Metal4
and Metal5 either. Nets that only gained a pin (the count registers'
outputs, the address bits) keep their wires and get a branch, so their
release 1.2 wires on Metal4 and Metal5 stay.

The following pictures show each level's ECO area, the spares taken in
orange and the touched nets' wires in yellow and green, from ``make
pictures`` (``flow/lib/eco_picture.tcl``). The partition's change lies in its
north-west corner, by the count registers. The top's runs from the address
flip-flops beside ``u_lane2`` up to the register file.

.. image:: images/vigor_lane_eco_area.png
   :width: 480
   :alt: Partition ECO area with its spares and new wires

.. image:: images/vigor_eco_area.png
   :width: 300
   :alt: Top ECO area with its spares and new wires

2. Sign-off
===========

The partition's whole run gave SIGNOFF PASS, 30 checks passed::

    PASS  frozen       11 of 11 items passed
    PASS  goals        8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    figures: power_mw=4.2883 setup_slack_ns=0.95603 hold_slack_ns=0.082144
    SIGNOFF PASS vigor_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The top's whole run passed 30 checks and failed on mutants alone, whose
miss is listed in ``signoff/pending`` (``vigor_eco:mutants:all``), so its
verdict is SIGNOFF OPEN. Its level check took the partition ECO's run::

    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
    PASS  levels       1 of 1 items passed
    PASS  goals        9 of 9 items passed
    figures: power_mw=129.59 setup_slack_ns=0.086172 hold_slack_ns=0.076258
    SIGNOFF OPEN vigor_eco (not signed off): 30 passed; open: mutants

All 23 caught mutants are caught by the design's own bench, which catches
release 1.2's survivor 10 (a stuck bit of the gyro sample stamp) in the
gyro run now. The seven survivors are release 1.2's seven under new
numbers, and none lies in the changed logic. The partition's 28 of 30 and
19 of 20 are release 1.2's figures. ``signoff run --release`` passed on the
partition ECO (31 checks, the record check included), and on the top ECO
it passed 31 checks, the record and level checks included, and failed on
mutants alone, with 23 of 30 caught by the design's own bench::

    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL vigor_eco (not signed off): 31 passed; failed: mutants

The slack of each mode and corner in ns, with the clock-gating checks,
which are part of the setup and hold figures, IR drop, power and the decks
are given in the following table against release 1.2's (the sign-off
folders of run 27, on the databases that the ECOs start from). The top's
shift corners are its own, with the partitions' shift views.

===================================  ================  ================  ================  ================
Item                                 Partition 1.2     Partition 1.3     Top 1.2           Top 1.3
===================================  ================  ================  ================  ================
Setup, func, slow                    +0.956            +0.956            +0.086            +0.086
Setup, func, typical                 +1.866            +1.865            +1.846            +1.838
Setup, func, fast                    +2.109            +2.109            +2.494            +2.490
Setup, shift, slow                   +2.269            +2.268            +1.810            +1.809
Setup, shift, fast                   +2.594            +2.593            +2.386            +2.385
Hold, func, slow                     +0.314            +0.314            +0.257            +0.257
Hold, func, fast                     +0.082            +0.082            +0.076            +0.076
Hold, shift, fast                    +0.082            +0.082            +0.076            +0.076
Output setup, func, slow             +1.352            +1.349            +1.064            +1.064
IR drop, VDD and VSS (%)             0.027, 0.025      0.027, 0.025      0.171, 0.165      0.171, 0.164
Power, workload (mW)                 4.288             4.288             129.72            129.59
DRC, LVS                             clean             clean             clean             clean
===================================  ================  ================  ================  ================

3. Own checks
=============

Every own check of ``make signoff`` ran on the ECO netlists and passed, and
each bad case still failed. The figures are given in the following table.

==========================  ==========================================================================
Check                       Result on release 1.3
==========================  ==========================================================================
equivalence                 both ECO netlists EQUIVALENT to the patched RTL; the ECO partition
                            against release 1.2's RTL NOT-EQUIVALENT
scan shift                  ten chains through the top's ports, release 1.2's cells, 136 spare
                            flip-flops left out
flat timing                 func slow setup +0.178 ns, func fast hold +0.099 ns, shift slow setup
                            +1.949 ns (flow's extraction)
clock targets               core_clk 2.603 ns insertion, 0.535 ns skew; lane_clk 1.936 ns, 0.290 ns
partition clock and Gray    Gray bit spread 0.370 ns, longest crossing path 1.656 ns
four-state reset            RTL and both netlists pass
reset domains               no fault
spares                      25 used and 110 open in the partition, 20 used and 460 open in the top
netlist run                 fast, slow, mixed and gyro match 4, 4, 4 and 5 frames, errors 6 of 6
stricter antenna deck       no marker at either level
extra DRC rules, top        drc passed with 862 rules in place of 590 (``make extra-rules-eco``, 96 min)
==========================  ==========================================================================

The netlist run's new case ``errors`` takes lane 2's symbol error count to
254, then past 255 with one lane word of two invalid symbols, and holds it
through 1,153 more (testbench README, section 6.3). It fails on release
1.2's netlists, where lane 2 reads 0x0000 after the two-error word.

4. Views
========

Release 1.3's hand-off views of both levels were built from sign-off's
extraction of the ECO layouts and read back (integration notes, sections 8
and 11). Their comparison with release 1.2's, against the 22 ps of the
specification's section 10.5, found the ports of the following table over
the tolerance. It is listed in ``signoff/pending`` as ``views-compare``.

=====================================  ======================  ===================================================
Ports                                  Largest move            Cause
=====================================  ======================  ===================================================
partition, 15 count outputs            216 ps slow, 70 fast    the count flip-flops now also drive the spare
                                                               gates that hold the counts (up to 38 fF more)
partition ``status_code_errors[0]``    36 ps slow              coupling to ECO wires beside its net
top ``gyro_data[31]``                  37 ps slow              coupling to ``eco_address_not_zero7_4``, 241 um
                                                               beside its net on Metal4
=====================================  ======================  ===================================================

The 15 count outputs are ``status_code_errors[7:1]`` and
``status_overflows[7:0]``. Each level's hand-off SDC also names another
reference register for the mean core_clk arrival, which moved by 1 ps.

Twice the spacing on the new nets (a non-default rule on every ``eco_*``
net) was tried on both levels. The router then moved 33 neighbour nets in
the partition and 251 in the top, the 16 partition ports stayed over, and
at the top ``image_data[3]`` moved 69 ps, so the rule was not kept.

The test command ``make ci`` passed on a clean clone with an empty HOME in
33 min 25 s, while the top ECO's release run and its extra DRC rules used
part of the machine. Its rebuilt DEF files of release 1.2's two levels and
of both ECOs were identical, byte for byte, to those that the sign-off runs
above judged.

On the same clone, after CI, ``make signoff`` ran to its end in 82 min: its
own checks passed, ``views-compare`` failed as listed, and sign-off gave
SIGNOFF PASS for ``vigor_lane_eco`` and SIGNOFF OPEN for ``vigor_eco`` on
mutants alone (23 of 30), with the record check within 2% of
``runs/signoff.csv``.

5. What failed on the way
=========================

- The first ``make eco`` started to rebuild release 1.2's partition, because
  its layout stamp took every script in ``flow/vigor_lane``, the new ECO
  scripts included. It was stopped at placement, the build folder was
  restored from run 27's, and the stamp now leaves the ECO scripts out.
- The first partition mapping chained x1 spares across groups up to 450 um
  apart, 1 ns a stage, and left setup at -0.001 ns on the flow's
  extraction. Load and hold were rebuilt as an AOI21 of the count's halves
  and a MUX2, and each gate takes the group nearest to its drivers and
  loads: the ECO paths then had +1.39 ns.
- The spare cells are kept from the optimizer by a dont-touch mark, which
  the first patch step hit. The step lifts it for each edit and sets it
  again.
- The first frozen tables listed the changed layers, where sign-off's
  ``layers`` names the layers that must not change: nine layers failed.
- The top's first mapping put address gates 420 um from the address
  flip-flops, which left the read data register 34 ps short of setup and
  three pins over the slew limit. With the address gates in the group
  beside the flip-flops, the AOI21 that feeds two far groups still reached
  a slew of 2.72 ns, and the group's spare buffer now drives them.
- A first run of the top's extra DRC rules stopped with an error, since
  the partition ECO's whole run, whose verdict the black box takes, was not
  there yet.
- A first CI run on a clean clone stopped after 20 minutes, because the
  copy of the top's scan chain report ran before the ECO folder existed;
  the rule now makes its folder.
