..  ------------------------------------------------------------------
..  interface.rst  Vigor-SAI ports, registers and behaviour
..  ------------------------------------------------------------------

=================================
Vigor-SAI interface specification
=================================

1. Overview
===========

Vigor-SAI receives binary frames of 256 x 128 pixels from a SPAD sensor on four
serial lanes, moves every set pixel (a photon) through the frame's rotation and
translation, and adds it with bilinear weights into an image of 256 x 128
unsigned 16-bit sums. The rotation and translation of each frame are derived
from gyro rate samples. After a programmed number of frames, or on command, the
image is sent out in raster order and cleared.

This document states what is seen at every port and register, fully enough to
verify the block from. The plan, floorplan and clocking are in the Vigor-SAI
specification. All numbers here are exact unless marked otherwise. Signed
values are two's complement. The operator ``>>>`` is an arithmetic shift
right, which rounds toward minus infinity.

2. Ports
========

2.1 Top level
-------------

The top level ``vigor`` has the following 289 ports, all on the south edge.

=====================  =====  =====  ===========  ==============================================
Port                   Dir    Width  Clock        Function
=====================  =====  =====  ===========  ==============================================
core_clk               in     1      --           core clock, 128 MHz
core_rst_n             in     1      async        core reset, active low
reg_clk                in     1      --           register port clock, 16 MHz
reg_rst_n              in     1      async        register port reset, active low
lane_clk0..3           in     1      --           lane clocks from the PHY, 25 MHz
lane_data0..3          in     20     lane_clkN    two 10-bit symbols per cycle
lane_rst_n0..3         in     1      async        lane resets, active low
gyro_data              in     64     core_clk     gyro sample
gyro_valid             in     1      core_clk     gyro sample valid
gyro_ready             out    1      core_clk     gyro sample accepted
image_data             out    64     core_clk     four pixels of the image
image_valid            out    1      core_clk     image beat valid
image_ready            in     1      core_clk     image beat accepted
reg_req                in     1      reg_clk      register request
reg_write              in     1      reg_clk      1 for a write, 0 for a read
reg_addr               in     8      reg_clk      register address
reg_wdata              in     16     reg_clk      write data
reg_rdata              out    16     reg_clk      read data
reg_ack                out    1      reg_clk      register acknowledge
test_mode              in     1      static       0 in functional mode
scan_en                in     1      static       0 in functional mode
scan_in                in     10     core_clk     scan chain inputs (shift mode)
scan_out               out    10     core_clk     scan chain outputs (shift mode)
=====================  =====  =====  ===========  ==============================================

2.2 Lane partition
------------------

The lane partition ``vigor_lane`` is hardened once and placed four times
(``u_lane0`` to ``u_lane3``); ``u_lane``\ *k* receives lane *k*. Its ports are
listed below. ``S`` is ``PHOTON_SLOTS``, the number of photons that a partition
maps per cycle. Every north-edge output is driven by a flip-flop, except the
top bit of ``w10``, ``w01`` and ``w11`` in each photon record, which is
always 0. Every north-edge input is captured by a flip-flop, except
``row_release`` and ``row_discard``, which drive the buffer's read port within
the cycle, ``photon_ready``, which drives only the enables of the slots'
output queues, and the constant ``lane_index``. The partition adds 64 times
``lane_index`` to its own column numbers.

====================  =======  =======  ==========================================================
Port                  Dir      Width    Function
====================  =======  =======  ==========================================================
lane_clk              in       1        lane clock (south edge)
lane_data             in       20       lane symbols (south edge)
lane_rst_n            in       1        lane reset (south edge)
scan_in, scan_out     in/out   2        scan chains 2k and 2k+1 (south edge)
core_clk, core_rst_n  in       1        core clock and reset
test_mode, scan_en    in       1        test controls
row_avail             out      1        a committed row stripe waits at the head of the buffer
row_first             out      1        the waiting row is the first row of a frame
row_good              out      1        the waiting row had a good CRC and no symbol error
row_cut               out      1        the waiting row belongs to a cut frame (section 3.3)
row_ready             out      1        the finder can accept a released row
row_release           in       1        one-cycle pulse, read and process the waiting row, as
                                        an empty stripe if its good flag is clear
row_discard           in       1        one-cycle pulse, free the waiting row unread
pose_load             in       1        one-cycle pulse, pose_* hold the next frame's coefficients
pose_a, pose_b        in       16       rotation coefficients (section 6.5)
pose_tx, pose_ty      in       16       translation (section 6.5)
photon_valid          out      S        photon record valid, one per slot
photon_ready          in       S        photon record accepted, one per slot
photon_data           out      55 x S   photon records (section 7.3)
status_open           out      1        the lane port is open (section 12)
status_busy           out      1        a row or photon is in flight in the finder or mappers
status_code_errors    out      8        count of symbol errors, held at 255
status_overflows      out      8        count of rows lost to a full buffer, held at 255
lane_index            in       2        lane number *k*, tied to a constant by the top
====================  =======  =======  ==========================================================

