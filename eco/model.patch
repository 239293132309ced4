diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -48,6 +48,8 @@
 checks the CRC of ``123456789`` (0xF4), the CORDIC results at 0 and 45
 degrees, the identity mapping of every pixel, the weight sums, the interleave
 (a one-to-one map, four banks under every 2 x 2 footprint, one word and field
-per beat, and spot values) and the saturation and beat layout of an image. It
+per beat, and spot values), the saturation and beat layout of an image, a
+lane error count held at 255 and cleared by its lane's reset, and
+``STATUS.DROPPED`` set by a dropped frame and cleared with ``DROP_CAUSES``. It
 prints ``SELF-TEST PASS`` and exits with status 0, or lists the failures and
 exits with status 1. The generator runs it before writing any case.
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,7 +15,7 @@
                          IMAGES, FRAMES_DONE, FRAMES_DROPPED, FRAMES_TRUNCATED, ROWS_BAD,
                          TAPS_OFF, DROP_CAUSES, LANE0_ERRORS, ID, CTRL_ENABLE, CTRL_GYRO_EN,
                          CTRL_READOUT, CTRL_RESTART, STATUS_CLEARING, STATUS_POSE_VALID,
-                         STATUS_PENDING, STATUS_LANE_OPEN, WIDTH, HEIGHT, LANES,
+                         STATUS_PENDING, STATUS_DROPPED, STATUS_LANE_OPEN, WIDTH, HEIGHT, LANES,
                          FAULT_CORRUPT_SOF, FAULT_FALSE_SOF, FAULT_BAD_CRC, FAULT_SILENT,
                          FAULT_LANE_RESET, FAULT_EARLY_END, FAULT_SYMBOL, FAULT_BURST,
                          PIXEL_MAX, ALL_LANES, Outcome)
@@ -48,6 +48,11 @@
 FAULT_IDLE_FROM  = 9
 FAULT_CLOCK_STOP = 10
 
+# Lane faults with a lane mask, sent in a frame slot without an SOF
+FAULT_PAIRS      = 11
+FAULT_NOISE      = 12
+SLOT_SYMBOLS     = 1 + 9 * HEIGHT
+
 RESET_CORE     = 0x01
 RESET_REG      = 0x02
 CORE_RESET_NS  = 125
@@ -86,6 +91,7 @@
         self.stim = []
         self.images = []
         self.queued = 0
+        self.slots = 0
         self.outcomes = {"complete": 0, "truncated": 0, "dropped": 0, "lost": 0}
         self.taps_off = 0
         self.photons = 0
@@ -115,8 +121,17 @@
             self.check(LANE0_ERRORS + lane, mask)
 
     def check_counters(self):
-        for address in (FRAMES_DONE, FRAMES_DROPPED, FRAMES_TRUNCATED, ROWS_BAD, TAPS_OFF, DROP_CAUSES):
+        for address in (FRAMES_DONE, FRAMES_DROPPED, FRAMES_TRUNCATED, ROWS_BAD, TAPS_OFF):
             self.check(address)
+        self.check_drops()
+
+    def check_drops(self):
+        self.check(DROP_CAUSES)
+        self.check(STATUS, STATUS_DROPPED)
+
+    def clear_drops(self, value=0):
+        self.write(DROP_CAUSES, value)
+        self.check_drops()
 
     def clear_counters(self):
         for address in (FRAMES_DONE, FRAMES_DROPPED, FRAMES_TRUNCATED, ROWS_BAD, TAPS_OFF, DROP_CAUSES):
@@ -172,6 +187,21 @@
         result = self.model.frame(rows, Outcome("truncated", range(certain_rows)))
         self.outcomes[result] += 1
 
+    def error_slot(self, mask, pairs=None):
+        # The masked lanes send PAIRS lane words of two invalid symbols, or
+        # invalid symbols only, and the other lanes idle. No lane sends an SOF.
+        if pairs is None:
+            fault, row, errors = FAULT_NOISE, 0, SLOT_SYMBOLS
+        else:
+            assert 0 < pairs < 128
+            fault, row, errors = FAULT_PAIRS, pairs, 2 * pairs
+        index = self.add_frame([0] * HEIGHT)
+        self.stim.append(word(OP_FRAME, (row << 48) | (mask << 40) | (fault << 32) | index))
+        self.slots += 1
+        for lane in range(LANES):
+            if mask & (1 << lane):
+                self.model.lane_code_errors(lane, errors)
+
     def gyro(self, timestamp, rate_z, rate_y, rate_x):
         sample = ((timestamp & 0xFFFF) << 48) | ((rate_z & 0xFFFF) << 32) \
             | ((rate_y & 0xFFFF) << 16) | (rate_x & 0xFFFF)
