diff -ruN a/tb/vigor_tb.sv b/tb/vigor_tb.sv
--- a/tb/vigor_tb.sv
+++ b/tb/vigor_tb.sv
@@ -48,9 +48,10 @@
   localparam logic [7:0]  ADDR_TRUNCATED   = 8'h13;
   localparam logic [7:0]  ADDR_ROWS_BAD    = 8'h14;
   localparam logic [7:0]  ADDR_TAPS_OFF    = 8'h15;
+  localparam logic [7:0]  ADDR_DROP_CAUSES = 8'h16;
   localparam logic [7:0]  ADDR_LANE_ERRORS = 8'h18;
 
-  localparam logic [15:0] ID_VALUE         = 16'h5A01;
+  localparam logic [15:0] ID_VALUE         = 16'h5A02;
   localparam logic [15:0] CTRL_ENABLE      = 16'h0001;
   localparam logic [15:0] CTRL_GYRO_EN     = 16'h0002;
   localparam logic [15:0] CTRL_RW_MASK     = 16'h0073;
@@ -59,6 +60,8 @@
   localparam logic [15:0] STATUS_CLEARING  = 16'h0001;
   localparam logic [15:0] STATUS_POSE      = 16'h0002;
   localparam logic [15:0] STATUS_IDLE      = 16'h0F02;
+  localparam logic [15:0] DROP_DISABLED    = 16'h0001;
+  localparam logic [15:0] DROP_WINDOW      = 16'h0010;
 
   localparam logic [5:0]  RESET_CORE       = 6'b000001;
   localparam logic [5:0]  RESET_REG        = 6'b000010;
@@ -531,12 +534,28 @@
     gyro_end(GYRO_WAIT);
   endtask
 
+  // The pose unit works only on samples and on frame starts, so with neither
+  // it is never busy and gyro_ready stays high
+  task automatic gyro_ready_idle(input int cycles, input string context_text);
+    int low;
+    low = 0;
+    repeat (cycles) begin
+      @(negedge core_clk);
+      if (!gyro_ready)
+        low = low + 1;
+    end
+    if (low != 0)
+      fail($sformatf("%s: gyro_ready low in %0d of %0d cycles with no frame and no sample", context_text, low,
+                     cycles));
+  endtask
+
   // ==================================================================
   // Image port
   // ==================================================================
 
   logic [63:0] beats [$];
   int          backpressure     = 0;
+  int          backpressure_low = 1;
   int          backpressure_step = 0;
   logic        image_take       = 1'b0;
   logic [63:0] image_take_data  = 64'd0;
@@ -553,7 +572,7 @@
       image_ready <= 1'b1;
     else begin
       backpressure_step = (backpressure_step + 1) % backpressure;
-      image_ready <= (backpressure_step != 0);
+      image_ready <= (backpressure_step >= backpressure_low);
     end
   end
 
@@ -873,8 +892,12 @@
         8'h07: begin
           if (word[15:0] < FRAME_SYMBOLS)
             fail($sformatf("command %0d: frame period %0d is shorter than a frame", pc - 1, word[15:0]));
-          frame_period = word[15:0];
-          backpressure = word[23:16];
+          frame_period     = word[15:0];
+          backpressure     = word[23:16];
+          backpressure_low = (word[31:24] == 8'd0) ? 1 : int'(word[31:24]);
+          if (backpressure > 0 && backpressure_low >= backpressure)
+            fail($sformatf("command %0d: image_ready low %0d cycles in every %0d", pc - 1, backpressure_low,
+                           backpressure));
         end
 
         8'h08: begin
@@ -1312,11 +1335,13 @@
                                               ADDR_GAIN_TY, ADDR_THETA, ADDR_TX_OFFSET, ADDR_TY_OFFSET};
   localparam logic [7:0] RO_ADDRESSES [10] = '{ADDR_ID, ADDR_STATUS, ADDR_POSE_ANGLE, ADDR_POSE_TX,
                                                ADDR_POSE_TY, ADDR_FRAME_COUNT, 8'h18, 8'h19, 8'h1A, 8'h1B};
