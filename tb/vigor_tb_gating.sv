// ------------------------------------------------------------------
// vigor_tb_gating.sv  Testbench runs for the clock-gated registers
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vigor_tb_gating;

  // ==================================================================
  // Sizes, addresses and limits
  // ==================================================================

  localparam int          LANES           = 4;
  localparam int          REG_PERIOD_PS   = 62500;
  localparam int          CORE_START_PS   = 1700;
  localparam int          RESET_PS        = 250000;
  localparam int          CLEAR_CYCLES    = 512;
  localparam int          GYRO_WAIT       = 2000;
  localparam int          FRAME_SYMBOLS   = 1153;
  localparam int          SYMBOL_PS       = 20000;
  localparam int          REPORTED_ERRORS = 30;
  localparam longint      WATCHDOG_PS     = 64'd2_000_000_000;

  localparam logic [7:0]  ADDR_CTRL       = 8'h01;
  localparam logic [7:0]  ADDR_STATUS     = 8'h03;
  localparam logic [7:0]  ADDR_GAIN_ROT   = 8'h04;
  localparam logic [7:0]  ADDR_GAIN_TX    = 8'h05;
  localparam logic [7:0]  ADDR_GAIN_TY    = 8'h06;
  localparam logic [7:0]  ADDR_POSE_ANGLE = 8'h0A;
  localparam logic [7:0]  ADDR_POSE_TX    = 8'h0B;
  localparam logic [7:0]  ADDR_POSE_TY    = 8'h0C;
  localparam logic [7:0]  ADDR_DONE       = 8'h11;
  localparam logic [7:0]  ADDR_DROPPED    = 8'h12;

  localparam logic [15:0] CTRL_ENABLE     = 16'h0001;
  localparam logic [15:0] CTRL_GYRO_EN    = 16'h0002;
  localparam logic [15:0] STATUS_CLEARING = 16'h0001;

  // Port opening after the resets, from the interface specification
  localparam int          REG_OPEN_REG    = 7;
  localparam int          REG_OPEN_CORE   = 4;
  localparam int          LANE_OPEN_LANE  = 7;
  localparam int          ACK_CLOSE_REG   = 3;

  localparam int          LANE_PHASE_PS [LANES] = '{3100, 17700, 29300, 8900};

  // ==================================================================
  // Run control and reporting
  // ==================================================================

  string  test_name      = "";
  int     errors         = 0;
  real    core_period_ns = 7.8125;
  int     core_period_ps = 7812;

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
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // ==================================================================
  // Clocks and resets
  // ==================================================================

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      core_period_ps = int'(core_period_ns * 1000.0);
    #(CORE_START_PS / 1000.0);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    #13.1;
    forever begin
      #(REG_PERIOD_PS / 2000.0);
      reg_clk = !reg_clk;
    end
  end

  logic             core_rst_n = 1'b1;
  logic             reg_rst_n  = 1'b1;
  logic [LANES-1:0] lane_rst_n = '1;

  // ==================================================================
  // Design under test
  // ==================================================================

  wire  [19:0]      lane_data [LANES];
  wire  [LANES-1:0] lane_clk;
  logic [63:0]      gyro_data   = 64'd0;
  logic             gyro_valid  = 1'b0;
  wire              gyro_ready;
  wire  [63:0]      image_data;
  wire              image_valid;
  wire              reg_req;
  wire              reg_write;
  wire  [7:0]       reg_addr;
  wire  [15:0]      reg_wdata;
  wire  [15:0]      reg_rdata;
  wire              reg_ack;
  wire  [9:0]       scan_out;

  vigor dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .gyro_data   (gyro_data),
    .gyro_valid  (gyro_valid),
    .gyro_ready  (gyro_ready),
    .image_data  (image_data),
    .image_valid (image_valid),
    .image_ready (1'b1),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  // ==================================================================
  // Lane transmitters
  // ==================================================================

  // Frames are empty, so only their rows' timing matters
  int          plan_count = 0;
  longint      plan_start = 0;
  int          lane_plan  [LANES];
  int          lane_fetch [LANES];
  int          lane_position [LANES];
  int          lane_sent  [LANES];
  int          lane_invalid [LANES];
  wire  [LANES-1:0] lane_fault_rst_n;
  wire  [LANES-1:0] lane_encoder_fault;

  for (genvar k = 0; k < LANES; k++) begin : lane
    vigor_tb_lane #(
      .INDEX    (k),
      .PHASE_PS (LANE_PHASE_PS[k])
    ) u_lane (
      .ppm              (0),
      .skew             (0),
      .plan_count       (plan_count),
      .plan_start_ps    (plan_start),
      .plan_command     (64'd0),
      .plan_index       (lane_plan[k]),
      .fetch_line       (lane_fetch[k]),
      .fetch_stripe     (64'd0),
      .test_mode        (1'b0),
      .core_clk         (core_clk),
      .lane_clk         (lane_clk[k]),
      .lane_data        (lane_data[k]),
      .fault_rst_n      (lane_fault_rst_n[k]),
      .position         (lane_position[k]),
      .sent             (lane_sent[k]),
      .code_errors_sent (lane_invalid[k]),
      .encoder_fault    (lane_encoder_fault[k])
    );
  end

  // One frame on every lane, starting at the given time
  task automatic send_frame(input longint start_ps);
    plan_start = start_ps;
    plan_count = plan_count + 1;
    while (now_ps() < start_ps + longint'(FRAME_SYMBOLS + 40) * SYMBOL_PS)
      @(posedge core_clk);
    for (int k = 0; k < LANES; k++)
      if (lane_sent[k] != plan_count)
        fail($sformatf("lane %0d sent %0d frames, expected %0d", k, lane_sent[k], plan_count));
  endtask

  // ==================================================================
  // Register port
  // ==================================================================

  logic        reg_start       = 1'b0;
  logic        reg_start_write = 1'b0;
  logic [7:0]  reg_start_addr  = 8'd0;
  logic [15:0] reg_start_wdata = 16'd0;
  logic        reg_done_last   = 1'b0;
  logic        armed           = 1'b0;
  wire         reg_done;
  wire  [15:0] reg_done_rdata;
  wire         reg_ack_seen;
  longint      reg_request_ps;
  int          reg_errors;

  vigor_tb_regs u_regs (
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .armed          (armed),
    .core_period_ps (core_period_ps),
    .open_ps        (longint'(REG_OPEN_REG) * REG_PERIOD_PS + REG_OPEN_CORE * core_period_ps),
    .close_ps       (longint'(ACK_CLOSE_REG) * REG_PERIOD_PS),
    .abandon        (1'b0),
    .start          (reg_start),
    .start_write    (reg_start_write),
    .start_addr     (reg_start_addr),
    .start_wdata    (reg_start_wdata),
    .done           (reg_done),
    .done_rdata     (reg_done_rdata),
    .ack_seen       (reg_ack_seen),
    .request_ps     (reg_request_ps),
    .errors         (reg_errors),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack)
  );

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [15:0] wdata,
                            output logic [15:0] rdata);
    reg_done_last   = reg_done;
    reg_start_write = write;
    reg_start_addr  = address;
    reg_start_wdata = wdata;
    reg_start       = !reg_start;
    wait (reg_done != reg_done_last);
    rdata = reg_done_rdata;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected, input string context_text);
    logic [15:0] data;
    reg_access(1'b0, address, 16'd0, data);
    if (data != expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", context_text, address, data, expected));
  endtask

  // ==================================================================
  // Gyro port
  // ==================================================================

  // Driven on falling edges. The sample moves at the rising edge after a
  // falling edge that sees gyro_ready high, whose time is returned.
  task automatic gyro_send(input logic [15:0] ts, input logic [15:0] rate_z, input logic [15:0] rate_y,
                           input logic [15:0] rate_x, output longint taken_ps);
    int cycles;
    @(negedge core_clk);
    gyro_valid <= 1'b1;
    gyro_data  <= {ts, rate_z, rate_y, rate_x};
    cycles = 0;
    while (!gyro_ready && cycles < GYRO_WAIT) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    if (!gyro_ready)
      fail($sformatf("gyro sample with timestamp %0d not accepted", ts));
    @(posedge core_clk);
    taken_ps = now_ps();
    @(negedge core_clk);
    gyro_valid <= 1'b0;
    gyro_data  <= 64'd0;
  endtask

  // ==================================================================
  // Start from an unknown state
  // ==================================================================

  // Every reset falls before the first rising edge of core_clk, so that
  // the core's assertions never judge a state that no reset has set. A
  // reset synchronizer whose output the simulator started low then gives
  // no falling edge, and the registers behind clock gates must still take
  // their reset values.
  task automatic start_from_unknown();
    int          cycles;
    longint      open_ps;
    logic [15:0] status;
    open_ps = longint'(LANE_OPEN_LANE) * 2 * SYMBOL_PS + longint'(REG_OPEN_REG) * REG_PERIOD_PS;
    #1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    lane_rst_n = '0;
    #(RESET_PS / 1000.0);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    lane_rst_n = '1;
    #(open_ps / 1000.0);
    armed = 1'b1;
    repeat (CLEAR_CYCLES)
      @(posedge core_clk);
    cycles = 0;
    do begin
      reg_access(1'b0, ADDR_STATUS, 16'd0, status);
      cycles = cycles + 1;
    end while ((status & STATUS_CLEARING) != 16'd0 && cycles < 20);
    if ((status & STATUS_CLEARING) != 16'd0)
      fail("banks still clearing");
  endtask

  // ==================================================================
  // Run: extrapolation
  // ==================================================================

  // Sample A is integrated over 64 us of hub time with B, and the frame's
  // pose is extrapolated over block time from B's arrival with B's rates.
  // The gains make each pose register step once every 16 us of block time:
  //   angle   = 4096 * 64 * 16384 / 2^16 = 65,536, and 4,096 a microsecond
  //   shift_x = 512 * 64 * 2048 / 2^16   = 1,024,  and 64 a microsecond
  //   shift_y = -1,024, and -64 a microsecond
  // The frame's first row reaches the deskew about 0.5 us after the lanes
  // start it, so the lead of 39.5 us puts dt_l at 40 +- 2 us, and
  //   POSE_ANGLE = 1 + dt_l / 16 = 3, POSE_TX = 1 + dt_l / 16 = 3,
  //   POSE_TY = -1 - ceil(dt_l / 16) = -4
  // for any dt_l from 33 to 47 us.
  localparam logic [15:0] GAIN_ROT     = 16'd16384;
  localparam logic [15:0] GAIN_SHIFT   = 16'd2048;
  localparam int          LEAD_PS      = 39_500_000;

  task automatic run_extrapolation();
    longint taken_ps;
    start_from_unknown();

    reg_write_word(ADDR_GAIN_ROT, GAIN_ROT);
    reg_write_word(ADDR_GAIN_TX, GAIN_SHIFT);
    reg_write_word(ADDR_GAIN_TY, GAIN_SHIFT);
    reg_write_word(ADDR_CTRL, CTRL_ENABLE | CTRL_GYRO_EN);

    gyro_send(16'd1000, 16'd4096, 16'd512, -16'sd512, taken_ps);
    gyro_send(16'd1064, 16'd16384, 16'd2048, -16'sd2048, taken_ps);

    send_frame(taken_ps + LEAD_PS);
    reg_expect(ADDR_DONE, 16'd1, "frames done");
    reg_expect(ADDR_DROPPED, 16'd0, "frames dropped");
    reg_expect(ADDR_POSE_ANGLE, 16'd3, "extrapolated angle");
    reg_expect(ADDR_POSE_TX, 16'd3, "extrapolated shift_x");
    reg_expect(ADDR_POSE_TY, -16'sd4, "extrapolated shift_y");
  endtask

  // ==================================================================
  // Run selection
  // ==================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "extrapolation";
    $display("run %s, core_clk period %0d ps", test_name, core_period_ps);

    case (test_name)
      "extrapolation":
        run_extrapolation();
      default:
        fail({"unknown run ", test_name});
    endcase

    errors = errors + reg_errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
