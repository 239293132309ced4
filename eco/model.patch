diff -ru a/model/vigor_model.py b/model/vigor_model.py
--- a/model/vigor_model.py
+++ b/model/vigor_model.py
@@ -48,9 +48,10 @@
 FRAMES_TRUNCATED   = 0x13
 ROWS_BAD           = 0x14
 TAPS_OFF           = 0x15
+DROP_CAUSES        = 0x16
 LANE0_ERRORS       = 0x18
 
-ID_VALUE           = 0x5A01
+ID_VALUE           = 0x5A02
 
 CTRL_ENABLE        = 0x0001
 CTRL_GYRO_EN       = 0x0002
@@ -66,6 +67,14 @@
 STATUS_RUNNING     = 0x0010
 STATUS_LANE_OPEN   = 0x0F00
 
+DROP_DISABLED      = 0x0001
+DROP_READOUT       = 0x0002
+DROP_CLEARING      = 0x0004
+DROP_NO_POSE       = 0x0008
+DROP_WINDOW        = 0x0010
+DROP_FIRST_SEEN    = 0x0F00
+ALL_LANES          = 0xF
+
 RW_REGISTERS       = (CTRL, FRAMES, GAIN_ROT, GAIN_TX, GAIN_TY,
                       THETA_OFFSET, TX_OFFSET, TY_OFFSET)
 RC_COUNTERS        = (IMAGES, FRAMES_DONE, FRAMES_DROPPED,
@@ -320,16 +329,19 @@
 
 class Outcome:
 
-    def __init__(self, kind, rows=(), uncertain=(), bad=(), extra_drops=0):
+    def __init__(self, kind, rows=(), uncertain=(), bad=(), extra_drops=0, first_seen=ALL_LANES,
+                 extra_first_seen=0):
         self.kind = kind
         self.rows = list(rows)
         self.uncertain = set(uncertain)
         self.bad = set(bad)
         self.extra_drops = extra_drops
+        self.first_seen = first_seen
+        self.extra_first_seen = extra_first_seen
 
     @classmethod
-    def dropped(cls):
-        return cls("dropped")
+    def dropped(cls, first_seen):
+        return cls("dropped", first_seen=first_seen)
 
     @classmethod
     def truncated_anywhere(cls):
@@ -339,12 +351,13 @@
 
 def frame_outcome(fault=FAULT_NONE, lane=0, row=0):
     every_lane = range(LANES)
+    others = ALL_LANES & ~(1 << lane)
 
     if fault == FAULT_NONE:
         return Outcome("complete", range(HEIGHT))
 
     if fault in (FAULT_CORRUPT_SOF, FAULT_SILENT):
-        return Outcome.dropped()
+        return Outcome.dropped(others)
 
     if fault == FAULT_BAD_CRC:
         return Outcome("complete", range(HEIGHT), bad=[(lane, row)])
@@ -365,16 +378,16 @@
         # dropped too, provided the next frame's first rows are more than four row times away
         if not 1 <= row <= 120:
             raise ValueError("false SOF row must lie in 1 to 120")
-        return Outcome("truncated", range(row), extra_drops=1)
+        return Outcome("truncated", range(row), extra_drops=1, extra_first_seen=1 << lane)
 
     if fault == FAULT_EARLY_END:
         if row == 0:
-            return Outcome.dropped()
+            return Outcome.dropped(others)
         return Outcome("truncated", range(row))
 
     if fault == FAULT_LANE_RESET:
         if row == 0:
-            return Outcome.dropped()
+            return Outcome.dropped(others)
 
         # The reset lands a few symbols after the last committed row, which may or may not
         # have been released by then, so the rows near it must be empty in every lane
@@ -407,6 +420,7 @@
         self.code_errors_known = [True] * LANES
         self.code_errors = [0] * LANES
         self.overflows = [0] * LANES
+        self.drop_causes = 0
 
     def count(self, address, amount=1):
         self.counters[address] = min(COUNTER_MAX, self.counters[address] + amount)
@@ -426,6 +440,8 @@
             self.registers[address] = value
         elif address in RC_COUNTERS:
             self.counters[address] = 0
+        elif address == DROP_CAUSES:
+            self.drop_causes = 0
 
     def read(self, address):
         if address == ID:
@@ -438,6 +454,8 @@
             return self.pose_registers[address]
         if address == FRAME_COUNT:
             return self.frame_count
+        if address == DROP_CAUSES:
+            return self.drop_causes
         if address == STATUS:
             status = STATUS_LANE_OPEN
             if self.pose.valid(self.registers):
@@ -483,19 +501,37 @@
         elif fault == FAULT_LANE_RESET:
             self.lane_reset(lane)
 
-    def frame(self, rows, outcome, t_frame=None):
+    def window_drop(self, first_seen):
+        self.count(FRAMES_DROPPED)
+        self.drop_causes = (self.drop_causes & ~DROP_FIRST_SEEN) | DROP_WINDOW | (first_seen << 8)
+
+    def blocked_causes(self, clearing=False):
+        causes = 0
+        if not self.registers[CTRL] & CTRL_ENABLE:
+            causes |= DROP_DISABLED
+        if self.pending:
+            causes |= DROP_READOUT
+        if clearing:
+            causes |= DROP_CLEARING
+        if not self.pose.valid(self.registers):
+            causes |= DROP_NO_POSE
+        return causes
+
+    def frame(self, rows, outcome, t_frame=None, clearing=False):
         for lane, row in outcome.uncertain:
             if rows[row] & stripe_mask(lane):
                 raise ValueError("stripe %d of row %d must be empty" % (lane, row))
 
         if outcome.kind == "dropped":
-            self.count(FRAMES_DROPPED)
+            self.window_drop(outcome.first_seen)
             return "dropped"
 
-        startable = (self.registers[CTRL] & CTRL_ENABLE and not self.pending
-                     and self.pose.valid(self.registers))
-        if not startable:
-            self.count(FRAMES_DROPPED, 1 + outcome.extra_drops)
+        causes = self.blocked_causes(clearing)
+        if causes:
+            self.count(FRAMES_DROPPED)
+            self.drop_causes |= causes
+            if outcome.extra_drops:
+                self.window_drop(outcome.extra_first_seen)
             return "dropped"
 
         pose = self.pose.frame(self.registers, t_frame)
@@ -524,7 +560,8 @@
         self.count(FRAMES_DONE)
         if outcome.kind == "truncated":
             self.count(FRAMES_TRUNCATED)
-        self.count(FRAMES_DROPPED, outcome.extra_drops)
+        if outcome.extra_drops:
+            self.window_drop(outcome.extra_first_seen)
         self.frame_count = min(COUNTER_MAX, self.frame_count + 1)
 
         frames_per_image = self.registers[FRAMES]
