..  ------------------------------------------------------------------
..  08_second_review.rst  Cases of the second plan review, run
..  ------------------------------------------------------------------

Run 08: second review cases on the design
=========================================

A second review of the plan and the requirements raised six cases, worked on
paper (R13 to R18 in the design review). Each was given a directed test in the
existing twelve testbench runs, or a check, and run on the design as it stood.
Four cases held without a change to the units concerned (R13 to R16). R17
was a fault of the crossings' resets and R18 one of the translation limits,
and both were fixed.

Rate across rotation angles (R14)
---------------------------------

The reviewers predicted a collapse to about 1.2 photons a cycle at 26.6
degrees. The workload of the ``rotated`` run was generated at other angles and
translations and run on the frozen RTL (commit 1b4ef6e, Verilator). At 15% of
pixels set every angle held the lanes' own rate, 42,957 fps (42,814 fps at two
translations at 0 degrees), so no frame was dropped. At denser frames the
bank margin shows, the same at 0 and 26.57 degrees:

============  ==========  ==========  ==========  ==========  ==========
Pixels set    0 deg       26.57 deg   -26.57 deg  36.87 deg   45 deg
============  ==========  ==========  ==========  ==========  ==========
15%           42,957      42,957      42,957      42,957      42,957
17%           31,324      34,670      37,651      42,957      42,957
19%           26,493      26,894      23,883      42,885      42,957
21%           13,009      18,423      18,423      37,213      42,957
============  ==========  ==========  ==========  ==========  ==========

The rates are in frames per second over 16 frames, and a rate below the
lanes' means frames were dropped. Rows of a real rotation step by 0.894
pixel at 26.57 degrees, not by 1, and twelve photon slots with their skid
buffers and tap queues average the busy banks over neighbouring rows, so no
angle is worse than identity. The ``rotated`` run now measures four frames at
each of 0, 14.04, 26.57, -26.57, 36.87 and -45 degrees after its 16 frames at
45 degrees, and fails below 40,000 fps. It measured 42,485 fps at every angle.

Resets of the crossings (R17)
-----------------------------

Zero-delay simulation cannot show a reset that changes a running domain
between its edges, and timing analysis does not time a reset's assertion. The
new reset domain check (``make reset-domains``) traces every asynchronous
reset pin of the flat netlist back to the ports and fails on any that a
foreign domain's reset reaches. On the netlists of run 07 it failed, and on
those built after the fix (commit bf502c3) it passed:

::

    before  core_clk   core_rst_n     14803   12666     492
            lane_clk0  lane_rst_n0      297     217      80     (lanes 1 to 3 alike)
            reg_clk    reg_rst_n         50      25      25
            RESET DOMAINS FAIL  837 faults
    after   core_clk   core_rst_n     14860   12853       0
            lane_clk0  lane_rst_n0      302     264       0     (lanes 1 to 3 alike)
            reg_clk    reg_rst_n         55      28       0
            RESET DOMAINS PASS

The columns are the domain, its reset, the flip-flops with an asynchronous pin,
those tied and the faults. The faults were the core halves of the four lane
buffers and their status counts, every reset flop of the lane domains (through
the OR of both resets), and both halves of the register bridge. The check
rejects its bad case (``make reset-domains-faults``) with the four expected
faults.

After the fix the ``reset_min`` run asserts ``reg_rst_n`` at 89 offsets, half a
``core_clk`` cycle apart, through a write of 0x5555 over 0xAAAA and the
reverse: 73 writes were performed and 16 lost, and none left a mixture.

Translation limits (R18)
------------------------

The new tests of the ``weights``, ``gyro`` and ``registers`` runs failed on the
RTL before the change (commit 1b4ef6e) and pass after it (3f134c4):

::

    weights    register 0b reads 0100, expected 0080          (pose_tx unit)
    gyro       image 0 beat 23 pixel (92, 0): expected 20, got 18
    gyro       POSE_TX 3fff against 5fff                      (48 and 128 pixel limits)

Truncated frame and its coefficients (R12)
------------------------------------------

R12, found earlier by a surviving mutant, now has its test. The ``pose_step``
run cuts five frames with a false SOF at row 1, right behind fully set rows,
and steps the pose by 90 degrees to the next frame. On the deskew of the time
(commit de65a00) the next frame's ``pose_load`` came 50 cycles after row 0's
release, and row 0 entered the multiply stage 88 to 137 cycles after it, so
the run failed with 50 errors (``image 1 beat 0 pixel (2, 0): expected 64,
got 0``). With the deskew holding the next pose request until every partition
is empty (commit 7ca2cd2) it passes, at every ``core_clk`` period from 7.0 to
9.0 ns.

Mutants
-------

Two top-level survivors got tests: a carry of the pose unit's split multiply
(large gyro products that put an accumulator on a pose-register step, in
``gyro``) and the lane clock mux in test mode (a test-mode phase at the end of
``registers``, with every domain on ``core_clk``). The sampled mutants then
gave 86.7% at the top (goal 85%) and 93.3% in the partition. The remaining
survivors are listed, with the reason each one stands, in the testbench README.

Cases that held
---------------

The silent lane and the overflow (R13, ``lanes``), the readout with the last
rows still in the partitions (R15, ``readout``) and the bank clear after core
reset (R16, ``resets``, and ``reset_min`` from random flip-flop and SRAM
contents) pass without a change to the units concerned. Each of these checks
was seen to fail once on a faulty copy of the RTL:

=====================================================  ==========  ==============================================
Fault                                                  Run         First error
=====================================================  ==========  ==============================================
decoder stays in the frame after an overflow           lanes       image 4 pixel (33, 83): expected 0, got 64
readout starts without waiting for the partitions      readout     image 4 pixel (0, 0): expected 128, got 0
no bank clear after core reset, random start           reset_min   beat 0 of an empty image holds d85f17f3067cd9b2
96-cycle rule for a silent lane removed                lanes       image 2 never arrives
register half clears its held data on its own reset    reset_min   43 of 89 register values wrong
minimum rate raised to 45,000 fps                      rotated     frame rate 42957 fps is below 45000
=====================================================  ==========  ==============================================

Not checked: the lane reset with its later rows full (``sof``) was not run on
a faulty copy.
