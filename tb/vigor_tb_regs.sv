// ------------------------------------------------------------------
// vigor_tb_regs.sv  Four-phase register master and port monitor
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vigor_tb_regs (
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        armed,
  input  int          core_period_ps,
  input  longint      open_ps,
  input  longint      close_ps,
  input  logic        abandon,
  input  logic        start,
  input  logic        start_write,
  input  logic [7:0]  start_addr,
  input  logic [15:0] start_wdata,
  output logic        done,
  output logic [15:0] done_rdata,
  output logic        ack_seen,
  output longint      request_ps,
  output int          errors,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_ack
);

  // ==================================================================
  // Limits
  // ==================================================================

  localparam int REG_PERIOD_PS   = 62500;
  localparam int TIMEOUT_CYCLES  = 200;
  localparam int REPORTED_ERRORS = 10;

  function automatic longint access_bound_ps();
    return 4 * REG_PERIOD_PS + 6 * core_period_ps;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR %0d ps register port: %s", now_ps(), message);
  endtask

  // ==================================================================
  // Reset tracking
  // ==================================================================

  longint reset_fall_ps    = 0;
  longint reset_release_ps = 0;
  longint ack_rise_ps      = 0;
  longint reg_fall_ps      = 0;
  longint core_fall_ps     = 0;

  wire    port_reset = !core_rst_n || !reg_rst_n;

  always @(posedge port_reset)
    reset_fall_ps = now_ps();

  always @(negedge port_reset)
    reset_release_ps = now_ps();

  always @(posedge reg_ack)
    ack_rise_ps = now_ps();

  always @(negedge reg_rst_n)
    reg_fall_ps = now_ps();

  always @(negedge core_rst_n)
    core_fall_ps = now_ps();

  // ==================================================================
  // Master
  // ==================================================================

  initial begin
    logic   last_start;
    int     cycles;
    longint elapsed;
    longint bound;
    longint start_ps;

    done       = 1'b0;
    done_rdata = 16'd0;
    ack_seen   = 1'b0;
    request_ps = 0;
    errors     = 0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = 8'd0;
    reg_wdata  = 16'd0;
    last_start = 1'b0;

    forever begin
      wait (start != last_start);
      last_start = start;

      // Request
      @(posedge reg_clk);
      reg_req         <= 1'b1;
      reg_write       <= start_write;
      reg_addr        <= start_addr;
      reg_wdata       <= start_write ? start_wdata : 16'd0;
      request_ps      = now_ps();
      ack_seen        = 1'b0;

      // Acknowledge
      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles = cycles + 1;
      end while (!reg_ack && !abandon && cycles < TIMEOUT_CYCLES);

      // A controller that is reset with the port drops its request
      if (!reg_ack && abandon) begin
        reg_req    <= 1'b0;
        reg_write  <= 1'b0;
        reg_wdata  <= 16'd0;
        done_rdata = 16'd0;
        wait (!abandon);
        done = !done;
        continue;
      end

      if (!reg_ack) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles, address %02h", TIMEOUT_CYCLES, start_addr));
        done_rdata = 16'hDEAD;
      end else begin
        ack_seen   = 1'b1;
        done_rdata = reg_rdata;
        // A request raised or held while the port is closed starts when it opens
        start_ps = request_ps;
        if (reset_release_ps + open_ps > start_ps)
          start_ps = reset_release_ps + open_ps;
        elapsed = ack_rise_ps - request_ps;
        bound   = start_ps + access_bound_ps() - request_ps;
        if (elapsed > bound)
          fail($sformatf("reg_ack %0d ps after reg_req, limit %0d ps, address %02h", elapsed, bound, start_addr));
      end

      // Release
      @(posedge reg_clk);
      reg_req   <= 1'b0;
      reg_write <= 1'b0;
      reg_wdata <= 16'd0;
      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles = cycles + 1;
      end while (reg_ack && cycles < TIMEOUT_CYCLES);
      if (reg_ack)
        fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", TIMEOUT_CYCLES));

      done = !done;
    end
  end

  // ==================================================================
  // Port monitor
  // ==================================================================

  logic sampled_ack   = 1'b0;
  logic clock_started = 1'b0;

  // A flop that starts from a random state with its reset already low
  // keeps that state until its clock's first rising edge in a two-state
  // simulator, so the levels are judged only after that edge.
  always @(posedge reg_clk)
    clock_started <= 1'b1;

  task automatic check_levels();
    if (!armed || !clock_started)
      return;
    if (reg_ack && !reg_rst_n && now_ps() > reg_fall_ps + 1000)
      fail("reg_ack high during register port reset");
    if (reg_ack && !core_rst_n && now_ps() > core_fall_ps + close_ps)
      fail("reg_ack high during core reset after the port has closed");
    if (!reg_ack && reg_rdata != 16'd0)
      fail($sformatf("reg_rdata %04h while reg_ack is low", reg_rdata));
  endtask

  always @(posedge reg_clk)
    check_levels();

  always @(negedge reg_clk) begin
    check_levels();
    if (armed && reg_ack && !sampled_ack && !reg_req)
      fail("reg_ack rose without a request");
    if (armed && !reg_ack && sampled_ack && reg_req && !port_reset && now_ps() > reset_release_ps + open_ps)
      fail("reg_ack fell while reg_req was high");
    sampled_ack = reg_ack;
  end

  // Outputs launched by reg_clk
  longint clock_rise_ps = 0;

  always @(posedge reg_clk)
    clock_rise_ps = now_ps();

  always @(reg_ack or reg_rdata)
    if (armed && !port_reset && now_ps() != clock_rise_ps && now_ps() > reset_fall_ps)
      fail($sformatf("reg_ack or reg_rdata changed %0d ps after a rising edge of reg_clk",
                     now_ps() - clock_rise_ps));

endmodule