The row signals obey three rules. ``row_avail``, ``row_first``, ``row_good``,
``row_cut`` and ``row_ready`` reflect every ``row_release`` or ``row_discard``
issued two or more cycles earlier. The top decides each release or discard on
these signals as they were two cycles before it, issues none to a partition in
the three cycles that follow one, issues a release only where ``row_avail`` and
``row_ready`` were high, and a discard only where ``row_avail`` was high. The
partition performs every release or discard that arrives while a row waits in
its buffer, and ignores one that arrives while none waits. ``row_avail`` is
low while the buffer's core half sees the lane half's ready flag low, so it
falls a few cycles after a lane reset, and the core half stays open until
``row_avail`` has been low for two cycles. A release issued on the last cycles
of ``row_avail`` is therefore still performed.

A photon record moves on a slot when ``photon_valid`` and ``photon_ready`` are
both high at a rising edge of ``core_clk``. A record is held unchanged while
its valid is high and its ready is low. ``photon_data`` is undefined while
``photon_valid`` is low.

3. Lanes
========

3.1 Symbols
-----------

Each lane carries a 64-column stripe of every row: lane *k* carries columns
64\ *k* to 64\ *k* + 63. The PHY delivers two symbol-aligned 10-bit 8b/10b
symbols per ``lane_clk`` cycle, the first in bits 9:0 and the second in bits
19:10. Within a symbol, bit 0 holds code bit *a* and bit 9 holds code bit *j*
of the standard 8b/10b code. Data are launched on the rising edge of
``lane_clk``, are valid 16 ns after it and are held 2 ns after the next rising
edge. The block captures them on the falling edge, so the high and low times
of ``lane_clk`` at the block's pins must each be at least 18.0 ns.

The symbols used are the following.

============  =============================================================
Symbol        Meaning
============  =============================================================
K28.5         start of frame (SOF)
K28.0         idle, sent between frames
D.x.y         data byte
============  =============================================================

3.2 Frame format
----------------

A frame is one SOF followed by 128 row stripes, row 0 first. A row stripe is 8
data bytes and one CRC byte. Byte *j* (0 to 7) holds columns 64\ *k* + 8\ *j*
to 64\ *k* + 8\ *j* + 7 of the row, column 64\ *k* + 8\ *j* + *i* in bit *i*.
A bit that is 1 is a photon. The CRC byte is CRC-8 with polynomial
x^8 + x^2 + x + 1 (0x07), initial value 0, no reflection and no final
inversion, over the 8 data bytes, bit 7 of each byte first. The CRC of the
ASCII string ``123456789`` is 0xF4. A frame is 1,153 symbols. Rows may straddle
``lane_clk`` cycles. Idle symbols fill the time between frames.

3.3 Decoding
------------

Each lane decoder tracks the running disparity of the code. After a lane
reset, and whenever the lane opens, it accepts either disparity until a symbol
that is not neutral fixes it. A symbol that is not in
the code table, or is not valid for the current running disparity, is a
symbol error. Every symbol error increments ``status_code_errors`` once. After
a symbol error the running disparity is left unchanged.

The decoder is either hunting for an SOF or inside a frame. The following
table gives its behaviour for each symbol.

================  ====================================  ===============================================
Symbol            Hunting                               Inside a frame
================  ====================================  ===============================================
K28.5 (SOF)       frame starts at row 0                 the row in progress is abandoned, and a cut
                                                        frame starts at row 0 (a false SOF)
K28.0 (idle)      ignored                               the row in progress is abandoned, and the
                                                        decoder hunts (the frame ends early)
data byte         ignored                               next byte of the row
symbol error      counted, otherwise ignored            next byte of the row, and the row is bad
other K symbol    ignored                               next byte of the row, and the row is bad
================  ====================================  ===============================================

After the CRC byte of row 127 the decoder hunts. A row is committed to the
buffer after its CRC byte, with three flags: first (row 0 of a frame), good
(the CRC matches and none of its 9 symbols was an error or a K symbol) and cut
(the frame's SOF arrived inside another frame, so its first rows can be the
other frame's last ones). The
commit takes three rising edges of ``lane_clk`` after the edge that launches
the word holding the CRC byte, so a row whose lane clock stops earlier is not
committed and is lost. A corrupted SOF is therefore never seen as a frame start, and the whole frame is
lost in that lane.

3.4 Elastic buffer
------------------

The buffer holds 64 row stripes. Row stripe words are 16 bits wide. Word *w*
(0 to 3) of a row holds data byte 2\ *w* in bits 7:0 and byte 2\ *w* + 1 in
bits 15:8, so bit *b* of word *w* is column 64\ *k* + 16\ *w* + *b*.

When the first byte of a row arrives and the buffer holds 64 rows that the
core side has not freed, as seen through the pointer synchronizer, the row
cannot be written. The decoder then increments ``status_overflows`` once and
hunts, so the rest of that frame is lost in that lane. Because the deskew releases
every row to all four partitions together, the four buffers fill at the same
pace, and an overflow normally hits every lane within a row or two of the
others. When all four stop at the same row, no partition presents a row, and
the frame ends early only when the next frame's first rows arrive (section
8.2). A committed row is freed
when the top releases or discards it.

4. Gyro port
============

A gyro sample moves when ``gyro_valid`` and ``gyro_ready`` are both high at a
rising edge of ``core_clk``. ``gyro_ready`` is low during core reset and while
the pose unit is busy, and does not depend on ``gyro_valid``. A sample has the
following fields.

