diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -255,7 +255,8 @@
 behavioural models of the SRAMs. The simulator starts every flip-flop and
 memory word at X and runs in four states and zero delay, with the models'
 specify blocks off. ``make netlist-run`` makes the three runs of the
-following table, each on its own case in ``tests/cases/netlist/``, with
+following table, the ``gyro`` run of section 8.3 and the ``errors`` run of
+section 6.3, each on its own case in ``tests/cases/netlist/``, with
 ``+test=netlist +clocks=NAME``. Every lane clock is offset by 300 ppm, and
 each lane's skew is given in rows of nine symbols.
 
@@ -345,6 +346,70 @@
 bench already has twelve runs, the most that sign-off takes. On the RTL it
 takes under a second in Verilator.
 
+6.3 Lane error case
+-------------------
+
+From release 1.3 each lane error count holds at 255, and ``STATUS.DROPPED``
+shows that ``DROP_CAUSES`` holds a cause (Vigor-SAI interface specification,
+sections 10.1 and 10.3). The case ``errors`` checks both on the netlists.
+Its lane clocks are -300, +300, +300 and -300 ppm, ``FRAMES`` is 1, and it
+sends the steps of the following table in order. Every expected read comes
+from the reference model, and all four ``LANEk_ERRORS`` are read after each
+step.
+
+====  ==============================================  ==============================================
+Step  Sent                                            Read
+====  ==============================================  ==============================================
+1     frame of 15% at identity pose, skews 1 2 0 0    image, counters, pose, every lane count 0
+2     slot, lane 2: 127 lane words of two invalid     lane 2 reads 254
+      symbols
+3     slot, lanes 2 and 3: one lane word of two       lane 2 reads 255, lane 3 reads 2
+      invalid symbols
+4     slot, lane 2: 1,153 invalid symbols             lane 2 reads 255
+5     frame with ``ENABLE`` clear, skews 2 0 1 1      counters, ``DROP_CAUSES`` 0x0001,
+                                                      ``STATUS.DROPPED`` set
+6     frame of 15% at 45 degrees and (1.5, -2.5)      image, counters, pose, lane counts, then
+      pixels, skews 0 0 2 1                           ``STATUS`` with ``DROPPED`` set
+7     write to ``DROP_CAUSES``                        ``DROP_CAUSES`` 0, ``STATUS.DROPPED`` clear
+====  ==============================================  ==============================================
+
+A slot is a ``FRAME`` command with fault 11 or 12 and a lane mask (Testbench
+cases, section 2.3). No lane sends an SOF in it, so it gives neither an image
+nor a drop, and the run leaves it out of the rule that every frame has one of
+the two. It still counts in ``FIGURE netlist_frames_matched``, which must
+equal the number of ``FRAME`` commands, 6 in this case. Step 3 can take the sum
+of the lane's two error counters from 254 to 256 between two samples in the
+core domain, so a count that holds only once it reads 255 wraps to 0 there.
+The frame of step 5 is dropped, and its photons must not appear in the image
+of step 6.
+
+At the end of every netlist case the run reads the four ``LANEk_ERRORS``
+again and compares bits 7:0 with the invalid symbols that each lane
+transmitter sent, held at 255. It then reads ``DROP_CAUSES`` and ``STATUS``,
+whose ``DROPPED`` must be set when a bit of 4:0 is set and clear otherwise.
+These reads follow the specification and not the model. A case with a
+``RESET`` command, a corrupt SOF (fault 1) or a lane reset fault (fault 5)
+fails the run, because the bench cannot know the lane counts after it. The
+run's summary line gives the error slots beside the frames.
+
+The results are given in the following table. Each run used one simulator
+thread on cores 0 to 2. The three RTL runs went side by side, and the netlist
+runs one at a time. The release 1.3 netlists are those of the ECO at both
+levels. In Verilator the case takes about 3 s on the RTL.
+
+===============================================  =========  ============================================
+Design                                           Wall time  Result
+===============================================  =========  ============================================
+release 1.3 RTL                                  5 s        6 of 6 frames matched, pass
+release 1.3 routed netlists                      9 s        6 of 6 frames matched, pass
+release 1.2 RTL with ``ID`` 0x5A03               5 s        2 of 6 matched, lane 2 reads 0x0000 after
+                                                            step 3 and 0x0081 after step 4,
+                                                            ``STATUS.DROPPED`` clear, fail
+release 1.2 routed netlists                      9 s        the same, and ``ID`` reads 0x5A02, fail
+release 1.3 RTL whose symbol count holds only    5 s        5 of 6 matched, lane 2 reads 0x0000 after
+once it reads 255                                           step 3, fail
+===============================================  =========  ============================================
+
 7. Four-state reset check
 =========================
 
