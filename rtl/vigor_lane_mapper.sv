// ------------------------------------------------------------------
// vigor_lane_mapper.sv  Photon rotation, translation and bilinear weights
// ------------------------------------------------------------------

module vigor_lane_mapper
  import vigor_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic [1:0]                           lane_index,

  // Coefficients
  input  logic                                 pose_load,
  input  logic [15:0]                          pose_a,
  input  logic [15:0]                          pose_b,
  input  logic [15:0]                          pose_tx,
  input  logic [15:0]                          pose_ty,

  // Columns from the finder
  input  logic                                 entering_first,
  input  logic [PHOTON_SLOTS-1:0]              column_valid,
  input  logic [5:0]                           column [PHOTON_SLOTS],
  input  logic [6:0]                           column_row,
  output logic                                 advance,

  // Photon records
  output logic [PHOTON_SLOTS-1:0]              photon_valid,
  input  logic [PHOTON_SLOTS-1:0]              photon_ready,
  output logic [PHOTON_WIDTH*PHOTON_SLOTS-1:0] photon_data,
  output logic                                 busy
);

  localparam int S = PHOTON_SLOTS;

  // ----------------------------------------------------------------
  // Coefficient sets
  // ----------------------------------------------------------------

  logic        load_pending;
  logic [15:0] load_a;
  logic [15:0] load_b;
  logic [15:0] load_tx;
  logic [15:0] load_ty;
  logic        load_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= pose_load;
    end
  end

  // The coefficient inputs are read only in the cycle after pose_load,
  // which comes from a register of the top
  vigor_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (pose_load),
    .test_enable (test_enable),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_a  <= pose_a;
    load_b  <= pose_b;
    load_tx <= pose_tx;
    load_ty <= pose_ty;
  end

  // Base terms fold the lane's column offset, the image centre and the
  // translation into one constant per frame, kept in units of 64:
  //   X = a * column - b * row + 64 * (a(k - 2) + b + 4 tx + 2^15)
  //   Y = b * column + a * row + 64 * (b(k - 2) - a + 4 ty + 2^14)
  // With a and b within 16,384 and tx and ty within 24,576 both lie in
  // -131,072 to 180,224, so 19 bits hold them.
  logic signed [18:0] lane_a;
  logic signed [18:0] lane_b;
  logic signed [18:0] base_x;
  logic signed [18:0] base_y;

  always_comb begin
    logic signed [18:0] a_wide;
    logic signed [18:0] b_wide;
    a_wide = 19'(signed'(load_a));
    b_wide = 19'(signed'(load_b));
    case (lane_index)
      2'd0: begin
        lane_a = -(a_wide <<< 1);
        lane_b = -(b_wide <<< 1);
      end
      2'd1: begin
        lane_a = -a_wide;
        lane_b = -b_wide;
      end
      2'd2: begin
        lane_a = 19'sd0;
        lane_b = 19'sd0;
      end
      default: begin
        lane_a = a_wide;
        lane_b = b_wide;
      end
    endcase
    base_x = lane_a + b_wide + (19'(signed'(load_tx)) <<< 2) + 19'sd32768;
    base_y = lane_b - a_wide + (19'(signed'(load_ty)) <<< 2) + 19'sd16384;
  end

  logic signed [15:0] waiting_a;
  logic signed [15:0] waiting_b;
  logic signed [18:0] waiting_x;
  logic signed [18:0] waiting_y;
  logic signed [15:0] current_a;
  logic signed [15:0] current_b;
  logic signed [18:0] current_x;
  logic signed [18:0] current_y;

  logic switch_set;
  logic waiting_clock;
  logic current_clock;

  assign switch_set = advance && entering_first;

  vigor_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (load_pending),
    .test_enable (test_enable),
    .gated_clk   (waiting_clock)
  );

  vigor_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (switch_set),
    .test_enable (test_enable),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge waiting_clock) begin
    waiting_a <= load_a;
    waiting_b <= load_b;
    waiting_x <= base_x;
    waiting_y <= base_y;
  end

  // The current set always belongs to the beat in the column register, so it
  // switches as row 0 of a frame enters the multiply stage
  always_ff @(posedge current_clock) begin
    current_a <= waiting_a;
    current_b <= waiting_b;
    current_x <= waiting_x;
    current_y <= waiting_y;
  end

  // ----------------------------------------------------------------
  // Stage 1: multiply
  // ----------------------------------------------------------------

  // Each stage loads a slot only when a photon enters it, and the terms
  // that the slots share when any does. A slot's registers are read only
  // behind its valid flag.
  logic [S-1:0]       product_valid;
  logic signed [21:0] column_a [S];
  logic signed [21:0] column_b [S];
  logic signed [22:0] row_a;
  logic signed [22:0] row_b;
  logic signed [18:0] product_x;
  logic signed [18:0] product_y;
  logic [S-1:0]       product_load;
  logic               shared_load;
  logic               shared_clock;

  assign product_load = advance ? column_valid : '0;
  assign shared_load  = (product_load != '0);

  for (genvar slot = 0; slot < S; slot++) begin : g_product
    logic               product_clock;
    logic signed [21:0] slot_a;
    logic signed [21:0] slot_b;

    vigor_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (product_load[slot]),
      .test_enable (test_enable),
      .gated_clk   (product_clock)
    );

    always_ff @(posedge product_clock) begin
      slot_a <= current_a * signed'({1'b0, column[slot]});
      slot_b <= current_b * signed'({1'b0, column[slot]});
    end

    assign column_a[slot] = slot_a;
    assign column_b[slot] = slot_b;
  end

  vigor_clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (shared_load),
    .test_enable (test_enable),
    .gated_clk   (shared_clock)
  );

  always_ff @(posedge shared_clock) begin
    row_a     <= current_a * signed'({1'b0, column_row});
    row_b     <= current_b * signed'({1'b0, column_row});
    product_x <= current_x;
    product_y <= current_y;
  end

  // ----------------------------------------------------------------
  // Stage 2: sum and split
  // ----------------------------------------------------------------

  localparam logic signed [10:0] X_LOW  = -11'sd2;
  localparam logic signed [10:0] X_HIGH = 11'sd256;
  localparam logic signed [10:0] Y_LOW  = -11'sd2;
  localparam logic signed [10:0] Y_HIGH = 11'sd128;

  logic [S-1:0]       position_valid;
  logic signed [9:0]  position_x [S];
  logic signed [8:0]  position_y [S];
  logic [3:0]         fraction_x [S];
  logic [3:0]         fraction_y [S];
  logic [S-1:0]       position_load;

  assign position_load = advance ? product_valid : '0;

  // A position that misses the image is clamped to a footprint wholly
  // outside it. The compares see only the integer bits of the sum and
  // the fractions pass unchanged.
  for (genvar slot = 0; slot < S; slot++) begin : g_position
    logic              position_clock;
    logic signed [9:0] slot_x;
    logic signed [8:0] slot_y;
    logic [3:0]        slot_fraction_x;
    logic [3:0]        slot_fraction_y;

    vigor_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (position_load[slot]),
      .test_enable (test_enable),
      .gated_clk   (position_clock)
    );

    always_ff @(posedge position_clock) begin
      logic signed [24:0] sum_x;
      logic signed [24:0] sum_y;
      logic signed [10:0] whole_x;
      logic signed [10:0] whole_y;
      sum_x   = {product_x, 6'd0} + 25'(column_a[slot]) - 25'(row_b);
      sum_y   = {product_y, 6'd0} + 25'(column_b[slot]) + 25'(row_a);
      whole_x = sum_x[24:14];
      whole_y = sum_y[24:14];
      if (whole_x < X_LOW) begin
        slot_x <= X_LOW[9:0];
      end else if (whole_x > X_HIGH) begin
        slot_x <= X_HIGH[9:0];
      end else begin
        slot_x <= whole_x[9:0];
      end
      if (whole_y < Y_LOW) begin
        slot_y <= Y_LOW[8:0];
      end else if (whole_y > Y_HIGH) begin
        slot_y <= Y_HIGH[8:0];
      end else begin
        slot_y <= whole_y[8:0];
      end
      slot_fraction_x <= sum_x[13:10];
      slot_fraction_y <= sum_y[13:10];
    end

    assign position_x[slot] = slot_x;
    assign position_y[slot] = slot_y;
    assign fraction_x[slot] = slot_fraction_x;
    assign fraction_y[slot] = slot_fraction_y;
  end

  // ----------------------------------------------------------------
  // Stage 3: weights and output queues
  // ----------------------------------------------------------------

  // Only w00 can reach 256, so the other weights are held in 8 bits
  typedef struct packed {
    logic [7:0]                      w11;
    logic [7:0]                      w01;
    logic [7:0]                      w10;
    logic [WEIGHT_WIDTH-1:0]         w00;
    logic signed [Y_WIDTH-1:0]       y;
    logic signed [X_WIDTH-1:0]       x;
  } queued_t;

  logic [S-1:0] skid_valid;
  queued_t      record [S];
  queued_t      out_record [S];

  always_comb begin
    for (int slot = 0; slot < S; slot++) begin
      logic [4:0] left;
      logic [4:0] top;
      logic [4:0] right;
      logic [4:0] bottom;
      right             = {1'b0, fraction_x[slot]};
      bottom            = {1'b0, fraction_y[slot]};
      left              = 5'd16 - right;
      top               = 5'd16 - bottom;
      record[slot].x    = position_x[slot];
      record[slot].y    = position_y[slot];
      record[slot].w00  = 9'(left * top);
      record[slot].w10  = 8'(right * top);
      record[slot].w01  = 8'(left * bottom);
      record[slot].w11  = 8'(right * bottom);
    end
  end

  logic [S-1:0] push;

  // The pipeline stops only on registered queue state, so photon_ready
  // reaches nothing but the queues
  assign advance = ((position_valid & photon_valid & skid_valid) == '0);
  assign push    = advance ? position_valid : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= '0;
      position_valid <= '0;
      photon_valid   <= '0;
      skid_valid     <= '0;
    end else begin
      if (advance) begin
        product_valid  <= column_valid;
        position_valid <= product_valid;
      end
      for (int slot = 0; slot < S; slot++) begin
        if (photon_valid[slot] && photon_ready[slot]) begin
          photon_valid[slot] <= skid_valid[slot] || push[slot];
          skid_valid[slot]   <= skid_valid[slot] && push[slot];
        end else if (!photon_valid[slot]) begin
          photon_valid[slot] <= push[slot];
        end else if (push[slot]) begin
          skid_valid[slot] <= 1'b1;
        end
      end
    end
  end

  // photon_ready may not reach a gate, so the queue gates open in every
  // cycle in which a record may move and keep the hold conditions inside
  logic [S-1:0] out_step;
  logic [S-1:0] skid_step;

  assign out_step  = push | (photon_valid & skid_valid);
  assign skid_step = push & photon_valid;

  for (genvar slot = 0; slot < S; slot++) begin : g_queue
    logic    pop;
    logic    out_clock;
    logic    skid_clock;
    queued_t slot_out;
    queued_t slot_skid;

    assign pop = photon_valid[slot] && photon_ready[slot];

    vigor_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_step[slot]),
      .test_enable (test_enable),
      .gated_clk   (out_clock)
    );

    vigor_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_step[slot]),
      .test_enable (test_enable),
      .gated_clk   (skid_clock)
    );

    always_ff @(posedge out_clock) begin
      if (pop && skid_valid[slot]) begin
        slot_out <= slot_skid;
      end else if (push[slot] && (pop || !photon_valid[slot])) begin
        slot_out <= record[slot];
      end
    end

    always_ff @(posedge skid_clock) begin
      if (push[slot] && ((photon_valid[slot] && !pop) || (pop && skid_valid[slot]))) begin
        slot_skid <= record[slot];
      end
    end

    assign out_record[slot] = slot_out;
  end

  always_comb begin
    for (int slot = 0; slot < S; slot++) begin
      photon_t photon;
      photon.x   = out_record[slot].x;
      photon.y   = out_record[slot].y;
      photon.w00 = out_record[slot].w00;
      photon.w10 = {1'b0, out_record[slot].w10};
      photon.w01 = {1'b0, out_record[slot].w01};
      photon.w11 = {1'b0, out_record[slot].w11};
      photon_data[PHOTON_WIDTH * slot +: PHOTON_WIDTH] = photon;
    end
  end

  assign busy = (product_valid != '0) || (position_valid != '0) || (photon_valid != '0);

endmodule
