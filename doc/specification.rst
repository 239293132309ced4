..  ------------------------------------------------------------------
..  specification.rst  Vigor-SAI plan, floorplan and clocking
..  ------------------------------------------------------------------

=======================
Vigor-SAI specification
=======================

1. Overview and performance
===========================

Vigor-SAI is a shift-and-add photon integrator for a SPAD low-light camera. It
receives binary frames of 256 x 128 pixels on four serial lanes, moves every
set pixel through the frame's rotation and translation, which it derives from
gyro rates, and adds it with bilinear weights into sixteen banks of 16-bit
saturating sums. What is seen at the ports and registers is stated in the
Vigor-SAI interface specification. This document gives the plan of the
implementation in IHP SG13G2 at 128 MHz, with its floorplan, clocking and
budgets.

The block has two levels. The lane partition ``vigor_lane`` is hardened once
and placed four times (``u_lane0`` to ``u_lane3``), and the top ``vigor``
holds the partitions, the shared logic and the banks.

1.1 Throughput
--------------

The banks set the rate of the block, and every unit upstream of them is sized
to stay out of the way. The derivation is given in the following table.

==================================================  ==============================
Quantity                                            Value
==================================================  ==============================
Pixels in a frame                                   256 x 128 = 32,768
Photons in a frame at 15% of pixels set             4,915
Photons per second at 40 kfps                       196.6 million
Photons per 128 MHz cycle                           1.54
Taps per photon                                     4
Bank capacity, 16 banks at one tap per 2 cycles     8 taps = 2 photons per cycle
Bank load at 40 kfps                                1.54 / 2 = 77%
Cycles per row at 40 kfps                           25
Bank cycles needed per row (38.4 photons)           19.2
==================================================  ==============================

Every tap is a read and a write of a single-port bank, which is why a bank
serves one tap every two cycles. At 15% of pixels set the banks would carry
52 kfps and the lanes 43.3 kfps (section 1.2), so at that density the lane
format limits the frame rate. Above 18% of pixels set the banks limit it.

The rate assumes that the set pixels are spread over the four lanes' stripes.
One partition alone gets about 1.25 photons a cycle through the crossbar, well
below the 3 that its slots offer. With every photon of a frame in one lane's
stripe, four frames at a time, the block held 42,570 fps with 45% of that
stripe set (11% of the frame) and fell to 38,849 fps at 52% and 29,351 fps at
60% (run 26). A scene whose photons crowd one quarter of the sensor therefore
keeps 40 kfps only up to about 11% of the frame's pixels set.

1.2 Lane capacity
-----------------

A frame occupies 1,153 symbols on each lane (one SOF and 128 row stripes of 9
symbols, as the Vigor-SAI interface specification, section 3.2, defines them).
Two symbols arrive per ``lane_clk`` cycle, which is 50 Msymbol/s at 25 MHz
and 49.985 Msymbol/s at -300 ppm. A frame therefore takes 23.07 us at the slow
limit, and a lane can carry 43.3 kfps, which is 8% above the required 40 kfps.
A row stripe arrives every 4.5 lane cycles at that rate and can straddle a
``lane_clk`` cycle.

2. Levels and units
===================

The units are listed below in data-flow order. Each module is in its own file,
and every SRAM, clock gate, clock mux (``vigor_clock_mux``), reset synchronizer
(``vigor_reset_sync``) and data synchronizer is placed behind a wrapper.

=====================  =========  ===========  ==================================================
Unit                   Level      Clock        Function
=====================  =========  ===========  ==================================================
vigor_lane_decode      partition  lane         falling-edge capture, 8b/10b decode and disparity
                                               check, SOF and row framing, CRC-8 check
vigor_lane_buffer      partition  lane, core   elastic buffer around the two-port SRAM, Gray row
                                               pointers, row flags
vigor_lane_finder      partition  core         reads a released row stripe (4 words), finds up
                                               to PHOTON_SLOTS set bits per cycle
vigor_lane_mapper      partition  core         one per slot, rotation and translation, subpixel
                                               split, four bilinear weights
vigor_pose             top        core         gyro intake, integration, frame pose, CORDIC,
                                               coefficients
vigor_deskew           top        core         row tracking, common row release, frame
                                               alignment and frame drops
vigor_crossbar         top        core         skid buffers, tap expansion, sixteen bank
                                               arbiters
vigor_bank (x16)       top        core         tap queue, two-cycle read-modify-write,
                                               same-word forwarding, read and clear
vigor_readout          top        core         raster readout of the banks to the image port
vigor_regs             top        core         register file
vigor_reg_bridge       top        reg, core    request and acknowledge bridge from reg_clk
=====================  =========  ===========  ==================================================

The size of the block is set by ``PHOTON_SLOTS``, the number of photons that a
partition maps per cycle. It is a ``localparam`` of the package
``vigor_pkg``, which the partition reads, and the top instantiates
``vigor_lane`` with no parameter override. The planned value is 2 and values
from 1 to 3 are accepted. The final value will be set from the cell counts of
the first synthesis. Each slot has its own mapper with four 16-bit coefficient
multipliers and the weight products, and the crossbar width follows the slot
count. One slot takes about a third off the partition and leaves the rate
unchanged, because four lanes of one slot still offer 4 photons per cycle
against the 2 that the banks take, and a lane then needs 9.6 cycles for an
average row stripe against the 25 cycles of a row.

3. Pipeline
===========

A row stripe is committed to the elastic buffer after its CRC byte, with three
flags: first row of a frame, good, and cut (the frame's SOF came inside
another frame). The deskew releases row *n* when all
four partitions present it and their finders can accept it, and the release
reaches all four partitions in the same cycle. From there the photon path runs
through the stages in the following table.

=====================  =========  ==============================================================
Stage                  Level      Action
=====================  =========  ==============================================================
Release                top        one flop at the deskew drives ``row_release`` or
                                  ``row_discard`` into each partition's buffer read-port
                                  controls within the cycle
Buffer read            partition  4 words of the head row on port B, read data registered
Finder                 partition  up to PHOTON_SLOTS set-bit columns per cycle
Multiply               partition  coefficient products, one mapper per slot
Sum and split          partition  position sums, integer and subpixel parts
Weights                partition  four bilinear weights, photon record registered at the
                                  partition's north edge
Skid buffer            top        two entries per slot, so that ``photon_ready`` is a flop
Tap expansion          top        bank, word and field of each of the four taps, weight-0 and
                                  off-image taps dropped
Arbitration            top        per bank, one grant per cycle, round-robin over the slots
Channel                top        granted taps registered once more on the way to the bank
Tap queue              top        four entries per bank
Read-modify-write      top        read at edge t, data registered at t+1, write at t+2
=====================  =========  ==============================================================

A slot retires when all four of its taps have been granted. The arbiters see
4 x PHOTON_SLOTS slots, 8 at the planned size, so up to 32 taps per cycle are
offered to sixteen banks that drain 8. The photon record, the tap rules and the
bank interleave are given in the Vigor-SAI interface specification, sections
6.3, 7.1 and 7.2.

Photons of one frame can still be in the finder and mappers when row 0 of the
next frame is released. A first-row flag travels with each row through the
finder and mappers, and each partition keeps two coefficient sets and switches
when the new frame's row 0 enters the multiply stage (Vigor-SAI interface
specification, section 6.4).