============  ======  ======================================================
Bits          Field   Meaning
============  ======  ======================================================
63:48         ts      timestamp in microseconds of the sensor hub's clock
47:32         rate_z  signed rate about the optical axis
31:16         rate_y  signed rate about the vertical axis
15:0          rate_x  signed rate about the horizontal axis
============  ======  ======================================================

The block keeps its own 16-bit microsecond counter ``now``, which counts
``core_clk`` cycles in groups of 128, starts at 0 after core reset and wraps.
Each accepted sample is stamped with ``now`` of the cycle in which it moved.

5. Pose
=======

5.1 State
---------

The pose unit keeps three accumulators and the last sample.

============  ======  ============================================  ===========================
State         Width   Unit                                          Range
============  ======  ============================================  ===========================
angle         32      1/2^32 of a turn                              wraps
shift_x       26      1/65,536 pixel, signed                        -25,165,824 to 25,165,823
shift_y       26      1/65,536 pixel, signed                        -25,165,824 to 25,165,823
============  ======  ============================================  ===========================

The translation limits are 384 pixels in each direction. A rotated sensor
pixel lies at most 143.2 pixels from the image centre, so a frame translated by
more than 273 pixels horizontally or 209 pixels vertically misses the image
whatever its rotation. Saturation at the limits therefore never changes an
image, and no translation can wrap. Every sum written to ``shift_x`` or ``shift_y`` is
saturated to its range. The accumulators are cleared by core reset, at the end
of every readout and by a write of 1 to ``CTRL.RESTART``.

5.2 Integration
---------------

Each accepted sample *n* is integrated with the previous accepted sample *p*.
The first sample after core reset has no previous sample, so it is only
stored. With ``dt = (ts_n - ts_p) mod 65,536``:

::

    angle   = (angle + ((rate_z_p * dt * GAIN_ROT) >>> 16)) mod 2^32
    shift_x = sat_x(shift_x + ((rate_y_p * dt * GAIN_TX) >>> 16))
    shift_y = sat_y(shift_y + ((rate_x_p * dt * GAIN_TY) >>> 16))

Each product is exact (48 bits), and the rates and gains are signed. Only
hub timestamps enter the integration, so an offset between the hub's clock and
the block's does not matter, and a wrap of ``ts`` is handled by the modulo.
The sample then becomes the previous sample. Clearing the accumulators keeps
the previous sample.

5.3 Frame pose
--------------

The pose of a frame is computed when the deskew sees the first row of the frame
in any lane (section 8). The cycle of that request fixes ``t_frame = now``.
Samples accepted in that cycle or earlier are integrated first. Samples
accepted later wait for the next frame. With ``CTRL.GYRO_EN`` set, the pose is
extrapolated from the last accepted sample *l* over block time,
``dt_l = (t_frame - stamp_l) mod 65,536``:

::

    angle_f   = (angle + ((rate_z_l * dt_l * GAIN_ROT) >>> 16)
                       + THETA_OFFSET * 65,536) mod 2^32
    shift_x_f = sat_x(shift_x + ((rate_y_l * dt_l * GAIN_TX) >>> 16)
                              + TX_OFFSET * 4,096)
    shift_y_f = sat_y(shift_y + ((rate_x_l * dt_l * GAIN_TY) >>> 16)
                              + TY_OFFSET * 4,096)

With ``CTRL.GYRO_EN`` clear, the gyro state is ignored and the pose is the
offsets alone: ``angle_f = THETA_OFFSET * 65,536``,
``shift_x_f = sat_x(TX_OFFSET * 4,096)``, ``shift_y_f = sat_y(TY_OFFSET * 4,096)``.
Each sum is formed in full width and saturated once. The pose is valid when
``CTRL.GYRO_EN`` is clear, or when at least one sample has been accepted since
core reset. The hub must send samples at least every 65 ms, because ``dt_l``
wraps.

5.4 Sine and cosine
-------------------

Cosine and sine of ``theta = angle_f[31:16]`` (65,536 to a turn) are computed
by 16 iterations of rotation-mode CORDIC, exactly as follows.

::

    q = theta[15:14]
    x = 39,797     y = 0     z = theta[13:0] * 16
    for i = 0 to 15:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
    (C, S) = (x, y), (-y, x), (-x, -y) or (y, -x) for q = 0, 1, 2 or 3
    a = C >>> 2        b = S >>> 2

The table ``T`` holds atan(2^-i) in units of 2^-20 of a turn, rounded to the
nearest integer:

====  =======  ====  ======  ====  =====  ====  ===
i     T[i]     i     T[i]    i     T[i]   i     T[i]
====  =======  ====  ======  ====  =====  ====  ===
0     131,072  4     10,417  8     652    12    41
1     77,376   5     5,213   9     326    13    20
2     40,884   6     2,607   10    163    14    10
3     20,753   7     1,304   11    81     15    5
====  =======  ====  ======  ====  =====  ====  ===