@@ -558,3 +623,65 @@
 pointer while the decoder hunts, a row that every committed row writes again
 first) and 106 (the core reset synchronizer released one cycle early, which
 zero-delay simulation cannot see).
+
+10. Release 1.3
+===============
+
+Release 1.3 holds each lane error count at 255 and adds ``STATUS.DROPPED``
+and ``ID`` 0x5A03 (Vigor-SAI interface specification, sections 10.1, 10.3
+and 10.4). The model follows the specification's new text, and the tests
+below went into the existing runs, so the bench keeps its twelve runs. The
+lane faults 11, 12 and 13 of the case format drive the counts, and only the
+bench's own tests use them.
+
+=============  ===============================================================
+Run            What it checks
+=============  ===============================================================
+lanes          each lane's symbol error count taken to exactly 254, then two
+               errors in one lane word, which must read 255 and not wrap, then
+               1,153 more errors at 255; each lane's reset alone clears only
+               its own count, and after all four are taken back to 255 a core
+               reset clears them all; the counts are read at every step and
+               must never fall
+registers      in test mode, overflow counts driven by a burst of one-row
+               frames with one lane silent, so the full buffers lose most
+               frames: the bench counts a floor of certain overflows (frames
+               sent less window drops less the 64 buffered rows), 591 in the
+               first round, at least 336 beyond 255; then lane resets and a
+               core reset as in ``lanes``
+registers      ``DROPPED`` read after every ``DROP_CAUSES`` read and at every
+               step of the clear sweeps, a clearing write in a drop's own
+               cycle included, after which it must stay set; ``STATUS`` reads
+               0x0F02 with ``DROPPED`` clear after reset
+gyro           after a core reset, the pose extrapolated over block time of
+               section 9 (``POSE_ANGLE``, ``POSE_TX`` and ``POSE_TY`` read 3, 3
+               and 0xFFFC)
+=============  ===============================================================
+
+The generator now reads ``STATUS`` after ``DROP_CAUSES`` in every counter
+check, and in the ``drops`` case every write to ``DROP_CAUSES`` is followed
+by reads of both, so each of the five causes is seen to set ``DROPPED`` and
+a write to clear it. The netlist run's ``errors`` case is given in section
+6.3.
+
+On release 1.2's RTL with only ``ID`` changed, ``lanes`` reported 70 errors
+(wrapped counts, and counts that fell from 254 to 0), ``registers`` 121
+(``DROPPED`` clear after every drop, overflow counts that fell from 254 to 4)
+and ``drops`` 35. On a copy of the patched RTL with the gyro sample stamp's
+bit 9 held at 1, the ``gyro`` run reads 0x0FE3, 0x0FE3 and 0xF01C and fails,
+which catches the top's release 1.2 survivor 10 in the design's own bench.
+
+The following weaknesses are known. The overflow counts reach 255 only in
+test mode, where the lane logic runs on ``core_clk``; in functional mode the
+``lanes`` case takes them to 3 at most. No run compares ``STATUS`` and
+``DROP_CAUSES`` read in the same cycle, since ``DROPPED`` is checked only
+where ``DROP_CAUSES`` has settled. The ``STATUS`` reads of ``reset_min``
+after lane resets leave ``DROPPED`` unchecked, because the bench cannot know
+the causes there.
+
+Over release 1.3's RTL the top's mutants are caught 23 of 30, all by the
+design's own bench, and 20 of 20 in control logic (run 29). The seven
+survivors are those of section 5 under new numbers: 4 (release 1.2's 3), 10
+(9), 12 (11), 16 (15), 18 (18), 27 (27) and 32 (32), none in the changed
+logic. The one mutant drawn in the new count logic is caught by
+``workload``.
diff -ruN a/tb/vigor_tb.sv b/tb/vigor_tb.sv
--- a/tb/vigor_tb.sv
+++ b/tb/vigor_tb.sv
@@ -51,7 +51,7 @@
   localparam logic [7:0]  ADDR_DROP_CAUSES = 8'h16;
   localparam logic [7:0]  ADDR_LANE_ERRORS = 8'h18;
 
-  localparam logic [15:0] ID_VALUE         = 16'h5A02;
+  localparam logic [15:0] ID_VALUE         = 16'h5A03;
   localparam logic [15:0] CTRL_ENABLE      = 16'h0001;
   localparam logic [15:0] CTRL_GYRO_EN     = 16'h0002;
   localparam logic [15:0] CTRL_RW_MASK     = 16'h0073;
@@ -59,9 +59,11 @@
   localparam logic [15:0] CTRL_RESTART     = 16'h0200;
   localparam logic [15:0] STATUS_CLEARING  = 16'h0001;
   localparam logic [15:0] STATUS_POSE      = 16'h0002;
+  localparam logic [15:0] STATUS_DROPPED   = 16'h0020;
   localparam logic [15:0] STATUS_IDLE      = 16'h0F02;
   localparam logic [15:0] DROP_DISABLED    = 16'h0001;
   localparam logic [15:0] DROP_WINDOW      = 16'h0010;
+  localparam logic [15:0] DROP_CAUSE_BITS  = 16'h001F;
 
   localparam logic [5:0]  RESET_CORE       = 6'b000001;
   localparam logic [5:0]  RESET_REG        = 6'b000010;
@@ -485,6 +487,12 @@
                      context_text, address, data, expected, mask));
   endtask
 