The deskew aligns frames by the first-row flags. Rows of a lane that is not at
a frame start while another lane is are discarded until all four present the
first row of a frame. If the first rows do not all arrive within four row
times of the first one, the frame is dropped in all four lanes. A frame whose
SOF arrives inside another frame is marked cut by the decoder, since its first
rows can be the other frame's last ones, and a window that sees a cut first
row starts no frame. A lost or false SOF, or a silent lane, therefore never
merges two frames or stalls the deskew, whatever the time between frames. A
lane that overflowed or was reset costs the rest of that frame, and the next
frame too where the other lanes still hold more of the old frame's rows than
they can discard within the next frame's window. A false SOF also costs the
next frame in that lane when the next SOF arrives inside the cut frame, as it
does with no idle symbol between the frames. Every
row of a running frame is released to all four partitions, and a stripe with a
bad CRC is read as empty, so that row 0 switches the coefficient set in every
partition. The exact rules are given in the Vigor-SAI interface
specification, section 8.

A readout reads and clears every word through the banks' own read-modify-write
slots. The three bank columns each return their data on one 64-bit bus that is
registered at every bank, and the readout unit sends the beats to the image
port in raster order.

4. Memories
===========

The twenty SRAMs are the kit's macros. Their BIST inputs are tied inactive and
``A_DLY`` and ``B_DLY`` are tied to 1. The read clock-to-Q figures in the
following table are the range of the kit's slow-corner Liberty.

========================  ================================  =====  =================  ==============
Use                       Macro                             Count  Size (um)          Read, slow
========================  ================================  =====  =================  ==============
Elastic buffer            RM_IHPSG13_2P_256x16_c2_bm_bist   4      419.95 x 136.97    5.0 to 5.2 ns
Accumulator bank          RM_IHPSG13_1P_512x64_c2_bm_bist   16     784.48 x 191.34    6.3 to 6.6 ns
========================  ================================  =====  =================  ==============

4.1 Elastic buffer
------------------

The buffer holds 64 row stripes of 4 words. Port A writes in the lane domain
and port B reads in the core domain. The three flags of each row are kept in a
64-entry flop array beside the SRAM. The write pointer advances by committed
rows only, and the writer never writes a row that the synchronized read
pointer has not freed. The macro has no conflict handling, and this rule keeps
a read and a write of one address apart. Sixty-four rows cover the two rows of
lane skew that the hand-off run applies, with the rest left for bank
backpressure.

Port B read data has 7.8125 - 0.234375 - 1.05 x 5.2 = 2.12 ns left for wire
and setup, so it is registered once before the finder.

4.2 Accumulator banks
---------------------

Each bank holds 512 words of four 16-bit pixels. A bank's read-modify-write is
fixed at two cycles. A tap whose read is issued at edge t has its read data
registered at t+1, and pixel select, saturating add and same-word forwarding
reach the write port for edge t+2. A read may be issued at t only if none was
issued at t-2, so a bank serves one tap every two cycles. Only the tap read at
t-1 can be in flight when a read is issued at t, so forwarding is one deep. If
the two taps hit the same word, the later tap takes the earlier tap's write
data in place of its read data. The write uses the bit mask so that only the
16-bit field changes. Saturating addition of non-negative weights does not
depend on order, so taps need not keep their arrival order.

The interleave of pixels over the banks (Vigor-SAI interface specification,
section 7.2) sends the four taps of a footprint to four different banks and
lets one image beat read four banks at one word. It also spreads the taps of
one sensor row over all sixteen banks when the camera is still, although that
row then maps to only two image rows. The full rate is specified for rotations
up to 45 degrees and any translation. Near 90 degrees a row reaches only eight
banks.

The bank's read data has little time left in the cycle. At the slow corner
with 5% OCV it leaves

    7.8125 - 0.234375 (setup uncertainty) - 1.05 x 6.5 (clock-to-Q) = 0.75 ns