The start value 39,797 is the CORDIC gain correction for 16 iterations,
0.6072529 x 65,536. ``x`` and ``y`` need 18 signed bits and ``z`` 20. The
negation in the quadrant step comes before the shift. At theta = 0 the result
is a = 16,384 and b = 0 exactly. At theta = 16,384 (90 degrees) it is
a = -1 and b = 16,384, because the negation comes first.

5.5 Coefficients
----------------

The coefficients are sent to the four partitions with ``pose_load``:

=========  ===========================  ====================================
Port       Value                        Format
=========  ===========================  ====================================
pose_a     a                            signed, 14 fractional bits
pose_b     b                            signed, 14 fractional bits
pose_tx    shift_x_f >>> 10             signed, 6 fractional bits (pixels)
pose_ty    shift_y_f >>> 10             signed, 6 fractional bits (pixels)
=========  ===========================  ====================================

The same values are readable in ``POSE_ANGLE`` (theta), ``POSE_TX`` and
``POSE_TY`` once the frame's rows are being released.

6. Mapping
==========

6.1 Position
------------

A photon at sensor column *c* (0 to 255) and row *r* (0 to 127) is mapped as
follows, with ``dx = c - 128`` and ``dy = r - 64``:

::

    X  = a * dx - b * dy + pose_tx * 256 + 128 * 16,384
    Y  = b * dx + a * dy + pose_ty * 256 +  64 * 16,384
    Xq = X >>> 10        Yq = Y >>> 10
    x  = Xq >>> 4        fx = Xq[3:0]
    y  = Yq >>> 4        fy = Yq[3:0]
    x  = min(max(x, -2), 256)
    y  = min(max(y, -2), 128)

``X`` and ``Y`` have 14 fractional bits and are formed in full width (25
signed bits). At identity pose a photon lands exactly on its own pixel. A
photon whose footprint misses the image by more than one pixel is clamped to a
footprint that lies wholly outside it, with its fractions kept, so that its
taps are dropped and counted exactly as those of the unclamped position would
be (section 7.1). The clamped ``x`` fits the record's signed 10 bits and ``y``
its signed 9 bits.

6.2 Weights
-----------

The four bilinear weights are unsigned 9-bit and sum to 256:

::

    w00 = (16 - fx) * (16 - fy)     w10 = fx * (16 - fy)
    w01 = (16 - fx) * fy            w11 = fx * fy

6.3 Photon record
-----------------

Slot *s* of ``photon_data`` occupies bits 55\ *s* + 54 to 55\ *s*.

========  ======  ============================
Bits      Field   Meaning
========  ======  ============================
9:0       x       signed column of the upper-left tap
18:10     y       signed row of the upper-left tap
27:19     w00     weight of (x, y)
36:28     w10     weight of (x + 1, y)
45:37     w01     weight of (x, y + 1)
54:46     w11     weight of (x + 1, y + 1)
========  ======  ============================

6.4 Two frames in flight
------------------------

Photons of the previous frame can still be in the finder and mappers when row
0 of the next frame is released. Each partition keeps two coefficient sets.
``pose_load`` writes the waiting set, and the partition switches to it when
row 0 of the next frame enters the multiply stage, whether or not that row has
photons and whether or not its stripe is bad. Every pose request sends a ``pose_load``, also for a frame that is
then dropped, and the deskew holds the next request after a frame that ends
early until the partitions are empty (section 8.2). Every photon is therefore
mapped with the coefficients of its own frame.

7. Taps and banks
=================

7.1 Taps
--------

A photon record gives four taps: (x, y, w00), (x + 1, y, w10), (x, y + 1, w01)
and (x + 1, y + 1, w11). A tap with weight 0 is dropped. A tap with a weight
above 0 whose pixel lies outside 0 to 255 in x or 0 to 127 in y is dropped and
counted in ``TAPS_OFF``. Every other tap adds ``w << WEIGHT_SHIFT`` to its
pixel, where ``WEIGHT_SHIFT`` is ``CTRL.WEIGHT_SHIFT`` when the tap is
expanded. The sum saturates at 65,535. Because saturating addition of
non-negative values does not depend on order, taps need not keep their order.

7.2 Bank interleave
-------------------

The image is held in 16 banks of 512 words of 64 bits. Pixel (x, y) lives in

::

    bank  = {y[0], x[2] ^ y[1], x[1:0]}
    word  = {y[6:1], x[7:5]}
    field = x[4:3]            (bits 16 * field + 15 to 16 * field)

Every 2 x 2 footprint hits four different banks, and a row of the sensor spreads
its taps over all sixteen banks at identity pose.

7.3 Read-modify-write
---------------------

Each bank serves at most one tap every two cycles on average. Two taps on one
word of one bank are applied one after the other, and each adds its weight
exactly once, whatever their spacing in time.

8. Deskew
=========

The deskew releases each row to all four partitions in the same cycle. It is
either aligning, waiting for a frame start, or running a frame.

8.1 Alignment
-------------

While aligning, a row presented by a partition without the first flag is
discarded. The first presented row that has the first flag starts an alignment
window of 96 ``core_clk`` cycles (four row times) and requests the frame's pose
(section 5.3). The start decision falls in the first cycle of the window in
which all four partitions present a first row and the frame's pose has been
computed. With the deskew idle and the lanes within a few symbols of each
other, the decision falls 52 cycles after the commit of the first of the first
rows (run 30), later while a sample's integration runs, or at the last first
row where that comes later. In that cycle the frame starts, unless
one of the following holds, in which case the four first rows are discarded
and the frame is dropped and counted in ``FRAMES_DROPPED``:

