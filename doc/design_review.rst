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
covers it. R12 was found after the review, during verification. R13 to R18
come from a second review of the plan and the requirements, in which cases
were worked through on paper and nothing was run. Each of them was then given
a directed test or check and run on the design as it stood. R19 to R26 come
from the review of the power plan of release 1.2 (specification, section 14),
given to a reviewer with the requirements and the plan alone before its RTL
was written. R27 to R40 come from the review of release 1.4's changes to the
deskew, the lane buffer, the decoder, ``FRAME_COUNT`` and the lane clock,
given to a reviewer with the requirements, the specification and the
interface specification alone after the changes were written and laid out;
none of its cases was run. A testbench test is named by its run
(``+test=NAME``).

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
     - Both halves of every crossing restart together, and ports stay
       closed until the other side is seen ready. First done by resetting
       both halves with either domain's reset, which R17 showed unsafe, and
       now by a ready and open handshake between the halves, each reset by
       its own domain only.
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
     - After a frame that ends early, the deskew starts no alignment
       window, and so requests no pose, until every partition has reported
       its finder and mappers empty in two consecutive cycles.
     - ``pose_step``: five frames cut by a false SOF at row 1 behind full
       rows, with a 90-degree pose step to the next frame
     - fixed: 50 errors before, passes after (run 08)
   * - R13
     - Lane 2 stops after row 49 while the other lanes hold row 50, and no
       head is a first row, so a limit that starts only at first rows never
       runs. The deskew waits for ever and a readout commanded for the end
       of the frame never starts. In another case lane 1 has no room for row
       80, stores row 81 once a row is freed, and the rest of its frame is
       added one row off.
     - high
     - None needed. The 96-cycle limit of the running state counts whenever
       some partition presents a row and another does not, so the frame ends
       early after row 49. A decoder that finds the buffer full hunts, so
       the rest of that frame is lost in that lane and no row is stored out
       of place.
     - ``lanes``: a lane silent or with its clock stopped after row 49,
       with a readout commanded in the frame, and an overflow with marker
       rows after it
     - holds, passes without a change (run 08)
   * - R14
     - At a rotation of atan(1/2), 26.6 degrees, the footprints along a
       sensor row are said to use only ten banks, six of them twice, so
       that a middle row needs 38 cycles against 25 and the buffers
       overflow, while tests at small angles pass.
     - high
     - None needed. The rate was measured on the RTL at 26.57 and -26.57
       degrees and at other angles, with 15% of pixels set, and held at the
       lanes' own rate. Rows of a real rotation step by 0.894 pixel, not 1,
       and the twelve photon slots, skid buffers and tap queues average the
       busy banks over neighbouring rows.
     - ``rotated``: at least 40,000 fps at 45, 0, 14.04, 26.57, -26.57,
       36.87 and -45 degrees
     - holds, 42,485 fps at every angle (run 08)
   * - R15
     - In a sparse frame the skid buffers, channels and tap queues are empty
       when row 127 is released, while its photons are still in the buffer
       read, finder and mappers. With a translation of -127 rows they belong
       to image row 0, which the readout has already read, so they appear in
       the next image. A still camera hides it, because row 127 is read
       last.
     - medium
     - None needed. The readout also waits for every partition's busy
       status (row read, finder, mappers and output registers), for the
       banks' read-modify-write to finish, and for eight empty cycles in a
       row.
     - ``readout``: photons only in rows 126 and 127 moved to image rows
       0 and 1, readout by ``FRAMES`` and by command
     - holds, passes without a change (run 08)
   * - R16
     - The banks are cleared only by a readout. After power-up the first
       image adds to random contents, and a core reset during an
       integration leaves the old sums in the next image.
     - medium
     - None needed. After every core reset each word of every bank is
       written to 0 in 512 cycles, during which frames are dropped and no
       readout starts.
     - ``resets``: core reset inside an integration and inside a readout;
       ``reset_min`` from random flip-flop and SRAM contents
     - holds, passes without a change (run 08)
   * - R17
     - The register port's reset also resets the core half of the register
       bridge, asynchronously. Falling 50 ps before a ``core_clk`` edge
       during a register write, it clears the request inside the setup
       window of the register file, which is not in reset, so some bits are
       written and others not. A lane reset does the same to the row status
       that the deskew samples. Simulation clears everything at once, and
       timing analysis does not time the assertion of a reset.
     - high
     - Every flip-flop is reset only by its own domain's reset. The other
       domain's reset reaches a crossing through synchronizers, and each
       half closes, then clears its pointers, toggles and held data in its
       own clock once the other half is seen closed.
     - reset domain check across both levels; ``reset_min``: register
       port reset at 89 offsets through a write
     - fixed: 837 faults before, none after (run 08)
   * - R18
     - After a pan of 512 rows, row 10 of the sensor maps to y = 522, which
       a 9-bit record cuts to 10, so the frame is added as if the camera had
       not moved. The translation limits of 48 and 128 pixels avoided the
       wrap, but then landed such a frame 48 rows off instead of dropping
       it.
     - medium
     - Translation limits of 384 pixels, past which every photon misses the
       image at any rotation, and positions formed in full width and
       clamped to a footprint wholly outside the image.
     - ``weights``, ``gyro``, ``registers``: pans that miss the image,
       overlaps near its limits, saturation at 384 pixels
     - fixed: failed before the change, passes after (run 08)
   * - R19
     - The plan gated the 64 read data capture flops of each bank. A gated
       clock drives only flip-flops, so the bank and its capture flops no
       longer share their last clock branch. With two buffer levels below
       the gate, OCV on both branches and 0.28 ns of skew between them, the
       read path's 0.43 ns margin falls to -0.01 ns in every bank.
     - high
     - The capture flops stay on the free clock, on the bank's own leaf
       branch. The bank's other groups are gated.
     - sign-off timing of the top, bank read paths
     - fixed in the plan
   * - R20
     - A synchronous clear in a cycle where a gate's listed enable is 0
       would be lost: the pose unit's accumulators on a restart while idle,
       the decoder's write address in the lane half's handshake clear, and
       the bank clear after a core reset if it ran through a gated stage.
     - medium
     - Rule 5: every synchronous clear or load is part of its gate's
       enable. The bank clear writes through the free operation register.
     - ``registers`` (restart while idle), ``resets`` (core and lane reset
       alone in mid-row, readout after a core reset)
     - fixed in the plan
   * - R21
     - If the beat buffer's enable took only return bus 0's arrival, a word
       of a slot that arrived on another bus in another cycle would get no
       clock edge, and four beats would carry the previous pixels.
     - medium
     - The plan states that all four buses deliver a slot's words in one
       cycle, marked by the head of the arrival register, which is the
       enable.
     - ``readout``, ``workload``
     - answered in the plan
   * - R22
     - The enable budget took 0.3 ns of gate delay, 0.3 ns of setup and one
       buffer level for every gate. Up to 0.55 ns, 0.37 ns and two levels
       for groups over 64 flops give 5.7 ns for the same domain and 1.8 ns
       for ``gyro_valid``, not 6.4 and 2.5 ns. A gated net drives more than
       the fanout limit of 8 unless its subtree's buffers are allowed.
     - low
     - Budgets recomputed per gate size, rule 8 allows the subtree's
       buffers, section 14.4 records that ``photon_valid`` and ``pose_load``
       end at enables.
     - sign-off timing, clock-gating checks of both levels
     - fixed in the plan
   * - R23
     - A spare group holds two flip-flops, one per domain, so it takes
       about 227 um2, not 150. The partition's placed utilization rises to
       63.7%, not by under half a point.
     - low
     - Figures corrected. The partition keeps 0.3 point of its band, so its
       gated RTL must not add area.
     - floorplan check of both levels
     - fixed in the plan
   * - R24
     - About 650 spare cells with open outputs serve no function, against
       the rule that every cell serves the function.
     - low
     - None in the design. Spare cells serve the next release's metal-only
       ECO, and the plan states them as the one exception.
     - spare cell list and picture of both levels
     - recorded in the plan
   * - R25
     - Rule 4 claimed every enable is 0 in reset, but the pose unit's
       snapshot enable is open in reset and ``gyro_valid`` may be anything.
     - low
     - Rule 4 names both exceptions. Both groups hold through release 1.1's
       multiplexers and feed no control output.
     - four-state reset check, RTL and netlists
     - fixed in the plan
   * - R26
     - Section 14.5 counted one lane-domain gate where the table lists two,
       and the register file has seven 16-bit settings, not six.
     - low
     - Counts corrected.
     - none needed
     - fixed in the plan
   * - R27
     - After a release the text allowed the next one two cycles later,
       decided on status that need not reflect the first, so one partition
       could take the next row and another none, and lane 2's stripe slips a
       row.
     - high
     - None in the design: the deskew masks a partition for three cycles
       after each issue, so the status it decides on always reflects the
       issue. The interface specification now says three cycles and that a
       release with no row waiting is ignored.
     - sign-off bench, every run
     - fixed in the text
   * - R28
     - A lane that loses row 127 of a frame (a false SOF or an idle in that
       row) presents the next frame's row 0 while the deskew waits for row
       127; read as 'a first row before row 127', the text would release it
       as row 127.
     - high
     - None in the design: any first row presented while rows 1 to 127 are
       awaited ends the frame. The interface specification, section 8.2, now
       says so.
     - sof and lanes runs
     - fixed in the text
   * - R29
     - A lane that overflows well before the others, or a false SOF at row 97
       or later, makes the other lanes discard more of the old frame than the
       next frame's 96-cycle window allows, so the next frame is dropped too,
       against 'costs the rest of that frame only'.
     - medium
     - None in the design, which prefers a dropped frame to a merged one. The
       specification, section 3, states when the next frame is lost as well,
       and so does the README's list of open items.
     - sof run (back-to-back pairs)
     - recorded, not mended
   * - R30
     - The text did not say that ``row_avail`` falls when the core half sees
       the lane reset, so the buffer could be read as draining by releases.
     - medium
     - Interface specification, section 2.2, states it.
     - resets run (section 11.2 of the testbench README)
     - fixed in the text
   * - R31
     - A ``READOUT`` command performed in the start decision's cycle: the
       decision cannot see it, and the text gave no outcome.
     - medium
     - None in the design: the readout waits for the frame that starts, whose
       rows are all in the image. Section 13 of the interface specification
       gives the outcome, for the decision's cycle and the one before.
     - none
     - fixed in the text
   * - R32
     - A ``READOUT`` command during the bank clear after core reset, against
       the first-beat latency of section 9.1.
     - medium
     - None in the design: the readout waits for the clear to end. Sections
       9.1 and 13 say so.
     - none
     - fixed in the text
   * - R33
     - ``GYRO_EN`` changed inside a window changes ``POSE_VALID`` at the
       decision, so a frame with a valid pose can be dropped with
       ``NO_POSE``, or one whose pose assumed a sample can start.
     - medium
     - None. Without a sample the extrapolation adds nothing, so the pose is
       the offsets' either way; the drop is the documented outcome of a
       setting changed inside a window.
     - none
     - recorded, not mended
   * - R34
     - The constraints' falling edge at 18 ns leaves a low time of 22 ns, so
       paths from the falling-edge registers to the rising-edge ones are
       timed 4 ns optimistically for an 18 ns low time.
     - medium
     - Measured instead: those paths have 16.64 ns of slack at slow (run 30),
       so 12.6 ns remain at an 18 ns low time. The specification, section
       5.2, gives the figure.
     - flat timing of the partition's views
     - recorded with the margin
   * - R35
     - All four lanes silent in mid-frame leave the frame and a waiting
       readout stalled until a row arrives.
     - medium
     - None: the text states it, and the all-lanes overflow at one row relies
       on it to end the frame on the next frame's first rows.
     - lanes run
     - recorded, not mended
   * - R36
     - Which frames ``FRAME_COUNT`` counts, and when a ``FRAMES`` write meets
       a frame end, were not stated.
     - low
     - Interface specification, sections 10.1 and 10.5, state both.
     - frame_count run
     - fixed in the text
   * - R37
     - The partition's north-edge pin count did not include ``row_cut``.
     - low
     - Specification, section 8.2: 96 + 57 x PHOTON_SLOTS.
     - abstract read-back
     - fixed in the text
   * - R38
     - The die and partition sizes in sections 8.2 and 13 were release 1.2's.
     - low
     - Updated to release 1.4's, and section 13 records the release's RTL
       changes.
     - floorplan check
     - fixed in the text
   * - R39
     - The port-arc tolerance of section 10.5 did not budget an arc and a
       capacitance moving at one port together.
     - low
     - Both together leave 34 ps, still twice the views' error.
     - none
     - fixed in the text
   * - R40
     - The flag flops of the buffer were counted as 128, but three flags of
       64 rows are 192.
     - low
     - Table of section 14.3 corrected.
     - none
     - fixed in the text