+  // STATUS.DROPPED for cause bits that DROP_CAUSES is known to hold
+  task automatic dropped_expect(input logic [15:0] causes, input string context_text);
+    reg_expect(ADDR_STATUS, ((causes & DROP_CAUSE_BITS) != 16'd0) ? STATUS_DROPPED : 16'd0, STATUS_DROPPED,
+               {context_text, ", STATUS.DROPPED"});
+  endtask
+
   // ==================================================================
   // Gyro port
   // ==================================================================
@@ -1051,7 +1059,7 @@
 
     // The sample was taken
     reg_write_word(ADDR_CTRL, CTRL_GYRO_EN);
-    reg_expect(ADDR_STATUS, STATUS_POSE, STATUS_POSE, "gyro sample of the first cycle");
+    reg_expect(ADDR_STATUS, STATUS_POSE, STATUS_POSE | STATUS_DROPPED, "gyro sample of the first cycle");
     reg_write_word(ADDR_CTRL, 16'd0);
   endtask
 
@@ -1440,6 +1448,7 @@
     drain();
     reg_expect(ADDR_DROPPED, 16'd1, 16'hFFFF, "frame sent while CTRL.ENABLE is clear");
     reg_expect(ADDR_DROP_CAUSES, DROP_DISABLED, 16'hFFFF, "frame sent while CTRL.ENABLE is clear");
+    dropped_expect(DROP_DISABLED, "frame sent while CTRL.ENABLE is clear");
 
     // Addresses one bit away from DROP_CAUSES neither read nor clear it
     foreach (NEIGHBOURS[i]) begin
@@ -1448,6 +1457,7 @@
     end
     reg_write_word(ADDR_GAIN_TY, 16'd0);
     reg_expect(ADDR_DROP_CAUSES, DROP_DISABLED, 16'hFFFF, "after writes next to DROP_CAUSES");
+    dropped_expect(DROP_DISABLED, "after writes next to DROP_CAUSES");
     reg_read_word(8'h19, data);
     if (data != 16'(lane_invalid_sent[1]))
       fail($sformatf("LANE1_ERRORS reads %04h after %0d invalid symbols in lane 1", data, lane_invalid_sent[1]));
@@ -1482,6 +1492,7 @@
       reg_write_word(RC_ADDRESSES[i], 16'(16'h1234 * i));
       reg_expect(RC_ADDRESSES[i], 16'd0, 16'hFFFF, "counter after a write");
     end
+    dropped_expect(16'd0, "after a write to DROP_CAUSES");
 
     // A lane reset clears that lane's error counts
     apply_reset(6'b001000, LANE_RESET_PS);
@@ -1536,6 +1547,7 @@
     reg_expect(ADDR_TRUNCATED, 16'd0, 16'hFFFF, "frame in test mode");
     reg_expect(ADDR_DROPPED, 16'd1, 16'hFFFF, "frame in test mode");
     reg_expect(ADDR_DROP_CAUSES, DROP_DISABLED, 16'hFFFF, "frame in test mode");
+    dropped_expect(DROP_DISABLED, "frame in test mode");
     reg_expect(ADDR_ROWS_BAD, 16'd0, 16'hFFFF, "frame in test mode");
     for (int k = 0; k < LANES; k++)
       reg_expect(8'(ADDR_LANE_ERRORS + k), 16'd0, 16'hFFFF, "frame in test mode");
@@ -1556,9 +1568,9 @@
 
     registers_round_trip();
     reg_write_word(ADDR_CTRL, CTRL_GYRO_EN);
-    reg_expect(ADDR_STATUS, 16'd0, STATUS_POSE, "POSE_VALID with GYRO_EN and no sample");
+    reg_expect(ADDR_STATUS, 16'd0, STATUS_POSE | STATUS_DROPPED, "POSE_VALID with GYRO_EN and no sample");
     reg_write_word(ADDR_CTRL, 16'd0);
-    reg_expect(ADDR_STATUS, STATUS_POSE, STATUS_POSE, "POSE_VALID with GYRO_EN clear");
+    reg_expect(ADDR_STATUS, STATUS_POSE, STATUS_POSE | STATUS_DROPPED, "POSE_VALID with GYRO_EN clear");
     registers_read_only();
     registers_unlisted();
     check_reset_values("after the unlisted addresses");
@@ -1566,6 +1578,7 @@
     registers_drop_causes();
     registers_test_mode();
     registers_clear_sweeps();
+    registers_held_overflows();
   endtask
 
   // ==================================================================
@@ -1615,7 +1628,9 @@
                             output logic [15:0] result);
     logic [15:0] earlier;
     int          lane;
+    string       kind;
 
+    kind = window ? "window" : "blocked";
     lane = delay % LANES;
     reg_write_word(ADDR_DROP_CAUSES, 16'd0);
     if (window) begin
@@ -1630,6 +1645,7 @@
       drop_bits = DROP_DISABLED;
     end
     reg_expect(ADDR_DROP_CAUSES, earlier, 16'hFFFF, "before a swept drop");
+    dropped_expect(earlier, "before a swept drop");
 
     sweep_queue(window ? FAULT_SILENT : FAULT_NONE, lane);
     repeat (delay)
@@ -1638,6 +1654,7 @@
     wait_lanes();
     core_cycles(40);
     reg_read_word(ADDR_DROP_CAUSES, result);
+    dropped_expect(result, $sformatf("%s drop, write requested %0d cycles on", kind, delay));
   endtask
 
   task automatic registers_clear_sweep(input logic window);
@@ -1708,13 +1725,251 @@
   endtask
 
   // ==================================================================
+  // Lane error counts held at 255
+  // ==================================================================
+
+  // Faults 11 to 13 take a lane mask, and the other lanes stay idle
+  localparam int          FAULT_PAIRS      = 11;
+  localparam int          FAULT_NOISE      = 12;
+  localparam int          FAULT_ROWS       = 13;
+  localparam int          ALL_LANES        = 4'hF;
+  localparam int          COUNT_HELD       = 255;
+  localparam int          HOLD_EVENTS      = 301;
+  localparam int          SHORT_FRAMES     = 115;
+  localparam int          BUFFER_ROWS      = 64;
+
+  int counts_seen [LANES];
+
+  function automatic logic [5:0] lane_reset_mask(input int lane);
+    return 6'(RESET_LANES & (6'b000100 << lane));
+  endfunction
+
+  // Every queued slot, back to back however long the schedule's frame period
+  task automatic queue_slots(input int fault, input logic [3:0] mask, input int row, input int count);
+    repeat (count) begin
+      plan_free_ps = 0;
+      void'(queue_frame(frame_command(0, fault, 4'(mask), row)));
+    end
+  endtask
+
+  // Reads the masked lanes' error registers until the queued slots are sent.
+  // The watched count (overflows or symbol errors) must never fall, and the
+  // other one must keep its value.
+  task automatic watch_counts(input logic [3:0] mask, input logic overflows, input logic [7:0] other,
+                              input string context_text);
+    logic [15:0] data;
+    logic [7:0]  watched;
+    logic [7:0]  unwatched;
+    longint      deadline;
+    string       kind;
+    string       other_kind;
+
+    if (overflows) begin
+      kind       = "overflow";
+      other_kind = "symbol error";
+    end
+    else begin
+      kind       = "symbol error";
+      other_kind = "overflow";
+    end
+    deadline = plan_free_ps + longint'(skew_max() + 2 * FRAME_SYMBOLS) * symbol_ps() + 1_000_000;
+    while (!lanes_done() && now_ps() < deadline)
+      for (int k = 0; k < LANES; k++)
+        if (mask[k]) begin
+          reg_read_word(8'(ADDR_LANE_ERRORS + k), data);
+          watched   = overflows ? data[15:8] : data[7:0];
+          unwatched = overflows ? data[7:0] : data[15:8];
+          if (int'(watched) < counts_seen[k])
+            fail($sformatf("%s: lane %0d %s count fell from %0d to %0d", context_text, k, kind, counts_seen[k],
+                           watched));
+          if (unwatched != other)
+            fail($sformatf("%s: LANE%0d_ERRORS reads %04h, the %s count should stay %0d", context_text, k, data,
+                           other_kind, other));
+          counts_seen[k] = int'(watched);
+        end
+    drain();
+  endtask
+
+  task automatic lanes_expect(input logic [3:0] cleared, input logic [15:0] value, input string context_text);
+    for (int k = 0; k < LANES; k++)
+      reg_expect(8'(ADDR_LANE_ERRORS + k), cleared[k] ? 16'd0 : value, 16'hFFFF, context_text);
+  endtask
+
+  // Symbol errors, every lane at once: 254, then two in one lane cycle, a
+  // slot of invalid symbols, each lane's reset, and a core reset at 255
+  task automatic lanes_held_code_errors();
+    int sent [LANES];
+
+    $display("symbol error counts at %0d ns", now_ps() / 1000);
+
+    apply_reset(RESET_LANES, LANE_RESET_PS);
+    lanes_expect(4'hF, 16'd0, "after every lane reset");
+    for (int k = 0; k < LANES; k++)
+      counts_seen[k] = 0;
+
+    queue_slots(FAULT_PAIRS, ALL_LANES, 127, 1);
+    watch_counts(ALL_LANES, 1'b0, 8'd0, "127 lane words of two symbol errors");
+    lanes_expect(4'h0, 16'h00FE, "after 254 symbol errors");
+
+    queue_slots(FAULT_PAIRS, ALL_LANES, 1, 1);
+    watch_counts(ALL_LANES, 1'b0, 8'd0, "two symbol errors in one lane cycle from 254");
+    lanes_expect(4'h0, 16'h00FF, "two symbol errors in one lane cycle from 254");
+
+    for (int k = 0; k < LANES; k++)
+      sent[k] = lane_invalid_sent[k];
+    queue_slots(FAULT_NOISE, ALL_LANES, 0, 1);
+    watch_counts(ALL_LANES, 1'b0, 8'd0, "symbol errors at 255");
+    lanes_expect(4'h0, 16'h00FF, "a slot of symbol errors at 255");
+    for (int k = 0; k < LANES; k++)
+      if (lane_invalid_sent[k] - sent[k] < HOLD_EVENTS)
+        fail($sformatf("lane %0d sent %0d symbol errors at 255, fewer than %0d", k, lane_invalid_sent[k] - sent[k],
+                       HOLD_EVENTS));
+
+    for (int k = 0; k < LANES; k++) begin
+      apply_reset(lane_reset_mask(k), LANE_RESET_PS);
+      lanes_expect(4'((1 << (k + 1)) - 1), 16'h00FF, $sformatf("after the reset of lane %0d alone", k));
+      counts_seen[k] = 0;
+    end
+
+    queue_slots(FAULT_NOISE, ALL_LANES, 0, 1);
+    watch_counts(ALL_LANES, 1'b0, 8'd0, "symbol errors after the lane resets");
+    lanes_expect(4'h0, 16'h00FF, "symbol errors after the lane resets");
+    apply_reset(RESET_CORE, CORE_RESET_PS);
+    lanes_expect(4'hF, 16'd0, "core reset with every symbol error count at 255");
+  endtask
+
+  // One-row frames in the masked lanes, whose first rows the deskew frees
+  // only when a window ends, one row of each lane a window. Every other
+  // one-row frame is lost to the full buffer, so the frames sent less the
+  // window drops and a full buffer's rows are certain overflows.
+  task automatic overflow_storm(input logic [3:0] mask, input int slots, input int events, input string context_text);
+    logic [15:0] drops_start;
+    logic [15:0] drops_end;
+    int          certain;
+
+    reg_read_word(ADDR_DROPPED, drops_start);
+    queue_slots(FAULT_ROWS, mask, 0, slots);
+    watch_counts(mask, 1'b1, 8'd0, context_text);
+    reg_read_word(ADDR_DROPPED, drops_end);
+    certain = slots * SHORT_FRAMES - (int'(drops_end) - int'(drops_start)) - BUFFER_ROWS;
+    $display("%s: %0d one-row frames in lanes %b, %0d window drops, at least %0d lost to a full buffer, at %0d ns",
+             context_text, slots * SHORT_FRAMES, mask, int'(drops_end) - int'(drops_start), certain, now_ps() / 1000);
+    if (certain < events)
+      fail($sformatf("%s: %0d rows certain to be lost to a full buffer, fewer than %0d", context_text, certain,
+                     events));
+    for (int k = 0; k < LANES; k++)
+      if (mask[k])
+        reg_expect(8'(ADDR_LANE_ERRORS + k), 16'hFF00, 16'hFFFF, context_text);
+  endtask
+
+  // In test mode a one-row frame takes 5 core_clk cycles against a window's
+  // 96, so the buffers fill within a slot. Lanes 0 to 2 run with lane 3
+  // silent, then lane 3 alone, since a lane whose buffer is full would
+  // otherwise complete every window.
+  task automatic registers_held_overflows();
+    logic [3:0] mask;
+    logic [3:0] cleared;
+
+    $display("overflow counts at %0d ns", now_ps() / 1000);
+
+    for (int pass = 0; pass < 2; pass++) begin
+      mask = (pass == 0) ? 4'b0111 : 4'b1000;
+      for (int k = 0; k < LANES; k++)
+        counts_seen[k] = 0;
+      overflow_storm(mask, 6, COUNT_HELD + HOLD_EVENTS, "overflows at 255");
+      dropped_expect(DROP_WINDOW, "after window drops of one-row frames");
+
+      cleared = 4'b0000;
+      for (int k = 0; k < LANES; k++)
+        if (mask[k]) begin
+          apply_reset(lane_reset_mask(k), LANE_RESET_PS);
+          cleared[k]     = 1'b1;
+          counts_seen[k] = 0;
+          for (int j = 0; j < LANES; j++)
+            if (mask[j])
+              reg_expect(8'(ADDR_LANE_ERRORS + j), cleared[j] ? 16'd0 : 16'hFF00, 16'hFFFF,
+                         $sformatf("after the reset of lane %0d alone", k));
+        end
+
+      overflow_storm(mask, 3, COUNT_HELD, "overflows after the lane resets");
+      apply_reset(RESET_CORE, CORE_RESET_PS);
+      lanes_expect(4'hF, 16'd0, "core reset with the overflow counts at 255");
+      dropped_expect(16'd0, "after core reset");
+    end
+  endtask
+
+  // ==================================================================
+  // Run: gyro, extrapolation over block time
+  // ==================================================================
+
+  // The block's microsecond count restarts at 0 with the core reset, so B is
+  // stamped a few microseconds on, with bits 15:4 of its stamp 0. A is
+  // integrated with B over 64 us of hub time, which adds one step to each
+  // pose register, and B's rates add one more every 16 us of block time:
+  // 4,096, 64 and -64 accumulator units a microsecond. Any dt_l from 33 to
+  // 47 us gives POSE_ANGLE 3, POSE_TX 3 and POSE_TY -4.
+  localparam longint GYRO_LEAD_PS = 39_500_000;
+
+  task automatic gyro_block_time();
+    longint taken_ps;
+
+    apply_reset(RESET_CORE, CORE_RESET_PS);
+    make_frames();
+    wait_clear();
+    reg_write_word(ADDR_GAIN_ROT, 16'd16384);
+    reg_write_word(ADDR_GAIN_TX, 16'd2048);
+    reg_write_word(ADDR_GAIN_TY, 16'd2048);
+    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_GYRO_EN);
+    gyro_send({16'd1000, 16'd4096, 16'd512, -16'sd512});
+    gyro_send({16'd1064, 16'd16384, 16'd2048, -16'sd2048});
+    taken_ps = now_ps();
+
+    plan_free_ps = taken_ps + GYRO_LEAD_PS;
+    void'(queue_frame(frame_command(0, 0, 0, 0)));
+    drain();
+    reg_expect(ADDR_DONE, 16'd1, 16'hFFFF, "frame extrapolated over block time");
+    reg_expect(ADDR_DROPPED, 16'd0, 16'hFFFF, "frame extrapolated over block time");
+    reg_expect(ADDR_POSE_ANGLE, 16'd3, 16'hFFFF, "angle extrapolated over block time");
+    reg_expect(ADDR_POSE_TX, 16'd3, 16'hFFFF, "shift_x extrapolated over block time");
+    reg_expect(ADDR_POSE_TY, 16'hFFFC, 16'hFFFF, "shift_y extrapolated over block time");
+  endtask
+
+  // ==================================================================
   // Run: netlist
   // ==================================================================
 
+  localparam int FAULT_CORRUPT_SOF = 1;
+  localparam int FAULT_LANE_RESET  = 5;
+
   string clocks = "mixed";
 
+  // A slot of FAULT_PAIRS or FAULT_NOISE sends no SOF in any lane, so it
+  // gives neither an image nor a drop. After a reset or a corrupt SOF the
+  // bench no longer knows a lane's symbol error count.
+  task automatic netlist_scan(output int slots, output logic counts_known);
+    logic [63:0] command;
+    int          pc;
+
+    slots        = 0;
+    counts_known = 1'b1;
+    pc           = 0;
+    while (pc < STIM_WORDS && stim_mem[pc][63:56] !== 8'h0F) begin
+      command = stim_mem[pc];
+      if (command[63:56] == 8'h03 && (command[39:32] == FAULT_PAIRS || command[39:32] == FAULT_NOISE))
+        slots = slots + 1;
+      if (command[63:56] == 8'h0C
+       || (command[63:56] == 8'h03 && (command[39:32] == FAULT_CORRUPT_SOF || command[39:32] == FAULT_LANE_RESET)))
+        counts_known = 1'b0;
+      pc = pc + ((command[63:56] == 8'h04) ? 2 : 1);
+    end
+  endtask
+
   task automatic run_netlist();
     logic [15:0] dropped;
+    logic [15:0] causes;
+    int          slots;
+    logic        counts_known;
+    int          held;
 
     if ($value$plusargs("clocks=%s", clocks))
       ;
@@ -1722,18 +1977,33 @@
     load_case({"netlist/", clocks});
     if (errors != 0)
       return;
+    netlist_scan(slots, counts_known);
     power_on_reset();
     run_commands();
     finish_case();
     close_frame();
 
+    // Every lane's symbol error count against the invalid symbols it was
+    // sent, and STATUS.DROPPED against DROP_CAUSES
+    if (!counts_known)
+      fail("the case resets a lane or corrupts an SOF, so the bench cannot check its lane error counts");
+    for (int k = 0; k < LANES; k++) begin
+      held = (lane_invalid_sent[k] > COUNT_HELD) ? COUNT_HELD : lane_invalid_sent[k];
+      reg_expect(8'(ADDR_LANE_ERRORS + k), 16'(held), 16'h00FF,
+                 $sformatf("end of case, %0d invalid symbols sent in lane %0d", lane_invalid_sent[k], k));
+    end
+    reg_read_word(ADDR_DROP_CAUSES, causes);
+    dropped_expect(causes, $sformatf("end of case, DROP_CAUSES %04h", causes));
+    $display("lanes sent %0d, %0d, %0d and %0d invalid symbols, DROP_CAUSES reads %04h",
+             lane_invalid_sent[0], lane_invalid_sent[1], lane_invalid_sent[2], lane_invalid_sent[3], causes);
+
     // The case's own checks hold FRAMES_DROPPED to the model
     reg_read_word(ADDR_DROPPED, dropped);
-    $display("compared %0d frames, %0d dropped, %0d images of %0d beats in all, %0d register reads",
-             frames_closed, dropped, images_compared, beats_compared, registers_compared);
-    if (frames_closed == 0 || images_compared + int'(dropped) != frames_closed)
+    $display("compared %0d frames, %0d error slots, %0d dropped, %0d images of %0d beats in all, %0d register reads",
+             frames_closed - slots, slots, dropped, images_compared, beats_compared, registers_compared);
+    if (frames_closed - slots <= 0 || images_compared + int'(dropped) != frames_closed - slots)
       fail($sformatf("%0d frames sent, %0d dropped and %0d images compared, one image per frame kept expected",
-                     frames_closed, dropped, images_compared));
+                     frames_closed - slots, dropped, images_compared));
     if (beats_compared != longint'(images_compared) * IMAGE_BEATS)
       fail($sformatf("%0d beats compared in %0d images", beats_compared, images_compared));
     $display("FIGURE netlist_frames_matched %0d", frames_matched);
@@ -1779,6 +2049,10 @@
         if (errors == 0) begin
           power_on_reset();
           run_commands();
+          if (test_name == "lanes")
+            lanes_held_code_errors();
+          if (test_name == "gyro")
+            gyro_block_time();
           finish_case();
         end
       end
diff -ruN a/tb/vigor_tb_lane.sv b/tb/vigor_tb_lane.sv
--- a/tb/vigor_tb_lane.sv
+++ b/tb/vigor_tb_lane.sv
@@ -48,6 +48,13 @@
   localparam logic [7:0]  FAULT_BURST     = 8'd8;
   localparam logic [7:0]  FAULT_IDLE      = 8'd9;
   localparam logic [7:0]  FAULT_CLOCK     = 8'd10;
+  localparam logic [7:0]  FAULT_PAIRS     = 8'd11;
+  localparam logic [7:0]  FAULT_NOISE     = 8'd12;
+  localparam logic [7:0]  FAULT_ROWS      = 8'd13;
+
+  // One-row frames of FAULT_ROWS: SOF, eight bytes and the CRC
+  localparam int          SHORT_SYMBOLS   = 10;
+  localparam int          SHORT_FRAMES    = (FRAME_SYMBOLS - 1) / SHORT_SYMBOLS;
 
   // ==================================================================
   // 8b/10b encoder
@@ -190,6 +197,8 @@
   logic [63:0] row_stripe   = 64'd0;
   logic [7:0]  row_crc      = 8'd0;
   logic        halted       = 1'b0;
+  logic        second_half  = 1'b0;
+  int          pair_start   = 0;
   event        fault_reset;
 
   initial begin
@@ -234,7 +243,15 @@
       fault_code  = plan_command[39:32];
       fault_row   = plan_command[54:48];
       plan_index  = sent + 1;
-      if (plan_command[43:40] != 4'(INDEX))
+      pair_start  = second_half ? 1 : 0;
+
+      // Faults from FAULT_PAIRS on take a lane mask, and the other lanes
+      // stay idle for the frame
+      if (fault_code >= FAULT_PAIRS) begin
+        if (!plan_command[40 + INDEX])
+          fault_code = FAULT_SILENT;
+      end
+      else if (plan_command[43:40] != 4'(INDEX))
         fault_code = FAULT_NONE;
     end
 
@@ -247,8 +264,23 @@
       row    = (symbol - 1) / 9;
       column = (symbol - 1) % 9;
 
-      if (fault_code == FAULT_SILENT)
+      if (fault_code == FAULT_SILENT || fault_code == FAULT_PAIRS || fault_code == FAULT_NOISE)
         value = 8'h1C;
+      else if (fault_code == FAULT_ROWS) begin
+        column = symbol % SHORT_SYMBOLS;
+        if (symbol >= SHORT_FRAMES * SHORT_SYMBOLS)
+          value = 8'h1C;
+        else if (column == 0)
+          value = 8'hBC;
+        else begin
+          if (column == 1) begin
+            row_stripe = fetch_stripe;
+            row_crc    = crc8(row_stripe, 8, 8'h00);
+          end
+          control = 1'b0;
+          value   = (column < 9) ? row_stripe[8 * (column - 1) +: 8] : row_crc;
+        end
+      end
       else if (symbol == 0)
         value = 8'hBC;
       else begin
@@ -279,7 +311,9 @@
 
       if ((fault_code == FAULT_SOF && symbol == 0)
        || (fault_code == FAULT_SYMBOL && symbol > 0 && row == int'(fault_row) && column == 0)
-       || (fault_code == FAULT_BURST && symbol > 0 && row >= int'(fault_row))) begin
+       || (fault_code == FAULT_BURST && symbol > 0 && row >= int'(fault_row))
+       || (fault_code == FAULT_PAIRS && symbol >= pair_start && symbol < pair_start + 2 * int'(fault_row))
+       || fault_code == FAULT_NOISE) begin
         invalid          = 1'b1;
         code_errors_sent = code_errors_sent + 1;
       end
@@ -324,7 +358,9 @@
         edge_ps  = longint'($realtime * 1000.0);
         position = active ? symbol : -1;
         halted   = 1'b0;
+        second_half = 1'b0;
         send_symbol(edge_ps, first);
+        second_half = 1'b1;
         send_symbol(edge_ps, second);
         prefetch();
         #1;
@@ -339,7 +375,9 @@
       // A stopped clock stays low from the cycle that opens the fault row
       // to the end of the frame, and idle follows
       halted = active && fault_code == FAULT_CLOCK && symbol >= 1 + 9 * int'(fault_row);
+      second_half = 1'b0;
       send_symbol(edge_ps, first);
+      second_half = 1'b1;
       send_symbol(edge_ps + period / 2, second);
       prefetch();
       lane_clk = !halted;
