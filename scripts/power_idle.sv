// ------------------------------------------------------------------
// power_idle.sv  Idle stimulus of the top and the partition
// ------------------------------------------------------------------

`timescale 1ns/1ps

// K28.0 of negative running disparity, abcdei fghj = 001111 0100 with
// bit a in bit 0. It leaves the disparity negative, so it repeats.
`define POWER_IDLE_SYMBOL 10'h0BC

// ==================================================================
// Top with its partitions
// ==================================================================

module power_idle;

  localparam real CORE_PERIOD_NS = 7.8125;
  localparam real REG_PERIOD_NS  = 62.5;
  localparam real LANE_PERIOD_NS = 40.0;
  localparam real RESET_NS       = 200.0;

  logic       core_clk = 1'b0;
  logic       reg_clk  = 1'b0;
  logic [3:0] lane_clk = 4'b0000;
  logic       core_rst_n = 1'b0;
  logic       reg_rst_n  = 1'b0;
  logic [3:0] lane_rst_n = 4'b0000;
  real        run_ns;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  // Lane clocks at the nominal rate, each with its own phase
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    initial begin
      #(3.0 + 9.0 * lane);
      forever #(LANE_PERIOD_NS / 2.0) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  wire [19:0] idle_word = {`POWER_IDLE_SYMBOL, `POWER_IDLE_SYMBOL};

  logic [63:0] image_data;
  logic        image_valid;
  logic        gyro_ready;
  logic [15:0] reg_rdata;
  logic        reg_ack;
  logic [9:0]  scan_out;

  vigor dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_data0  (idle_word),
    .lane_data1  (idle_word),
    .lane_data2  (idle_word),
    .lane_data3  (idle_word),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .gyro_data   (64'd0),
    .gyro_valid  (1'b0),
    .gyro_ready  (gyro_ready),
    .image_data  (image_data),
    .image_valid (image_valid),
    .image_ready (1'b1),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (16'd0),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  initial begin
    if (!$value$plusargs("run_ns=%f", run_ns))
      run_ns = 30000.0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    lane_rst_n = 4'b1111;
    #(run_ns - RESET_NS);
    $display("idle top ran %0.1f ns, lanes open %b", $realtime,
             {dut.u_lane3.status_open, dut.u_lane2.status_open, dut.u_lane1.status_open, dut.u_lane0.status_open});
    if ({dut.u_lane3.status_open, dut.u_lane2.status_open, dut.u_lane1.status_open, dut.u_lane0.status_open} !== 4'b1111)
      $error("a lane is not open while idle");
    if ({dut.u_lane3.status_code_errors, dut.u_lane2.status_code_errors,
         dut.u_lane1.status_code_errors, dut.u_lane0.status_code_errors} !== 32'd0)
      $error("symbol errors on an idle lane");
    $finish;
  end

  // No image may leave an idle block
  always @(posedge core_clk)
    if (core_rst_n && image_valid === 1'b1)
      $error("image_valid while idle at %0t", $time);

endmodule

// ==================================================================
// Partition alone
// ==================================================================

module power_idle_lane;

  localparam real CORE_PERIOD_NS = 7.8125;
  localparam real LANE_PERIOD_NS = 40.0;
  localparam real RESET_NS       = 200.0;

  logic core_clk   = 1'b0;
  logic lane_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  real  run_ns;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #3.0;
    forever #(LANE_PERIOD_NS / 2.0) lane_clk = ~lane_clk;
  end

  logic         row_avail;
  logic         row_first;
  logic         row_good;
  logic         row_cut;
  logic         row_ready;
  logic [2:0]   photon_valid;
  logic [164:0] photon_data;
  logic         status_open;
  logic         status_busy;
  logic [7:0]   status_code_errors;
  logic [7:0]   status_overflows;
  logic [1:0]   scan_out;

  // The top's side as it stands idle: no release, skid buffers empty
  vigor_lane dut (
    .lane_clk           (lane_clk),
    .lane_data          ({`POWER_IDLE_SYMBOL, `POWER_IDLE_SYMBOL}),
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
    .row_release        (1'b0),
    .row_discard        (1'b0),
    .pose_load          (1'b0),
    .pose_a             (16'd0),
    .pose_b             (16'd0),
    .pose_tx            (16'd0),
    .pose_ty            (16'd0),
    .photon_valid       (photon_valid),
    .photon_ready       (3'b111),
    .photon_data        (photon_data),
    .status_open        (status_open),
    .status_busy        (status_busy),
    .status_code_errors (status_code_errors),
    .status_overflows   (status_overflows),
    .lane_index         (2'd0)
  );

  initial begin
    if (!$value$plusargs("run_ns=%f", run_ns))
      run_ns = 30000.0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    #(run_ns - RESET_NS);
    $display("idle partition ran %0.1f ns, open %b, code errors %0d, overflows %0d",
             $realtime, status_open, status_code_errors, status_overflows);
    if (status_open !== 1'b1 || status_code_errors !== 8'd0 || status_overflows !== 8'd0)
      $error("lane not open or not error-free while idle");
    $finish;
  end

endmodule
