#!/usr/bin/env python3
# ------------------------------------------------------------------
# vigor_model.py  Bit-exact reference model of the integrator
# ------------------------------------------------------------------

import argparse
import sys

# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------

WIDTH          = 256
HEIGHT         = 128
LANES          = 4
LANE_COLUMNS   = 64
ROW_BYTES      = 8
BEATS          = WIDTH * HEIGHT // 4
PIXEL_MAX      = 65535
COUNTER_MAX    = 65535
LANE_COUNT_MAX = 255

SHIFT_X_MIN    = -25165824
SHIFT_X_MAX    = 25165823
SHIFT_Y_MIN    = -25165824
SHIFT_Y_MAX    = 25165823

# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------

ID                 = 0x00
CTRL               = 0x01
FRAMES             = 0x02
STATUS             = 0x03
GAIN_ROT           = 0x04
GAIN_TX            = 0x05
GAIN_TY            = 0x06
THETA_OFFSET       = 0x07
TX_OFFSET          = 0x08
TY_OFFSET          = 0x09
POSE_ANGLE         = 0x0A
POSE_TX            = 0x0B
POSE_TY            = 0x0C
FRAME_COUNT        = 0x0D
IMAGES             = 0x10
FRAMES_DONE        = 0x11
FRAMES_DROPPED     = 0x12
FRAMES_TRUNCATED   = 0x13
ROWS_BAD           = 0x14
TAPS_OFF           = 0x15
DROP_CAUSES        = 0x16
LANE0_ERRORS       = 0x18

ID_VALUE           = 0x5A04

CTRL_ENABLE        = 0x0001
CTRL_GYRO_EN       = 0x0002
CTRL_WEIGHT_SHIFT  = 0x0070
CTRL_READOUT       = 0x0100
CTRL_RESTART       = 0x0200
CTRL_STORED        = CTRL_ENABLE | CTRL_GYRO_EN | CTRL_WEIGHT_SHIFT

STATUS_CLEARING    = 0x0001
STATUS_POSE_VALID  = 0x0002
STATUS_PENDING     = 0x0004
STATUS_ACTIVE      = 0x0008
STATUS_RUNNING     = 0x0010
STATUS_DROPPED     = 0x0020
STATUS_LANE_OPEN   = 0x0F00

DROP_DISABLED      = 0x0001
DROP_READOUT       = 0x0002
DROP_CLEARING      = 0x0004
DROP_NO_POSE       = 0x0008
DROP_WINDOW        = 0x0010
DROP_FIRST_SEEN    = 0x0F00
DROP_CAUSE_BITS    = 0x001F
ALL_LANES          = 0xF

RW_REGISTERS       = (CTRL, FRAMES, GAIN_ROT, GAIN_TX, GAIN_TY,
                      THETA_OFFSET, TX_OFFSET, TY_OFFSET)
RC_COUNTERS        = (IMAGES, FRAMES_DONE, FRAMES_DROPPED,
                      FRAMES_TRUNCATED, ROWS_BAD, TAPS_OFF)

# ------------------------------------------------------------------
# Lane faults, numbered as in the case files
# ------------------------------------------------------------------

FAULT_NONE         = 0
FAULT_CORRUPT_SOF  = 1
FAULT_FALSE_SOF    = 2
FAULT_BAD_CRC      = 3
FAULT_SILENT       = 4
FAULT_LANE_RESET   = 5
FAULT_EARLY_END    = 6
FAULT_SYMBOL       = 7
FAULT_BURST        = 8
FAULT_CRC_SOF      = 14
FAULT_COMMIT_RESET = 15

# ------------------------------------------------------------------
# Arithmetic helpers
# ------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))

# ------------------------------------------------------------------
# Lane format
# ------------------------------------------------------------------


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def stripe_bytes(row_bits, lane):
    base = lane * LANE_COLUMNS
    return [(row_bits >> (base + 8 * j)) & 0xFF for j in range(ROW_BYTES)]


def stripe_mask(lane):
    return ((1 << LANE_COLUMNS) - 1) << (lane * LANE_COLUMNS)


