diff -ruN a/rtl/vigor_lane.sv b/rtl/vigor_lane.sv
--- a/rtl/vigor_lane.sv
+++ b/rtl/vigor_lane.sv
@@ -233,6 +233,15 @@
 
   // Symbol errors are counted in two counters, one per symbol position, so
   // that each Gray count steps at most once per lane cycle
+  logic [7:0] code_error_sum;
+  logic [7:0] overflow_count;
+
+  assign code_error_sum = to_binary(error_gray_even_core) + to_binary(error_gray_odd_core);
+  assign overflow_count = to_binary(overflow_gray_core);
+
+  // Both counts hold at 255. The sum of the two error counters can step by
+  // two between samples, so from 254 a sum that is 255 or has wrapped below
+  // 128 makes 255. Bits 7:1 are then already set, so only bit 0 changes.
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       status_code_errors <= 8'd0;
@@ -241,8 +250,14 @@
       status_code_errors <= 8'd0;
       status_overflows   <= 8'd0;
     end else if (core_open) begin
-      status_code_errors <= to_binary(error_gray_even_core) + to_binary(error_gray_odd_core);
-      status_overflows   <= to_binary(overflow_gray_core);
+      if (&status_code_errors[7:1]) begin
+        status_code_errors[0] <= status_code_errors[0] || code_error_sum[0] || !code_error_sum[7];
+      end else begin
+        status_code_errors <= code_error_sum;
+      end
+      if (!(&status_overflows)) begin
+        status_overflows <= overflow_count;
+      end
     end
   end
 
diff -ruN a/rtl/vigor_regs.sv b/rtl/vigor_regs.sv
--- a/rtl/vigor_regs.sv
+++ b/rtl/vigor_regs.sv
@@ -88,7 +88,7 @@
   localparam logic [7:0] ADDR_LANE2_ERRORS     = 8'h1A;
   localparam logic [7:0] ADDR_LANE3_ERRORS     = 8'h1B;
 
-  localparam logic [15:0] ID_VALUE = 16'h5A02;
+  localparam logic [15:0] ID_VALUE = 16'h5A03;
 
   logic write_strobe;
 
@@ -300,13 +300,17 @@
   // ----------------------------------------------------------------
 
   logic [15:0] read_value;
+  logic        frames_dropped_seen;
+
+  assign frames_dropped_seen = |causes_seen;
 
   always_comb begin
     case (access_addr)
       ADDR_ID:               read_value = ID_VALUE;
       ADDR_CTRL:             read_value = {9'b0, weight_shift, 2'b0, gyro_enable, ctrl_enable};
       ADDR_FRAMES:           read_value = frames;
-      ADDR_STATUS:           read_value = {4'b0, lane_open, 3'b0, running, readout_active, readout_pending, pose_valid, status_clearing};
+      ADDR_STATUS:           read_value = {4'b0, lane_open, 2'b0, frames_dropped_seen, running, readout_active, readout_pending,
+                                           pose_valid, status_clearing};
       ADDR_GAIN_ROT:         read_value = gain_rot;
       ADDR_GAIN_TX:          read_value = gain_tx;
       ADDR_GAIN_TY:          read_value = gain_ty;
