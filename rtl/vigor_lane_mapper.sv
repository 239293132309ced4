// ------------------------------------------------------------------
// vigor_lane_mapper.sv  Photon rotation, translation and bilinear weights
// ------------------------------------------------------------------

module vigor_lane_mapper
  import vigor_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= pose_load;
    end
  end

  always_ff @(posedge clk) begin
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

  // The current set always belongs to the beat in the column register, so it
  // switches as row 0 of a frame enters the multiply stage
  always_ff @(posedge clk) begin
    if (load_pending) begin
      waiting_a <= load_a;
      waiting_b <= load_b;
      waiting_x <= base_x;
      waiting_y <= base_y;
    end
    if (advance && entering_first) begin
      current_a <= waiting_a;
      current_b <= waiting_b;
      current_x <= waiting_x;
      current_y <= waiting_y;
    end
  end

  // ----------------------------------------------------------------
  // Stage 1: multiply
  // ----------------------------------------------------------------

  logic [S-1:0]       product_valid;
  logic signed [21:0] column_a [S];
  logic signed [21:0] column_b [S];
  logic signed [22:0] row_a;
  logic signed [22:0] row_b;
  logic signed [18:0] product_x;
  logic signed [18:0] product_y;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int slot = 0; slot < S; slot++) begin
        column_a[slot] <= current_a * signed'({1'b0, column[slot]});
        column_b[slot] <= current_b * signed'({1'b0, column[slot]});
      end
      row_a     <= current_a * signed'({1'b0, column_row});
      row_b     <= current_b * signed'({1'b0, column_row});
      product_x <= current_x;
      product_y <= current_y;
    end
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

  // A position that misses the image is clamped to a footprint wholly
  // outside it. The compares see only the integer bits of the sum and
  // the fractions pass unchanged.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int slot = 0; slot < S; slot++) begin
        logic signed [24:0] sum_x;
        logic signed [24:0] sum_y;
        logic signed [10:0] whole_x;
        logic signed [10:0] whole_y;
        sum_x   = {product_x, 6'd0} + 25'(column_a[slot]) - 25'(row_b);
        sum_y   = {product_y, 6'd0} + 25'(column_b[slot]) + 25'(row_a);
        whole_x = sum_x[24:14];
        whole_y = sum_y[24:14];
        if (whole_x < X_LOW) begin
          position_x[slot] <= X_LOW[9:0];
        end else if (whole_x > X_HIGH) begin
          position_x[slot] <= X_HIGH[9:0];
        end else begin
          position_x[slot] <= whole_x[9:0];
        end
        if (whole_y < Y_LOW) begin
          position_y[slot] <= Y_LOW[8:0];
        end else if (whole_y > Y_HIGH) begin
          position_y[slot] <= Y_HIGH[8:0];
        end else begin
          position_y[slot] <= whole_y[8:0];
        end
        fraction_x[slot] <= sum_x[13:10];
        fraction_y[slot] <= sum_y[13:10];
      end
    end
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
  queued_t      skid_record [S];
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

  // The pipeline stops only on registered queue state, so photon_ready
  // reaches nothing but the queues
  assign advance = ((position_valid & photon_valid & skid_valid) == '0);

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
        logic push;
        push = advance && position_valid[slot];
        if (photon_valid[slot] && photon_ready[slot]) begin
          photon_valid[slot] <= skid_valid[slot] || push;
          skid_valid[slot]   <= skid_valid[slot] && push;
        end else if (!photon_valid[slot]) begin
          photon_valid[slot] <= push;
        end else if (push) begin
          skid_valid[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < S; slot++) begin
      logic push;
      logic pop;
      push = advance && position_valid[slot];
      pop  = photon_valid[slot] && photon_ready[slot];
      if (pop && skid_valid[slot]) begin
        out_record[slot] <= skid_record[slot];
      end else if (push && (pop || !photon_valid[slot])) begin
        out_record[slot] <= record[slot];
      end
      if (push && ((photon_valid[slot] && !pop) || (pop && skid_valid[slot]))) begin
        skid_record[slot] <= record[slot];
      end
    end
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