@@ -238,7 +268,8 @@
         self.check(ID)
         self.program(ctrl, frames, theta, tx, ty, gains)
         self.wait(CLEAR_WAIT)
-        self.check(STATUS, STATUS_CLEARING | STATUS_POSE_VALID | STATUS_PENDING | STATUS_LANE_OPEN)
+        self.check(STATUS, STATUS_CLEARING | STATUS_POSE_VALID | STATUS_PENDING | STATUS_DROPPED
+                   | STATUS_LANE_OPEN)
 
     def program(self, ctrl, frames, theta, tx, ty, gains):
         self.write(GAIN_ROT, gains[0])
@@ -285,11 +316,14 @@
 
     def summary(self):
         integrated = self.outcomes["complete"] + self.outcomes["truncated"]
-        return ("%-13s frames %3d (integrated %2d, truncated %d, dropped %d, lost %d)  "
+        line = ("%-14s frames %3d (integrated %2d, truncated %d, dropped %d, lost %d)  "
                 "images %d  photons %7d  taps off %6d" % (
                     self.name, self.queued, integrated, self.outcomes["truncated"],
                     self.outcomes["dropped"], self.outcomes["lost"], len(self.images),
                     self.photons, self.taps_off))
+        if self.slots:
+            line += "  error slots %d" % self.slots
+        return line
 
 # ------------------------------------------------------------------
 # Frame content
@@ -535,7 +569,7 @@
     ]
     for sample in samples:
         case.gyro(*sample)
-    case.check(STATUS, STATUS_POSE_VALID)
+    case.check(STATUS, STATUS_POSE_VALID | STATUS_DROPPED)
     for _ in range(2):
         case.frame(random_frame(case.rng, 0.05))
     case.image()
@@ -847,7 +881,7 @@
         case.frame([0] * HEIGHT, outcome=Outcome.truncated_anywhere())
         case.wait(1500)
         case.reset(lane_reset_mask(lane), LANE_RESET_NS)
-        case.check(STATUS, STATUS_LANE_OPEN)
+        case.check(STATUS, STATUS_DROPPED | STATUS_LANE_OPEN)
         case.frame(traffic())
     case.drain()
     case.check_counters()
@@ -865,7 +899,7 @@
     case.check(FRAMES_DONE)
     case.program(CTRL_ENABLE, 2, 0, -8, 8, (0, 0, 0))
     case.wait(CLEAR_WAIT)
-    case.check(STATUS, STATUS_CLEARING | STATUS_LANE_OPEN)
+    case.check(STATUS, STATUS_CLEARING | STATUS_DROPPED | STATUS_LANE_OPEN)
     case.frame(traffic())
     case.frame(traffic())
     case.image()
@@ -896,7 +930,7 @@
     case.partial(300)
     case.reset(RESET_CORE, CORE_RESET_NS)
     case.check(IMAGES)
-    case.check(STATUS, STATUS_LANE_OPEN)
+    case.check(STATUS, STATUS_DROPPED | STATUS_LANE_OPEN)
     case.program(CTRL_ENABLE, 0, 0, -8, -8, (0, 0, 0))
     case.wait(CLEAR_WAIT)
     case.frame(traffic())
@@ -914,7 +948,8 @@
     case.setup([(0, 0), (3, -300), (1, 300), (6, 100)], tx=8, ty=-8)
 
     # Error bursts to the end of the frame run both Gray counts of a lane through
-    # several wraps; each count is checked after every burst
+    # several wraps, and the lane's count reads 255 from the first burst past it;
+    # each count is checked after every burst
     for lane, row in ((0, 1), (0, 64), (1, 115), (2, 30), (3, 97)):
         case.frame(random_frame(case.rng, 0.03), FAULT_BURST, lane, row)
         case.drain()