- ``CTRL.ENABLE`` is clear;
- a readout is pending or running (section 9);
- the banks are being cleared after core reset;
- the pose is not valid.

Each condition is taken in the decision's cycle, so a ``READOUT`` command
performed two or more cycles before it drops the frame. While a partition presents a first row
with the cut flag, the window starts no frame. A window can therefore end
without a start decision: when not all four partitions present a first row
within it, when a cut first row is presented, or when a lane reset removes a
first row that was presented. It then discards the first rows presented, and
the frame is dropped and counted. A lost, corrupted or false SOF, or a silent
lane, therefore never merges two frames, whatever the time between them, and
never stalls the deskew.

Every dropped frame also sets the bits of ``DROP_CAUSES`` that name its causes
(section 10.4).

8.2 Running
-----------

Row *n* (0 to 127) of a running frame is released to all four partitions when
each presents a row and can accept it. A partition reads a stripe whose good
flag is clear as empty, so that stripe contributes no photons, and it is
counted in ``ROWS_BAD``. Only rows of a running frame are counted there. After
row 127 the frame is complete and counted in ``FRAMES_DONE``, and the deskew
aligns again.

A frame ends early, after the rows already released, when a partition presents
a row with the first flag while rows 1 to 127 are awaited, or when some
partition presents a row and another presents none for 96 cycles. Such a frame is counted in
``FRAMES_TRUNCATED`` and in ``FRAMES_DONE``, its released rows stay in the
image, and the deskew aligns again. This covers a false SOF, a frame that ends
early in one lane, an overflow, a silent lane and a lane reset. While no
partition presents a row at all, the 96-cycle count does not run: the frame
waits until a row arrives, and a readout command waits with it.

After a frame that ends early, the deskew starts no alignment window, and so
requests no pose, until every partition has reported its finder and mappers
empty in two consecutive cycles. The truncated frame's row 0 may still wait in
a finder behind earlier photons, and the next frame's ``pose_load`` would
otherwise replace the coefficient set that this row has not yet taken (section
6.4). First rows that arrive meanwhile wait in their buffers.

9. Readout
==========

9.1 Start
---------

A readout is requested in two ways:

- when ``FRAMES`` is not 0 and ``FRAME_COUNT`` becomes equal to ``FRAMES`` at
  the end of a frame;
- by a write of 1 to ``CTRL.READOUT``, which takes effect at the end of the
  frame in progress, or at once while the deskew is aligning.

An image whose ``FRAME_COUNT`` already equals or exceeds ``FRAMES`` when
``FRAMES`` is written is therefore read out only on command. The readout
starts once the partitions' finders and mappers, the skid buffers, the
channels and the tap queues have been empty for 8 cycles, so every tap of the
integrated frames is in the image, and never while the banks are cleared
after core reset. With the pipeline empty, the deskew aligning and the banks
not being cleared, ``image_valid`` rises within 22 cycles after the one in
which the command is performed (21 and 22 in run 30). A command written while a
readout is pending or running has no effect.

9.2 Image port
--------------

The readout reads and clears every word of every bank, and sends 8,192 beats
in raster order, from pixel (0, 0). Beat *m* holds pixels x = 4\ *m* mod 256 to
4\ *m* mod 256 + 3 of row y = *m* / 64, with pixel x in bits
16 (x mod 4) + 15 to 16 (x mod 4). A beat moves when ``image_valid`` and
``image_ready`` are both high at a rising edge of ``core_clk``, and is held
while ``image_ready`` is low. The image has no start or end marker, so the
receiver counts beats. With ``image_ready`` held high a beat moves in every
cycle, so the image takes 8,192 cycles from its first beat.

When the last beat has moved, ``IMAGES`` is incremented, ``FRAME_COUNT`` is
cleared, the pose accumulators are cleared and integration of the next image
starts.

9.3 Bank clear
--------------

After core reset, every word of every bank is written to 0 before the first
frame can start. This takes 512 cycles, during which ``STATUS.CLEARING`` is
set and frames are dropped.

10. Registers
=============

10.1 Map
--------

The register file lives in the core domain. Addresses not listed read 0 and
ignore writes. Every RW register is 16 bits wide except ``CTRL``, whose
fields are given in section 10.2. All registers reset to 0 except ``ID`` and
``STATUS``, whose fields follow the state they report: after core reset with
every lane open, ``STATUS`` reads 0x0F03 while the banks are cleared and 0x0F02
after that, since ``POSE_VALID`` is set while ``GYRO_EN`` is clear.

