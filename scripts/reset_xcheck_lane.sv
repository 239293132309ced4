// ------------------------------------------------------------------
// reset_xcheck_lane.sv  Four-state reset check at the partition's pins
// ------------------------------------------------------------------

// Runs on the partition's RTL, or with XCHECK_NETLIST defined on its final
// netlist. Four copies run side by side, each with its lane clock at the
// phase that the top's check gives that lane, since whether the core half
// samples a settled lane half depends on that phase.

`timescale 1ns/1ps

// Open handshake of the lane buffer, as in reset_xcheck.sv
`ifndef XCHECK_LANE_STATE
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
`else
`define XCHECK_LANE_STATE(L) \
  {L.u_buffer.core_ready, L.u_buffer.core_open, L.u_buffer.lane_ready_late, \
   L.u_buffer.u_lane_ready_sync.q, L.u_buffer.u_lane_open_sync.q, L.u_buffer.reading, \
   L.u_buffer.lane_ready, L.u_buffer.lane_open, L.u_buffer.core_ready_late, \
   L.u_buffer.u_core_ready_sync.q, L.u_buffer.u_core_open_sync.q, \
   L.u_buffer.write_gray, L.u_buffer.freed_gray}
`define XCHECK_LANE_OPEN(L) {L.u_buffer.core_open, L.u_buffer.lane_open}
`endif
`endif

module reset_xcheck_lane_tb;

  // ==================================================================
  // Clocks and limits
  // ==================================================================

  localparam real CORE_PERIOD_NS  = 7.8125;
  localparam real LANE_PERIOD_NS  = 40.0;
  localparam real CORE_RESET_NS   = 125.0;
  localparam real POWER_UP_NS     = 250.0;
  localparam real LANE_RESET_NS   = 80.0;
  localparam real WATCH_NS        = 2.0 * LANE_PERIOD_NS;
  localparam real SETTLE_NS       = 2.0 * LANE_PERIOD_NS;
  localparam real OPEN_NS         = 10.0 * LANE_PERIOD_NS + 8.0 * CORE_PERIOD_NS;
  localparam real TIMEOUT_NS      = 10000.0;
  localparam int  REPORTED_ERRORS = 20;
  localparam int  COPIES          = 4;
  localparam int  SLOTS           = vigor_pkg::PHOTON_SLOTS;
  localparam int  PHOTON_BITS     = vigor_pkg::PHOTON_WIDTH * SLOTS;

  // K28.0 at negative running disparity in both symbols, which keeps it negative
  localparam logic [19:0] IDLE_WORD = {10'h0BC, 10'h0BC};

  logic             core_clk = 1'b0;
  logic [COPIES-1:0] lane_clk = '0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  for (genvar k = 0; k < COPIES; k++) begin : g_lane_clock
    initial begin
      #(3.1 + 9.7 * k);
      forever #(LANE_PERIOD_NS / 2.0) lane_clk[k] = !lane_clk[k];
    end
  end

  // ==================================================================
  // Design
  // ==================================================================

  logic core_rst_n = 1'b1;
  logic lane_rst_n = 1'b1;

  localparam int OUTPUT_BITS = SLOTS + 23;

  // Rows, photons and status at the pins of each copy
  wire [OUTPUT_BITS-1:0] outputs [COPIES];
  wire [24:0]            state   [COPIES];
  wire [1:0]             open    [COPIES];

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    wire                   row_avail;
    wire                   row_first;
    wire                   row_good;
    wire                   row_cut;
    wire                   row_ready;
    wire [SLOTS-1:0]       photon_valid;
    wire [PHOTON_BITS-1:0] photon_data;
    wire                   status_open;
    wire                   status_busy;
    wire [7:0]             status_code_errors;
    wire [7:0]             status_overflows;
    wire [1:0]             scan_out;

    vigor_lane dut (
      .lane_clk           (lane_clk[k]),
      .lane_data          (IDLE_WORD),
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
      .photon_ready       ({SLOTS{1'b1}}),
      .photon_data        (photon_data),
      .status_open        (status_open),
      .status_busy        (status_busy),
      .status_code_errors (status_code_errors),
      .status_overflows   (status_overflows),
      .lane_index         (2'(k))
    );

    assign outputs[k] = {row_avail, row_first, row_good, row_cut, row_ready, photon_valid, status_open,
                         status_busy, status_code_errors, status_overflows};
    assign state[k]   = `XCHECK_LANE_STATE(dut);
    assign open[k]    = `XCHECK_LANE_OPEN(dut);
  end

  // ==================================================================
  // Checks
  // ==================================================================

  int    errors  = 0;
  int    checks  = 0;
  string phase   = "start";
  logic  watch      = 1'b0;
  logic  watch_open = 1'b0;
  bit    trace;

  initial trace = $test$plusargs("trace");

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR %0t %s: %s", $realtime, phase, message);
  endtask

  task automatic note(input string message);
    if (trace)
      $display("TRACE %0t %s", $realtime, message);
  endtask

  // Every output of the partition is in the core domain
  always @(negedge core_clk)
    for (int k = 0; k < COPIES; k++) begin
      if (watch) begin
        checks = checks + 1;
        note($sformatf("copy %0d %b", k, outputs[k]));
        if ($isunknown(outputs[k]))
          fail($sformatf({"copy %0d {row_avail, row_first, row_good, row_cut, row_ready, photon_valid, status_open, ",
                          "status_busy, status_code_errors, status_overflows} = %b"}, k, outputs[k]));
      end
      if (watch_open) begin
        checks = checks + 1;
        note($sformatf("copy %0d state %b", k, state[k]));
        if ($isunknown(state[k]))
          fail($sformatf("copy %0d buffer handshake {core half, lane half, Gray pointers} = %b", k, state[k]));
        else if (open[k] !== 2'b11)
          fail($sformatf("copy %0d buffer handshake not open: {core_open, lane_open} = %b", k, open[k]));
      end
    end

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "RESET XCHECK TIMEOUT: no end after %0.1f ns, phase %s", TIMEOUT_NS, phase);
  end

  // ==================================================================
  // Resets
  // ==================================================================

  // The outputs are watched from two lane cycles after the first reset
  // falls; the handshake is checked, and must be open, in the last
  // SETTLE_NS of each step.
  bit started = 1'b0;

  // Every reset and watch change but the first reset lands a quarter core
  // cycle after a rising core_clk edge, so that none shares a time step
  // with a checking edge (falling core_clk and reg_clk) or a lane clock edge.
  task automatic align();
    @(posedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
  endtask

  task automatic apply(input string name, input logic core, input logic lane, input real length_ns);
    if (started)
      align();
    started = 1'b1;
    phase = name;
    note($sformatf("phase %s", name));
    if (core)
      core_rst_n = 1'b0;
    if (lane)
      lane_rst_n = 1'b0;
    #(length_ns);
    align();
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    #(OPEN_NS);
    align();
    watch_open = 1'b1;
    #(SETTLE_NS);
    align();
    watch_open = 1'b0;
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
    // alone reaches the lane half through the handshake
    fork
      if (order == "core")
        apply("core reset from the start state", 1'b1, 1'b0, first_ns);
      else
        apply("every reset together from the start state", 1'b1, 1'b1, first_ns);
      begin
        #(WATCH_NS);
        align();
        watch = 1'b1;
      end
    join

    // Each reset alone, then both together
    apply("lane reset alone", 1'b0, 1'b1, LANE_RESET_NS);
    apply("core reset alone", 1'b1, 1'b0, CORE_RESET_NS);
    apply("every reset together", 1'b1, 1'b1, CORE_RESET_NS);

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
