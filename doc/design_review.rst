..  ------------------------------------------------------------------
..  design_review.rst  Faults found in the plan and their fixes
..  ------------------------------------------------------------------

=======================
Vigor-SAI design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it. They were given only the customer's requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets and reported
only faults that they could show with a failing case. The plan was then
corrected, and the Vigor-SAI specification states the corrected plan. The
limits of the specification were corrected with it (R10 and R11).

The reviewers also checked the following and found them sound: the lane
format's capacity, one-deep forwarding under the two-cycle read-modify-write,
the order independence of saturating addition, the falling-edge lane capture
window, the bank read budget, the pin count and the corridor's vertical
capacity, the clock periods, the IR drop split and the macro areas.

Every finding is listed in the following table with the test or run that
covers it. R12 was found after the review, during verification. A testbench test is named by its run (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 14 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At identity pose with 15% of pixels set, a bank index of {y[1:0],
       x[1:0]} puts every photon of a sensor row into two image rows, which
       only 8 banks hold. The banks then take one photon a cycle, 38.4
       cycles a row against 25, so the rate falls to about 26 kfps and the
       buffers overflow in the second frame.
     - high
     - Bank {y[0], x[2]^y[1], x[1:0]}, word {y[6:1], x[7:5]}, field x[4:3].
       A footprint still hits four banks and a beat still reads four banks
       at one word. The full rate is specified up to 45 degrees of rotation.
     - ``workload``, ``rotated``
     - passes, 42,742 fps (run 01)
   * - R2
     - A photon on a whole pixel needs a weight of 256, which an 8-bit weight
       truncates to 0. The photon is lost, and a still camera integrates a
       blank image.
     - high
     - Four 9-bit weights that sum to 256. Taps of weight 0 are dropped at
       tap expansion.
     - ``weights``
     - passes (run 06)
   * - R3
     - With a translation of +0.5 pixel, the right-hand tap of column 255
       wraps to column 0, row 127 with a positive y translation wraps to row
       0, and x = -1 wraps to 255. Edge photons land on the opposite edge.
     - medium
     - Signed 10-bit x and 9-bit y in the photon record. Taps outside the
       image are dropped and counted at tap expansion, and in the reference
       model too.
     - ``weights``
     - passes (run 06)
   * - R4
     - Row 0 of frame f is released while photons of row 127 of frame f-1
       are still in the finder or mappers. They are mapped with the
       coefficients of frame f, so the netlist cannot match the reference
       model frame for frame.
     - medium
     - A first-row flag travels through the finder and mappers. Each
       partition keeps two coefficient sets and switches when the new
       frame's row 0 enters the multiply stage.
     - ``pose_step``
     - passes (run 06)
   * - R5
     - Gyro timestamps count in the sensor hub's clock, and no pin carries
       the block's time to the hub. With the hub 20,000 us ahead, the
       extrapolation spans 45,586 us instead of tens of microseconds, an
       error of about 2 pixels that jumps with every sample.
     - medium
     - Each sample is stamped on arrival by the block's own microsecond
       counter. Hub timestamps are used only for integration intervals, and
       the extrapolation runs over block time.
     - ``gyro``
     - passes after a bench fix (run 01)
   * - R6
     - The SOF of frame k+1 is corrupted on lane 1. The other lanes fill
       their buffers in 64 rows, lose the rest of k+1 and miss the SOF of
       k+2. The deskew then releases rows of k+1 from three lanes with rows
       of k+2 from lane 1 as one frame, again and again. A silent lane
       stalls the deskew for ever.
     - high
     - Frame alignment is bounded to four row times after the first lane's
       first row. Otherwise the frame is dropped in all lanes and its rows
       are discarded as they arrive.
     - ``sof``
     - passes (run 06)
   * - R7
     - A lane reset alone drops the write pointer from 45 to 0 while the
       core's read pointer stays at 43. Five Gray bits change at once, so
       the core can see 47, read stale rows and then see 85 rows available.
       A core reset alone is the mirror case. A core reset after a completed
       register write resets the acknowledge toggle, so the next request is
       acknowledged at once with stale data.
     - high
     - Both halves of every crossing are reset by either domain's reset,
       synchronized into each domain. Ports stay closed until the other
       side's release is seen, and the minimum reset lengths are derived
       from that.
     - ``resets``, ``reset_min``
     - passes, also on both partition netlists (run 06)
   * - R8
     - A readout commanded at row 60 leaves a partial frame in the image.
       Commanded at row 2, taps still queued race the first read-and-clear
       operations and leak into the next image.
     - medium
     - The command takes effect at the end of the current frame, and the
       readout starts only once the skid buffers, channels and tap queues
       are empty.
     - ``readout``
     - passes (run 06)
   * - R9
     - Three bank pairs with 130 um channels stack 1,568 um of the 1,580 um
       region above the partitions. That leaves 12 um, about 56 tracks on
       Metal3 and Metal5, above ``u_lane3`` and ``u_lane0`` for at least
       173 nets each, while the lower metals are blocked over the banks.
     - high
     - Pair channels of 100 um, which leave a band of about 100 um above the
       partition row. ``u_lane1`` and ``u_lane0`` are mirrored (MY) so that
       every partition's interface pins face the corridor.
     - placement and global-route congestion map of the top, with its
       picture, in the run records
     - top placed and routed, band 370 um (run 05)
   * - R10
     - Cell limits of 44,000 for the partition and 60,000 for the top let
       synthesis reach 66,000 and 90,000 cells (1.5 times the limit), three
       times the plan, which no outline could hold.
     - medium
     - Cell limits of 29,333 and 40,000, so that the ceiling is twice the
       planned size.
     - sign-off size check at the first synthesis
     - passes, 11,076 and 45,375 cells (runs 05, 06)
   * - R11
     - Setup uncertainties of 0.2344 and 1.2 ns in the limits lie above 3%
       of 7.8125 and 39.988 ns (0.234375 and 1.19964 ns). Constraints that
       state exactly 3% then fail the sdc check, which rounds to 1e-5 ns.
     - medium
     - The limits state exactly 3%: 0.234375, 1.19964, 1.875 and 1.2 ns.
     - sdc check of the early sign-off run in CI
     - passes (early sign-off of both levels, run 05)
   * - R12
     - Found later, by the analysis of a surviving mutant. A frame truncated
       right after its row 0, while the banks hold the partition back, lets
       the next frame's ``pose_load`` arrive before that row 0 has entered
       the multiply stage. The waiting coefficient set is then overwritten,
       and the truncated frame's photons are mapped with the next frame's
       pose.
     - low
     - None yet. The deskew could hold the next frame's pose request until
       every partition reports its pipeline empty of the previous frame.
     - no test reaches the case
     - open
