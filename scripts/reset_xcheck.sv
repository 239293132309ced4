// ------------------------------------------------------------------
// reset_xcheck.sv  Four-state check of control outputs after reset
// ------------------------------------------------------------------

// Runs on the top's RTL, or with XCHECK_NETLIST defined on the top's final
// netlist with each partition's final netlist, where the registers and
// nets inside keep their names as escaped identifiers.

`timescale 1ns/1ps

// Open handshake of a lane buffer: both halves' flags, the synchronizers
// that carry them (the reset-less ones included), a row being read, and
// the Gray pointers that the halves clear only through the handshake
`ifdef XCHECK_NETLIST
`define XCHECK_LANE_STATE(L) \
  {L.\u_buffer.core_ready , L.\u_buffer.core_open , L.\u_buffer.lane_ready_late , \
   L.\u_buffer.u_lane_ready_sync.q , L.\u_buffer.u_lane_open_sync.q , L.\u_buffer.reading , \
   L.\u_buffer.lane_ready , L.\u_buffer.lane_open , L.\u_buffer.core_ready_late , \
   L.\u_buffer.u_core_ready_sync.q , L.\u_buffer.u_core_open_sync.q , \
   L.\u_buffer.write_gray[6] , L.\u_buffer.write_gray[5] , L.\u_buffer.write_gray[4] , \
   L.\u_buffer.write_gray[3] , L.\u_buffer.write_gray[2] , L.\u_buffer.write_gray[1] , \
   L.\u_buffer.write_gray[0] , L.\u_buffer.freed_gray[6] , L.\u_buffer.freed_gray[5] , \
   L.\u_buffer.freed_gray[4] , L.\u_buffer.freed_gray[3] , L.\u_buffer.freed_gray[2] , \
   L.\u_buffer.freed_gray[1] , L.\u_buffer.freed_gray[0] }
`define XCHECK_LANE_OPEN(L) {L.\u_buffer.core_open , L.\u_buffer.lane_open }
`define XCHECK_BRIDGE_STATE(B) \
  {B.\u_reg_bridge.core_ready , B.\u_reg_bridge.core_open , B.\u_reg_bridge.reg_ready_late , \
   B.\u_reg_bridge.u_reg_ready_sync.q , B.\u_reg_bridge.u_reg_open_sync.q , \
   B.\u_reg_bridge.access_active , B.\u_reg_bridge.acknowledge_toggle , \
   B.\u_reg_bridge.reg_ready , B.\u_reg_bridge.reg_open , B.\u_reg_bridge.core_ready_late , \
   B.\u_reg_bridge.u_ready_sync.q , B.\u_reg_bridge.u_open_sync.q , \
   B.\u_reg_bridge.in_flight , B.\u_reg_bridge.ack_held , B.\u_reg_bridge.request_toggle }
`define XCHECK_BRIDGE_OPEN(B) {B.\u_reg_bridge.core_open , B.\u_reg_bridge.reg_open }
`else
`define XCHECK_LANE_STATE(L) \
  {L.u_buffer.core_ready, L.u_buffer.core_open, L.u_buffer.lane_ready_late, \
   L.u_buffer.u_lane_ready_sync.q, L.u_buffer.u_lane_open_sync.q, L.u_buffer.reading, \
   L.u_buffer.lane_ready, L.u_buffer.lane_open, L.u_buffer.core_ready_late, \
   L.u_buffer.u_core_ready_sync.q, L.u_buffer.u_core_open_sync.q, \
   L.u_buffer.write_gray, L.u_buffer.freed_gray}
`define XCHECK_LANE_OPEN(L) {L.u_buffer.core_open, L.u_buffer.lane_open}
`define XCHECK_BRIDGE_STATE(B) \
  {B.u_reg_bridge.core_ready, B.u_reg_bridge.core_open, B.u_reg_bridge.reg_ready_late, \
   B.u_reg_bridge.u_reg_ready_sync.q, B.u_reg_bridge.u_reg_open_sync.q, \
   B.u_reg_bridge.access_active, B.u_reg_bridge.acknowledge_toggle, \
   B.u_reg_bridge.reg_ready, B.u_reg_bridge.reg_open, B.u_reg_bridge.core_ready_late, \
   B.u_reg_bridge.u_ready_sync.q, B.u_reg_bridge.u_open_sync.q, \
   B.u_reg_bridge.in_flight, B.u_reg_bridge.ack_held, B.u_reg_bridge.request_toggle}
`define XCHECK_BRIDGE_OPEN(B) {B.u_reg_bridge.core_open, B.u_reg_bridge.reg_open}
`endif