=======  =================  ======  ==================================================
Address  Name               Access  Content
=======  =================  ======  ==================================================
0x00     ID                 RO      0x5A04
0x01     CTRL               RW      control (section 10.2)
0x02     FRAMES             RW      frames per image, 0 for readout on command only
0x03     STATUS             RO      status (section 10.3)
0x04     GAIN_ROT           RW      signed gain of rate_z into the angle
0x05     GAIN_TX            RW      signed gain of rate_y into shift_x
0x06     GAIN_TY            RW      signed gain of rate_x into shift_y
0x07     THETA_OFFSET       RW      angle offset, 65,536 to a turn
0x08     TX_OFFSET          RW      signed horizontal offset, 1/16 pixel
0x09     TY_OFFSET          RW      signed vertical offset, 1/16 pixel
0x0A     POSE_ANGLE         RO      theta of the last frame started
0x0B     POSE_TX            RO      pose_tx of the last frame started
0x0C     POSE_TY            RO      pose_ty of the last frame started
0x0D     FRAME_COUNT        RO      frames in the image being integrated
0x10     IMAGES             RC      images sent
0x11     FRAMES_DONE        RC      frames integrated, truncated ones included
0x12     FRAMES_DROPPED     RC      frames dropped
0x13     FRAMES_TRUNCATED   RC      frames ended early
0x14     ROWS_BAD           RC      row stripes of running frames read as empty for a
                                    bad CRC or symbol
0x15     TAPS_OFF           RC      taps dropped outside the image
0x16     DROP_CAUSES        RC      causes of dropped frames (section 10.4)
0x18     LANE0_ERRORS       RO      {status_overflows, status_code_errors} of lane 0
0x19     LANE1_ERRORS       RO      the same for lane 1
0x1A     LANE2_ERRORS       RO      the same for lane 2
0x1B     LANE3_ERRORS       RO      the same for lane 3
=======  =================  ======  ==================================================

RC counters are 16 bits, saturate at 65,535 and are cleared by a write of any
value. ``DROP_CAUSES`` is also cleared by a write of any value.
``FRAME_COUNT`` counts every frame that ends in the image, truncated ones
included, and also saturates at 65,535. ``LANEk_ERRORS`` holds the
overflow count in bits 15:8 and the symbol error count in bits 7:0. Each
lane error count stops at 255 and holds there, through any number of further
events of its kind, until that lane's reset or core reset clears it. Outputs are defined only once every reset has been applied after
power-up.

10.2 CTRL
---------

The control register has the following fields.

=====  ============  ======  ============================================================
Bits   Field         Access  Function
=====  ============  ======  ============================================================
0      ENABLE        RW      frames are integrated only while set
1      GYRO_EN       RW      the pose follows the gyro; clear, the offsets alone
6:4    WEIGHT_SHIFT  RW      taps add their weight shifted left by this amount
8      READOUT       W1      readout command, reads 0
9      RESTART       W1      clears the pose accumulators, reads 0
=====  ============  ======  ============================================================

Bits not listed read 0 and ignore writes.

10.3 STATUS
-----------

The status register has the following fields.

=====  ================  ========================================================
Bits   Field             Meaning
=====  ================  ========================================================
0      CLEARING          the banks are being cleared after core reset
1      POSE_VALID        the pose is valid (section 5.3)
2      READOUT_PENDING   a readout is requested and waits for the pipeline; a
                         command written during a frame sets it at that frame's
                         end
3      READOUT_ACTIVE    the image is being sent
4      RUNNING           a frame is being released
5      DROPPED           a cause bit of ``DROP_CAUSES`` (bits 4:0) is set
11:8   LANE_OPEN         status_open of lanes 3 to 0 (bit 8 is lane 0)
=====  ================  ========================================================

10.4 DROP_CAUSES
----------------

``DROP_CAUSES`` tells why frames were dropped since it was last cleared. Each
frame that ``FRAMES_DROPPED`` counts sets the cause bits that held when the
deskew dropped it, in the cycle in which ``FRAMES_DROPPED`` counts it. A frame
whose four first rows arrived can be dropped for several causes at once, and
then sets each of their bits. A frame dropped because its alignment window
ended sets ``WINDOW`` alone, and writes ``FIRST_SEEN`` (section 8.1). The
register has the following fields. Bits not listed read 0.

=====  ==========  ==================================================================
Bits   Field       Set when a frame is dropped with
=====  ==========  ==================================================================
0      DISABLED    ``CTRL.ENABLE`` clear
1      READOUT     a readout pending or running (``STATUS.READOUT_PENDING`` or
                   ``STATUS.READOUT_ACTIVE``)
2      CLEARING    the banks being cleared after core reset (``STATUS.CLEARING``)
3      NO_POSE     the pose not valid (``STATUS.POSE_VALID`` clear)
4      WINDOW      its alignment window ended without a start decision (section 8.1)
11:8   FIRST_SEEN  the partitions that had presented a first row when the alignment
                   window of the last frame dropped with ``WINDOW`` ended (bit 8 is
                   partition 0)
=====  ==========  ==================================================================

A partition counts in ``FIRST_SEEN`` if it presented a row with the first flag
in any cycle from the start of the window to its end. ``FIRST_SEEN`` keeps its
value until the next frame dropped with ``WINDOW``, or until the register is
cleared. A lane that is silent or late therefore shows as a clear bit of
``FIRST_SEEN`` with ``WINDOW`` set, and a readout that software started too
early shows as ``READOUT``. A window that saw a cut first row, or lost a
presented first row to a lane reset, can end with every bit of
``FIRST_SEEN`` set.

