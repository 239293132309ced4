// ------------------------------------------------------------------
// vigor_lane.sv  Lane partition: decode, buffer, finder and mappers
// ------------------------------------------------------------------

module vigor_lane
  import vigor_pkg::*;
(
  // South edge
  input  logic                                 lane_clk,
  input  logic [19:0]                          lane_data,
  input  logic                                 lane_rst_n,
  input  logic [1:0]                           scan_in,
  output logic [1:0]                           scan_out,

  // North edge
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  output logic                                 row_avail,
  output logic                                 row_first,
  output logic                                 row_good,
  output logic                                 row_cut,
  output logic                                 row_ready,
  input  logic                                 row_release,
  input  logic                                 row_discard,
  input  logic                                 pose_load,
  input  logic [15:0]                          pose_a,
  input  logic [15:0]                          pose_b,
  input  logic [15:0]                          pose_tx,
  input  logic [15:0]                          pose_ty,
  output logic [PHOTON_SLOTS-1:0]              photon_valid,
  input  logic [PHOTON_SLOTS-1:0]              photon_ready,
  output logic [PHOTON_WIDTH*PHOTON_SLOTS-1:0] photon_data,
  output logic                                 status_open,
  output logic                                 status_busy,
  output logic [7:0]                           status_code_errors,
  output logic [7:0]                           status_overflows,
  input  logic [1:0]                           lane_index
);

  localparam int S = PHOTON_SLOTS;

  // Scan chains are stitched into the netlist after synthesis
  assign scan_out = 2'b00;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  logic lane_clock;
  logic lane_reset_n;
  logic core_reset_n;

  vigor_clock_mux u_lane_clock_mux (
    .clk0    (lane_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (lane_clock)
  );

  // Each domain takes only its own pin, and the buffer's handshake
  // carries the other domain's reset across
  vigor_reset_sync u_lane_reset_sync (
    .clk       (lane_clock),
    .rst_n_in  (lane_rst_n),
    .rst_n_out (lane_reset_n)
  );

  vigor_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  // ----------------------------------------------------------------
  // Lane domain
  // ----------------------------------------------------------------

  logic        lane_open;
  logic        lane_clear;
  logic [6:0]  write_row;
  logic [6:0]  freed_row;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic        commit_valid;
  logic        commit_first;
  logic        commit_good;
  logic        commit_cut;
  logic [7:0]  error_gray_even;
  logic [7:0]  error_gray_odd;
  logic [7:0]  overflow_gray;

  vigor_lane_decode u_decode (
    .clk             (lane_clock),
    .rst_n           (lane_reset_n),
    .test_enable     (scan_en),
    .lane_data       (lane_data),
    .open            (lane_open),
    .clear           (lane_clear),
    .write_row       (write_row),
    .freed_row       (freed_row),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .commit_valid    (commit_valid),
    .commit_first    (commit_first),
    .commit_good     (commit_good),
    .commit_cut      (commit_cut),
    .error_gray_even (error_gray_even),
    .error_gray_odd  (error_gray_odd),
    .overflow_gray   (overflow_gray)
  );

  // ----------------------------------------------------------------
  // Buffer
  // ----------------------------------------------------------------

  logic        core_open;
  logic        core_clear;
  logic        fetch_start;
  logic [15:0] read_data;
  logic        read_valid;
  logic        read_last;
  logic        fetch_first;
  logic        fetch_good;
  logic [6:0]  fetch_row;

  vigor_lane_buffer u_buffer (
    .lane_clk      (lane_clock),
    .lane_rst_n    (lane_reset_n),
    .test_enable   (scan_en),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .commit_valid  (commit_valid),
    .commit_first  (commit_first),
    .commit_good   (commit_good),
    .commit_cut    (commit_cut),
    .write_row     (write_row),
    .freed_row     (freed_row),
    .lane_open     (lane_open),
    .lane_clear    (lane_clear),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .row_release   (row_release),
    .row_discard   (row_discard),
    .row_avail     (row_avail),
    .row_first     (row_first),
    .row_good      (row_good),
    .row_cut       (row_cut),
    .status_open   (status_open),
    .core_open     (core_open),
    .core_clear    (core_clear),
    .fetch_start   (fetch_start),
    .read_data     (read_data),
    .read_valid    (read_valid),
    .read_last     (read_last),
    .fetch_first   (fetch_first),
    .fetch_good    (fetch_good),
    .fetch_row     (fetch_row)
  );

  // ----------------------------------------------------------------
  // Finder and mappers
  // ----------------------------------------------------------------

  logic         advance;
  logic         entering_first;
  logic [S-1:0] column_valid;
  logic [5:0]   column [S];
  logic [6:0]   column_row;
  logic         finder_busy;
  logic         mapper_busy;

  vigor_lane_finder u_finder (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .fetch_start    (fetch_start),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .read_last      (read_last),
    .fetch_first    (fetch_first),
    .fetch_good     (fetch_good),
    .fetch_row      (fetch_row),
    .row_ready      (row_ready),
    .advance        (advance),
    .entering_first (entering_first),
    .column_valid   (column_valid),
    .column         (column),
    .column_row     (column_row),
    .busy           (finder_busy)
  );

  vigor_lane_mapper u_mapper (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .lane_index     (lane_index),
    .pose_load      (pose_load),
    .pose_a         (pose_a),
    .pose_b         (pose_b),
    .pose_tx        (pose_tx),
    .pose_ty        (pose_ty),
    .entering_first (entering_first),
    .column_valid   (column_valid),
    .column         (column),
    .column_row     (column_row),
    .advance        (advance),
    .photon_valid   (photon_valid),
    .photon_ready   (photon_ready),
    .photon_data    (photon_data),
    .busy           (mapper_busy)
  );

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------

  logic [7:0] error_gray_even_core;
  logic [7:0] error_gray_odd_core;
  logic [7:0] overflow_gray_core;

  function automatic logic [7:0] to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    to_binary = binary;
  endfunction

  vigor_sync #(.WIDTH(24)) u_status_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     ({error_gray_even, error_gray_odd, overflow_gray}),
    .q     ({error_gray_even_core, error_gray_odd_core, overflow_gray_core})
  );

  // Symbol errors are counted in two counters, one per symbol position, so
  // that each Gray count steps at most once per lane cycle
  logic [7:0] code_error_sum;
  logic [7:0] overflow_count;

  assign code_error_sum = to_binary(error_gray_even_core) + to_binary(error_gray_odd_core);
  assign overflow_count = to_binary(overflow_gray_core);

  // Both counts hold at 255. The sum of the two error counters can step by
  // two between samples, so from 254 a sum that is 255 or has wrapped below
  // 128 makes 255. Bits 7:1 are then already set, so only bit 0 changes.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_code_errors <= 8'd0;
      status_overflows   <= 8'd0;
    end else if (core_clear) begin
      status_code_errors <= 8'd0;
      status_overflows   <= 8'd0;
    end else if (core_open) begin
      if (&status_code_errors[7:1]) begin
        status_code_errors[0] <= status_code_errors[0] || code_error_sum[0] || !code_error_sum[7];
      end else begin
        status_code_errors <= code_error_sum;
      end
      if (!(&status_overflows)) begin
        status_overflows <= overflow_count;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= finder_busy || mapper_busy || fetch_start;
    end
  end

endmodule