module reset_xcheck_tb;

  // ==================================================================
  // Clocks and limits
  // ==================================================================

  localparam real CORE_PERIOD_NS  = 7.8125;
  localparam real REG_PERIOD_NS   = 62.5;
  localparam real LANE_PERIOD_NS  = 40.0;
  localparam real CORE_RESET_NS   = 125.0;
  localparam real POWER_UP_NS     = 250.0;
  localparam real REG_RESET_NS    = 125.0;
  localparam real LANE_RESET_NS   = 80.0;
  localparam real SETTLE_NS       = 2.0 * REG_PERIOD_NS;
  localparam real OPEN_NS         = 8.0 * REG_PERIOD_NS + 8.0 * CORE_PERIOD_NS;
  localparam real TIMEOUT_NS      = 20000.0;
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
  function automatic logic [1:0] core_outputs();
    return {gyro_ready, image_valid};
  endfunction

  function automatic logic [16:0] reg_outputs();
    return {reg_ack, reg_rdata};
  endfunction

  localparam int SLOTS = vigor_pkg::PHOTON_SLOTS;
  localparam int LANE_BITS = SLOTS + 23;

  // Each partition's outputs at its pins: rows, photons and status
  wire [LANE_BITS-1:0] lane_outputs [4];

  assign lane_outputs[0] = {dut.u_lane0.row_avail, dut.u_lane0.row_first, dut.u_lane0.row_good,
                            dut.u_lane0.row_cut, dut.u_lane0.row_ready, dut.u_lane0.photon_valid, dut.u_lane0.status_open,
                            dut.u_lane0.status_busy, dut.u_lane0.status_code_errors,
                            dut.u_lane0.status_overflows};
  assign lane_outputs[1] = {dut.u_lane1.row_avail, dut.u_lane1.row_first, dut.u_lane1.row_good,
                            dut.u_lane1.row_cut, dut.u_lane1.row_ready, dut.u_lane1.photon_valid, dut.u_lane1.status_open,
                            dut.u_lane1.status_busy, dut.u_lane1.status_code_errors,
                            dut.u_lane1.status_overflows};
  assign lane_outputs[2] = {dut.u_lane2.row_avail, dut.u_lane2.row_first, dut.u_lane2.row_good,
                            dut.u_lane2.row_cut, dut.u_lane2.row_ready, dut.u_lane2.photon_valid, dut.u_lane2.status_open,
                            dut.u_lane2.status_busy, dut.u_lane2.status_code_errors,
                            dut.u_lane2.status_overflows};
  assign lane_outputs[3] = {dut.u_lane3.row_avail, dut.u_lane3.row_first, dut.u_lane3.row_good,
                            dut.u_lane3.row_cut, dut.u_lane3.row_ready, dut.u_lane3.photon_valid, dut.u_lane3.status_open,
                            dut.u_lane3.status_busy, dut.u_lane3.status_code_errors,
                            dut.u_lane3.status_overflows};

  // The handshakes behind the ports, reset-less synchronizers included
  wire [24:0] lane_state [4];
  wire [1:0]  lane_open  [4];
  wire [14:0] bridge_state = `XCHECK_BRIDGE_STATE(dut);
  wire [1:0]  bridge_open  = `XCHECK_BRIDGE_OPEN(dut);

  assign lane_state[0] = `XCHECK_LANE_STATE(dut.u_lane0);
  assign lane_state[1] = `XCHECK_LANE_STATE(dut.u_lane1);
  assign lane_state[2] = `XCHECK_LANE_STATE(dut.u_lane2);
  assign lane_state[3] = `XCHECK_LANE_STATE(dut.u_lane3);
  assign lane_open[0]  = `XCHECK_LANE_OPEN(dut.u_lane0);
  assign lane_open[1]  = `XCHECK_LANE_OPEN(dut.u_lane1);
  assign lane_open[2]  = `XCHECK_LANE_OPEN(dut.u_lane2);
  assign lane_open[3]  = `XCHECK_LANE_OPEN(dut.u_lane3);

  // ==================================================================
  // Checks
  // ==================================================================

  int    errors  = 0;
  int    checks  = 0;
  string phase   = "start";
  logic  watch_core;
  logic  watch_reg;
  logic  [3:0] watch_lane;
  logic  watch_open;
  bit    trace;

  initial begin
    watch_core = 1'b0;
    watch_reg  = 1'b0;
    watch_lane = 4'd0;
    watch_open = 1'b0;
    trace      = $test$plusargs("trace");
  end

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR %0t %s: %s", $realtime, phase, message);
  endtask

  // With +trace every checked value is printed, so that runs on different
  // cell models can be compared line by line
  task automatic note(input string message);
    if (trace)
      $display("TRACE %0t %s", $realtime, message);
  endtask

  always @(negedge core_clk) begin
    if (watch_core) begin
      checks = checks + 1;
      note($sformatf("core %b", core_outputs()));
      if ($isunknown(core_outputs()))
        fail($sformatf("core outputs {gyro_ready, image_valid} = %b", core_outputs()));
    end
    for (int k = 0; k < 4; k++)
      if (watch_lane[k]) begin
        checks = checks + 1;
        note($sformatf("lane %0d %b", k, lane_outputs[k]));
        if ($isunknown(lane_outputs[k]))
          fail($sformatf({"lane %0d {row_avail, row_first, row_good, row_cut, row_ready, photon_valid, status_open, ",
                          "status_busy, status_code_errors, status_overflows} = %b"}, k, lane_outputs[k]));
      end
    if (watch_open) begin
      for (int k = 0; k < 4; k++) begin
        checks = checks + 1;
        note($sformatf("lane %0d state %b", k, lane_state[k]));
        if ($isunknown(lane_state[k]))
          fail($sformatf("lane %0d buffer handshake {core half, lane half, Gray pointers} = %b", k, lane_state[k]));
        else if (lane_open[k] !== 2'b11)
          fail($sformatf("lane %0d buffer handshake not open: {core_open, lane_open} = %b", k, lane_open[k]));
      end
      checks = checks + 1;
      note($sformatf("bridge state %b", bridge_state));
      if ($isunknown(bridge_state))
        fail($sformatf("register bridge handshake {core half, register half} = %b", bridge_state));
      else if (bridge_open !== 2'b11)
        fail($sformatf("register bridge handshake not open: {core_open, reg_open} = %b", bridge_open));
    end
  end

  always @(negedge reg_clk)
    if (watch_reg) begin
      checks = checks + 1;
      note($sformatf("reg %b", reg_outputs()));
      if ($isunknown(reg_outputs()))
        fail($sformatf("{reg_ack, reg_rdata} = %b", reg_outputs()));
    end

  // A run that neither ends nor fails is stopped
  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "RESET XCHECK TIMEOUT: no end after %0.1f ns, phase %s", TIMEOUT_NS, phase);
  end

  // ==================================================================
  // Resets
  // ==================================================================

  // The domains that a reset reaches are watched from two cycles of their
  // slowest clock after it falls until the ports have long been open. The
  // handshakes themselves are checked, and must be open, in the last
  // SETTLE_NS of each step.
  bit started = 1'b0;

  // Every reset and watch change but the first reset lands a quarter core
  // cycle after a rising core_clk edge, so that none shares a time step
  // with a checking edge (falling core_clk and reg_clk) or a lane clock edge.
  task automatic align();
    @(posedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
  endtask

  task automatic apply(input string name, input logic core, input logic register, input logic [3:0] lanes,
                       input real length_ns);
    if (started)
      align();
    started = 1'b1;
    phase = name;
    note($sformatf("phase %s", name));
    if (core)
      core_rst_n = 1'b0;
    if (register)
      reg_rst_n = 1'b0;
    lane_rst_n = lane_rst_n & ~lanes;
    #(length_ns);
    align();
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    lane_rst_n = 4'hF;
    #(OPEN_NS);
    align();
    watch_open = 1'b1;
    #(SETTLE_NS);
    align();
    watch_open = 1'b0;
  endtask

  task automatic watch(input logic core, input logic register, input logic [3:0] lanes);
    watch_core = watch_core | core;
    watch_reg  = watch_reg | register | core;
    watch_lane = watch_lane | lanes | {4{core}};
  endtask

  initial begin
    string order;
    real   first_ns;
    if (!$value$plusargs("order=%s", order))
      order = "core";

    // The first reset is held for the core reset's minimum, after power-up
    // when the core reset is alone, unless another length is asked for
    if (!$value$plusargs("first_reset_ns=%f", first_ns))
      first_ns = order == "core" ? POWER_UP_NS : CORE_RESET_NS;

    // From the unknown start, before the first clock edge: the core reset
    // alone reaches every domain
    if (order == "core") begin
      fork
        apply("core reset from the start state", 1'b1, 1'b0, 4'd0, first_ns);
        begin
          #(2.0 * REG_PERIOD_NS);
          align();
          watch(1'b1, 1'b0, 4'd0);
        end
      join
    end else begin
      fork
        apply("every reset together from the start state", 1'b1, 1'b1, 4'hF, first_ns);
        begin
          #(2.0 * REG_PERIOD_NS);
          align();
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
      $display("RESET XCHECK PASS: %0d checks, first reset: %s for %0.1f ns", checks, order, first_ns);
    else
      $error("RESET XCHECK FAIL: %0d of %0d checks found unknown control outputs or a closed handshake", errors, checks);
    $finish;
  end

endmodule
