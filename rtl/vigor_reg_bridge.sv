// ------------------------------------------------------------------
// vigor_reg_bridge.sv  Register port crossing into the core domain
// ------------------------------------------------------------------

module vigor_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [15:0] access_rdata
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  // Both halves leave reset only when both pins are high, so the two
  // toggles always restart together from 0.
  logic either_rst_n;
  logic reg_side_rst_n;
  logic core_side_rst_n;

  assign either_rst_n = reg_rst_n & core_rst_n;

  vigor_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (either_rst_n),
    .rst_n_out (reg_side_rst_n)
  );

  vigor_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (either_rst_n),
    .rst_n_out (core_side_rst_n)
  );

  // ----------------------------------------------------------------
  // Register side
  // ----------------------------------------------------------------

  logic        core_open;
  logic        core_open_sync;
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_sync;
  logic        in_flight;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic [15:0] held_rdata;

  vigor_sync u_open_sync (
    .clk   (reg_clk),
    .rst_n (reg_side_rst_n),
    .d     (core_open),
    .q     (core_open_sync)
  );

  vigor_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_side_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      request_toggle <= 1'b0;
      in_flight      <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      if (!in_flight && !reg_ack && reg_req && core_open_sync) begin
        request_toggle <= !request_toggle;
        in_flight      <= 1'b1;
      end

      if (in_flight && acknowledge_sync == request_toggle) begin
        in_flight <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= held_write ? 16'h0000 : held_rdata;
      end

      if (reg_ack && !reg_req) begin
        reg_ack   <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  // Held from the toggle until the core side has answered.
  always_ff @(posedge reg_clk) begin
    if (!in_flight && !reg_ack && reg_req && core_open_sync) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // ----------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------

  logic request_sync;
  logic access_active;

  vigor_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_open          <= 1'b0;
      access_active      <= 1'b0;
      access_valid       <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      core_open    <= 1'b1;
      access_valid <= 1'b0;

      if (!access_active && request_sync != acknowledge_toggle) begin
        access_active <= 1'b1;
        access_valid  <= 1'b1;
      end

      if (access_active && access_done) begin
        access_active      <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // Address and data are not reset: a reset that cuts an access short
  // must not turn it into a write of zero to another register.
  always_ff @(posedge core_clk) begin
    if (!access_active && request_sync != acknowledge_toggle) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_active && access_done) begin
      held_rdata <= access_rdata;
    end
  end

endmodule
