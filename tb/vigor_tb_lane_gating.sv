// ------------------------------------------------------------------
// vigor_tb_lane_gating.sv  Partition testbench for gated registers
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vigor_tb_lane_gating;

  import vigor_pkg::*;

  // ==================================================================
  // Sizes and limits
  // ==================================================================

  localparam int          S               = PHOTON_SLOTS;
  localparam int          FRAMES_MAX      = 128;
  localparam int          ROWS_MAX        = 128;
  localparam int          LANE_PERIOD_PS  = 39988;
  localparam int          LANE_DATA_PS    = 10000;
  localparam int          CORE_RESET_PS   = 125000;
  localparam int          LANE_RESET_PS   = 80000;
  localparam int          REPORTED_ERRORS = 30;
  localparam int          WAIT_CYCLES     = 20000;
  localparam longint      WATCHDOG_PS     = 64'd4_000_000_000;

  localparam logic [7:0]  SOF_BYTE        = 8'hBC;
  localparam logic [7:0]  IDLE_BYTE       = 8'h1C;

  // ==================================================================
  // Run control and reporting
  // ==================================================================

  string  test_name      = "";
  int     errors         = 0;
  int     checked        = 0;
  real    core_period_ns = 7.8125;
  int     lane_number    = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR %0d ps %s", now_ps(), message);
  endfunction

  initial begin
    #(WATCHDOG_PS / 1000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // ==================================================================
  // Clocks and design
  // ==================================================================

  logic                                 core_clk     = 1'b0;
  logic                                 lane_clk     = 1'b0;
  logic                                 core_rst_n   = 1'b0;
  logic                                 lane_rst_n   = 1'b0;
  logic [19:0]                          lane_data    = 20'd0;
  logic                                 row_release  = 1'b0;
  logic                                 row_discard  = 1'b0;
  logic                                 pose_load    = 1'b0;
  logic [15:0]                          pose_a       = 16'd0;
  logic [15:0]                          pose_b       = 16'd0;
  logic [15:0]                          pose_tx      = 16'd0;
  logic [15:0]                          pose_ty      = 16'd0;
  logic [S-1:0]                         photon_ready = '0;
  logic [1:0]                           lane_index   = 2'd0;
  logic [1:0]                           scan_out;
  logic                                 row_avail;
  logic                                 row_first;
  logic                                 row_good;
  logic                                 row_cut;
  logic                                 row_ready;
  logic [S-1:0]                         photon_valid;
  logic [PHOTON_WIDTH*PHOTON_SLOTS-1:0] photon_data;
  logic                                 status_open;
  logic                                 status_busy;
  logic [7:0]                           status_code_errors;
  logic [7:0]                           status_overflows;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      ;
    if ($value$plusargs("lane=%d", lane_number))
      ;
    lane_index = 2'(lane_number);
    #1.7;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  vigor_lane dut (
    .lane_clk           (lane_clk),
    .lane_data          (lane_data),
    .lane_rst_n         (lane_rst_n),
    .scan_in            (2'b00),
    .scan_out           (scan_out),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .row_avail          (row_avail),
    .row_first          (row_first),
    .row_good           (row_good),
    .row_cut            (row_cut),
    .row_ready          (row_ready),
    .row_release        (row_release),
    .row_discard        (row_discard),
    .pose_load          (pose_load),
    .pose_a             (pose_a),
    .pose_b             (pose_b),
    .pose_tx            (pose_tx),
    .pose_ty            (pose_ty),
    .photon_valid       (photon_valid),
    .photon_ready       (photon_ready),
    .photon_data        (photon_data),
    .status_open        (status_open),
    .status_busy        (status_busy),
    .status_code_errors (status_code_errors),
    .status_overflows   (status_overflows),
    .lane_index         (lane_index)
  );

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // ==================================================================
  // Frames
  // ==================================================================

  // The lane's own stripe of each row, column c of the stripe in bit c
  logic [63:0] stripe [FRAMES_MAX][ROWS_MAX];
  int          frame_rows [FRAMES_MAX];
  logic [15:0] frame_a    [FRAMES_MAX];
  logic [15:0] frame_b    [FRAMES_MAX];
  logic [15:0] frame_tx   [FRAMES_MAX];
  logic [15:0] frame_ty   [FRAMES_MAX];
  logic        frame_drop [FRAMES_MAX];
  int          frames_made = 0;

  // Coefficients stay within the ranges that the top's pose unit keeps:
  // a and b within 16,384, the shifts within 384 pixels
  function automatic logic [15:0] random_signed(input int limit);
    return 16'(int'($urandom_range(2 * limit)) - limit);
  endfunction

  function automatic int make_frame(input int rows, input int percent, input logic drop);
    int frame;
    frame = frames_made;
    frames_made = frames_made + 1;
    frame_rows[frame] = rows;
    frame_drop[frame] = drop;
    frame_a[frame]    = random_signed(16384);
    frame_b[frame]    = random_signed(16384);
    frame_tx[frame]   = ($urandom_range(3) == 0) ? random_signed(24576) : random_signed(2048);
    frame_ty[frame]   = ($urandom_range(3) == 0) ? random_signed(24576) : random_signed(2048);
    for (int row = 0; row < ROWS_MAX; row++)
      for (int column = 0; column < 64; column++)
        stripe[frame][row][column] = ($urandom_range(99) < percent);
    return frame;
  endfunction

  // ==================================================================
  // Lane transmitter
  // ==================================================================

  // Codes are written abcdei and fghj with bit a leftmost; the lane sends
  // bit a in bit 0 of the symbol
  function automatic logic [5:0] code6(input logic [4:0] value);
    case (value)
      5'd0:    return 6'b100111;
      5'd1:    return 6'b011101;
      5'd2:    return 6'b101101;
      5'd3:    return 6'b110001;
      5'd4:    return 6'b110101;
      5'd5:    return 6'b101001;
      5'd6:    return 6'b011001;
      5'd7:    return 6'b111000;
      5'd8:    return 6'b111001;
      5'd9:    return 6'b100101;
      5'd10:   return 6'b010101;
      5'd11:   return 6'b110100;
      5'd12:   return 6'b001101;
      5'd13:   return 6'b101100;
      5'd14:   return 6'b011100;
      5'd15:   return 6'b010111;
      5'd16:   return 6'b011011;
      5'd17:   return 6'b100011;
      5'd18:   return 6'b010011;
      5'd19:   return 6'b110010;
      5'd20:   return 6'b001011;
      5'd21:   return 6'b101010;
      5'd22:   return 6'b011010;
      5'd23:   return 6'b111010;
      5'd24:   return 6'b110011;
      5'd25:   return 6'b100110;
      5'd26:   return 6'b010110;
      5'd27:   return 6'b110110;
      5'd28:   return 6'b001110;
      5'd29:   return 6'b101110;
      5'd30:   return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code4(input logic [2:0] value);
    case (value)
      3'd0:    return 4'b1011;
      3'd1:    return 4'b1001;
      3'd2:    return 4'b0101;
      3'd3:    return 4'b1100;
      3'd4:    return 4'b1101;
      3'd5:    return 4'b1010;
      3'd6:    return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  // Returns {running disparity after the symbol, symbol}, 1 for positive
  function automatic logic [10:0] encode(input logic [7:0] value, input logic control, input logic disparity);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] symbol;
    logic       middle;
    logic       alternate;

    six = control ? 6'b001111 : code6(value[4:0]);
    if (disparity && ($countones(six) != 3 || (!control && value[4:0] == 5'd7)))
      six = ~six;
    middle = ($countones(six) == 3) ? disparity : !disparity;

    alternate = (!middle && (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20))
             || ( middle && (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14));
    if (control && value[7:5] == 3'd5)
      four = 4'b0101;
    else if (!control && value[7:5] == 3'd7 && alternate)
      four = 4'b0111;
    else
      four = code4(value[7:5]);
    if (middle && ($countones(four) != 2 || value[7:5] == 3'd3 || (control && value[7:5] == 3'd5)))
      four = ~four;

    for (int i = 0; i < 6; i++)
      symbol[i] = six[5 - i];
    for (int i = 0; i < 4; i++)
      symbol[6 + i] = four[3 - i];
    return {($countones(four) == 2) ? middle : !middle, symbol};
  endfunction

  function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int b = 0; b < 8; b++)
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    return value;
  endfunction

  function automatic logic [7:0] crc8(input logic [63:0] bytes);
    logic [7:0] crc;
    crc = 8'd0;
    for (int j = 0; j < 8; j++)
      crc = crc_step(crc, bytes[8 * j +: 8]);
    return crc;
  endfunction

  // Known codes, and the CRC of the ASCII string 123456789
  initial begin
    if (encode(SOF_BYTE, 1'b1, 1'b0) != {1'b1, 10'h17C} || encode(SOF_BYTE, 1'b1, 1'b1) != {1'b0, 10'h283}
        || encode(8'hB5, 1'b0, 1'b0) != {1'b0, 10'h155} || encode(IDLE_BYTE, 1'b1, 1'b0) != {1'b0, 10'h0BC}
        || crc_step(crc8(64'h3837363534333231), 8'h39) != 8'hF4)
      fail("8b/10b encoder or CRC self-check");
  end

  // Bytes waiting to be sent, with bit 8 marking a control symbol and
  // bit 9 a symbol coded for the wrong running disparity
  logic [9:0] lane_queue [$];
  logic       disparity = 1'b0;
  int         frames_sent = 0;
  int         errors_sent = 0;

  task automatic queue_frame(input int frame);
    lane_queue.push_back({2'b01, SOF_BYTE});
    for (int row = 0; row < frame_rows[frame]; row++) begin
      for (int j = 0; j < 8; j++)
        lane_queue.push_back({2'b00, stripe[frame][row][8 * j +: 8]});
      lane_queue.push_back({2'b00, crc8(stripe[frame][row])});
    end
    // Idle inside a frame ends it early, so short frames need no filler rows
    if (frame_rows[frame] < ROWS_MAX)
      lane_queue.push_back({2'b01, IDLE_BYTE});
  endtask

  // A symbol error leaves the running disparity as it was
  function automatic logic [9:0] next_symbol();
    logic [9:0]  entry;
    logic [10:0] coded;
    entry = (lane_queue.size() > 0) ? lane_queue.pop_front() : {2'b01, IDLE_BYTE};
    coded = encode(entry[7:0], entry[8], disparity ^ entry[9]);
    if (!entry[9])
      disparity = coded[10];
    return coded[9:0];
  endfunction

  // Data launched at a rising edge are stable well before the falling
  // edge that captures them
  initial begin
    logic [9:0] first;
    logic [9:0] second;
    #3.1;
    forever begin
      lane_clk = 1'b1;
      first  = next_symbol();
      second = next_symbol();
      #(LANE_DATA_PS / 1000.0);
      lane_data = {second, first};
      #((LANE_PERIOD_PS / 2 - LANE_DATA_PS) / 1000.0);
      lane_clk = 1'b0;
      #((LANE_PERIOD_PS - LANE_PERIOD_PS / 2) / 1000.0);
    end
  end

  // ==================================================================
  // Reference photons
  // ==================================================================

  function automatic photon_t reference(input int frame, input int row, input int column);
    longint  a;
    longint  b;
    longint  dx;
    longint  dy;
    longint  x_sum;
    longint  y_sum;
    longint  x;
    longint  y;
    int      fx;
    int      fy;
    photon_t photon;

    a     = longint'(signed'(frame_a[frame]));
    b     = longint'(signed'(frame_b[frame]));
    dx    = 64 * lane_number + column - 128;
    dy    = row - 64;
    x_sum = a * dx - b * dy + 256 * longint'(signed'(frame_tx[frame])) + 128 * 16384;
    y_sum = b * dx + a * dy + 256 * longint'(signed'(frame_ty[frame])) + 64 * 16384;
    x     = x_sum >>> 14;
    y     = y_sum >>> 14;
    fx    = int'((x_sum >>> 10) & 15);
    fy    = int'((y_sum >>> 10) & 15);
    if (x < -2)
      x = -2;
    if (x > 256)
      x = 256;
    if (y < -2)
      y = -2;
    if (y > 128)
      y = 128;

    photon.x   = 10'(x);
    photon.y   = 9'(y);
    photon.w00 = 9'((16 - fx) * (16 - fy));
    photon.w10 = 9'(fx * (16 - fy));
    photon.w01 = 9'((16 - fx) * fy);
    photon.w11 = 9'(fx * fy);
    return photon;
  endfunction

  // Each nonzero word of a row gives its set bits in order, S per cycle,
  // the first of each group to slot 0. Every slot keeps a ring of the
  // photons it still owes.
  localparam int EXPECTED_MAX = 8192;

  photon_t expected [S][EXPECTED_MAX];
  int      expected_head [S] = '{default: 0};
  int      expected_tail [S] = '{default: 0};

  task automatic expect_row(input int frame, input int row);
    int slot;
    for (int word = 0; word < 4; word++) begin
      slot = 0;
      for (int bit_index = 0; bit_index < 16; bit_index++)
        if (stripe[frame][row][16 * word + bit_index]) begin
          expected[slot][expected_tail[slot] % EXPECTED_MAX] = reference(frame, row, 16 * word + bit_index);
          expected_tail[slot] = expected_tail[slot] + 1;
          slot = (slot + 1) % S;
        end
    end
  endtask

  function automatic int expected_count();
    int count;
    count = 0;
    for (int slot = 0; slot < S; slot++)
      count = count + expected_tail[slot] - expected_head[slot];
    return count;
  endfunction

  task automatic forget_expected();
    for (int slot = 0; slot < S; slot++)
      expected_head[slot] = expected_tail[slot];
  endtask

  // ==================================================================
  // Photon ports
  // ==================================================================

  // Ready patterns: 0 always ready, 1 random, 2 long stalls with bursts
  int           ready_mode    = 1;
  int           ready_percent = 60;
  photon_t      held [S];
  logic [S-1:0] was_held      = '0;

  always @(posedge core_clk) begin
    photon_t photon;
    for (int slot = 0; slot < S; slot++) begin
      photon = photon_data[PHOTON_WIDTH * slot +: PHOTON_WIDTH];

      // A record is held unchanged while its ready is low
      if (was_held[slot] && (!photon_valid[slot] || photon != held[slot]))
        fail($sformatf("slot %0d dropped or changed a held record", slot));
      was_held[slot] = photon_valid[slot] && !photon_ready[slot];
      held[slot]     = photon;

      if (photon_valid[slot] && photon_ready[slot]) begin
        if (expected_head[slot] == expected_tail[slot])
          fail($sformatf("slot %0d sent a photon that no released row holds: %h", slot, photon));
        else begin
          if (photon != expected[slot][expected_head[slot] % EXPECTED_MAX])
            fail($sformatf("slot %0d sent %h, expected %h", slot, photon,
                           expected[slot][expected_head[slot] % EXPECTED_MAX]));
          else
            checked = checked + 1;
          expected_head[slot] = expected_head[slot] + 1;
        end
      end
    end
  end

  // A core reset drops the records in the queues
  always @(negedge core_rst_n)
    was_held = '0;

  always @(negedge core_clk) begin
    for (int slot = 0; slot < S; slot++)
      case (ready_mode)
        0:       photon_ready[slot] <= 1'b1;
        1:       photon_ready[slot] <= ($urandom_range(99) < ready_percent);
        default: photon_ready[slot] <= ($urandom_range(15) == 0) ? !photon_ready[slot] : photon_ready[slot];
      endcase
  end

  // No port moves a transfer while the core is in reset
  always @(posedge core_clk)
    if (!core_rst_n && (photon_valid != '0 || row_avail || row_ready))
      fail("a core port is active in core reset");

  // ==================================================================
  // Row release and coefficients, as the top sends them
  // ==================================================================

  // Frames whose SOF has been sent, in order; a released first row takes
  // the oldest
  int   sent_frames [$];
  int   row_frame = -1;
  int   row_number = 0;
  int   frame_loaded = -1;
  int   holdoff = 0;

  always @(negedge core_clk) begin
    row_release <= 1'b0;
    row_discard <= 1'b0;
    pose_load   <= 1'b0;
    if (holdoff > 0)
      holdoff = holdoff - 1;
    else if (core_rst_n && row_avail) begin
      int frame;
      if (!row_good)
        fail("a row sent with a good CRC is presented as bad");
      frame = row_first ? ((sent_frames.size() > 0) ? sent_frames[0] : -1) : row_frame;
      if (frame < 0)
        fail("a row is presented with no frame sent");
      else if (frame_drop[frame]) begin
        row_discard <= 1'b1;
        holdoff = 2;
        if (row_first) begin
          void'(sent_frames.pop_front());
          row_frame  = frame;
          row_number = 0;
        end
        else
          row_number = row_number + 1;
      end
      else if (row_first && frame_loaded != frame) begin
        pose_load    <= 1'b1;
        pose_a       <= frame_a[frame];
        pose_b       <= frame_b[frame];
        pose_tx      <= frame_tx[frame];
        pose_ty      <= frame_ty[frame];
        frame_loaded = frame;
        holdoff      = 2;
      end
      else if (row_ready) begin
        row_release <= 1'b1;
        holdoff = 2;
        if (row_first) begin
          void'(sent_frames.pop_front());
          row_frame  = frame;
          row_number = 0;
        end
        else
          row_number = row_number + 1;
        if (row_number >= frame_rows[frame])
          fail($sformatf("row %0d of frame %0d released, which has %0d rows", row_number, frame,
                         frame_rows[frame]));
        else
          expect_row(frame, row_number);
      end
    end
  end

  // ==================================================================
  // Sequencing
  // ==================================================================

  task automatic send(input int frame);
    sent_frames.push_back(frame);
    queue_frame(frame);
    frames_sent = frames_sent + 1;
  endtask

  // A row is presented some four lane cycles after its CRC byte
  task automatic wait_lane_idle();
    while (lane_queue.size() > 0)
      @(posedge lane_clk);
    repeat (8)
      @(posedge lane_clk);
  endtask

  task automatic wait_open();
    int cycles;
    cycles = 0;
    while (!status_open && cycles < WAIT_CYCLES) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (!status_open)
      fail("lane port did not open");
  endtask

  // Everything sent is released and every photon has left
  task automatic drain(input string context_text);
    int cycles;
    int quiet;
    cycles = 0;
    quiet  = 0;
    wait_lane_idle();
    while (quiet < 16 && cycles < WAIT_CYCLES) begin
      @(posedge core_clk);
      cycles = cycles + 1;
      quiet  = (row_avail || status_busy || expected_count() > 0 || photon_valid != '0) ? 0 : quiet + 1;
    end
    if (expected_count() > 0)
      fail($sformatf("%s: %0d photons never came out", context_text, expected_count()));
    if (sent_frames.size() > 0)
      fail($sformatf("%s: %0d frames were never presented", context_text, sent_frames.size()));
    core_cycles(4);
  endtask

  // After a reset the pipeline and the frame in progress are gone. The next
  // pose waits until the partition has been seen empty, as the top's does
  // after a frame that ends early.
  task automatic settle_after_reset();
    int quiet;
    wait_lane_idle();
    wait_open();
    quiet = 0;
    while (quiet < 8) begin
      @(posedge core_clk);
      quiet = (status_busy || row_avail) ? 0 : quiet + 1;
    end
    sent_frames.delete();
    row_frame = -1;
    if (expected_count() > 0)
      fail($sformatf("%0d photons of rows released before the reset never came out", expected_count()));
    forget_expected();
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    #200;
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_open();
  endtask

  // ==================================================================
  // Run: flow
  // ==================================================================

  // Frames back to back, so that a frame's first row is released while
  // the previous frame's photons still wait in the queues, at every ready
  // pattern, with dropped frames between them
  task automatic run_flow();
    int frame;
    for (int round = 0; round < 3; round++) begin
      ready_mode = round;
      for (int count = 0; count < 6; count++) begin
        frame = make_frame(4 + int'($urandom_range(12)), 10 + 15 * count, (count == 3));
        send(frame);
      end
      drain($sformatf("ready pattern %0d", round));
    end
    ready_mode    = 1;
    ready_percent = 35;
    for (int count = 0; count < 3; count++)
      send(make_frame(ROWS_MAX, 25, 1'b0));
    drain("full frames");

    // Each frame ends with a full row under slow queues, so that the
    // next frame's row 0 waits in the finder while that row's last
    // photons stall in front of the multiply stage
    ready_percent = 25;
    for (int count = 0; count < 8; count++) begin
      frame = make_frame(3 + count % 3, 20, 1'b0);
      stripe[frame][frame_rows[frame] - 1] = '1;
      send(frame);
    end
    drain("frames that end with a full row");
  endtask

  // ==================================================================
  // Run: resets
  // ==================================================================

  // A dense row is released and the core reset follows it by each number
  // of cycles in turn, so that it lands while the row is fetched, found,
  // multiplied, split and queued. The next frame must come out whole.
  task automatic core_reset_sweep();
    int frame;
    int in_flight;
    in_flight = 0;
    for (int offset = 0; offset < 24; offset++) begin
      ready_mode    = (offset % 3 == 2) ? 2 : 1;
      ready_percent = 40;
      frame = make_frame(8, 60, 1'b0);
      send(frame);
      wait (row_frame == frame && row_number == 2);
      core_cycles(offset);
      #($urandom_range(int'(core_period_ns * 1000.0) - 1) / 1000.0);
      if (expected_count() > 0)
        in_flight = in_flight + 1;
      core_rst_n = 1'b0;
      forget_expected();
      #(CORE_RESET_PS / 1000.0);
      core_rst_n = 1'b1;
      settle_after_reset();

      frame = make_frame(6, 40, 1'b0);
      send(frame);
      drain($sformatf("frame after a core reset %0d cycles after a release", offset));
    end
    $display("%0d of 24 core resets fell with photons of released rows inside the partition", in_flight);
    if (in_flight < 20)
      fail("too few core resets fell while photons were inside the partition");
  endtask

  // The lane reset falls in each lane cycle of a dense row, for rows that
  // start on either symbol. Rows released before it come out, and so does
  // the next frame.
  task automatic lane_reset_sweep();
    int frame;
    for (int row = 2; row < 4; row++)
      for (int cycle = 0; cycle < 6; cycle++) begin
        ready_mode    = 1;
        ready_percent = 70;
        frame = make_frame(8, 60, 1'b0);
        wait_lane_idle();
        @(posedge lane_clk);
        #1;
        send(frame);

        // Symbols leave two at each rising edge, the SOF first
        repeat ((1 + 9 * row + 2 * cycle) / 2 + 1)
          @(posedge lane_clk);
        #($urandom_range(LANE_PERIOD_PS - 1) / 1000.0);
        lane_rst_n = 1'b0;
        #(LANE_RESET_PS / 1000.0);
        lane_rst_n = 1'b1;
        settle_after_reset();

        frame = make_frame(6, 40, 1'b0);
        send(frame);
        drain($sformatf("frame after a lane reset in cycle %0d of row %0d", cycle, row));
      end
  endtask

  task automatic run_resets();
    core_reset_sweep();
    lane_reset_sweep();
  endtask

  // ==================================================================
  // Run: disparity
  // ==================================================================

  // After a lane reset only the first symbol may have either running
  // disparity. The idles that follow it are coded for negative disparity
  // and leave it negative, so D.0.1 to D.2.1 coded for positive disparity
  // are errors. These codes end at negative disparity, so the idles after
  // them stay valid, and a decoder that took them as a new running
  // disparity would count nothing.
  task automatic run_disparity();
    for (int count = 1; count <= 3; count++) begin
      wait_lane_idle();
      lane_rst_n = 1'b0;
      #(LANE_RESET_PS / 1000.0);
      lane_rst_n = 1'b1;
      wait_open();
      repeat (4)
        @(posedge lane_clk);
      for (int symbol = 0; symbol < count; symbol++) begin
        lane_queue.push_back({2'b10, 8'h20 + 8'(symbol)});
        lane_queue.push_back({2'b01, IDLE_BYTE});
      end
      errors_sent = count;
      wait_lane_idle();
      core_cycles(8);
      if (status_code_errors != 8'(count))
        fail($sformatf("%0d symbols of the wrong disparity after a lane reset counted as %0d errors", count,
                       status_code_errors));
    end

    // Frames still decode after the errors
    for (int count = 0; count < 3; count++)
      send(make_frame(6, 30, 1'b0));
    drain("frames after symbols of the wrong disparity");
  endtask

  // ==================================================================
  // Main
  // ==================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "flow";
    power_on_reset();
    case (test_name)
      "flow":      run_flow();
      "resets":    run_resets();
      "disparity": run_disparity();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    if (status_code_errors != 8'(errors_sent) || status_overflows != 8'd0)
      fail($sformatf("%0d symbol errors and %0d overflows, %0d errors sent", status_code_errors, status_overflows,
                     errors_sent));
    if (checked == 0)
      fail("no photon was checked");
    $display("%0d photons checked, %0d frames sent, lane %0d", checked, frames_sent, lane_number);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