# ------------------------------------------------------------------
# Sine and cosine
# ------------------------------------------------------------------

CORDIC_START = 39797
CORDIC_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                652, 326, 163, 81, 41, 20, 10, 5)


def cordic(theta):
    theta &= 0xFFFF
    quadrant = theta >> 14
    x = CORDIC_START
    y = 0
    z = (theta & 0x3FFF) * 16

    for i, step in enumerate(CORDIC_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        assert fits(x, 18) and fits(y, 18) and fits(z, 20)

    cosine, sine = ((x, y), (-y, x), (-x, -y), (y, -x))[quadrant]
    return cosine >> 2, sine >> 2

# ------------------------------------------------------------------
# Pose unit
# ------------------------------------------------------------------


class FramePose:

    def __init__(self, theta, a, b, tx, ty):
        self.theta = theta
        self.a = a
        self.b = b
        self.tx = tx
        self.ty = ty

    def __repr__(self):
        return "FramePose(theta=%d, a=%d, b=%d, tx=%d, ty=%d)" % (
            self.theta, self.a, self.b, self.tx, self.ty)


class Pose:

    def __init__(self):
        self.reset()

    def reset(self):
        self.angle = 0
        self.shift_x = 0
        self.shift_y = 0
        self.last = None
        self.seen = False

    def clear(self):
        self.angle = 0
        self.shift_x = 0
        self.shift_y = 0

    def accept(self, timestamp, rate_z, rate_y, rate_x, registers, stamp=None):
        sample = (timestamp & 0xFFFF, signed(rate_z, 16), signed(rate_y, 16),
                  signed(rate_x, 16), stamp)

        if self.last is not None:
            previous_ts, previous_z, previous_y, previous_x, _ = self.last
            dt = (sample[0] - previous_ts) & 0xFFFF
            gain_rot = signed(registers[GAIN_ROT], 16)
            gain_tx = signed(registers[GAIN_TX], 16)
            gain_ty = signed(registers[GAIN_TY], 16)
            self.angle = (self.angle + ((previous_z * dt * gain_rot) >> 16)) & 0xFFFFFFFF
            self.shift_x = saturate(self.shift_x + ((previous_y * dt * gain_tx) >> 16),
                                    SHIFT_X_MIN, SHIFT_X_MAX)
            self.shift_y = saturate(self.shift_y + ((previous_x * dt * gain_ty) >> 16),
                                    SHIFT_Y_MIN, SHIFT_Y_MAX)

        self.last = sample
        self.seen = True

    def valid(self, registers):
        return not (registers[CTRL] & CTRL_GYRO_EN) or self.seen

    def frame(self, registers, t_frame=None):
        theta_offset = registers[THETA_OFFSET] & 0xFFFF
        tx_offset = signed(registers[TX_OFFSET], 16)
        ty_offset = signed(registers[TY_OFFSET], 16)

        if registers[CTRL] & CTRL_GYRO_EN:
            _, rate_z, rate_y, rate_x, stamp = self.last

            # Extrapolation needs block time only when the last rates are nonzero
            if rate_z or rate_y or rate_x:
                if stamp is None or t_frame is None:
                    raise ValueError("extrapolation from nonzero rates needs block time")
                dt = (t_frame - stamp) & 0xFFFF
            else:
                dt = 0

            angle = (self.angle + ((rate_z * dt * signed(registers[GAIN_ROT], 16)) >> 16)
                     + theta_offset * 65536) & 0xFFFFFFFF
            shift_x = saturate(self.shift_x + ((rate_y * dt * signed(registers[GAIN_TX], 16)) >> 16)
                               + tx_offset * 4096, SHIFT_X_MIN, SHIFT_X_MAX)
            shift_y = saturate(self.shift_y + ((rate_x * dt * signed(registers[GAIN_TY], 16)) >> 16)
                               + ty_offset * 4096, SHIFT_Y_MIN, SHIFT_Y_MAX)
        else:
            angle = theta_offset * 65536
            shift_x = saturate(tx_offset * 4096, SHIFT_X_MIN, SHIFT_X_MAX)
            shift_y = saturate(ty_offset * 4096, SHIFT_Y_MIN, SHIFT_Y_MAX)

        theta = angle >> 16
        a, b = cordic(theta)
        return FramePose(theta, a, b, shift_x >> 10, shift_y >> 10)

# ------------------------------------------------------------------
# Mapping and weights
# ------------------------------------------------------------------


def map_photon(column, row, pose):
    dx = column - 128
    dy = row - 64
    big_x = pose.a * dx - pose.b * dy + pose.tx * 256 + 128 * 16384
    big_y = pose.b * dx + pose.a * dy + pose.ty * 256 + 64 * 16384
    assert fits(big_x, 25) and fits(big_y, 25), (column, row, pose)
    quarter_x = big_x >> 10
    quarter_y = big_y >> 10

    # Footprints that miss the image are clamped to one wholly outside it
    x = min(max(quarter_x >> 4, -2), WIDTH)
    y = min(max(quarter_y >> 4, -2), HEIGHT)
    return x, y, quarter_x & 15, quarter_y & 15


def weights(fx, fy):
    return ((16 - fx) * (16 - fy), fx * (16 - fy), (16 - fx) * fy, fx * fy)


def photon_taps(column, row, pose):
    x, y, fx, fy = map_photon(column, row, pose)
    w00, w10, w01, w11 = weights(fx, fy)
    taps = ((x, y, w00), (x + 1, y, w10), (x, y + 1, w01), (x + 1, y + 1, w11))
    return [tap for tap in taps if tap[2] > 0]


def on_image(x, y):
    return 0 <= x < WIDTH and 0 <= y < HEIGHT

# ------------------------------------------------------------------
# Bank interleave
# ------------------------------------------------------------------


def bank_address(x, y):
    bank = ((y & 1) << 3) | ((((x >> 2) ^ (y >> 1)) & 1) << 2) | (x & 3)
    word = (((y >> 1) & 0x3F) << 3) | ((x >> 5) & 7)
    field = (x >> 3) & 3
    return bank, word, field

# ------------------------------------------------------------------
# Image and readout
# ------------------------------------------------------------------


class Image:

    def __init__(self):
        self.clear()

    def clear(self):
        self.sums = [[0] * WIDTH for _ in range(HEIGHT)]

    def add(self, x, y, weight, weight_shift):
        value = self.sums[y][x] + (weight << weight_shift)
        self.sums[y][x] = min(value, PIXEL_MAX)

    def beats(self):
        result = []
        for m in range(BEATS):
            y = m // 64
            x = (4 * m) % WIDTH
            row = self.sums[y]
            result.append(row[x] | (row[x + 1] << 16) | (row[x + 2] << 32) | (row[x + 3] << 48))
        return result

# ------------------------------------------------------------------
# Frame outcome at the deskew
# ------------------------------------------------------------------


class Outcome:

    def __init__(self, kind, rows=(), uncertain=(), bad=(), extra_drops=0, first_seen=ALL_LANES,
                 extra_first_seen=0, optional=(), free_lanes=0):
        self.kind = kind
        self.rows = list(rows)
        self.uncertain = set(uncertain)
        self.bad = set(bad)
        self.extra_drops = extra_drops
        self.first_seen = first_seen
        self.extra_first_seen = extra_first_seen
        self.optional = list(optional)
        self.free_lanes = free_lanes

    @classmethod
    def dropped(cls, first_seen, free_lanes=0):
        return cls("dropped", first_seen=first_seen, free_lanes=free_lanes)

    @classmethod
    def truncated_anywhere(cls):
        stripes = [(lane, row) for lane in range(LANES) for row in range(HEIGHT)]
        return cls("truncated", uncertain=stripes)


def frame_outcome(fault=FAULT_NONE, lane=0, row=0):
    every_lane = range(LANES)
    others = ALL_LANES & ~(1 << lane)

    if fault == FAULT_NONE:
        return Outcome("complete", range(HEIGHT))

    if fault in (FAULT_CORRUPT_SOF, FAULT_SILENT):
        return Outcome.dropped(others)

    if fault == FAULT_BAD_CRC:
        return Outcome("complete", range(HEIGHT), bad=[(lane, row)])

    if fault == FAULT_SYMBOL:
        # The replaced byte and the next stripe of that lane are kept empty so that the
        # image does not depend on how the decoder recovers its running disparity
        uncertain = [(lane, row), (lane, row + 1)] if row + 1 < HEIGHT else [(lane, row)]
        return Outcome("complete", range(HEIGHT), uncertain=uncertain, bad=[(lane, row)])

    if fault == FAULT_BURST:
        if not 1 <= row < HEIGHT:
            raise ValueError("error burst row must lie in 1 to 127")
        return Outcome("complete", range(HEIGHT), bad=[(lane, r) for r in range(row, HEIGHT)])

    if fault == FAULT_FALSE_SOF:
        # The false frame's first row opens a window that no other lane answers, so it is
        # dropped too, provided the next frame's first rows are more than four row times away
        if not 1 <= row <= 120:
            raise ValueError("false SOF row must lie in 1 to 120")
        return Outcome("truncated", range(row), extra_drops=1, extra_first_seen=1 << lane)

    if fault == FAULT_EARLY_END:
        if row == 0:
            return Outcome.dropped(others)
        return Outcome("truncated", range(row))

    if fault == FAULT_CRC_SOF:
        # The K28.5 in place of row ROW's CRC byte cuts the frame after row
        # ROW - 1 and opens a cut frame in that lane from row ROW + 1 on. Its
        # first row opens a window that starts no frame. The next frame must
        # follow with no idle between, so that its SOF lands inside the cut
        # frame in that lane, and the generator gives it its own outcome.
        # Which other lanes' first rows fall into each of the two windows
        # depends on timing.
        if not 124 <= row <= 126:
            raise ValueError("false SOF in a CRC byte must lie in rows 124 to 126")
        return Outcome("truncated", range(row), extra_drops=1, extra_first_seen=1 << lane,
                       free_lanes=others)

    if fault == FAULT_COMMIT_RESET:
        # The lane reset follows the commit of row ROW within a few cycles,
        # so that row is released to all four partitions or to none
        if not 1 <= row < HEIGHT - 1:
            raise ValueError("lane reset after a commit must follow rows 1 to 126")
        return Outcome("truncated", range(row), optional=[row])

    if fault == FAULT_LANE_RESET:
        if row == 0:
            return Outcome.dropped(others)

        # The reset lands a few symbols after the last committed row, which may or may not
        # have been released by then, so the rows near it must be empty in every lane
        certain = max(0, row - 3)
        uncertain = [(k, r) for k in every_lane for r in range(certain, row)]
        return Outcome("truncated", range(certain), uncertain=uncertain)

    raise ValueError("unknown fault code %d" % fault)

# ------------------------------------------------------------------
# Integrator
# ------------------------------------------------------------------


class Integrator:

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.registers = {address: 0 for address in RW_REGISTERS}
        self.counters = {address: 0 for address in RC_COUNTERS}
        self.pose_registers = {POSE_ANGLE: 0, POSE_TX: 0, POSE_TY: 0}
        self.pose = Pose()
        self.image = Image()
        self.frame_count = 0
        self.pending = False
        self.photons = 0
        self.taps_off = 0
        self.code_errors_known = [True] * LANES
        self.code_errors = [0] * LANES
        self.overflows = [0] * LANES
        self.drop_causes = 0
        self.first_seen_free = 0
        self.whole = None
        self.whole_beats = None

    def count(self, address, amount=1):
        self.counters[address] = min(COUNTER_MAX, self.counters[address] + amount)

    # Register port

    def write(self, address, value):
        value &= 0xFFFF

        if address == CTRL:
            if value & CTRL_RESTART:
                self.pose.clear()
            if value & CTRL_READOUT:
                self.command_readout()
            self.registers[CTRL] = value & CTRL_STORED
        elif address in RW_REGISTERS:
            self.registers[address] = value
        elif address in RC_COUNTERS:
            self.counters[address] = 0
        elif address == DROP_CAUSES:
            self.drop_causes = 0
            self.first_seen_free = 0

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address in RW_REGISTERS:
            return self.registers[address]
        if address in RC_COUNTERS:
            return self.counters[address]
        if address in self.pose_registers:
            return self.pose_registers[address]
        if address == FRAME_COUNT:
            return self.frame_count
        if address == DROP_CAUSES:
            return self.drop_causes
        if address == STATUS:
            status = STATUS_LANE_OPEN
            if self.pose.valid(self.registers):
                status |= STATUS_POSE_VALID
            if self.pending:
                status |= STATUS_PENDING
            if self.drop_causes & DROP_CAUSE_BITS:
                status |= STATUS_DROPPED
            return status

        if LANE0_ERRORS <= address < LANE0_ERRORS + LANES:
            lane = address - LANE0_ERRORS
            return (self.overflows[lane] << 8) | self.code_errors[lane]
        return 0

    def weight_shift(self):
        return (self.registers[CTRL] & CTRL_WEIGHT_SHIFT) >> 4

    # Gyro port

    def gyro(self, timestamp, rate_z, rate_y, rate_x, stamp=None):
        self.pose.accept(timestamp, rate_z, rate_y, rate_x, self.registers, stamp)

    # Lanes and deskew

    def lane_reset(self, lane):
        self.code_errors_known[lane] = True
        self.code_errors[lane] = 0
        self.overflows[lane] = 0

    def lane_overflow(self, lane):
        self.overflows[lane] = min(LANE_COUNT_MAX, self.overflows[lane] + 1)

    def lane_code_errors(self, lane, amount):
        self.code_errors[lane] = min(LANE_COUNT_MAX, self.code_errors[lane] + amount)

    def lane_fault(self, fault, lane, row=0):
        # An invalid code in place of the emptied stripe's first byte (D.0.0, which
        # leaves the running disparity as it was) is exactly one symbol error. In place
        # of an SOF, which changes the disparity, the count depends on later symbols. A
        # burst replaces each of the frame's symbols from the row's first byte on.
        if fault == FAULT_SYMBOL:
            self.lane_code_errors(lane, 1)
        elif fault == FAULT_BURST:
            self.lane_code_errors(lane, 9 * (HEIGHT - row))
        elif fault == FAULT_CORRUPT_SOF:
            self.code_errors_known[lane] = False
        elif fault in (FAULT_LANE_RESET, FAULT_COMMIT_RESET):
            self.lane_reset(lane)

    def window_drop(self, first_seen, free_lanes=0):
        self.count(FRAMES_DROPPED)
        self.drop_causes = (self.drop_causes & ~DROP_FIRST_SEEN) | DROP_WINDOW | (first_seen << 8)
        self.first_seen_free = free_lanes

    def drop_causes_mask(self):
        # FIRST_SEEN bits that timing decides are not checked
        return 0xFFFF & ~(self.first_seen_free << 8)

    def blocked_causes(self, clearing=False):
        causes = 0
        if not self.registers[CTRL] & CTRL_ENABLE:
            causes |= DROP_DISABLED
        if self.pending:
            causes |= DROP_READOUT
        if clearing:
            causes |= DROP_CLEARING
        if not self.pose.valid(self.registers):
            causes |= DROP_NO_POSE
        return causes

    def frame(self, rows, outcome, t_frame=None, clearing=False):
        for lane, row in outcome.uncertain:
            if rows[row] & stripe_mask(lane):
                raise ValueError("stripe %d of row %d must be empty" % (lane, row))

        if outcome.kind == "dropped":
            self.window_drop(outcome.first_seen, outcome.free_lanes)
            return "dropped"

        causes = self.blocked_causes(clearing)
        if causes:
            self.count(FRAMES_DROPPED)
            self.drop_causes |= causes
            if outcome.extra_drops:
                self.window_drop(outcome.extra_first_seen, outcome.free_lanes)
            return "dropped"

        pose = self.pose.frame(self.registers, t_frame)
        self.pose_registers = {POSE_ANGLE: pose.theta, POSE_TX: pose.tx & 0xFFFF,
                               POSE_TY: pose.ty & 0xFFFF}
        shift = self.weight_shift()

        for row in outcome.rows:
            for lane in range(LANES):
                if (lane, row) in outcome.bad:
                    self.count(ROWS_BAD)
                    continue
                for x, y, weight in self.stripe_taps(rows[row], lane, row, pose):
                    if on_image(x, y):
                        self.image.add(x, y, weight, shift)
                        if self.whole is not None:
                            self.whole.add(x, y, weight, shift)
                    else:
                        self.count(TAPS_OFF)
                        self.taps_off += 1

        # A row released whole or not at all lands in a second image only,
        # and must keep every tap on the image so that TAPS_OFF stays exact
        if outcome.optional and self.whole is None:
            self.whole = Image()
            self.whole.sums = [list(values) for values in self.image.sums]
        for row in outcome.optional:
            for lane in range(LANES):
                for x, y, weight in self.stripe_taps(rows[row], lane, row, pose):
                    if not on_image(x, y):
                        raise ValueError("row %d, released whole or not at all, has a tap off the image" % row)
                    self.whole.add(x, y, weight, shift)

        self.count(FRAMES_DONE)
        if outcome.kind == "truncated":
            self.count(FRAMES_TRUNCATED)
        if outcome.extra_drops:
            self.window_drop(outcome.extra_first_seen, outcome.free_lanes)
        self.frame_count = min(COUNTER_MAX, self.frame_count + 1)

        frames_per_image = self.registers[FRAMES]
        if frames_per_image and self.frame_count == frames_per_image:
            self.pending = True
        return outcome.kind

    def stripe_taps(self, bits, lane, row, pose):
        stripe = bits & stripe_mask(lane)
        taps = []
        while stripe:
            low = stripe & -stripe
            column = low.bit_length() - 1
            stripe ^= low
            self.photons += 1
            taps.extend(photon_taps(column, row, pose))
        return taps

    # Readout

    def command_readout(self):
        self.pending = True

    def readout(self):
        if not self.pending:
            raise ValueError("no readout requested")
        beats = self.image.beats()
        self.whole_beats = self.whole.beats() if self.whole else None
        self.whole = None
        self.image.clear()
        self.frame_count = 0
        self.pose.clear()
        self.pending = False
        self.count(IMAGES)
        return beats

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------


def self_test():
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # CRC
    check(crc8(b"123456789") == 0xF4, "CRC-8 of 123456789 is 0x%02X, not 0xF4" % crc8(b"123456789"))

    # Lane bytes
    row_bits = 1 << (64 * 2 + 8 * 3 + 5)
    check(stripe_bytes(row_bits, 2) == [0, 0, 0, 0x20, 0, 0, 0, 0],
          "column 157 lands in lane bytes %s" % stripe_bytes(row_bits, 2))

    # CORDIC
    check(cordic(0) == (16384, 0), "CORDIC theta 0 gives %s" % (cordic(0),))
    check(cordic(8192) == (11585, 11585), "CORDIC theta 8192 gives %s" % (cordic(8192),))
    worst = 0
    for theta in range(0, 65536, 7):
        a, b = cordic(theta)
        worst = max(worst, abs(a * a + b * b - 16384 * 16384))
    check(worst < 16384 * 8, "CORDIC magnitude off by %d" % worst)

    # Identity mapping
    identity = FramePose(0, 16384, 0, 0, 0)
    for row in range(HEIGHT):
        for column in range(WIDTH):
            if map_photon(column, row, identity) != (column, row, 0, 0):
                failures.append("identity maps (%d, %d) to %s" % (
                    column, row, map_photon(column, row, identity)))
                break

    # Weights
    for fx in range(16):
        for fy in range(16):
            check(sum(weights(fx, fy)) == 256, "weights of (%d, %d) sum to %d" % (
                fx, fy, sum(weights(fx, fy))))

    # Interleave
    for x, y, expected in ((4, 2, (0, 8, 0)), (77, 5, (13, 18, 1)), (255, 127, (11, 511, 3))):
        check(bank_address(x, y) == expected, "pixel (%d, %d) lives at %s" % (
            x, y, bank_address(x, y)))
    seen = set()
    for y in range(HEIGHT):
        for x in range(WIDTH):
            seen.add(bank_address(x, y))
            if x + 1 < WIDTH and y + 1 < HEIGHT:
                banks = {bank_address(x + i, y + j)[0] for i in (0, 1) for j in (0, 1)}
                check(len(banks) == 4, "footprint at (%d, %d) hits banks %s" % (x, y, banks))
            if x % 4 == 0:
                beat = [bank_address(x + i, y) for i in range(4)]
                check(len({entry[0] for entry in beat}) == 4
                      and len({entry[1:] for entry in beat}) == 1,
                      "beat at (%d, %d) is %s" % (x, y, beat))
    check(len(seen) == WIDTH * HEIGHT, "interleave maps pixels onto %d places" % len(seen))

    # Saturation and beats
    image = Image()
    image.add(5, 3, 256, 7)
    image.add(5, 3, 256, 7)
    image.add(6, 3, 1, 0)
    beats = image.beats()
    check(beats[3 * 64 + 1] == (65535 << 16) | (1 << 32), "beat 193 is 0x%016X" % beats[193])

    # Lane error counts and STATUS.DROPPED
    integrator = Integrator()
    integrator.lane_fault(FAULT_BURST, 1, 1)
    for _ in range(300):
        integrator.lane_overflow(1)
    check(integrator.read(LANE0_ERRORS + 1) == 0xFFFF,
          "LANE1_ERRORS reads 0x%04X past 255 events" % integrator.read(LANE0_ERRORS + 1))
    integrator.lane_reset(1)
    check(integrator.read(LANE0_ERRORS + 1) == 0, "LANE1_ERRORS not cleared by its lane reset")
    check(not integrator.read(STATUS) & STATUS_DROPPED, "STATUS.DROPPED set after core reset")
    integrator.frame([0] * HEIGHT, frame_outcome())
    check(integrator.read(STATUS) & STATUS_DROPPED, "STATUS.DROPPED clear after a disabled frame")
    integrator.write(DROP_CAUSES, 0)
    check(not integrator.read(STATUS) & STATUS_DROPPED, "STATUS.DROPPED set after DROP_CAUSES is cleared")

    # FRAME_COUNT held at 65,535
    integrator.write(CTRL, CTRL_ENABLE)
    integrator.frame_count = COUNTER_MAX - 1
    for _ in range(2):
        integrator.frame([0] * HEIGHT, frame_outcome())
    check(integrator.read(FRAME_COUNT) == COUNTER_MAX, "FRAME_COUNT reads %d after 65,536 frames"
          % integrator.read(FRAME_COUNT))

    # A row released whole or not at all shows only in the second image
    integrator.command_readout()
    integrator.readout()
    rows = [0] * HEIGHT
    rows[40] = rows[41] = 1 | (1 << 255)
    integrator.frame(rows, frame_outcome(FAULT_COMMIT_RESET, 3, 41))
    empty = integrator.image.sums
    whole = integrator.whole.sums
    check(empty[40][0] == 256 and empty[41][0] == 0 and whole[41][0] == 256 and whole[41][255] == 256,
          "row 41 released whole or not at all gives %d and %d" % (empty[41][0], whole[41][0]))
    check(all(empty[y] == whole[y] for y in range(HEIGHT) if y != 41),
          "the image with row 41 whole differs outside that row")

    for message in failures[:20]:
        print("FAIL " + message)
    print("SELF-TEST %s" % ("FAIL" if failures else "PASS"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Vigor-SAI reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model's fixed points")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