@@ -1017,7 +1052,7 @@
     case = Case("drops", 1111)
     lanes = [(0, 0), (2, 100), (4, -100), (1, 0)]
     case.setup(lanes, ctrl=CTRL_ENABLE | CTRL_GYRO_EN, tx=8)
-    case.check(DROP_CAUSES)
+    case.check_drops()
 
     def sparse():
         return random_frame(case.rng, 0.02)
@@ -1025,7 +1060,7 @@
     def dropped(rows=None, **options):
         case.frame(sparse() if rows is None else rows, **options)
         case.drain()
-        case.check(DROP_CAUSES)
+        case.check_drops()
         case.check(FRAMES_DROPPED)
 
     # One lane eighteen rows late: the other lanes' window ends first, then the
@@ -1036,22 +1071,21 @@
         case.lane(late, 18 * ROW_SYMBOLS, lanes[late][1])
         case.frame(sparse(), outcome=Outcome.dropped(ALL_LANES & ~(1 << late)), **options)
         case.wait(250)
-        case.check(DROP_CAUSES)
+        case.check_drops()
         case.model.window_drop(1 << late)
         case.outcomes["dropped"] += 1
         case.drain()
-        case.check(DROP_CAUSES)
+        case.check_drops()
         case.lane(late, *lanes[late])
 
     # No sample yet with GYRO_EN set, then ENABLE clear as well
     dropped()
-    case.write(DROP_CAUSES, 0xFFFF)
-    case.check(DROP_CAUSES)
+    case.clear_drops(0xFFFF)
     case.write(CTRL, CTRL_GYRO_EN)
     dropped()
 
     # A frame that starts sets nothing
-    case.write(DROP_CAUSES, 0)
+    case.clear_drops()
     case.gyro(1000, 0, 0, 0)
     case.write(CTRL, CTRL_ENABLE | CTRL_GYRO_EN)
     case.frame(sparse())
@@ -1064,18 +1098,18 @@
 
     # Readout running, alone and then with ENABLE clear. The second frame
     # arrives some 26 us into a readout of about 64 us.
-    case.write(DROP_CAUSES, 0x0055)
+    case.clear_drops(0x0055)
     case.write(CTRL, CTRL_ENABLE | CTRL_GYRO_EN)
     case.readout_command()
     dropped()
-    case.write(DROP_CAUSES, 0)
+    case.clear_drops()
     case.write(CTRL, CTRL_GYRO_EN)
     dropped()
     case.image()
 
     # Readout requested by FRAMES at the end of a frame with dense last rows,
     # so that the next frame, sent right behind it, finds it pending or running
-    case.write(DROP_CAUSES, 0)
+    case.clear_drops()
     case.write(CTRL, CTRL_ENABLE | CTRL_GYRO_EN)
     case.write(FRAMES, 1)
     case.frame(profile_frame(case.rng, lambda row: 0.30 if row >= 96 else 0.02))
@@ -1096,7 +1130,7 @@
         dropped(fault=FAULT_SILENT, lane=lane)
 
     # A late lane
-    case.write(DROP_CAUSES, 0)
+    case.clear_drops()
     late_lane(1)
     case.check(FRAMES_DROPPED)
 
@@ -1105,23 +1139,24 @@
     # put the reset 23 cycles apart against the window's end.
     for lane in range(LANES):
         for row in (2, 3):
-            case.write(DROP_CAUSES, 0)
+            case.clear_drops()
             late_lane((lane + 2) % LANES, fault=FAULT_LANE_RESET, lane=lane, row=row)
     case.check(FRAMES_DROPPED)
     case.check_lane_errors()
 
     # Register port reset alone keeps the causes, core reset alone clears them
     case.reset(RESET_REG, REG_RESET_NS)
-    case.check(DROP_CAUSES)
+    case.check_drops()
     case.check(CTRL)
     case.reset(RESET_CORE, CORE_RESET_NS)
-    case.check(DROP_CAUSES)
+    case.check_drops()
 
     # Frames right after a core reset meet the bank clear, alone, with ENABLE
     # clear and with no sample since the reset. The 512 cycles of the clear
     # leave room for two register accesses before each frame.
     case.write(CTRL, CTRL_ENABLE)
     dropped(clearing=True)
