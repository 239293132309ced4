// ------------------------------------------------------------------
// reset_xcheck.sv  Four-state check of control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ==================================================================
  // Clocks and limits
  // ==================================================================

  localparam real CORE_PERIOD_NS  = 7.8125;
  localparam real REG_PERIOD_NS   = 62.5;
  localparam real LANE_PERIOD_NS  = 40.0;
  localparam real CORE_RESET_NS   = 125.0;
  localparam real REG_RESET_NS    = 125.0;
  localparam real LANE_RESET_NS   = 80.0;
  localparam real SETTLE_NS       = 2.0 * REG_PERIOD_NS;
  localparam real OPEN_NS         = 8.0 * REG_PERIOD_NS + 8.0 * CORE_PERIOD_NS;
  localparam int  REPORTED_ERRORS = 20;

  // K28.0 at negative running disparity in both symbols, which keeps it negative
  localparam logic [19:0] IDLE_WORD = {10'h0BC, 10'h0BC};

  logic       core_clk = 1'b0;
  logic       reg_clk  = 1'b0;
  logic [3:0] lane_clk = 4'd0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
  always #(REG_PERIOD_NS / 2.0)  reg_clk  = !reg_clk;

  for (genvar k = 0; k < 4; k++) begin : g_lane_clock
    initial begin
      #(3.1 + 9.7 * k);
      forever #(LANE_PERIOD_NS / 2.0) lane_clk[k] = !lane_clk[k];
    end
  end

  // ==================================================================
  // Design
  // ==================================================================

  logic        core_rst_n = 1'b1;
  logic        reg_rst_n  = 1'b1;
  logic [3:0]  lane_rst_n = 4'hF;
  wire         gyro_ready;
  wire  [63:0] image_data;
  wire         image_valid;
  wire  [15:0] reg_rdata;
  wire         reg_ack;
  wire  [9:0]  scan_out;

  vigor dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_data0  (IDLE_WORD),
    .lane_data1  (IDLE_WORD),
    .lane_data2  (IDLE_WORD),
    .lane_data3  (IDLE_WORD),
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

  // ==================================================================
  // Control outputs
  // ==================================================================

  // Outputs by domain
  function automatic logic [2:0] core_outputs();
    return {gyro_ready, image_valid, dut.u_lane0.status_busy};
  endfunction

  function automatic logic reg_outputs();
    return reg_ack;
  endfunction

  localparam int SLOTS = vigor_pkg::PHOTON_SLOTS;

  wire [SLOTS+4:0] lane_outputs [4];

  assign lane_outputs[0] = {dut.u_lane0.row_avail, dut.u_lane0.row_first, dut.u_lane0.row_good,
                            dut.u_lane0.row_ready, dut.u_lane0.photon_valid, dut.u_lane0.status_open};
  assign lane_outputs[1] = {dut.u_lane1.row_avail, dut.u_lane1.row_first, dut.u_lane1.row_good,
                            dut.u_lane1.row_ready, dut.u_lane1.photon_valid, dut.u_lane1.status_open};
  assign lane_outputs[2] = {dut.u_lane2.row_avail, dut.u_lane2.row_first, dut.u_lane2.row_good,
                            dut.u_lane2.row_ready, dut.u_lane2.photon_valid, dut.u_lane2.status_open};
  assign lane_outputs[3] = {dut.u_lane3.row_avail, dut.u_lane3.row_first, dut.u_lane3.row_good,
                            dut.u_lane3.row_ready, dut.u_lane3.photon_valid, dut.u_lane3.status_open};

  // ==================================================================
  // Checks
  // ==================================================================

  int    errors  = 0;
  int    checks  = 0;
  string phase   = "start";
  logic  watch_core;
  logic  watch_reg;
  logic  [3:0] watch_lane;

  initial begin
    watch_core = 1'b0;
    watch_reg  = 1'b0;
    watch_lane = 4'd0;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR %0t %s: %s", $realtime, phase, message);
  endtask

  always @(negedge core_clk) begin
    if (watch_core) begin
      checks = checks + 1;
      if ($isunknown(core_outputs()))
        fail($sformatf("core outputs {gyro_ready, image_valid, status_busy} = %b", core_outputs()));
    end
    for (int k = 0; k < 4; k++)
      if (watch_lane[k]) begin
        checks = checks + 1;
        if ($isunknown(lane_outputs[k]))
          fail($sformatf("lane %0d {row_avail, row_first, row_good, row_ready, photon_valid, status_open} = %b",
                         k, lane_outputs[k]));
      end
  end

  always @(negedge reg_clk)
    if (watch_reg) begin
      checks = checks + 1;
      if ($isunknown(reg_outputs()))
        fail($sformatf("reg_ack = %b", reg_outputs()));
    end

  // ==================================================================
  // Resets
  // ==================================================================

  // The domains that a reset reaches are watched from two cycles of their
  // slowest clock after it falls until the ports have long been open.
  task automatic apply(input string name, input logic core, input logic register, input logic [3:0] lanes,
                       input real length_ns);
    phase = name;
    if (core)
      core_rst_n = 1'b0;
    if (register)
      reg_rst_n = 1'b0;
    lane_rst_n = lane_rst_n & ~lanes;
    #(length_ns);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    lane_rst_n = 4'hF;
    #(OPEN_NS + SETTLE_NS);
  endtask

  task automatic watch(input logic core, input logic register, input logic [3:0] lanes);
    watch_core = watch_core | core;
    watch_reg  = watch_reg | register | core;
    watch_lane = watch_lane | lanes | {4{core}};
  endtask

  initial begin
    string order;
    if (!$value$plusargs("order=%s", order))
      order = "core";

    // From the unknown start, before the first clock edge: the core reset
    // alone reaches every domain
    if (order == "core") begin
      fork
        apply("core reset from the start state", 1'b1, 1'b0, 4'd0, CORE_RESET_NS);
        begin
          #(2.0 * REG_PERIOD_NS);
          watch(1'b1, 1'b0, 4'd0);
        end
      join
    end else begin
      fork
        apply("every reset together from the start state", 1'b1, 1'b1, 4'hF, CORE_RESET_NS);
        begin
          #(2.0 * REG_PERIOD_NS);
          watch(1'b1, 1'b1, 4'hF);
        end
      join
    end

    // Each reset alone, then all together
    apply("register port reset alone", 1'b0, 1'b1, 4'd0, REG_RESET_NS);
    for (int k = 0; k < 4; k++)
      apply($sformatf("lane %0d reset alone", k), 1'b0, 1'b0, 4'(1 << k), LANE_RESET_NS);
    apply("core reset alone", 1'b1, 1'b0, 4'd0, CORE_RESET_NS);
    apply("every reset together", 1'b1, 1'b1, 4'hF, CORE_RESET_NS);

    phase = "end";
    if (checks == 0)
      fail("no output was checked");
    if (errors == 0)
      $display("RESET XCHECK PASS: %0d checks, first reset: %s", checks, order);
    else
      $error("RESET XCHECK FAIL: %0d of %0d checks found unknown control outputs", errors, checks);
    $finish;
  end

endmodule