-  localparam logic [7:0] RC_ADDRESSES [6] = '{ADDR_IMAGES, ADDR_DONE, ADDR_DROPPED, ADDR_TRUNCATED,
-                                              ADDR_ROWS_BAD, ADDR_TAPS_OFF};
+  localparam logic [7:0] RC_ADDRESSES [7] = '{ADDR_IMAGES, ADDR_DONE, ADDR_DROPPED, ADDR_TRUNCATED,
+                                              ADDR_ROWS_BAD, ADDR_TAPS_OFF, ADDR_DROP_CAUSES};
+
+  localparam logic [7:0] NEIGHBOURS [7] = '{8'h17, 8'h14, 8'h1E, ADDR_GAIN_TY, 8'h36, 8'h56, 8'h96};
 
   function automatic logic listed(input logic [7:0] address);
-    return address <= 8'h0D || (address >= 8'h10 && address <= 8'h15) || (address >= 8'h18 && address <= 8'h1B);
+    return address <= 8'h0D || (address >= 8'h10 && address <= 8'h16) || (address >= 8'h18 && address <= 8'h1B);
   endfunction
 
   function automatic logic [15:0] rw_mask(input logic [7:0] address);
@@ -1414,6 +1439,15 @@
     void'(queue_frame(frame_command(0, 7, 1, 3)));
     drain();
     reg_expect(ADDR_DROPPED, 16'd1, 16'hFFFF, "frame sent while CTRL.ENABLE is clear");