+    case.clear_drops()
     case.reset(RESET_CORE, CORE_RESET_NS)
     dropped(clearing=True)
     case.reset(RESET_CORE, CORE_RESET_NS)
@@ -1208,7 +1243,7 @@
     case.frame(random_frame(case.rng, 0.15))
     case.drain()
     case.check_counters()
-    case.check(STATUS, STATUS_POSE_VALID)
+    case.check(STATUS, STATUS_POSE_VALID | STATUS_DROPPED)
 
     timestamp = 3000
     between = [(18000, 900, 400), (-7000, -700, 1200)]
@@ -1243,8 +1278,61 @@
     return case
 
 
+def netlist_errors():
+    # Lane 2's symbol error count reaches 254 in a slot of lane words that each
+    # hold two invalid symbols, passes 255 with two more in one lane word, which
+    # lane 3 sends too, and must hold through a slot of invalid symbols only. A
+    # frame sent with ENABLE clear sets STATUS.DROPPED, which is read after it,
+    # after the last image, and once more after DROP_CAUSES is cleared.
+    ppm = (-300, 300, 300, -300)
+    skews = ((1, 2, 0, 0), (2, 0, 1, 1), (0, 0, 2, 1))
+    case = Case(os.path.join("netlist", "errors"), 1105)
+    case.setup([(0, offset) for offset in ppm], frames=1)
+
+    def skew(rows):
+        assert sorted(set(rows)) == [0, 1, 2]
+        assert any(abs(rows[lane] - rows[lane + 1]) == 2 for lane in range(LANES - 1))
+        for lane in range(LANES):
+            case.lane(lane, rows[lane] * ROW_SYMBOLS, ppm[lane])
+
+    def imaged_frame(rows, pose):
+        skew(rows)
+        case.offsets(*pose)
+        case.frame(random_frame(case.rng, 0.15))
+        case.image()
+        case.check_counters()
+        case.check(FRAME_COUNT)
+        case.check(IMAGES)
+        case.check_pose()
+        case.check_lane_errors()
+
+    imaged_frame(skews[0], NETLIST_POSES[0])
+
+    # Symbol errors between frames
+    for mask, pairs in ((0x4, 127), (0xC, 1), (0x4, None)):
+        case.error_slot(mask, pairs)
+        case.drain()
+        case.check_lane_errors()
+    assert case.model.read(LANE0_ERRORS + 2) == 0x00FF and case.model.read(LANE0_ERRORS + 3) == 0x0002
+
+    # Dropped frame
+    case.write(CTRL, 0)
+    skew(skews[1])
+    case.frame(random_frame(case.rng, 0.15))
+    case.drain()
+    case.check_counters()
+    case.write(CTRL, CTRL_ENABLE)
+
+    imaged_frame(skews[2], NETLIST_POSES[1])
+    case.check(STATUS, STATUS_CLEARING | STATUS_POSE_VALID | STATUS_PENDING | STATUS_DROPPED | STATUS_LANE_OPEN)
+    assert case.model.read(STATUS) & STATUS_DROPPED
+    case.clear_drops()
+    case.end()
+    return case
+
+
 CASE_BUILDERS = (workload, rotated, weights, pose_step, gyro, sof, readout, banks, resets, lanes,
-                 drops, netlist_fast, netlist_slow, netlist_mixed, netlist_gyro)
+                 drops, netlist_fast, netlist_slow, netlist_mixed, netlist_gyro, netlist_errors)
 
 
 def main():
diff -ruN a/model/vigor_model.py b/model/vigor_model.py
--- a/model/vigor_model.py
+++ b/model/vigor_model.py
@@ -18,6 +18,7 @@
 BEATS          = WIDTH * HEIGHT // 4
 PIXEL_MAX      = 65535
 COUNTER_MAX    = 65535
+LANE_COUNT_MAX = 255
 
 SHIFT_X_MIN    = -25165824
 SHIFT_X_MAX    = 25165823
@@ -51,7 +52,7 @@
 DROP_CAUSES        = 0x16
 LANE0_ERRORS       = 0x18
 