A write of any value clears the register. When the write is performed in the
cycle in which a drop sets bits, the register afterwards holds exactly the
bits of that drop, and ``FIRST_SEEN`` holds that drop's value if it set
``WINDOW``, so that no drop goes unseen. The register reads 0 after core
reset, and keeps its value through a reset of the register port alone.

``STATUS.DROPPED`` follows bits 4:0 of ``DROP_CAUSES`` in the same cycle, so a
read of ``STATUS`` sees it set exactly when a read of ``DROP_CAUSES`` in that
cycle would see a cause bit set. It is set by the drop that sets the first
cause bit, and a write to ``DROP_CAUSES`` clears it, except for a write
performed in the cycle of a drop, after which it stays set.

The releases differ at the registers as given in the following table.

=======  ======  =========================  ==================  ==================  ==================
Release  ID      ``DROP_CAUSES`` (0x16)     ``STATUS.DROPPED``  Lane error counts   ``FRAME_COUNT``
=======  ======  =========================  ==================  ==================  ==================
1.0      0x5A01  reads 0, ignores writes    reads 0             wrap at 256         wraps at 65,536
1.1      0x5A02  section 10.4               reads 0             wrap at 256         wraps at 65,536
1.2      0x5A02  section 10.4               reads 0             wrap at 256         wraps at 65,536
1.3      0x5A03  section 10.4               section 10.3        hold at 255         wraps at 65,536
1.4      0x5A04  section 10.4               section 10.3        hold at 255         holds at 65,535
=======  ======  =========================  ==================  ==================  ==================

10.5 Timing of writes
---------------------

The bridge performs a write in one ``core_clk`` cycle, and the register holds
the new value from the next cycle. The pose unit copies the gains, offsets and
``GYRO_EN`` in every cycle in which it has no job (section 5), and each job
uses the copy of the last such cycle up to its start. A sample is therefore
integrated with the values of the cycle in which it is accepted, and a pose
uses those of its request cycle or, where an integration or another pose is
still running then, those of the cycle in which that job began. A write
performed in such a cycle applies to the next job, so a write during a frame
affects the next frame. ``WEIGHT_SHIFT`` acts on taps
expanded after the write, so it should be changed only while no frame is being
integrated, for example between images with ``ENABLE`` clear. ``FRAMES``
is compared at the end of each frame, from the second cycle after the one
that performs the write, so a write during a readout applies to the next
image. ``ENABLE`` is taken at each frame start.

11. Register port
=================

The register port uses a four-phase handshake on ``reg_clk``. The controller
sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds them until ``reg_ack`` is high. The block performs the access in the core
domain, then raises ``reg_ack``, with ``reg_rdata`` valid for a read while
``reg_ack`` is high. The controller then lowers ``reg_req``, and the block
lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is low.
``reg_rdata`` is 0 while ``reg_ack`` is low. An access takes at most 4
``reg_clk`` cycles plus 6 ``core_clk`` cycles from ``reg_req`` to ``reg_ack``.

12. Resets
==========

12.1 Domains
------------

Each domain has its own asynchronous, active-low reset pin, which the block
synchronizes to the domain's clock. A domain's flip-flops are reset only by
that domain's own pin. Another domain's reset reaches a crossing only as data,
through a synchronizer, so that nothing in a running domain changes between its
clock edges.

Each half of a crossing (the lane half and the core half of a lane buffer, the
register half and the core half of the register bridge) keeps two flags, ready
and open, which are cleared by its own reset and passed to the other half
through synchronizers. A half behaves as follows.

- A half in reset is closed: its open and ready flags are clear. An open half
  also closes, and clears both flags, when it sees the other half's ready flag
  low. A closed half ignores the other half and keeps its own pointers,
  toggles and held data unchanged.
- A closed half that is out of reset waits until the other half's open flag is
  seen low. It then clears its own pointers, toggles, held data and receive
  state in its own clock, and sets ready.
- A ready half opens one cycle after it sees the other half's ready flag high.

The pointers, toggles and held data that one half reads from the other are
therefore never cleared while the reading half is open. A port opens when the
halves of its crossings are open. A register access that has reached the core
half when ``reg_rst_n`` falls is performed whole, and one that has not is lost.
Which of the two happens to an access in flight is free. The effect of each
reset alone is the following.

==============  ==========================================================================
Reset           Effect
==============  ==========================================================================
core_rst_n      Everything in the core domain returns to its reset state: registers,
                counters, pose, deskew, crossbar, banks' queues and the readout. Every
                lane buffer is emptied and every lane decoder hunts. The banks are
                cleared (section 9.3). An image being sent is abandoned. The register
                port and the lanes close.
lane_rst_nK     Lane *k*'s decoder hunts, its buffer is emptied and its error counts
                are cleared. A frame being released ends early by the rule of section
                8.2, once a partition presents a row. A row is released to all four
                partitions or to none (section 2.2).
reg_rst_n       The register port's state returns to idle, and the register file in the
                core domain is kept.
==============  ==========================================================================

12.2 Closed ports
-----------------

