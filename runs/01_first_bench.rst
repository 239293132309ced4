..  ------------------------------------------------------------------
..  01_first_bench.rst  First testbench run on the complete RTL
..  ------------------------------------------------------------------

Run 01: first testbench run on the RTL
======================================

The eleven testbench runs were built in Verilator against the complete RTL
(commit 081f468, PHOTON_SLOTS = 3) and run one after another. Ten passed. The
``gyro`` run failed at its first image and at its pose registers:

::

    ERROR 57041000 ps image 0 beat 3 pixel (12, 0): expected 0, got 72
    POSE_ANGLE reads 03e8 against 0a0b

``POSE_ANGLE`` held the angle offset alone, so no gyro sample had been
integrated. A probe on the pose unit showed every sample accepted with data 0:
the bench drove ``gyro_data`` at the rising edge of ``core_clk`` with a
nonblocking assignment from a task, and the block sampled it at the same edge
after the bench had already cleared it. The bench now drives the gyro port on
falling edges and counts the falling edge that raised ``gyro_valid`` as one
that can see ``gyro_ready``. The RTL was not changed.

==========  ========================  ========================
Run         Before (RTL 081f468)      After (bench 9a69ff2)
==========  ========================  ========================
gyro        FAIL, 26 errors           PASS
others      PASS                      PASS
workload    42,885 fps                42,742 fps
==========  ========================  ========================

The second build also took later crossbar commits of the RTL, and the
workload figure differs between the two builds; the cause of that difference
was not traced. ``signoff run --only
lock,design,bench`` on the top then passed with ``bench_frame_rate_fps`` =
42,742, against the specification's goal of 40,000. All eleven runs take
about 8 s one after another.