-ID_VALUE           = 0x5A02
+ID_VALUE           = 0x5A03
 
 CTRL_ENABLE        = 0x0001
 CTRL_GYRO_EN       = 0x0002
@@ -65,6 +66,7 @@
 STATUS_PENDING     = 0x0004
 STATUS_ACTIVE      = 0x0008
 STATUS_RUNNING     = 0x0010
+STATUS_DROPPED     = 0x0020
 STATUS_LANE_OPEN   = 0x0F00
 
 DROP_DISABLED      = 0x0001
@@ -73,6 +75,7 @@
 DROP_NO_POSE       = 0x0008
 DROP_WINDOW        = 0x0010
 DROP_FIRST_SEEN    = 0x0F00
+DROP_CAUSE_BITS    = 0x001F
 ALL_LANES          = 0xF
 
 RW_REGISTERS       = (CTRL, FRAMES, GAIN_ROT, GAIN_TX, GAIN_TY,
@@ -462,11 +465,13 @@
                 status |= STATUS_POSE_VALID
             if self.pending:
                 status |= STATUS_PENDING
+            if self.drop_causes & DROP_CAUSE_BITS:
+                status |= STATUS_DROPPED
             return status
 
         if LANE0_ERRORS <= address < LANE0_ERRORS + LANES:
             lane = address - LANE0_ERRORS
-            return ((self.overflows[lane] & 0xFF) << 8) | (self.code_errors[lane] & 0xFF)
+            return (self.overflows[lane] << 8) | self.code_errors[lane]
         return 0
 
     def weight_shift(self):
@@ -485,7 +490,10 @@
         self.overflows[lane] = 0
 
     def lane_overflow(self, lane):
-        self.overflows[lane] += 1
+        self.overflows[lane] = min(LANE_COUNT_MAX, self.overflows[lane] + 1)
+
+    def lane_code_errors(self, lane, amount):
+        self.code_errors[lane] = min(LANE_COUNT_MAX, self.code_errors[lane] + amount)
 
     def lane_fault(self, fault, lane, row=0):
         # An invalid code in place of the emptied stripe's first byte (D.0.0, which
@@ -493,9 +501,9 @@
         # of an SOF, which changes the disparity, the count depends on later symbols. A
         # burst replaces each of the frame's symbols from the row's first byte on.
         if fault == FAULT_SYMBOL:
-            self.code_errors[lane] += 1
+            self.lane_code_errors(lane, 1)
         elif fault == FAULT_BURST:
-            self.code_errors[lane] += 9 * (HEIGHT - row)
+            self.lane_code_errors(lane, 9 * (HEIGHT - row))
         elif fault == FAULT_CORRUPT_SOF:
             self.code_errors_known[lane] = False
         elif fault == FAULT_LANE_RESET:
@@ -655,6 +663,21 @@
     beats = image.beats()
     check(beats[3 * 64 + 1] == (65535 << 16) | (1 << 32), "beat 193 is 0x%016X" % beats[193])
 
+    # Lane error counts and STATUS.DROPPED
+    integrator = Integrator()
+    integrator.lane_fault(FAULT_BURST, 1, 1)
+    for _ in range(300):
+        integrator.lane_overflow(1)
+    check(integrator.read(LANE0_ERRORS + 1) == 0xFFFF,
+          "LANE1_ERRORS reads 0x%04X past 255 events" % integrator.read(LANE0_ERRORS + 1))
+    integrator.lane_reset(1)
+    check(integrator.read(LANE0_ERRORS + 1) == 0, "LANE1_ERRORS not cleared by its lane reset")
+    check(not integrator.read(STATUS) & STATUS_DROPPED, "STATUS.DROPPED set after core reset")
+    integrator.frame([0] * HEIGHT, frame_outcome())
+    check(integrator.read(STATUS) & STATUS_DROPPED, "STATUS.DROPPED clear after a disabled frame")
+    integrator.write(DROP_CAUSES, 0)
+    check(not integrator.read(STATUS) & STATUS_DROPPED, "STATUS.DROPPED set after DROP_CAUSES is cleared")
+
     for message in failures[:20]:
         print("FAIL " + message)
     print("SELF-TEST %s" % ("FAIL" if failures else "PASS"))
