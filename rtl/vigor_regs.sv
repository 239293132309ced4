// ------------------------------------------------------------------
// vigor_regs.sv  Register file in the core domain
// ------------------------------------------------------------------

module vigor_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [15:0] access_rdata,

  output logic        ctrl_enable,
  output logic        gyro_enable,
  output logic [2:0]  weight_shift,
  output logic        readout_command,
  output logic        restart,
  output logic [15:0] frames,
  output logic [15:0] gain_rot,
  output logic [15:0] gain_tx,
  output logic [15:0] gain_ty,
  output logic [15:0] theta_offset,
  output logic [15:0] tx_offset,
  output logic [15:0] ty_offset,

  input  logic [15:0] pose_angle,
  input  logic [15:0] pose_tx_reg,
  input  logic [15:0] pose_ty_reg,
  input  logic [15:0] frame_count,

  input  logic        status_clearing,
  input  logic        pose_valid,
  input  logic        readout_pending,
  input  logic        readout_active,
  input  logic        running,
  input  logic [3:0]  lane_open,

  input  logic        count_images,
  input  logic        count_done,
  input  logic        count_dropped,
  input  logic        count_truncated,
  input  logic [2:0]  count_bad_rows,
  input  logic [5:0]  count_taps_off,
  input  logic [4:0]  drop_causes,
  input  logic [3:0]  drop_first_seen,

  input  logic [7:0]  lane_code_errors0,
  input  logic [7:0]  lane_code_errors1,
  input  logic [7:0]  lane_code_errors2,
  input  logic [7:0]  lane_code_errors3,
  input  logic [7:0]  lane_overflows0,
  input  logic [7:0]  lane_overflows1,
  input  logic [7:0]  lane_overflows2,
  input  logic [7:0]  lane_overflows3
);

  // ----------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------

  localparam logic [7:0] ADDR_ID               = 8'h00;
  localparam logic [7:0] ADDR_CTRL             = 8'h01;
  localparam logic [7:0] ADDR_FRAMES           = 8'h02;
  localparam logic [7:0] ADDR_STATUS           = 8'h03;
  localparam logic [7:0] ADDR_GAIN_ROT         = 8'h04;
  localparam logic [7:0] ADDR_GAIN_TX          = 8'h05;
  localparam logic [7:0] ADDR_GAIN_TY          = 8'h06;
  localparam logic [7:0] ADDR_THETA_OFFSET     = 8'h07;
  localparam logic [7:0] ADDR_TX_OFFSET        = 8'h08;
  localparam logic [7:0] ADDR_TY_OFFSET        = 8'h09;
  localparam logic [7:0] ADDR_POSE_ANGLE       = 8'h0A;
  localparam logic [7:0] ADDR_POSE_TX          = 8'h0B;
  localparam logic [7:0] ADDR_POSE_TY          = 8'h0C;
  localparam logic [7:0] ADDR_FRAME_COUNT      = 8'h0D;
  localparam logic [7:0] ADDR_IMAGES           = 8'h10;
  localparam logic [7:0] ADDR_FRAMES_DONE      = 8'h11;
  localparam logic [7:0] ADDR_FRAMES_DROPPED   = 8'h12;
  localparam logic [7:0] ADDR_FRAMES_TRUNCATED = 8'h13;
  localparam logic [7:0] ADDR_ROWS_BAD         = 8'h14;
  localparam logic [7:0] ADDR_TAPS_OFF         = 8'h15;
  localparam logic [7:0] ADDR_DROP_CAUSES      = 8'h16;
  localparam logic [7:0] ADDR_LANE0_ERRORS     = 8'h18;
  localparam logic [7:0] ADDR_LANE1_ERRORS     = 8'h19;
  localparam logic [7:0] ADDR_LANE2_ERRORS     = 8'h1A;
  localparam logic [7:0] ADDR_LANE3_ERRORS     = 8'h1B;

  localparam logic [15:0] ID_VALUE = 16'h5A04;

  logic write_strobe;

  assign write_strobe = access_valid && access_write;

  // ----------------------------------------------------------------
  // Control and settings
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable     <= 1'b0;
      gyro_enable     <= 1'b0;
      weight_shift    <= '0;
      readout_command <= 1'b0;
      restart         <= 1'b0;
    end else begin
      readout_command <= write_strobe && access_addr == ADDR_CTRL && access_wdata[8];
      restart         <= write_strobe && access_addr == ADDR_CTRL && access_wdata[9];
      if (write_strobe && access_addr == ADDR_CTRL) begin
        ctrl_enable  <= access_wdata[0];
        gyro_enable  <= access_wdata[1];
        weight_shift <= access_wdata[6:4];
      end
    end
  end

  // Each 16-bit setting is clocked only by its own write. Gates of
  // registers with a reset stay open during the reset: a reset that is
  // low from the start has no falling edge, and a simulator then clears
  // these registers only at a clock edge.
  localparam int SETTINGS = 7;

  localparam logic [SETTINGS-1:0][7:0] SETTING_ADDR = {
    ADDR_TY_OFFSET,
    ADDR_TX_OFFSET,
    ADDR_THETA_OFFSET,
    ADDR_GAIN_TY,
    ADDR_GAIN_TX,
    ADDR_GAIN_ROT,
    ADDR_FRAMES
  };

  logic [SETTINGS-1:0][15:0] setting;

  for (genvar i = 0; i < SETTINGS; i++) begin : g_setting
    logic setting_clock;

    vigor_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_strobe && access_addr == SETTING_ADDR[i]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (setting_clock)
    );

    always_ff @(posedge setting_clock or negedge rst_n) begin
      if (!rst_n)
        setting[i] <= '0;
      else
        setting[i] <= access_wdata;
    end
  end

  assign frames       = setting[0];
  assign gain_rot     = setting[1];
  assign gain_tx      = setting[2];
  assign gain_ty      = setting[3];
  assign theta_offset = setting[4];
  assign tx_offset    = setting[5];
  assign ty_offset    = setting[6];

  // ----------------------------------------------------------------
  // Pose of the last frame started
  // ----------------------------------------------------------------

  // The pose unit's outputs already hold the next frame's pose once it
  // is computed, and a dropped frame computes one too, so the values
  // are taken only when a frame starts to be released.
  logic        running_q;
  logic        started_clock;
  logic [15:0] started_angle;
  logic [15:0] started_tx;
  logic [15:0] started_ty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running_q <= 1'b0;
    else
      running_q <= running;
  end

  vigor_clock_gate u_started_gate (
    .clk         (clk),
    .enable      ((running && !running_q) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (started_clock)
  );

  always_ff @(posedge started_clock or negedge rst_n) begin
    if (!rst_n) begin
      started_angle <= '0;
      started_tx    <= '0;
      started_ty    <= '0;
    end else begin
      started_angle <= pose_angle;
      started_tx    <= pose_tx_reg;
      started_ty    <= pose_ty_reg;
    end
  end

  // ----------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------

  logic [15:0] images;
  logic [15:0] frames_done;
  logic [15:0] frames_dropped;
  logic [15:0] frames_truncated;
  logic [15:0] rows_bad;
  logic [15:0] taps_off;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [5:0] increment);
    logic [16:0] total;
    total = {1'b0, count} + {11'b0, increment};
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  // A counter is clocked only by its increments and its clearing write.
  // Every other edge would add 0.
  localparam int COUNTERS = 6;

  localparam logic [COUNTERS-1:0][7:0] COUNTER_ADDR = {
    ADDR_TAPS_OFF,
    ADDR_ROWS_BAD,
    ADDR_FRAMES_TRUNCATED,
    ADDR_FRAMES_DROPPED,
    ADDR_FRAMES_DONE,
    ADDR_IMAGES
  };

  logic [COUNTERS-1:0][5:0]  counter_step;
  logic [COUNTERS-1:0][15:0] counter_value;

  assign counter_step[0] = {5'b0, count_images};
  assign counter_step[1] = {5'b0, count_done};
  assign counter_step[2] = {5'b0, count_dropped};
  assign counter_step[3] = {5'b0, count_truncated};
  assign counter_step[4] = {3'b0, count_bad_rows};
  assign counter_step[5] = count_taps_off;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clear;
    logic counter_clock;

    assign counter_clear = write_strobe && access_addr == COUNTER_ADDR[i];

    vigor_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_step[i] != 6'd0 || counter_clear || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n)
        counter_value[i] <= '0;
      else if (counter_clear)
        counter_value[i] <= '0;
      else
        counter_value[i] <= saturating_add(counter_value[i], counter_step[i]);
    end
  end

  assign images           = counter_value[0];
  assign frames_done      = counter_value[1];
  assign frames_dropped   = counter_value[2];
  assign frames_truncated = counter_value[3];
  assign rows_bad         = counter_value[4];
  assign taps_off         = counter_value[5];

  // ----------------------------------------------------------------
  // Drop causes
  // ----------------------------------------------------------------

  // A drop in the cycle of the clearing write is kept, so that no drop
  // goes unseen.
  logic [4:0] causes_seen;
  logic [3:0] first_seen_last;
  logic       causes_clear;

  assign causes_clear = write_strobe && access_addr == ADDR_DROP_CAUSES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      causes_seen     <= '0;
      first_seen_last <= '0;
    end else begin
      causes_seen <= (causes_clear ? 5'b0 : causes_seen) | drop_causes;
      if (drop_causes[4]) begin
        first_seen_last <= drop_first_seen;
      end else if (causes_clear) begin
        first_seen_last <= '0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  logic [15:0] read_value;
  logic        frames_dropped_seen;

  assign frames_dropped_seen = |causes_seen;

  always_comb begin
    case (access_addr)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_CTRL:             read_value = {9'b0, weight_shift, 2'b0, gyro_enable, ctrl_enable};
      ADDR_FRAMES:           read_value = frames;
      ADDR_STATUS:           read_value = {4'b0, lane_open, 2'b0, frames_dropped_seen, running, readout_active, readout_pending,
                                           pose_valid, status_clearing};
      ADDR_GAIN_ROT:         read_value = gain_rot;
      ADDR_GAIN_TX:          read_value = gain_tx;
      ADDR_GAIN_TY:          read_value = gain_ty;
      ADDR_THETA_OFFSET:     read_value = theta_offset;
      ADDR_TX_OFFSET:        read_value = tx_offset;
      ADDR_TY_OFFSET:        read_value = ty_offset;
      ADDR_POSE_ANGLE:       read_value = started_angle;
      ADDR_POSE_TX:          read_value = started_tx;
      ADDR_POSE_TY:          read_value = started_ty;
      ADDR_FRAME_COUNT:      read_value = frame_count;
      ADDR_IMAGES:           read_value = images;
      ADDR_FRAMES_DONE:      read_value = frames_done;
      ADDR_FRAMES_DROPPED:   read_value = frames_dropped;
      ADDR_FRAMES_TRUNCATED: read_value = frames_truncated;
      ADDR_ROWS_BAD:         read_value = rows_bad;
      ADDR_TAPS_OFF:         read_value = taps_off;
      ADDR_DROP_CAUSES:      read_value = {4'b0, first_seen_last, 3'b0, causes_seen};
      ADDR_LANE0_ERRORS:     read_value = {lane_overflows0, lane_code_errors0};
      ADDR_LANE1_ERRORS:     read_value = {lane_overflows1, lane_code_errors1};
      ADDR_LANE2_ERRORS:     read_value = {lane_overflows2, lane_code_errors2};
      ADDR_LANE3_ERRORS:     read_value = {lane_overflows3, lane_code_errors3};
      default:               read_value = '0;
    endcase
  end

  logic rdata_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      access_done <= 1'b0;
    else
      access_done <= access_valid;
  end

  vigor_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge rst_n) begin
    if (!rst_n)
      access_rdata <= '0;
    else
      access_rdata <= access_write ? 16'h0000 : read_value;
  end

endmodule