+    reg_expect(ADDR_DROP_CAUSES, DROP_DISABLED, 16'hFFFF, "frame sent while CTRL.ENABLE is clear");
+
+    // Addresses one bit away from DROP_CAUSES neither read nor clear it
+    foreach (NEIGHBOURS[i]) begin
+      reg_expect(NEIGHBOURS[i], 16'd0, 16'hFFFF, "address next to DROP_CAUSES");
+      reg_write_word(NEIGHBOURS[i], 16'hFFFF);
+    end
+    reg_write_word(ADDR_GAIN_TY, 16'd0);
+    reg_expect(ADDR_DROP_CAUSES, DROP_DISABLED, 16'hFFFF, "after writes next to DROP_CAUSES");
     reg_read_word(8'h19, data);
     if (data != 16'(lane_invalid_sent[1]))
       fail($sformatf("LANE1_ERRORS reads %04h after %0d invalid symbols in lane 1", data, lane_invalid_sent[1]));
@@ -1454,6 +1488,30 @@
     reg_expect(8'h19, 16'd0, 16'hFFFF, "LANE1_ERRORS after lane 1 reset");
   endtask
 
+  // The case of the reference model, from a reset of every domain
+  task automatic registers_drop_causes();
+    int earlier;
+
+    earlier = errors;
+    load_case("drops");
+    if (errors != earlier)
+      return;
+    apply_reset(RESET_CORE | RESET_REG | RESET_LANES, CORE_RESET_PS);
+    run_commands();
+    wait_lanes();
+    if (beats.size() != 0)
+      fail($sformatf("%0d image beats received that no IMAGE command of the drops case checked", beats.size()));
+
+    // Bench frames and plain lanes again for test mode
+    make_frames();
+    for (int k = 0; k < LANES; k++) begin
+      lane_skew[k] = 0;
+      lane_ppm[k]  = 0;
+    end
+    backpressure     = 0;
+    backpressure_low = 1;
+  endtask
+
   // Every domain on core_clk with scan_en low: the lane and register clocks
   // stop, and the ports open only if their domains are clocked. The register
   // controller and the lanes then run on core_clk.
@@ -1477,6 +1535,7 @@
     reg_expect(ADDR_DONE, 16'd0, 16'hFFFF, "frame in test mode");
     reg_expect(ADDR_TRUNCATED, 16'd0, 16'hFFFF, "frame in test mode");
     reg_expect(ADDR_DROPPED, 16'd1, 16'hFFFF, "frame in test mode");
+    reg_expect(ADDR_DROP_CAUSES, DROP_DISABLED, 16'hFFFF, "frame in test mode");
     reg_expect(ADDR_ROWS_BAD, 16'd0, 16'hFFFF, "frame in test mode");
     for (int k = 0; k < LANES; k++)
       reg_expect(8'(ADDR_LANE_ERRORS + k), 16'd0, 16'hFFFF, "frame in test mode");
@@ -1493,6 +1552,7 @@
       fail("STATUS.CLEARING not set right after core reset");
     check_reset_values("after power-on reset");
     wait_clear();
+    gyro_ready_idle(256, "idle after reset");
 
     registers_round_trip();
     reg_write_word(ADDR_CTRL, CTRL_GYRO_EN);
@@ -1503,7 +1563,148 @@
     registers_unlisted();
     check_reset_values("after the unlisted addresses");
     registers_counters();
+    registers_drop_causes();
     registers_test_mode();
+    registers_clear_sweeps();
+  endtask
+
+  // ==================================================================
+  // Run: registers, clear of DROP_CAUSES with a drop
+  // ==================================================================
+
+  // In test mode the lanes and the register port run on core_clk, so a
+  // write requested one cycle later is performed one cycle later, and a
+  // frame queued at the same edge drops in the same cycle each time. Neither
+  // cycle shows at the ports, so each sweep first searches for the last
+  // request delay that leaves the drop's bits, then steps one cycle at a
+  // time around it.
+  //
+  // A design whose clear wins in the drop's own cycle moves that last delay
+  // one cycle earlier and passes as well. The sweeps show that the clear is
+  // never lost, that earlier bits never mix with the drop's, and that the
+  // register goes from the drop's bits to 0 exactly once.
+  localparam int SWEEP_LAST   = 400;
+  localparam int SWEEP_AROUND = 4;
+  localparam int FAULT_NONE   = 0;
+  localparam int FAULT_SILENT = 4;
+
+  int sweep_drops = 0;
+
+  function automatic logic [15:0] first_seen_without(input int lane);
+    return 16'(4'hF & ~(4'h1 << lane)) << 8;
+  endfunction
+
+  task automatic sweep_queue(input int fault, input int lane);
+    @(negedge core_clk);
+    plan_free_ps = 0;
+    void'(queue_frame(frame_command(0, fault, lane, 0)));
+    sweep_drops = sweep_drops + 1;
+  endtask
+
+  task automatic sweep_frame(input int fault, input int lane);
+    sweep_queue(fault, lane);
+    wait_lanes();
+    core_cycles(40);
+  endtask
+
+  // Earlier bits from frames of their own, then the swept frame with a write
+  // requested delay cycles after it is queued. A window drop (lane silent)
+  // lands on DISABLED and WINDOW with another lane's FIRST_SEEN, a blocked
+  // drop (ENABLE clear) on WINDOW.
+  task automatic sweep_step(input logic window, input int delay, output logic [15:0] drop_bits,
+                            output logic [15:0] result);
+    logic [15:0] earlier;
+    int          lane;
+
+    lane = delay % LANES;
+    reg_write_word(ADDR_DROP_CAUSES, 16'd0);
+    if (window) begin
+      sweep_frame(FAULT_NONE, 0);
+      sweep_frame(FAULT_SILENT, (lane + 1) % LANES);
+      earlier   = DROP_DISABLED | DROP_WINDOW | first_seen_without((lane + 1) % LANES);
+      drop_bits = DROP_WINDOW | first_seen_without(lane);
+    end
+    else begin
+      sweep_frame(FAULT_SILENT, lane);
+      earlier   = DROP_WINDOW | first_seen_without(lane);
+      drop_bits = DROP_DISABLED;
+    end
+    reg_expect(ADDR_DROP_CAUSES, earlier, 16'hFFFF, "before a swept drop");
+
+    sweep_queue(window ? FAULT_SILENT : FAULT_NONE, lane);
+    repeat (delay)
+      @(negedge core_clk);
+    reg_write_word(ADDR_DROP_CAUSES, 16'hFFFF);
+    wait_lanes();
+    core_cycles(40);
+    reg_read_word(ADDR_DROP_CAUSES, result);
+  endtask
+
+  task automatic registers_clear_sweep(input logic window);
+    logic [15:0] drop_bits;
+    logic [15:0] result;
+    logic [15:0] expected;
+    string       kind;
+    int          low;
+    int          high;
+    int          middle;
+
+    kind = window ? "window" : "blocked";
+
+    // A write requested at once lands before the drop, one SWEEP_LAST cycles
+    // later after it
+    sweep_step(window, 0, drop_bits, result);
+    if (result != drop_bits) begin
+      fail($sformatf("%s drop, write requested at once: DROP_CAUSES reads %04h, expected %04h", kind, result,
+                     drop_bits));
+      return;
+    end
+    sweep_step(window, SWEEP_LAST, drop_bits, result);
+    if (result != 16'd0) begin
+      fail($sformatf("%s drop, write requested %0d cycles on: DROP_CAUSES reads %04h, expected 0", kind,
+                     SWEEP_LAST, result));
+      return;
+    end
+
+    // Search
+    low  = 0;
+    high = SWEEP_LAST;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      sweep_step(window, middle, drop_bits, result);
+      if (result == drop_bits)
+        low = middle;
+      else if (result == 16'd0)
+        high = middle;
+      else begin
+        fail($sformatf("%s drop, write requested %0d cycles on: DROP_CAUSES reads %04h, expected %04h or 0",
+                       kind, middle, result, drop_bits));
+        return;
+      end
+    end
+
+    // Every delay around the last one with the drop's bits
+    for (int delay = (low > SWEEP_AROUND) ? low - SWEEP_AROUND : 0; delay <= low + SWEEP_AROUND; delay++) begin
+      sweep_step(window, delay, drop_bits, result);
+      expected = (delay <= low) ? drop_bits : 16'd0;
+      if (result != expected)
+        fail($sformatf("%s drop, write requested %0d cycles on: DROP_CAUSES reads %04h, expected %04h", kind,
+                       delay, result, expected));
+    end
+    $display("DROP_CAUSES cleared across a %s drop: the drop's bits up to a request %0d cycles after the frame, 0 from %0d",
+             kind, low, low + 1);
+  endtask
+
+  task automatic registers_clear_sweeps();
+    gyro_ready_idle(256, "idle in test mode");
+    reg_write_word(ADDR_DROPPED, 16'd0);
+    sweep_drops = 0;
+    registers_clear_sweep(1'b0);
+    registers_clear_sweep(1'b1);
+    reg_expect(ADDR_DROPPED, 16'(sweep_drops), 16'hFFFF, "frames dropped in the sweeps");
+    reg_expect(ADDR_DONE, 16'd0, 16'hFFFF, "frames dropped in the sweeps");
+    for (int k = 0; k < LANES; k++)
+      reg_expect(8'(ADDR_LANE_ERRORS + k), 16'd0, 16'hFFFF, "frames dropped in the sweeps");
   endtask
 
   // ==================================================================
@@ -1513,9 +1714,11 @@
   string clocks = "mixed";
 
   task automatic run_netlist();
+    logic [15:0] dropped;
+
     if ($value$plusargs("clocks=%s", clocks))
       ;
-    $display("netlist run, lane clocks %s, clock-to-output %0.3f ns", clocks, clk_to_q_ns);
+    $display("netlist run on case netlist/%s, clock-to-output %0.3f ns", clocks, clk_to_q_ns);
     load_case({"netlist/", clocks});
     if (errors != 0)
       return;
@@ -1524,11 +1727,13 @@
     finish_case();
     close_frame();
 
-    $display("compared %0d frames, %0d images of %0d beats in all, %0d register reads",
-             frames_closed, images_compared, beats_compared, registers_compared);
-    if (frames_closed == 0 || images_compared != frames_closed)
-      fail($sformatf("%0d frames sent and %0d images compared, one image per frame expected",
-                     frames_closed, images_compared));
+    // The case's own checks hold FRAMES_DROPPED to the model
+    reg_read_word(ADDR_DROPPED, dropped);
+    $display("compared %0d frames, %0d dropped, %0d images of %0d beats in all, %0d register reads",
+             frames_closed, dropped, images_compared, beats_compared, registers_compared);
+    if (frames_closed == 0 || images_compared + int'(dropped) != frames_closed)
+      fail($sformatf("%0d frames sent, %0d dropped and %0d images compared, one image per frame kept expected",
+                     frames_closed, dropped, images_compared));
     if (beats_compared != longint'(images_compared) * IMAGE_BEATS)
       fail($sformatf("%0d beats compared in %0d images", beats_compared, images_compared));
     $display("FIGURE netlist_frames_matched %0d", frames_matched);