for wire, setup and clock skew. The setup of a scan flop (``sg13g2_sdfrbp_1``,
0.32 ns at sharp slews in the kit's slow Liberty) leaves about 0.43 ns. The
capture flops must therefore sit at the ``DOUT`` pins, and the macro's clock
must arrive no later than the clock of its capture flops. The 0.43 ns holds
only if the macro and its capture flops share their last clock branch.

5. Clocks and modes
===================

The block has three kinds of clock, all mutually asynchronous in functional
mode. They are listed in the following table, with their periods in both
modes. Setup uncertainty is 3% of each period and hold uncertainty is 50 ps in
every mode.

=====================  ==========================  ===========  =============  ===========
Clock                  Source                      Func period  Setup uncert.  Shift period
=====================  ==========================  ===========  =============  ===========
core_clk               pin, chip clock generator   7.8125 ns    0.234375 ns    40 ns
lane_clk0 to 3         pin, PHY recovered clock    39.988 ns    1.19964 ns     40 ns
reg_clk                pin, camera controller      62.5 ns      1.875 ns       40 ns
=====================  ==========================  ===========  =============  ===========

The lane period is 25 MHz at +300 ppm. Inside the partition the lane clock is
called ``lane_clk``.

5.1 Modes
---------

The modes are ``func`` and ``shift``. In ``func``, ``test_mode`` and
``scan_en`` are 0. In ``shift`` both are 1, and clock muxes put ``core_clk``
on the lane and register domains, so every domain shifts at 25 MHz from the
core clock pin with a setup uncertainty of 1.2 ns. There is one clock mux per
partition for its lane domain and one in the top for the register domain.

5.2 Lane capture
----------------

Lane data is launched on the rising edge of the PHY's clock, valid 16 ns after
it and held 2 ns after the next rising edge, all at the block's pins. The eye
at the pin therefore spans 16 ns to 42 ns after the launching edge. The first
lane register samples on the falling edge of ``lane_clk``. The PHY's clock is
recovered, so its duty cycle is not exact, and the Vigor-SAI interface
specification (section 3.1) requires high and low times of at least 18 ns at
the pins. The falling edge then reaches the register 18 to 22 ns after the
launching edge, plus the insertion delay *L* of the lane clock tree, which
gives the following margins.

=============  ==============================  ====================
Margin         Formula                         Over L = 0 to 4.6 ns
=============  ==============================  ====================
Setup          18 + L - 16 = 2 + L             2.0 to 6.6 ns
Hold           42 - (22 + L) = 20 - L          20.0 to 15.4 ns
=============  ==============================  ====================

The setup uncertainty of 1.2 ns, the register's setup time and the input
path come off the setup margin. The functional constraints of both levels
create the lane clocks with a falling edge at 18 ns, so sign-off times the
setup at the shortest high time, and the hold check, which it makes at that
edge too, has 4 ns more than the margin above. The paths from the
falling-edge registers to the rising-edge ones are timed over the 22 ns that
the constraints' waveform leaves. Their worst slack at slow is 16.64 ns in
the partition (run 30), so a low time of 18 ns, which takes 4 ns of it,
leaves 12.6 ns. A rising-edge capture would
instead have 2 - L of hold margin and need about 2.6 ns of added delay on each
of the 80 lane inputs at the largest insertion delay. The falling-edge registers head a scan chain of their partition.

6. Resets
=========

Each domain has its own active-low asynchronous reset pin: ``core_rst_n``,
``reg_rst_n`` and ``lane_rst_n0`` to ``lane_rst_n3`` (``lane_rst_n`` in the
partition). Each level synchronizes its own resets with ``vigor_reset_sync``,
which asserts at once and releases on the domain's clock.

A crossing cannot be reset from one side alone, because a Gray pointer would
then jump by several bits and a toggle could look like a new request. Nor can
one domain's reset clear flip-flops of the other, because it would change them
between that domain's clock edges, inside the setup window of logic that keeps
running. Each flip-flop is therefore reset only by its own domain's reset, and
the other domain's reset reaches a crossing as data, through synchronizers.
Each half of a crossing (the buffer's lane and core halves, and the register
bridge's two halves) keeps a ready and an open flag. A half closes in reset
or when it sees the other half not ready, keeps its pointers, toggles and held
data while the other half may still read them, clears them in its own clock
once the other half is seen closed, and opens when both are ready. No port
accepts a transfer while the logic behind it is in reset or its crossing is
closed. A lane reset alone empties that lane's buffer and ends the frame in
progress at the deskew. The deskew decides each release on row status of two
cycles before, so the buffer's core half closes only once ``row_avail`` has
been low for two cycles, and a release already on its way reaches all four
partitions.

The effect of each reset alone, the opening of the ports and the minimum
length of each reset are given in the Vigor-SAI interface specification,
section 12.

7. Clock-domain crossings
=========================

The crossings are listed in the following table. Every crossing is bounded by
a maximum delay of 5.0 ns that ignores clock latency, with a false path for
hold, and the bits of each Gray pointer must reach their first synchronizer
stage within 1.0 ns of each other.

=====  =====  ===========================================  ======================================
From   To     Signal                                       Scheme
=====  =====  ===========================================  ======================================
lane   core   committed write row pointer, 7-bit Gray      two-flop synchronizer
core   lane   freed read row pointer, 7-bit Gray           two-flop synchronizer
lane   core   buffer words and row flags                   qualified by the synchronized pointer
lane   core   error counts in Gray code                    two-flop synchronizer
reg    core   request toggle, held address and data        synchronizer, then qualified
core   reg    acknowledge toggle, held read data           synchronizer, then qualified
each   other  ready and open flags of each half            two-flop synchronizer
pin    own    reset release                                vigor_reset_sync
=====  =====  ===========================================  ======================================

The lane-to-core crossings are all inside the partition. The register bridge
is in the top.

8. Floorplan
============

8.1 Size
--------

Each level's outline follows from its synthesis at ``PHOTON_SLOTS`` = 3, which
the floorplan scripts read (run 02 chose the slot count). A level's core
holds its placed standard cells and its macros at the utilization target: 63%
for the partition and 62% for the top outside the four partitions. Placement
grows the synthesized cells, scan flops included, by buffering and sizing, so
the scripts count the growth measured on the last placed layout of each
level: 5.75% in the partition (199,453 over 188,621 um2) and 6.8% in the top
(1,028,571 over 963,356 um2).

The partition's width of 624 um keeps four partitions, the corridor and the
two channels within the bank columns' width. Its height follows from the area
rule, (1.0575 x 188,621 + 57,521) um2 at 63%, which gives 176 rows and a
partition of 624 by 672.84 um (419,852 um2). The top's die height follows
from its area rule, the placed cells and banks, (1.068 x 0.964 + 2.402) mm2,
over the core outside the partitions plus the partitions themselves, at 1.1
times as wide as tall. It gives 2,576 um against 2,468 um for the arrangement
of partitions, band and bank columns. The top's cells have grown 0.1% since
RTL freeze, so the die is sized at 62.5%, half a point over the target, which
keeps it inside its area goal at 2,835.84 by 2,577.96 um (7,310,682 um2).
The floorplan check holds each level's placed utilization within one point
of its target.

The utilization of each level, measured by the project's floorplan check
(outside the partitions at the top), is given in the following table for the
placed design and for the final routed design, which also holds the clock
trees, repair and hold buffers (run 11).

============  ======  ========  ========  ========================  =============
Level         Target  Placed    Final     Die                       Area goal
============  ======  ========  ========  ========================  =============
vigor_lane    63%     62.9%     64.7%     624 x 672.84 um           420,000 um2
vigor         62%     62.2%     63.1%     2,835.84 x 2,577.96 um    7,325,000 um2
============  ======  ========  ========  ========================  =============

The requirements' first estimates and the design's sizes are compared in the
following table. Cells are the placed standard cells without fill (run 11).

=======================  ===================  ======================  ===============================
Quantity                 Estimate             Design                  Cause of the difference
=======================  ===================  ======================  ===============================
cells, one partition     22,000               13,249 (11,512          the decoder, buffer control,
                                              synthesized)            finder and three mappers need
                                                                      half the logic estimated
partition's buffer       0.05 mm2             0.0575 mm2              the kit's 256 x 16 two-port
                                                                      macro
cells, top               30,000               57,329 (45,640          sixteen bank pipelines with
                                              synthesized)            forwarding, the 12-slot
                                                                      crossbar, the readout buses
                                                                      and their channel registers
banks                    16 x 0.15 mm2        16 x 0.150 mm2          as estimated
cells, whole block       about 118,000        110,325                 the top's excess nearly makes
                                                                      up the partitions' shortfall
area, whole block        some 6.5 mm2         7.31 mm2 die            the die holds 2.40 mm2 of
                                                                      banks and 1.08 mm2 of top
                                                                      cells at 62%, with four
                                                                      partitions at 63%
=======================  ===================  ======================  ===============================

The planned size of the block is therefore about 110,000 placed cells on a
die of 7.3 mm2: four partitions of about 13,000 placed cells and 0.42 mm2
each, and a top of about 57,000 placed cells with sixteen banks. The slot
count stays at 3, within the accepted 1 to 3, and no logic was added or
removed to reach a size. The sign-off size check allows 1.5 times the cell
setting of each level (29,333 for the partition and 40,000 for the top), so
its ceilings of 44,000 and 60,000 synthesized cells hold both levels.

Release 1.2's clock gates took out the hold multiplexers of every register
whose gate's enable is its old hold condition, 7% of the partition's and 8%
of the top's standard-cell area at synthesis (section 14). The same rules,
with the growth measured on release 1.2's placed layouts, size the outlines
of release 1.4, whose partition gained the cut flag of every buffered row
(section 3). They are given in the following table (run 30).

============  ======  ========  ========  ========================  =============
Level         Target  Placed    Final     Die                       Area goal
============  ======  ========  ========  ========================  =============
vigor_lane    63%     63.7%     67.1%     624 x 657.72 um           420,000 um2
vigor         62%     62.5%     64.0%     2,807.04 x 2,551.50 um    7,325,000 um2
============  ======  ========  ========  ========================  =============

The partition is 172 rows tall (410,417 um2) and the die 7,162,163 um2, both
inside their goals, and the die keeps its aspect of 1.1. The corridor and the
channels are unchanged, and the floorplan was derived again from the data
flow by the same scripts, not scaled.

8.2 Die and partition row
-------------------------

The die is a rectangle 1.1 times as wide as it is tall. Its width must hold
the three bank columns and the two channels between them,
3 x 784.48 + 2 x 170 = 2,693 um, and its height the partition row, the band
and the bank stack. In the plan these set the die at 2.72 by 2.47 mm. The
top's area rule gives the larger die, 2,807.04 by 2,551.50 um in release 1.4
(section 8.1).

The partitions form a row along the south edge, each right behind its own
lane pins. From west to east the row holds ``u_lane3``, ``u_lane2``, the bus
corridor, ``u_lane1`` and ``u_lane0``. The corridor is 150 um wide and centred
on the die, and the plain channels between ``u_lane3`` and ``u_lane2`` and
between ``u_lane1`` and ``u_lane0`` are 20 um. Four partitions of 624 um,
the corridor and the two channels take 2,686 um of the die's width.

The corridor carries the gyro, image, register, clock, reset and test pins and
their pipeline registers north to the top's logic. Its vertical layers,
Metal2 and Metal4 at a pitch of 0.48 um, offer 2 x 312 tracks against the 185
pins that enter it.

``u_lane1`` and ``u_lane0`` are mirrored (MY). In R0 a partition's north-edge
interface pins sit at the east end of its north edge, so after the mirror
every partition's interface faces the corridor.

8.3 Partition
-------------

Inside a partition the buffer is mirrored (MX) with its pins facing north,
so that the read port is a short path from the ``row_*`` pins. It is centred
at about 40% of the partition's height, so that the finder and the three
mappers, which hold most of the partition's cells, fit between the buffer and
the north edge. The decoder sits in the south, next to the lane pins. The south
edge carries ``lane_clk``, ``lane_data``, ``lane_rst_n`` and the two scan
chains. All other ports are on the north edge.

8.4 Top
-------

The top's region above the partition row is about 1.58 mm tall once the edge
margins are taken off. The banks stand in three columns. Within a column they
form pairs face to face, the lower bank mirrored (MX) and the upper one in R0,
so that both have their pins on a shared 100 um channel that holds their
read-modify-write logic. Pairs stand back to back 15 um apart. The west and
east columns hold three pairs each, which stack to

    6 x 191.34 + 3 x 100 + 2 x 15 = 1,478 um.

The plan leaves a band of about 100 um above the partition row for the photon,
coefficient and release wiring of the outer partitions. The band is needed
because the banks block Metal1 to Metal3 completely and carry their supply
pins upright on Metal4, so no signal can cross them below Metal5. On Metal3 and
Metal5 the band offers about 2 x 238 tracks. A partition's north edge has
96 + 57 x PHOTON_SLOTS pins (210 at the planned size, 267 at three slots),
and ``u_lane3`` and ``u_lane0`` must bring them to the column channels
through the band. The columns hang from the die's north edge, so the larger
die and the shorter partitions widen the band to 386 um.

The centre column holds two pairs at its top, 980 um tall. Below them, in the
remaining 0.6 mm directly above the corridor, sit the crossbar, deskew, pose,
readout and register units. The 170 um channels between the columns carry the taps north
and the readout buses south.

8.5 Pins
--------

All 289 pins are on the south edge, in the neighbours' order. The groups run
west to east as listed in the following table.

=============================================  =====  =======================
Group                                          Pins   Position
=============================================  =====  =======================
lane 3 with scan chains 6 and 7                26     in front of u_lane3
lane 2 with scan chains 4 and 5                26     in front of u_lane2
register port                                  43     corridor
gyro_* in ascending bit order                  66     corridor
clocks, resets, test_mode and scan_en          6      corridor
image_* in ascending bit order                 66     corridor
scan chains 8 and 9                            4      corridor
lane 1 with scan chains 2 and 3                26     in front of u_lane1
lane 0 with scan chains 0 and 1                26     in front of u_lane0
=============================================  =====  =======================

A lane group is ``lane_clk``\ *k*, ``lane_data``\ *k*, ``lane_rst_n``\ *k*
and the ``scan_in`` and ``scan_out`` bits of its two chains. The clock, reset
and test group holds ``core_clk``, ``core_rst_n``, ``reg_clk``,
``reg_rst_n``, ``test_mode`` and ``scan_en``. Signals use Metal1 to Metal5 at
both levels.

9. Power grid
=============

Each level has its own grid, and the top joins the partitions from above. The
layers are given in the following table.

===========  =====================  ===============  ====================  ==============
Level        Straps                 Supply pins      Over the SRAMs        IR drop share
===========  =====================  ===============  ====================  ==============
vigor_lane   Metal5, TopMetal1      TopMetal1        Metal5 straps         1.0%
vigor        TopMetal1, TopMetal2   TopMetal2        Metal5 straps         2.0%
===========  =====================  ===============  ====================  ==============

The standard-cell rails are on Metal1 at both levels. The SRAMs have their
supply pins upright on Metal4, and Metal5 straps across them form their macro
grid. The top's TopMetal2 straps cross the partitions and drop onto their
TopMetal1 supply pins.

The drops of the two levels add, so the 3% allowed on each rail is shared as
2.0% for the top and 1.0% for a partition. The top is fed where the chip
joins it, at the west and east ends of its TopMetal2 straps, and its drop is
measured from there to the partitions' pins and the top's own cells. A
partition is fed where the top's TopMetal2 straps drop vias onto its
TopMetal1 straps, and its drop is measured from those vias. The drops of
sign-off's static analysis are given in the following table (run 11).

=======  ===========  ==================  ==================  =======
Rail     Top          Partition           Sum                 Limit
=======  ===========  ==================  ==================  =======
VDD      0.27%        0.049%              0.32%               3%
VSS      0.26%        0.048%              0.31%               3%
=======  ===========  ==================  ==================  =======

The top's analysis counts every partition with the power of the partition's
own sign-off run, 11.15 mW, so the figures include the whole block. The grid
needed no change for the new feed points.

10. Timing budgets
==================

10.1 Clock trees
----------------

The clock trees have the budgets in the following table.

==========  ========================  ===========================================
Clock       Insertion delay           Skew
==========  ========================  ===========================================
core_clk    at most 5.1 ns            at most 0.8 ns across all levels
lane_clkN   at most 4.6 ns from pin   at most 0.5 ns
==========  ========================  ===========================================

The partition's own core tree from its ``core_clk`` pin is held to 1.6 ns,
so the top must reach each partition's ``core_clk`` pin within about 3.5 ns.
The share was 1.5 ns until release 1.2, whose clock gates took the
partition's tree to 1.53 ns (run 21). The top balances its other sinks to
the latency that the partition's timing views give, and since run 24
reaches the partitions' pins at about 1.0 ns by the tree builder's estimate
(section 14.5). A lane clock tree stays inside its partition, which sits
right behind its pins, so its budget is easy to meet.

10.2 Crossings
--------------

No crossing path may exceed 5.0 ns, and the bits of each Gray pointer must
reach their first synchronizer stage within 1.0 ns of each other.

10.3 Ports
----------

Port budgets count from the mean arrival of the clock at the port registers,
except the lanes, which are timed against the pin. The budgets of the top are
given in the following table.

=========================  ===========  ======================  ======================
Ports                      Clock        Input (min, max)        Output (min, max)
=========================  ===========  ======================  ======================
lane_data*                 lane_clkN    2.0, 16.0 ns at pin
gyro_*                     core_clk     0.0, 3.9 ns             0.0, 3.9 ns
image_*                    core_clk     0.0, 3.5 ns             0.0, 3.5 ns
reg_* (register port)      reg_clk      0.0, 25.0 ns            0.0, 25.0 ns
every port, shift mode     core_clk     0.0, 16.0 ns            0.0, 16.0 ns
=========================  ===========  ======================  ======================

Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. A gyro input
has 7.8125 - 0.234375 - 3.9 = 3.68 ns inside the block and an image output
4.08 ns, which is why both buses are carried through pipeline registers in the
corridor.

10.4 Between the levels
-----------------------

Every ``core_clk`` signal between the levels leaves a flop at one level and
enters a flop at the other, with one exception. The deskew's release flop in
the top drives ``row_release`` and ``row_discard`` into each partition's
buffer read-port controls within the cycle. The path spans up to 1.4 mm, from
the top's logic above the corridor to the buffer of ``u_lane3`` or
``u_lane0``, and has the whole cycle less the setup uncertainty, 7.58 ns, for
the flop, the buffered wire, the partition's path from its pin and the macro's
setup. The share of each level is set in the partition's port budgets, and the
whole path is checked by flat timing across both levels.

10.5 Port arcs between releases
-------------------------------

Release 1.4 has new layouts of both levels and a new partition pin
(``row_cut``), so its views replace every earlier release's. A later release
that keeps the pins and the outline, such as a metal-only ECO, can still
move the arcs of the timing views through its wires. An analysis that reads
the earlier release's views then misses that move at the port, one for one.
The margins that release 1.4 leaves at the ports are given in the following
table, each with the port where it is smallest. They are the worst slack of
the paths from the inputs and to the outputs, clock pins aside, on the
hand-off netlist, parasitics and constraints of each level (run 30).

==================  ============================  ============================
Level, mode         Setup, slow corner            Hold, fast corner
==================  ============================  ============================
vigor, func         0.677 ns (``gyro_valid``)     0.145 ns (``gyro_data[18]``)
vigor, shift        2.133 ns (``scan_in[0]``)     0.134 ns (``reg_wdata[6]``)
vigor_lane, func    1.045 ns (``lane_index[0]``)  0.065 ns (``pose_tx[14]``)
vigor_lane, shift   2.469 ns (``scan_in[0]``)     0.107 ns (``pose_tx[14]``)
==================  ============================  ============================

The smallest margin is the partition's hold at ``pose_tx[14]``, 0.065 ns.
Every arc of such a later release's timing views may differ from release
1.4's by at most a quarter of it, 16 ps, at every port, level, mode and
corner, and a pin's capacitance by at most 12 fF, which the ports' stated
driver (``sg13g2_buf_4``, 1.27 ps per fF at slow) turns into 15 ps. Where both
move at one port, at least 34 ps of that margin remain, more than twice the
16 ps by which the views' port slack differs from the netlist's (run 30). The minimum
period of a clock pin is the worst path between the block's own registers
and is held to the clock's period instead. The pins, their arcs, the
abstract and the commands of the hand-off constraints must be the same in
both releases. Where an arc moves further, the chip must use the later
release's views, and the integration notes give the ports and the cause.

11. Targets
===========

The targets of the design are listed in the following table with the
measured results of release 1.4 and the run records that give them. The
results of release 1.0 stand in run 11.

.. list-table::
   :header-rows: 1
   :widths: 34 36 18

   * - Target
     - Limit
     - Result
   * - Setup slack, func and shift, slow corner with OCV
     - not negative
     - +1.019 ns partition, +0.136 ns top (run 30)
   * - Hold slack, slow and fast corners
     - not negative
     - +0.064 ns partition, +0.094 ns top (run 30)
   * - Utilization
     - 63% partition, 62% top
     - 63.7% partition, 62.5% top, placed (run 30)
   * - Die area at the outline of RTL freeze
     - 420,000 um2 partition, 7,325,000 um2 top
     - 410,417 um2, 7,162,163 um2 (run 30)
   * - Plain channels between partitions
     - at most 25 um
     - 20.16 um (run 30)
   * - core_clk insertion delay and skew
     - 5.1 ns, 0.8 ns across all levels
     - 2.49 ns, 0.57 ns, flat on the flow's extraction; 2.68 ns and
       0.64 ns on sign-off's (run 30)
   * - lane_clk insertion delay and skew
     - 4.6 ns from the pin, 0.5 ns
     - 2.21 ns, 0.34 ns, flat (run 30)
   * - Gray pointer bits
     - within 1.0 ns of each other, no path over 5.0 ns
     - 0.38 ns, longest 1.61 ns (run 30)
   * - Static IR drop per rail
     - 3% (2.0% top, 1.0% partition)
     - 0.026% partition, 0.17% top, 0.20% together, fed at the
       strap ends and the partitions' vias (run 30)
   * - Frame rate with 15% of pixels set
     - at least 40,000 fps
     - 42,764 fps (run 30)
   * - Netlist run with lanes skewed by up to two rows and 300 ppm off
     - matches the reference model frame for frame
     - every frame matches, lane clocks all fast, all slow and mixed,
       with gyro samples and with error counts, on the routed netlists of
       both levels together (run 30)
   * - Synthesized cells
     - 44,000 partition, 60,000 top
     - 10,349 partition, 36,928 top (run 30)
   * - DRC and LVS
     - clean, with no waiver
     - clean at both levels (run 30)

The slow corner is 1.08 V and 125 C, and the fast corner is used for hold. The
sign-off command measures slack, IR drop, size, DRC and LVS, and the frame
rate printed by the sustained workload run. The project's own scripts measure
utilization, channel widths, insertion delay and skew across the levels, and
the skew of the Gray pointers.

12. Hazards
===========

The main hazards and the answers of the plan are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 36 52 10

   * - Hazard
     - Answer
     - Section
   * - Bank read data at 6.5 ns of a 7.81 ns cycle
     - capture flops at the DOUT pins, bank clocked no later than them
     - 4.2
   * - Same-word read-modify-write
     - one-deep forwarding, tested by directed collisions
     - 4.2
   * - Bank conflicts between photons
     - per-tap grants and per-bank queues, 8 slots offered against 2 photons drained
     - 3
   * - Release across the die in one cycle
     - one release flop, read-port controls near the partition's north edge
     - 10.4
   * - 289 pins on one edge, buses through the middle
     - 150 um corridor with pipeline registers
     - 8.2
   * - Lane skew up to two rows, 300 ppm
     - 64-row buffers, deskew by committed rows and first-row flags
     - 4.1
   * - Lost SOF or silent lane
     - frame alignment bounded to four row times, after which the frame is dropped in all lanes
     - 3
   * - Reset of one domain alone
     - each domain reset only by its own pin, crossings closed and cleared by a ready/open handshake
     - 6
   * - Still camera, a sensor row in two image rows
     - interleave over x[2:0] and y[1:0], which spreads a row over all sixteen banks
     - 4.2
   * - Wiring of the outer partitions under the banks
     - 100 um band above the partition row, interface pins facing the corridor
     - 8.4

13. RTL freeze
==============

The RTL is frozen at commit 9013bea. At that point every testbench run passes
at both levels, line and branch coverage are 99.4% and 99.3% at the top and
100% in the partition, and both levels are routed. The outlines that the
utilization rule gave for this RTL were a partition of 624 x 680.4 um and a
die of 2,828.16 x 2,570.40 um. From here on an RTL
change needs a reason from a report, a review finding or a failing test, and
is recorded in the run records with that reason.

The RTL changed after the freeze for review findings, each with a test that
failed before the change and passes after it (run 08): the crossings' resets
(R17, lane buffer, lane partition and register bridge), the translation
limits and the mapper's clamp (R18, pose unit and mapper), and the deskew's
wait after a truncated frame (R12). The RTL stands at commit 7ca2cd2. Line and
branch coverage are then 99.1% and 98.2% at the top and 100% and 98.4% in the
partition (runs 09, 10), and the outlines that the utilization rule gives are
those of section 8.1: a partition of 624 x 672.84 um and a die of 2,835.84 x
2,577.96 um. A later review asked for one statement per line, which split the
lane mapper's case arms without changing its netlist.

Release 1.3 held the lane error counts at 255 and added ``STATUS.DROPPED``
(as an ECO, section 15), and release 1.4 took that change into the RTL and
mended four faults found at release 1.3's ports, each with a test that failed
before the change and passes after it (run 30): the deskew releases bad
stripes as empty, the decoder and buffer carry the cut flag, the buffer's core
half closes after ``row_avail`` has been low for two cycles, and
``FRAME_COUNT`` holds at 65,535. The outlines of release 1.4 are those of the
last table of section 8.1.

14. Power
=========

Release 1.2 recovers power by gating the clocks of registers that hold their
value in most cycles. The function at the ports and registers stays that of
release 1.1. This section gives the power of release 1.1, the gates and their
enables, the enable budget, the clock trees and the spare cells that the
layouts of release 1.2 carry.

14.1 Power of release 1.1
-------------------------

The power of release 1.1 with the workload's activity, by sign-off's power
check at the typical corner (1.2 V, 25 C) on the routed netlists with
sign-off's extraction, is given by group in the following table (run 20).
The SRAM figures rest on the kit's typical Liberty of each macro. The top
counts each partition with its own run's power.

=======================  =============  ===============
Group                    Top            Partition
=======================  =============  ===============
Clock network            23.80 mW       3.64 mW
Sequential               55.41 mW       6.67 mW
Combinational            4.75 mW        0.56 mW
Banks or buffer SRAM     72.29 mW       0.29 mW
Partitions, 4 x 11.15    44.59 mW
Total                    200.84 mW      11.15 mW
=======================  =============  ===============

The flip-flops and the clock network that feeds them take 79% of the top's
own power outside the banks and 92% of the partition's. Most registers load
new data in a small share of the cycles (run 20), so gating their clocks is
where the power is. The banks' power follows their accesses and is left as
it is.

14.2 Gating rules
-----------------

Every gate is an instance of ``vigor_clock_gate``, which holds the kit's
latch-based gate ``sg13g2_slgcp_1``. The latch is transparent while the clock
is low and passes the enable or the test enable, so the gated clock has no
glitch while the enable settles within the cycle. The rules below apply at
both levels.

1. A gate's enable is asserted in every cycle in which any of its registers
   loads a value that is read later. Where the RTL of release 1.1 holds a
   register under a condition, that condition stays in the RTL as the
   register's hold multiplexer, and the enable may be any condition that
   includes it. The gate then only removes edges in which the register held
   its value, and the register's contents are those of release 1.1 in every
   cycle. Where the enable is exactly the hold condition, the multiplexer is
   left out.
2. Where a register of release 1.1 loads in every cycle but its value is read
   only in cycles that a valid flag marks, the gated register holds its value
   in the other cycles. These registers are listed in section 14.3, and the
   cycles in which they differ from release 1.1 are never read.
3. An enable is a register or short logic of registers of the gate's own
   domain. The exceptions are three inputs that a register drives at the
   other side: ``photon_valid`` and ``pose_load`` between the levels, and
   ``gyro_valid`` from the chip. Each is within the budget of section 14.4.
   No other port, and no path from a bank's read data or an arbiter's grant,
   reaches an enable.
4. Every enable is known while its domain is in reset: it is built from
   flip-flops with a reset, or it is forced to 0 by one of them. The latch
   then holds 0 after the first low phase of the clock, and the gate is
   closed when the reset is released. There are two exceptions. The pose
   unit's snapshot gate is open in reset, because ``busy`` resets to 0, and
   the sample gate follows ``gyro_valid``, which the chip may drive to any
   value in reset. Both groups hold their value through a multiplexer of
   release 1.1 and feed no control output.
5. Every synchronous clear or load of a gated register is part of its
   gate's enable: a restart, the end of a readout, and the clear of a
   crossing's half in the ready and open handshake (section 6). The bank's
   clear after a core reset writes through the bank's operation register,
   which stays free, and needs no gate open.
6. The test enable of every gate is ``scan_en``. In ``shift`` mode every gate
   is open, so every gated register shifts at each edge of ``core_clk``. In
   ``func`` mode ``scan_en`` is 0 and only the enable decides.
7. A gate serves at least 16 flip-flops of one domain. Smaller groups keep
   their hold multiplexer on the free clock, because the gate's own power
   (the latch and its clock pin) is about that of two flip-flops' clock pins.
8. No gate feeds another gate. A gated clock drives only flip-flops and the
   buffers of its own subtree.

The following registers stay on the free clock of their domain:

* the synchronizers (``vigor_sync``, ``vigor_sync_no_reset``), including
  every first stage of the Gray pointers' synchronizers and the
  status synchronizers of the partition;
* the Gray pointers and Gray counts themselves (``write_gray``,
  ``freed_gray``, the decoder's error and overflow counts), which must reach
  their synchronizers from one clock edge per bit;
* the reset synchronizers (``vigor_reset_sync``);
* the register bridge's toggles, held data and ready and open flags, which
  make the handshake that a domain alone in reset must still see;
* the ready and open flags of the buffer's two halves;
* the lane capture registers and the decoder's symbol, disparity, CRC and
  framing registers, which take a new symbol pair in every lane cycle that
  the PHY delivers;
* the pose unit's microsecond counter (``cycle_count``, ``now``), and the
  deskew's row, window and silence counters, which count time while
  everything else is idle;
* the deskew, readout and crossbar control flags and counts under 16 bits,
  which rule 7 leaves free;
* the bank's read data capture flip-flops (``captured``), which must share
  their last clock branch with the bank (section 4.2).

14.3 Gates
----------

The gates of the top are listed in the following table. A bank has eight
gates and the top 128 in its banks. Enables name the signals of the RTL.

=========  ===========================================  =======  =========================================  =====  ====
Unit       Registers                                    Flops    Enable                                     Gates  Rule
=========  ===========================================  =======  =========================================  =====  ====
bank       tap queue entry i (word, field, weight,      4 x 23   ``tap_valid & queue_tail == i``            4      1
           shift)
bank       read stage (clear, word, field, value)       28       ``issue_read``                             1      2
bank       modify stage (clear, word, field, value)     28       ``read_valid``                             1      2
bank       forwarded sum                                16       ``modify_valid``                           1      2
bank       return bus register                          64       ``return_enable`` (the readout's           1      2
                                                                 ``readout_active``)
crossbar   spare entry of slot s (photon, shift)        12 x 58  ``photon_valid[s] & photon_ready[s]``      12     1
crossbar   head entry of slot s (taps, shift)           12 x 83  ``spare_valid[s]``                         12     1
crossbar   channel and round-robin mask of bank b       16 x 35  any ``head_mask[s][b]``                    16     1, 2
readout    beat buffer slot s                           4 x 256  ``arrival[0] & arrival_slot[0] == s``      4      1
readout    image data                                   64       ``readout_active``                         1      1
pose       sample registers                             80       ``gyro_valid``                             1      1
pose       frame time                                   16       ``pose_request`` or reset                  1      1
pose       previous sample                              80       ``~has_previous | int_end``                1      1
pose       snapshot of gains and offsets                97       ``~busy``                                  1      1
pose       multiplier, sum and accumulators             about    ``job_active``, an accumulator clear or    1      1, 2
                                                        340      reset
pose       pose outputs (a, b, tx, ty, angle)           80       ``job_active & job_pose`` or reset         1      1
CORDIC     rotation registers                           about    ``start | active``                         1      1, 2
                                                        110
regs       each 16-bit setting                          16       its write strobe or reset                  7      1
regs       counts of frames, rows, taps and images      6 x 16   the count's step or clear, or reset        6      1
regs       frame start values (angle, tx, ty)           48       frame start or reset                       1      1
regs       read data of an access                       16       ``access_valid`` or reset                  1      1
=========  ===========================================  =======  =========================================  =====  ====

Rule 1 keeps the register's hold condition of release 1.1, rule 2 lets it
hold where release 1.1 loaded a value that is never read. The four return
buses of a readout deliver the words of one beat buffer slot in the same
cycle, which the head of the arrival shift register marks, so one gate per
slot clocks all four of its 64-bit words. The pose unit's accumulators
(angle and the two shifts) are cleared by a restart and at the end of a
readout, which their gate's enable includes. Several enables also take the
domain's synchronized reset, so that their registers see clock edges while
the reset is asserted and every such gate opens from its first low clock
phase, whatever its latch held at power-up. In all 8,077 of the top's 10,145
flip-flops are gated, by 195 gates: 3,648 in the banks, 2,252 in the
crossbar, 1,088 in the readout, 817 in the pose unit and its CORDIC and 272
in the register file. The placed top holds 45,073 cells before its spares, against 53,409 without
gates (both with the same flow), because every exact enable replaces a hold
multiplexer.

The gates of the partition are listed in the following table. Two are in the
lane domain and 21 in the core domain.

=========  ===========================================  ======  =========================================  =====  ====
Unit       Registers                                    Flops   Enable                                     Gates  Rule
=========  ===========================================  ======  =========================================  =====  ====
decoder    buffer write address and data (lane)         24      the cycle's write strobe, low while the    1      1
                                                                lane half is closed
buffer     row flags, first row, CRC good, cut (lane)   192     ``lane_open & commit_valid``               1      1
finder     captured read word                           16      ``read_valid``                             1      2
finder     assembly bits, non-zero flags, first, row    76      ``capture_valid``                          1      1
finder     row bits and work row                        71      ``take_row``                               1      1
finder     word bits, index and pending flags           22      ``take_row | (work_valid & advance)``      1      1
finder     columns and column row                       25      ``advance & work_valid``                   1      1, 2
mapper     coefficients loaded from the top             64      ``pose_load``                              1      2
mapper     waiting coefficient set                      70      ``load_pending``                           1      1
mapper     current coefficient set                      70      ``advance & entering_first``               1      1
mapper     column products of slot s                    3 x 44  ``advance & column_valid[s]``              3      1, 2
mapper     row terms and products                       84      ``advance`` and any ``column_valid``       1      1, 2
mapper     position and fraction of slot s              3 x 27  ``advance & product_valid[s]``             3      1, 2
mapper     output record of slot s                      3 x 52  ``push[s] | photon_valid[s] &              3      1
                                                                skid_valid[s]``
mapper     skid record of slot s                        3 x 52  ``push[s] & photon_valid[s]``              3      1
=========  ===========================================  ======  =========================================  =====  ====

In all 1,175 of the partition's 1,494 flip-flops are gated, by 23 gates.
Every enable that is exactly release 1.1's hold condition has lost its
multiplexer, which took the partition from 11,512 to 10,159 cells at
synthesis. The decoder's write port has no synchronous clear, so rule 5 adds
nothing to its enable. The enable is the write strobe of the cycle itself,
because the registered ``write_valid`` comes one cycle late.

14.4 Enable budget
------------------

A gate sits upstream of its flip-flops in the clock tree, so its clock pin
sees the edge earlier than the flip-flops that launch its enable. The
difference is the gate's own delay and the tree below it. At the slow corner
``sg13g2_slgcp_1`` driving up to eight buffers takes up to 0.55 ns, and each
level of buffers below it 0.4 ns. A gate of up to 64 flip-flops needs one
level and is 0.95 ns early, a larger one two levels and 1.35 ns. The kit's
setup time of the enable is up to 0.37 ns at slews up to 0.5 ns. With 5% of
OCV on the 1.5 ns of both clock paths below their common point, an enable
launched from a flip-flop of the same domain has the following time for the
flip-flop's clock-to-output, the logic and the wire at the slow corner.

==================================  ==============================================  =======
Enable                              Budget                                          Time
==================================  ==============================================  =======
same domain, up to 64 flip-flops    7.8125 - 0.234 - 0.37 - 0.95 - 0.15             6.1 ns
same domain, larger gate            7.8125 - 0.234 - 0.37 - 1.35 - 0.15             5.7 ns
``photon_valid``, ``pose_load``     as above, with OCV on 4.05 + 3.3 ns: 0.37       5.9 ns
``gyro_valid`` (80 flip-flops)      7.8125 - 0.234 - 3.9 - 0.37 - 1.35 - 0.17       1.8 ns
==================================  ==============================================  =======

The enables of rule 3 stay within a few gate levels and need no more than
2 ns. ``photon_valid`` and ``pose_load`` run between the levels, up to 1.4 mm
(section 10.4), and now end at a gate's enable in place of a register's hold
multiplexer. ``gyro_valid`` goes from its pin to a gate placed beside the
sample registers in the corridor. The hold check of an enable gains the early
gate clock, about 0.3 ns at the fast corner, against a hold time of at most
0.03 ns. Both checks are the gate's setup and hold arcs in the kit's Liberty,
which the sign-off timing checks like any other, in both modes and at both
corners.

14.5 Clock trees with gates
---------------------------

The clock scripts find every gate by its cell and place each one at the
centre of its flip-flops before the tree is built. In the partition the trees
below the gates are built first, and the domains' trees then balance each
gate's clock pin against the time below it. A gated net left out of the
tree builder's list of nets gets no tree, and one listed together with its
domain is not balanced against it, which gave 1.68 ns of spread among the
partition's core registers in a first trial. The top's tree builder, which
is given no list, builds and balances the trees below its gates in one call.
Skew is measured at the flip-flops' pins, not at the gates'.

The tree builder puts a cell at least every buffer distance along a branch.
The partition keeps 200 um, which its 0.64 mm outline never makes long. At
the top, 200 um left the tree 22 to 34 cells deep (run 23). The readout's
four 256-flop slot gates clock registers spread over about 1.1 by 1.2 mm of
the die, and the trees below them took 2.2 ns, to which every other sink was
then balanced, so that core_clk reached its latest register 5.09 ns after
the pin. Eight hundred um of clock wire on Metal3 to Metal5 adds about 30 ps
behind a ``sg13g2_buf_16``, so the top's builder now takes 800 um. Its tree
is 4 to 15 cells deep and holds 2,291 buffers in place of 3,452 (run 24).

The measured trees are listed in the following table (run 24, slow corner,
flat across both levels).

==========  ==================  ==================  ===============================
Clock       Flow's extraction   Sign-off's          Release 1.2 at 200 um (run 23)
==========  ==================  ==================  ===============================
core_clk    2.60 ns, 0.54 ns    2.86 ns, 0.64 ns    5.09 ns, 0.56 ns; 5.30, 0.55 ns
lane_clkN   1.93 ns, 0.29 ns    2.02 ns, 0.29 ns    1.93 ns, 0.29 ns
==========  ==================  ==================  ===============================

Each entry gives the insertion delay and the skew. The partition's own core
tree is 1.53 ns from its pin.

A bank's capture flip-flops stay free and keep the branch that the top's
clock script builds for them from the bank's own leaf buffer (section 4.2).

14.6 Spare cells
----------------

Each level carries groups of spare cells for metal-only ECOs, spread evenly
over its rows and named by their position on a grid. A group holds two
inverters, two NAND2, two NOR2, one MUX2, one AOI, one buffer and one scan
flip-flop of each clock domain's kind, with every input tied through the
kit's tie cells and every output open. The spare cells serve no function of
this release. They are the one exception to the rule that every cell serves
the function, and make lists them for the ECO that uses them.

The groups make up about 1% of each level's cells. A group holds 15 cells:
the eleven logic and flip-flop cells and four tie cells, laid over two rows.
The script counts the level's cells after placement, divides 1% of them by
the group's size and picks the coarsest even grid over the free rows that
holds that many groups. The partition has 9 groups (135 cells) on a grid of
205 by 212 um, the top 32 groups (480 cells) on 397 by 420 um (run 22).
Each cell is named ``spare_COLUMN_ROW_ROLE``, so that an ECO finds the
nearest group by the grid position in its name, and ``make spares`` lists
them from the final layout with their positions.

With the gates, which took out the hold multiplexers of exact enables, the
placed utilization is 63.4% in the partition and 62.6% in the top, inside
the band of section 8.1. The floorplan derives the outline from the
synthesized area, so the partition is now 624 by 642.60 um (168 rows) and
the die 2,798.40 by 2,543.94 um. Spare flip-flops are in no scan chain and
on no clock tree: their clock, reset and scan pins are tied.

14.7 Memory enables
-------------------

The banks' ``A_MEN`` is asserted only in cycles with a read or a write, and
the elastic buffer's ports only while a row is written or read, so no SRAM
is enabled while idle. A read whose word the same-word forwarding supplies
could be left out, but only a tap that follows another tap of the same word
by one cycle takes the forwarded sum, and leaving its read out would put a
comparison of the queue's head word on the address path of every bank. The
bank pipeline is left as it is, because the banks' power is 72.29 mW for
all accesses and the forwarded reads are a small share of them (run 20).

14.8 Expected saving
--------------------

The power of release 1.2, measured as in section 14.1, is given in the
following table (run 25). The goals of this release are 170 mW at the top
and 9.5 mW in the partition, 15% below release 1.1.

=======================  ==========================  ==========================
Group                    Top, 1.1 and 1.2            Partition, 1.1 and 1.2
=======================  ==========================  ==========================
Clock network            23.80, 13.96 mW             3.64, 1.74 mW
Sequential               55.41, 21.83 mW             6.67, 1.86 mW
Combinational            4.75, 4.50 mW               0.56, 0.40 mW
Banks or buffer SRAM     72.29, 72.29 mW             0.29, 0.29 mW
Partitions               44.59, 17.15 mW
Total                    200.84, 129.72 mW (-35%)    11.15, 4.29 mW (-62%)
=======================  ==========================  ==========================

The saving comes from the registers' clock pins and the leaves of the
trees, which no longer switch in the cycles in which their gates are
closed. The top's shorter tree of section 14.5 took its clock network
another 3.41 mW down, from 17.37 mW (runs 23 and 24). The idle power
(clocks running, ``ENABLE`` clear, lanes sending idle symbols, no frames),
from the project's own power run on the routed netlists with sign-off's
extraction, fell as the following table gives (runs 20 and 24). It has no
goal.

=======================================  ============  ============
Idle power                               Release 1.1   Release 1.2
=======================================  ============  ============
Top, own cells                           79.46 mW      22.19 mW
Partition                                10.55 mW      2.21 mW
Top with four partitions                 121.65 mW     31.05 mW
=======================================  ============  ============

15. Release 1.3 ECO
===================

Release 1.3 changed two registers of the interface specification (section
10.1 of that document) as a metal-only ECO on release 1.2's routed
databases. Release 1.4 holds the same change in its RTL and is laid out anew,
so the ECO's scripts, patches and configurations stay in the tree outside the
build and run at release 1.3's commit, 83c992c. The mapping below is that
ECO's. Every cell of release 1.2 keeps its place and size. The changed
logic is mapped onto the spare groups of section 14.6, and only the nets
whose pins changed are routed again. At that commit release 1.2's RTL,
bench and scripts stay as they are, so that make rebuilds both databases,
and the RTL and bench changes are patches that make applies to a copy.

15.1 Partition
--------------

``status_code_errors`` and ``status_overflows`` hold at 255. Synthesis left
each bit as load AND next value OR hold AND the bit, where load is the lane
port's open flag and hold its complement gated by the clear, either as an
inverter after an AOI22 or as an OAI21 of the complements. The ECO replaces
load and hold of each count as follows, so that a full count keeps its value
until the clear, which comes only while the port is closed. The table gives
the spare cells of the overflow count and of the symbol error count.

=================  ==============================================  ======================  ======================
Signal             Function                                        Overflows               Symbol errors
=================  ==============================================  ======================  ======================
halves             bits 3:0 and 7:4 set (errors: 3:1 and 7:4)      4 NAND2, 2 NOR2         3 NAND2, 1 INV, 2 NOR2
new load           load AND NOT full, and its complement           1 AOI21, 1 INV          1 AOI21, 1 INV
full               both halves set, and its complement             1 NAND2, 1 INV          1 NAND2, 1 INV
new hold           full where load is high, else hold              1 MUX2                  1 MUX2
bit 0 value        next bit 0 OR (full AND NOT bit 7 of the sum)   none                    1 INV, 1 NAND2, 1 MUX2
=================  ==============================================  ======================  ======================

The symbol error count is the sum of two Gray counters, one per symbol
position, and both can step in one lane cycle, so the sum can pass from 254
to 256 between two samples of the core. With bits 7:1 set, bit 0 therefore
loads its next value OR NOT bit 7 of the sum: a sum that wrapped below 128
sets it. The sum cannot step by more than two between samples, because the
core samples at least five times in a lane cycle. The partition takes 25
spare cells, 11 for the overflows and 14 for the errors, and 61 nets change
their pins.

15.2 Top
--------

``STATUS`` bit 5 reads the OR of the five cause bits of ``DROP_CAUSES``, and
``ID`` reads 0x5A03. Each bit of the read data register loads the complement
of a NOR2 of the access's write flag and the complement of the read value.
The ECO ANDs that complement with NOT (address is ``ID``) for bit 0, and
with NOT (address is ``STATUS`` AND a cause bit is set) for bit 5. The
following table gives the spare cells of each part.

=================  ================================================  ==================================
Signal             Function                                          Spare cells
=================  ================================================  ==================================
address, first     bits 7:2 clear in pairs, NAND and OR of bits 1:0  2 NOR2, AOI21, NAND2, MUX2, BUF
address, second    not 0x00 and not 0x03                             1 NAND2, 2 NOR2, 2 NAND2
no cause           NOR of ``causes_seen[4:0]``                       3 NOR2, 1 NAND2
bit 0              complement of the read value AND not 0x00         1 NAND2, 1 INV
bit 5              read value OR (0x03 AND a cause)                  1 INV, 2 NOR2
=================  ================================================  ==================================

The address bits are flip-flop outputs that also feed the read
multiplexer, and a trial that loaded them with spares up to 420 um away
left the read data register 34 ps short of setup (run 29). Every gate that
loads them therefore takes a spare in the group next to those flip-flops,
where two
NOR2 are all there is, so an AOI21 with both AND inputs on bit 3 serves as
the NOR of bits 3:2, and a MUX2 that selects bit 1 when bit 1 is set
serves as the OR of bits 1:0. The AOI21 drives two groups over 400 um
away, which took its slew to 2.72 ns against the limit of 2.51 ns, so the
group's spare buffer drives them (run 29). The gates after the read value
take their spares first, nearest to the register, because the read
multiplexer already spends most of the cycle. The top takes 20 spare
cells, and 43 nets change their pins.

15.3 Spares and routing
-----------------------

Each mapped gate takes a free spare of its kind in the group nearest to the
cells that drive its inputs and those that it drives. A spare's inputs come
off its group's tie cells, and its output gets a new net named
``eco_FUNCTION``. A net that lost a pin is routed anew, and a net that only
gained one keeps its wires and gets a branch. The global router lays the
touched nets on Metal2 and Metal3. The detailed router keeps to the
release's layers, because a lower top layer would make it route every net
with wire above it anew, and it takes some branches up to Metal4 and Metal5
where the lower layers are full near the registers. The ECO therefore
changes Metal1 to Metal5 and Via1 to Via4, and leaves the base layers,
TopMetal1, TopMetal2 and their vias as they are. The frozen checks of
sign-off hold ports, pins, pin order, outline, placement, base layers and
clock trees to release 1.2, and the goals of the change follow from the
mapping: no cell added, removed, resized or moved, and at most the touched
nets and the few neighbours that the router moves beside them rerouted.
