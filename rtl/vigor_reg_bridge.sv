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
  // Register side reset
  // ----------------------------------------------------------------

  // The core side takes the core domain's synchronized reset, and each
  // side sees the other's reset only through the open handshake
  logic reg_side_rst_n;

  vigor_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_side_rst_n)
  );

  // ----------------------------------------------------------------
  // Register side: open handshake
  // ----------------------------------------------------------------

  logic reg_ready;
  logic reg_open;
  logic reg_clear;
  logic core_ready;
  logic core_open;
  logic core_ready_sync;
  logic core_ready_late;
  logic core_open_sync;

  vigor_sync u_ready_sync (
    .clk   (reg_clk),
    .rst_n (reg_side_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // The core's open flag must stay visible through a register port reset,
  // so that the held request is never cleared while the core may read it
  vigor_sync_no_reset u_open_sync (
    .clk (reg_clk),
    .d   (core_open),
    .q   (core_open_sync)
  );

  assign reg_clear = !reg_open && !core_open_sync;

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      reg_ready       <= 1'b0;
      reg_open        <= 1'b0;
      core_ready_late <= 1'b0;
    end else begin
      core_ready_late <= core_ready_sync;
      if (!core_ready_sync) begin
        reg_open <= 1'b0;
        if (reg_open) begin
          reg_ready <= 1'b0;
        end else if (reg_clear) begin
          reg_ready <= 1'b1;
        end
      end else if (!reg_open) begin
        if (reg_clear) begin
          reg_ready <= 1'b1;
        end
        if (reg_ready && core_ready_late) begin
          reg_open <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Register side: request and acknowledge
  // ----------------------------------------------------------------

  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_sync;
  logic        accept;
  logic        in_flight;
  logic        ack_held;
  logic [15:0] rdata_held;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic [15:0] held_rdata;

  vigor_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_side_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign accept = reg_open && !in_flight && !ack_held && reg_req;

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      in_flight  <= 1'b0;
      ack_held   <= 1'b0;
      rdata_held <= '0;
    end else if (!reg_open) begin
      in_flight  <= 1'b0;
      ack_held   <= 1'b0;
      rdata_held <= '0;
    end else begin
      if (accept) begin
        in_flight <= 1'b1;
      end

      if (in_flight && acknowledge_sync == request_toggle) begin
        in_flight  <= 1'b0;
        ack_held   <= 1'b1;
        rdata_held <= held_write ? 16'h0000 : held_rdata;
      end

      if (ack_held && !reg_req) begin
        ack_held   <= 1'b0;
        rdata_held <= '0;
      end
    end
  end

  // The acknowledge falls as soon as the core is seen closing, and stays
  // known from the synchronizer while this side is not yet reset
  assign reg_ack   = ack_held && core_ready_sync;
  assign reg_rdata = reg_ack ? rdata_held : 16'h0000;

  // Held from the toggle until the core side has answered. Read by the
  // core, so cleared only by the handshake and never by reset.
  always_ff @(posedge reg_clk) begin
    if (reg_clear) begin
      request_toggle <= 1'b0;
      held_write     <= 1'b0;
      held_addr      <= 8'd0;
      held_wdata     <= 16'd0;
    end else if (accept) begin
      request_toggle <= !request_toggle;
      held_write     <= reg_write;
      held_addr      <= reg_addr;
      held_wdata     <= reg_wdata;
    end
  end

  // ----------------------------------------------------------------
  // Core side: open handshake
  // ----------------------------------------------------------------

  logic core_clear;
  logic reg_ready_sync;
  logic reg_ready_late;
  logic reg_open_sync;

  vigor_sync u_reg_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reg_ready),
    .q     (reg_ready_sync)
  );

  vigor_sync_no_reset u_reg_open_sync (
    .clk (core_clk),
    .d   (reg_open),
    .q   (reg_open_sync)
  );

  assign core_clear = !core_open && !reg_open_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready     <= 1'b0;
      core_open      <= 1'b0;
      reg_ready_late <= 1'b0;
    end else begin
      reg_ready_late <= reg_ready_sync;
      if (!reg_ready_sync) begin
        core_open <= 1'b0;
        if (core_open) begin
          core_ready <= 1'b0;
        end else if (core_clear) begin
          core_ready <= 1'b1;
        end
      end else if (!core_open) begin
        if (core_clear) begin
          core_ready <= 1'b1;
        end
        if (core_ready && reg_ready_late) begin
          core_open <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Core side: access
  // ----------------------------------------------------------------

  logic request_sync;
  logic access_start;
  logic access_active;

  vigor_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // An access starts only while open, and once started it is performed
  // whole, since the held request cannot change until this side closes
  assign access_start = core_open && !access_active && request_sync != acknowledge_toggle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_active <= 1'b0;
      access_valid  <= 1'b0;
    end else begin
      access_valid <= access_start;
      if (core_clear) begin
        access_active <= 1'b0;
      end else if (access_start) begin
        access_active <= 1'b1;
      end else if (access_done) begin
        access_active <= 1'b0;
      end
    end
  end

  // Address and data are not reset: a reset that cuts an access short
  // must not turn it into a write of zero to another register.
  always_ff @(posedge core_clk) begin
    if (access_start) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // Read by the register side, so cleared only by the handshake
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      acknowledge_toggle <= 1'b0;
      held_rdata         <= 16'd0;
    end else if (core_open && access_active && access_done) begin
      acknowledge_toggle <= !acknowledge_toggle;
      held_rdata         <= access_rdata;
    end
  end

endmodule
