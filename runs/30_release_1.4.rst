..  ------------------------------------------------------------------
..  30_release_1.4.rst  Release 1.4: four faults mended, new layouts
..  ------------------------------------------------------------------

=====================================================================
Run 30: release 1.4, four faults mended and both levels laid out anew
=====================================================================

Release 1.3's RTL failed four rules of the Vigor-SAI interface
specification at its ports, and its lane capture rested on a clock duty
cycle that no constraint timed. Release 1.4 mends the four faults in the
RTL, times the lane clocks at their shortest high time, and lays out both
levels again from RTL with release 1.2's scripts. Release 1.3's RTL and
model changes are folded into ``rtl/`` and ``model/``, and its bench and
case patches, with this release's tests, are ``tb/patches``.

1. Faults and mends
===================

Each fault was reproduced at the ports of release 1.3's RTL. The following
table gives its cause and the mend.

==========================  ==========================================  ==========================================
Fault                       Cause                                       Mend
==========================  ==========================================  ==========================================
bad row 0 in one lane:      the coefficient set switches when a         every row of a running frame is released
that stripe keeps the       fetched row with the first flag enters      to all four partitions, and a partition
previous frame's pose       the multiply stage, and a bad row was       reads a stripe whose good flag is clear
                            discarded unread                            as empty (``fetch_good`` masks the
                                                                        assembled words)
false SOF in rows 124 to    the rows after a K28.5 inside a frame       the decoder marks every row of a frame
126 merges the old          look like the first rows of a new frame,    whose SOF came inside another frame as
frame's last rows into      and a window opened by one caught the       cut (a third buffer flag, ``row_cut``);
the next                    next frame's first rows                     a window starts no frame while a cut
                                                                        first row is presented
lane reset just after a     the deskew decides on row status of two     the buffer's core half closes only once
commit releases the row     cycles before, and the buffer dropped a     ``row_avail`` has been low for two
to three partitions         release that came after ``row_avail``       cycles, and performs every release or
                            fell                                        discard while a row waits, with the
                                                                        head row's flags read from the array
``FRAME_COUNT`` wraps       no saturation                               held at 65,535, where it no longer
                                                                        becomes equal to ``FRAMES``
==========================  ==========================================  ==========================================

The false-SOF mend keeps the held cases: a false SOF at row 1 or 40 opens a
window that no other lane answers, which ends as a ``WINDOW`` drop as
before, so the ``sof`` and ``pose_step`` runs pass unchanged.

The lane clocks are created with a falling edge at 18 ns in both levels'
functional constraints, and the hand-off SDCs carry it. The interface
specification (section 3.1) and the integration notes state the high and
low times of at least 18 ns. Sign-off's sdc check accepted the waveform at
both levels. The lane data's setup slack is then 1.43 ns at the fast corner
in the partition's views and 1.45 ns in the top's, where the insertion delay
is shortest.

2. Tests
========

Each test was added to the project's own testbench as a patch over the held
bench and cases, and each fails on release 1.3's RTL and passes on release
1.4's (testbench README, section 11).

===========  ====================================  =====================================  ===========
Run          Test                                  Release 1.3                            Release 1.4
===========  ====================================  =====================================  ===========
banks        bad CRC in row 0 of lane 2, after     590 and 605 wrong pixels, TAPS_OFF     pass
             a frame at identity pose and as       0x4D for 0x53 and 0x49 for 0x4E
             the first frame after core reset
sof          15 pairs of frames back to back, a    every pair 2 done, 2 truncated,        pass
             K28.5 for the CRC byte of row 124     1 dropped; 201 wrong pixels
             to 126, lane two rows early to two
             late
resets       39 lane resets 2 to 14 cycles         rows 54, 56, 57, 67 and 69 hold        pass (33
             after the commit of rows 40 to 78     three stripes (delays 3 to 6)          whole, 6
                                                                                          empty)
frame_count  66,240 one-row frames in test mode    falls from 57,959 to 703               65,535
===========  ====================================  =====================================  ===========

Sign-off's bench on release 1.3's RTL with only its ID set to 0x5A04 failed
exactly sof, banks and resets (17 of 20 items). The twelve runs took 68 s
on release 1.4 (55 s before the new tests); ``frame_count`` takes 234 s and
runs outside them, in ``make frame-count-run``.

3. Layout
=========

Both levels were laid out by ``make lane top``, synthesis to GDS, in a few
minutes each at pinned thread counts. The partition gained the cut flag of
every buffered row, so both outlines grew by the area rule (Vigor-SAI
specification, section 8.1).

==========================  ======================  ======================  ======================
Figure                      Release 1.3             Release 1.4 partition   Release 1.4 top
==========================  ======================  ======================  ======================
Synthesized cells           10,131 / 36,997         10,349                  36,928
Registers (partition)       1,494                   1,563
Die                         624 x 642.60 /          624 x 657.72 um         2,807.04 x 2,551.50 um
                            2,798.40 x 2,543.94 um
Utilization placed, final   63.4%, 67% /            63.7%, 67.1%            62.5%, 64.0%
                            62.6%, 64.3%
