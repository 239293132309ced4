// ------------------------------------------------------------------
// vigor_cordic.sv  Iterative CORDIC for the frame rotation
// ------------------------------------------------------------------

module vigor_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] theta,
  output logic        done,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  localparam logic signed [17:0] GAIN_START = 18'sd39797;

  logic               active;
  logic [3:0]         iteration;
  logic [1:0]         quadrant;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [19:0] z;

  // ----------------------------------------------------------------
  // Arctangent table, 2^-20 turn
  // ----------------------------------------------------------------

  logic signed [19:0] angle_step;

  always_comb begin
    case (iteration)
      4'd0:    angle_step = 20'sd131072;
      4'd1:    angle_step = 20'sd77376;
      4'd2:    angle_step = 20'sd40884;
      4'd3:    angle_step = 20'sd20753;
      4'd4:    angle_step = 20'sd10417;
      4'd5:    angle_step = 20'sd5213;
      4'd6:    angle_step = 20'sd2607;
      4'd7:    angle_step = 20'sd1304;
      4'd8:    angle_step = 20'sd652;
      4'd9:    angle_step = 20'sd326;
      4'd10:   angle_step = 20'sd163;
      4'd11:   angle_step = 20'sd81;
      4'd12:   angle_step = 20'sd41;
      4'd13:   angle_step = 20'sd20;
      4'd14:   angle_step = 20'sd10;
      default: angle_step = 20'sd5;
    endcase
  end

  // ----------------------------------------------------------------
  // Rotation step, shift then add
  // ----------------------------------------------------------------

  // Each iteration takes two cycles: the variable shift and the add
  // together are too deep for one cycle at the slow corner.
  logic               add_phase;
  logic               rotation_clock;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [19:0] step_angle;

  vigor_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (start || active),
    .test_enable (scan_en),
    .gated_clk   (rotation_clock)
  );

  always_ff @(posedge rotation_clock) begin
    if (active && !add_phase) begin
      x_shifted  <= x >>> iteration;
      y_shifted  <= y >>> iteration;
      step_angle <= angle_step;
    end
  end

  // ----------------------------------------------------------------
  // Iteration control
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      add_phase <= 1'b0;
      done      <= 1'b0;
      iteration <= '0;
      quadrant  <= '0;
    end else begin
      done <= active && add_phase && iteration == 4'd15;
      if (start) begin
        active    <= 1'b1;
        add_phase <= 1'b0;
        iteration <= '0;
        quadrant  <= theta[15:14];
      end else if (active) begin
        add_phase <= !add_phase;
        if (add_phase) begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd15) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge rotation_clock) begin
    if (start) begin
      x <= GAIN_START;
      y <= '0;
      z <= {2'b00, theta[13:0], 4'b0000};
    end else if (active && add_phase) begin
      if (!z[19]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end
    end
  end

  // ----------------------------------------------------------------
  // Quadrant and scaling
  // ----------------------------------------------------------------

  // Negate before the shift, so that each quadrant rounds like the first.
  logic signed [17:0] cosine_full;
  logic signed [17:0] sine_full;

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine_full = x;
        sine_full   = y;
      end
      2'd1: begin
        cosine_full = -y;
        sine_full   = x;
      end
      2'd2: begin
        cosine_full = -x;
        sine_full   = -y;
      end
      default: begin
        cosine_full = y;
        sine_full   = -x;
      end
    endcase
  end

  assign cosine = 16'(cosine_full >>> 2);
  assign sine   = 16'(sine_full >>> 2);

endmodule
