diff -ru a/rtl/vigor.sv b/rtl/vigor.sv
--- a/rtl/vigor.sv
+++ b/rtl/vigor.sv
@@ -256,6 +256,8 @@
   logic        count_dropped;
   logic        count_truncated;
   logic [2:0]  count_bad_rows;
+  logic [4:0]  drop_causes;
+  logic [3:0]  drop_first_seen;
   logic [5:0]  count_taps_off;
   logic        count_images;
   logic        clear_accumulators;
@@ -320,6 +322,8 @@
     .count_truncated   (count_truncated),
     .count_bad_rows    (count_bad_rows),
     .count_taps_off    (count_taps_off),
+    .drop_causes       (drop_causes),
+    .drop_first_seen   (drop_first_seen),
     .lane_code_errors0 (lane_code_errors[0]),
     .lane_code_errors1 (lane_code_errors[1]),
     .lane_code_errors2 (lane_code_errors[2]),
@@ -376,12 +380,16 @@
     .pose_valid      (pose_valid),
     .ctrl_enable     (ctrl_enable),
     .frame_block     (frame_block),
+    .readout_busy    (readout_pending | readout_active),
+    .clearing        (status_clearing),
     .frame_start     (frame_start),
     .frame_end       (frame_end),
     .count_done      (count_done),
     .count_dropped   (count_dropped),
     .count_truncated (count_truncated),
     .count_bad_rows  (count_bad_rows),
+    .drop_causes     (drop_causes),
+    .drop_first_seen (drop_first_seen),
     .running         (running)
   );
 
diff -ru a/rtl/vigor_deskew.sv b/rtl/vigor_deskew.sv
--- a/rtl/vigor_deskew.sv
+++ b/rtl/vigor_deskew.sv
@@ -20,6 +20,8 @@
 
   input  logic       ctrl_enable,
   input  logic       frame_block,
+  input  logic       readout_busy,
+  input  logic       clearing,
 
   output logic       frame_start,
   output logic       frame_end,
@@ -27,6 +29,8 @@
   output logic       count_dropped,
   output logic       count_truncated,
   output logic [2:0] count_bad_rows,
+  output logic [4:0] drop_causes,
+  output logic [3:0] drop_first_seen,
   output logic       running
 );
 
@@ -136,6 +140,22 @@
   assign partial        = |presents && !all_present;
   assign lanes_settled  = ~|(issued | quiet_1 | quiet_2);
 
+  // Drop causes, in the order of DROP_CAUSES
+  logic [4:0] blocked_causes;
+
+  assign blocked_causes = {1'b0, !pose_valid, clearing, readout_busy, !ctrl_enable};
+
+  // Partitions seen with a first row in the open window
+  logic [3:0] first_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_seen <= '0;
+    end else if (!running) begin
+      first_seen <= (window_open ? first_seen : 4'b0) | first_presents;
+    end
+  end
+
   logic [2:0] bad_count;
 
   always_comb begin
@@ -163,6 +183,8 @@
       count_dropped   <= 1'b0;
       count_truncated <= 1'b0;
       count_bad_rows  <= '0;
+      drop_causes     <= '0;
+      drop_first_seen <= '0;
     end else begin
       row_release     <= '0;
       row_discard     <= '0;
@@ -173,6 +195,7 @@
       count_dropped   <= 1'b0;
       count_truncated <= 1'b0;
       count_bad_rows  <= '0;
+      drop_causes     <= '0;
 
       if (pose_done) begin
         pose_ready <= 1'b1;
@@ -194,6 +217,7 @@
           if (frame_blocked) begin
             row_discard   <= 4'b1111;
             count_dropped <= 1'b1;
+            drop_causes   <= blocked_causes;
           end else begin
             running      <= 1'b1;
             frame_start  <= 1'b1;
@@ -201,9 +225,11 @@
             silent_count <= '0;
           end
         end else if (window_count == 7'd0) begin
-          window_open   <= 1'b0;
-          row_discard   <= presents;
-          count_dropped <= 1'b1;
+          window_open     <= 1'b0;
+          row_discard     <= presents;
+          count_dropped   <= 1'b1;
+          drop_causes     <= 5'b10000;
+          drop_first_seen <= first_seen | first_presents;
         end else begin
           window_count <= window_count - 7'd1;
         end
diff -ru a/rtl/vigor_regs.sv b/rtl/vigor_regs.sv
--- a/rtl/vigor_regs.sv
+++ b/rtl/vigor_regs.sv
@@ -44,6 +44,8 @@
   input  logic        count_truncated,
   input  logic [2:0]  count_bad_rows,
   input  logic [5:0]  count_taps_off,
+  input  logic [4:0]  drop_causes,
+  input  logic [3:0]  drop_first_seen,
 
   input  logic [7:0]  lane_code_errors0,
   input  logic [7:0]  lane_code_errors1,
@@ -79,12 +81,13 @@
   localparam logic [7:0] ADDR_FRAMES_TRUNCATED = 8'h13;
   localparam logic [7:0] ADDR_ROWS_BAD         = 8'h14;
   localparam logic [7:0] ADDR_TAPS_OFF         = 8'h15;
+  localparam logic [7:0] ADDR_DROP_CAUSES      = 8'h16;
   localparam logic [7:0] ADDR_LANE0_ERRORS     = 8'h18;
   localparam logic [7:0] ADDR_LANE1_ERRORS     = 8'h19;
   localparam logic [7:0] ADDR_LANE2_ERRORS     = 8'h1A;
   localparam logic [7:0] ADDR_LANE3_ERRORS     = 8'h1B;
 
-  localparam logic [15:0] ID_VALUE = 16'h5A01;
+  localparam logic [15:0] ID_VALUE = 16'h5A02;
 
   logic write_strobe;
 
@@ -208,6 +211,32 @@
   end
 
   // ----------------------------------------------------------------
+  // Drop causes
+  // ----------------------------------------------------------------
+
+  // A drop in the cycle of the clearing write is kept, so that no drop
+  // goes unseen.
+  logic [4:0] causes_seen;
+  logic [3:0] first_seen_last;
+  logic       causes_clear;
+
+  assign causes_clear = write_strobe && access_addr == ADDR_DROP_CAUSES;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      causes_seen     <= '0;
+      first_seen_last <= '0;
+    end else begin
+      causes_seen <= (causes_clear ? 5'b0 : causes_seen) | drop_causes;
+      if (drop_causes[4]) begin
+        first_seen_last <= drop_first_seen;
+      end else if (causes_clear) begin
+        first_seen_last <= '0;
+      end
+    end
+  end
+
+  // ----------------------------------------------------------------
   // Read data
   // ----------------------------------------------------------------
 
@@ -235,6 +264,7 @@
       ADDR_FRAMES_TRUNCATED: read_value = frames_truncated;
       ADDR_ROWS_BAD:         read_value = rows_bad;
       ADDR_TAPS_OFF:         read_value = taps_off;
+      ADDR_DROP_CAUSES:      read_value = {4'b0, first_seen_last, 3'b0, causes_seen};
       ADDR_LANE0_ERRORS:     read_value = {lane_overflows0, lane_code_errors0};
       ADDR_LANE1_ERRORS:     read_value = {lane_overflows1, lane_code_errors1};
       ADDR_LANE2_ERRORS:     read_value = {lane_overflows2, lane_code_errors2};