While the logic behind a port is in reset, the port accepts no transfer:
``gyro_ready`` and ``image_valid`` are low during core reset, ``reg_ack`` is low
during register port reset, and a lane in reset ignores its symbols. The core
reset reaches the register port and the lanes only through the handshake of
section 12.1, so after ``core_rst_n`` falls ``reg_ack`` is low within 3
``reg_clk`` cycles and a lane ignores its symbols within 4 ``lane_clk`` cycles.
A ``reg_ack`` that rises in those cycles acknowledges an access that the core
performed before its reset, and rows that a lane writes in them are discarded
when its buffer is emptied.

A port opens only once both halves of each of its crossings are open (section
12.1). The ports open no later than the following times after the last of the
named resets rises. The figures count three cycles for every two-stage
synchronizer on the way, the reset synchronizers included, which covers a first
stage that settles to the old value.

==============  ========================  =====================================
Port            Resets                    Opens within
==============  ========================  =====================================
lane k          lane_rst_nK, core_rst_n   7 lane_clk cycles and 4 core_clk cycles
register port   reg_rst_n, core_rst_n     7 reg_clk cycles and 4 core_clk cycles
gyro port       core_rst_n                8 core_clk cycles
==============  ========================  =====================================

``STATUS.LANE_OPEN`` shows a lane open at most 4 ``core_clk`` cycles after the
lane opens. An SOF that arrives before its lane opens is not seen, so that
frame is lost in that lane. A register request that is high when the port
opens is performed. A transfer that a reset interrupts is lost: a gyro sample
that has not moved, a pending image beat and the rest of its image, and a
frame in a lane. Apart from the acknowledges described above, a register
access whose ``reg_ack`` has not risen is not acknowledged, and is performed
only as section 12.1 states.

12.3 Minimum length
-------------------

Each reset must be held low for at least two cycles of the slowest clock of
the domains that its crossings join. A reset is asserted asynchronously in its
own domain and released by a two-stage synchronizer, which needs two cycles of
its own clock, so the minimum leaves a margin. The other half of each crossing
needs no minimum, because the ready flag stays low until that half has
closed.

==============  ======================  ===========
Reset           Clocks joined           Minimum
==============  ======================  ===========
core_rst_n      core, lane, register    125 ns
lane_rst_nK     lane, core              80 ns
reg_rst_n       register, core          125 ns
==============  ======================  ===========

These minimums hold once each domain has been reset at least once. From the
power-up state, a half that its own reset has never reached holds ready and
open flags of any value, and takes four cycles of its own clock after the
core reset falls to close and set them: two through the synchronizer of the
core's ready flag, one to close and one to set ready. A core reset asserted
alone after power-up must therefore be held for at least four cycles of
``reg_clk``, 250 ns, so that the core halves sample settled flags when they
leave reset. Every reset asserted together after power-up needs only the
minimums above.

13. Requests that meet
======================

The following table gives the outcome wherever two requests can meet on one
address or resource.

================================  ===========================================================
Case                              Outcome
================================  ===========================================================
Two taps on one bank word         Both weights are added, each once, in either order
                                  (section 7.3). The order is free.
Photons of two frames in flight   Each photon is mapped with its own frame's coefficients
                                  (section 6.4).
Register write during readout     The register changes at once. The running readout is not
                                  affected. Its effect on frames follows section 10.5.
Readout command mid-frame         The readout waits for the end of the frame (section 9.1).
Gyro sample with a frame start    A sample accepted in the cycle of the pose request is
                                  included in that frame's pose (section 5.3).
Reset in mid-transfer             The transfer is lost (section 12.2).
Lanes out of alignment            First rows within 96 cycles of each other are aligned,
                                  otherwise the frame is dropped (section 8.1).
Bank clear and a frame start      The frame is dropped (section 8.1).
Clear of DROP_CAUSES with a drop  The register holds the bits of that drop (section 10.4).
RC counter clear with a count     The clear wins, and that increment is lost.
Accumulator clear with a job      A clear (``CTRL.RESTART``, or the end of a readout) waits
                                  for the integration or pose ahead of it. A sample accepted
                                  before the clear's cycle is integrated and then cleared
                                  with the accumulators, a pose requested before it uses
                                  the values before the clear, and a sample accepted or a
                                  pose requested in the clear's cycle comes after it. That
                                  cycle follows the one that performs the ``RESTART``
                                  write, or the one in which the last beat moves.
READOUT with a start decision     A command performed in the decision's cycle or the cycle
                                  before does not drop the frame: ``READOUT_PENDING`` sets
                                  at once, the frame starts, and the readout waits for its
                                  end (section 9.1).
READOUT during the bank clear     The readout waits until the clear has ended (section 9.3).
READOUT and RESTART together      Both take effect.
================================  ===========================================================

14. Test mode
=============

With ``test_mode`` at 1, every domain is clocked by ``core_clk``. With
``scan_en`` also at 1, the flip-flops form ten scan chains from ``scan_in`` to
``scan_out``: chains 2\ *k* and 2\ *k* + 1 in partition *k*, chains 8 and 9 in
the top. With ``scan_en`` at 0 the block works as in functional mode, with the
lane and register ports sampled on ``core_clk``. The lanes then deliver a row
stripe every 4.5 ``core_clk`` cycles, faster than rows are released, so a
frame overflows the buffers (section 3.4) from about row 64. Both pins are 0
in functional mode.