Router violations           0                       0                       0
==========================  ======================  ======================  ======================

The first sign-off of the top's layout found one net, ``_15602_``, with
partial parasitics at every corner, although routing, DRC and LVS passed.
Read back from the DEF with the kit's extraction rules, the driver
``_42161_`` was cut from the other six pins, where one Metal2 path ended on
the point at which the net's first path started and two more paths and a
via met. The same DEF with those two paths in the other order, shapes
unchanged, extracted whole, and a reroute of the net gave the same wires.
The finish stage now writes each net's paths so that every path after the
first starts on a point already drawn (``flow/lib/order_def_wires.py``):
49,946 of the top's nets and 11,592 of the partition's were written again,
the extraction of the new DEF reaches every pin of every net, and sign-off's
parasitics check passed. Apart from the path order the DEF files are those
of the first layout, byte for byte.

4. Sign-off
===========

Whole sign-off runs of both levels on the working tree's builds gave the
following. The partition gave SIGNOFF PASS with 30 checks passed, the top
SIGNOFF OPEN with 30 checks passed and mutants open.

::

    SIGNOFF PASS vigor_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN vigor (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    OPEN  mutants      1 of 2 items passed, 1255 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

=======================================  ======================  ======================
Figure                                   vigor_lane              vigor
=======================================  ======================  ======================
Setup slack, func, slow                  +1.019 ns               +0.136 ns
Hold slack, func, fast                   +0.064 ns               +0.094 ns
Setup slack, shift, slow                 +2.469 ns               +2.084 ns
Hold slack, shift, fast                  +0.064 ns               +0.094 ns
Power, workload, typical corner          4.43 mW                 130.14 mW
Static IR drop                           0.026%                  0.17%
Mutants by the own bench                 90.0% (27 of 30)        83.3% (25 of 30)
Lines, branches covered                  100%, 99.2%             99.2%, 98.5%
Bench runs, simulator time               74 s                    76 s
DRC, LVS                                 clean                   clean
=======================================  ======================  ======================

The top's five surviving mutants are listed with their causes in
``signoff/pending``. Of the release 1.3 top's seven survivors none
recurs, since the draw follows the changed RTL. The partition's record
check first failed on the figures of release 1.3 in ``signoff.csv``, which
now holds this run's figures for both levels.

5. Own checks
=============

The own checks on the final layouts gave the following.

=============================  ============================================================
Check                          Result
=============================  ============================================================
floorplan                      PASS at both levels, channels 20.16 um, corridor 150.72 um
partition clocks and Gray      lane_clk 1.994 ns, skew 0.044 ns; core_clk 1.458 ns, skew
                               0.080 ns; Gray bits 0.377 ns apart at most, longest 1.613 ns
flat clock targets             core_clk 2.489 ns, skew 0.572 ns; lane_clk 2.205 ns, skew
                               0.338 ns (slow, flow's extraction)
flat timing                    PASS, func and shift, slow and fast
reset domains                  PASS
scan shift                     ten chains, 779 or 780 cells in each partition chain, 5,084
                               and 5,083 in the top's
four-state reset               PASS on the RTL and both netlists, both reset orders
equivalence                    EQUIVALENT at both levels
spare cells                    135 in 9 groups (1.09%), 480 in 32 groups (0.92%)
feed points                    regenerated for the new outlines, match
netlist run                    4, 4, 4, 5 and 6 frames matched in the five cases; both
                               bad cases rejected
views read-back                every check PASS; port slack within 0.016 ns of the netlist's
stricter antenna deck          0 markers at both levels
=============================  ============================================================

6. Start latency and readout
============================

A probe bound into a copy of the bench (not committed) counted the
cycles behind two figures of the interface specification. In every frame
of the readout case, where the deskew is idle and the lanes lie within 6
symbols of each other, the start decision fell 52 cycles after the commit
of the first of the first rows. A readout commanded with the pipeline idle
offered its first beat 21 cycles after the command pulse, the cycle after
the one that performs the write.

7. Mutants and extra rules
==========================

The top's whole run caught 25 of its 30 drawn mutants by the design's own
bench, one under the bar. The five survivors were worked through on
hand-made mutant copies of the RTL (testbench README, section 12). Mutant 29,
a lane half that clears its pointers while open, shows in test mode, where
the lane half opens three cycles before it sees the core half open after a
lane reset alone; a new step of the run ``registers`` sends an SOF with an
invalid partner symbol at leads of 3 to 12 cycles after such a reset and
fails on the mutant copy. The other four do not show at the ports in
zero-delay simulation. A run of the mutant check alone then gave the
following, and the pending row of the miss was removed.

::

    FAIL  mutants      2 of 3 items passed, 486 s
            fail pending/all: nothing fails under the pending row vigor:mutants:all: remove the row
            note: all: 86.7% by the design's own bench alone, which is what binds at a release

The kit's extra DRC rules on the top's GDS (``make extra-rules``) passed:

::

    PASS  drc          3 of 3 items passed, 2807 s
            note: black boxes, not checked inside: vigor_lane (passed in build/signoff/vigor_lane/report.json)
