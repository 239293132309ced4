// ------------------------------------------------------------------
// vigor_pose.sv  Gyro integration and per-frame pose
// ------------------------------------------------------------------

module vigor_pose (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] gyro_data,
  input  logic        gyro_valid,
  output logic        gyro_ready,

  input  logic        pose_request,
  output logic        pose_done,
  output logic        pose_valid,

  output logic        pose_load,
  output logic [15:0] pose_a,
  output logic [15:0] pose_b,
  output logic [15:0] pose_tx,
  output logic [15:0] pose_ty,

  output logic [15:0] pose_angle,
  output logic [15:0] pose_tx_reg,
  output logic [15:0] pose_ty_reg,

  input  logic [15:0] gain_rot,
  input  logic [15:0] gain_tx,
  input  logic [15:0] gain_ty,
  input  logic [15:0] theta_offset,
  input  logic [15:0] tx_offset,
  input  logic [15:0] ty_offset,
  input  logic        gyro_enable,
  input  logic        clear_accumulators
);

  localparam logic signed [33:0] SHIFT_X_MAX = 34'sd25165823;
  localparam logic signed [33:0] SHIFT_X_MIN = -34'sd25165824;
  localparam logic signed [33:0] SHIFT_Y_MAX = 34'sd25165823;
  localparam logic signed [33:0] SHIFT_Y_MIN = -34'sd25165824;

  localparam logic [3:0]         STEP_LAST   = 4'd12;
  localparam logic [3:0]         STEP_WAIT   = 4'd13;

  // ----------------------------------------------------------------
  // Microsecond counter
  // ----------------------------------------------------------------

  logic [6:0]  cycle_count;
  logic [15:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      now         <= '0;
    end else begin
      cycle_count <= cycle_count + 7'd1;
      if (&cycle_count) begin
        now <= now + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Sample intake
  // ----------------------------------------------------------------

  logic        gyro_accept;
  logic [15:0] sample_ts;
  logic [15:0] sample_rate_z;
  logic [15:0] sample_rate_y;
  logic [15:0] sample_rate_x;
  logic [15:0] sample_stamp;

  assign gyro_accept = gyro_valid && gyro_ready;

  // The gate follows gyro_valid alone, which may be anything in reset, so
  // the accept still selects the load
  logic sample_clock;

  vigor_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (gyro_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (gyro_accept) begin
      sample_ts     <= gyro_data[63:48];
      sample_rate_z <= gyro_data[47:32];
      sample_rate_y <= gyro_data[31:16];
      sample_rate_x <= gyro_data[15:0];
      sample_stamp  <= now;
    end
  end

  // ----------------------------------------------------------------
  // Job control
  // ----------------------------------------------------------------

  // A job is the integration of one sample or the pose of one frame.
  // A sample is accepted only while no job runs, so it starts at once;
  // a request that meets a job waits for its end.
  logic        request_pending;
  logic        has_previous;
  logic        job_active;
  logic        job_pose;
  logic [3:0]  job_step;
  logic [15:0] frame_time;
  logic        clear_after_int;
  logic        clear_after_pose;
  logic        cordic_done;

  logic start_int;
  logic store_first;
  logic start_pose;
  logic int_end;
  logic pose_end;
  logic job_free;
  logic busy;
  logic busy_next;

  assign start_int   = gyro_accept && has_previous;
  assign store_first = gyro_accept && !has_previous;
  assign int_end     = job_active && !job_pose && job_step == STEP_LAST;
  assign pose_end    = job_active && job_pose && cordic_done;
  assign job_free    = !job_active || int_end || pose_end;
  assign start_pose  = job_free && !start_int && (request_pending || pose_request);
  assign busy        = job_active || request_pending;

  assign busy_next = start_int
                  || start_pose
                  || (job_active && !int_end && !pose_end)
                  || (pose_request && !start_pose)
                  || (request_pending && !start_pose);

  // Order a clear against the jobs that arrived before it: a clear
  // waits for the integration or the pose that is ahead of it, so
  // each job sees the accumulators as they stood when it arrived.
  // A clear in the same cycle as a sample or request goes first.
  logic pose_reads_ahead;
  logic int_writes_ahead;
  logic clear_now;

  assign pose_reads_ahead = request_pending || (job_active && job_pose && job_step < STEP_LAST);
  assign int_writes_ahead = job_active && !job_pose && job_step != STEP_LAST;

  always_comb begin
    clear_now = 1'b0;
    if (clear_accumulators && !pose_reads_ahead && !int_writes_ahead) begin
      clear_now = 1'b1;
    end
    if (int_end && clear_after_int) begin
      clear_now = 1'b1;
    end
    if (job_active && job_pose && job_step == STEP_LAST && clear_after_pose) begin
      clear_now = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending  <= 1'b0;
      has_previous     <= 1'b0;
      job_active       <= 1'b0;
      job_pose         <= 1'b0;
      job_step         <= '0;
      clear_after_int  <= 1'b0;
      clear_after_pose <= 1'b0;
      gyro_ready       <= 1'b0;
    end else begin
      if (start_pose) begin
        request_pending <= pose_request && request_pending;
      end else if (pose_request) begin
        request_pending <= 1'b1;
      end

      if (store_first) begin
        has_previous <= 1'b1;
      end

      if (start_int || start_pose) begin
        job_active <= 1'b1;
        job_pose   <= start_pose;
        job_step   <= '0;
      end else if (int_end || pose_end) begin
        job_active <= 1'b0;
      end else if (job_active && job_step != STEP_WAIT) begin
        job_step <= job_step + 4'd1;
      end

      if (clear_accumulators && pose_reads_ahead) begin
        clear_after_pose <= 1'b1;
      end else if (job_active && job_pose && job_step == STEP_LAST) begin
        clear_after_pose <= 1'b0;
      end

      if (clear_accumulators && !pose_reads_ahead && int_writes_ahead) begin
        clear_after_int <= 1'b1;
      end else if (int_end) begin
        clear_after_int <= 1'b0;
      end

      gyro_ready <= !busy_next;
    end
  end

  // Gates of registers with a reset stay open during the reset. A reset
  // that is low from the start has no falling edge, and a simulator then
  // clears these registers only at a clock edge.
  logic frame_time_clock;

  vigor_clock_gate u_frame_time_gate (
    .clk         (clk),
    .enable      (pose_request || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_time_clock)
  );

  always_ff @(posedge frame_time_clock or negedge rst_n) begin
    if (!rst_n)
      frame_time <= '0;
    else
      frame_time <= now;
  end

  // ----------------------------------------------------------------
  // Previous sample
  // ----------------------------------------------------------------

  logic [15:0] previous_ts;
  logic [15:0] previous_rate_z;
  logic [15:0] previous_rate_y;
  logic [15:0] previous_rate_x;
  logic [15:0] previous_stamp;

  // gyro_valid is kept off this gate, whose clock pin sees the edge
  // earlier than the pin's input budget allows. Until the first sample
  // the gate stays open, in reset too, and the first sample still selects
  // the load.
  logic previous_clock;

  vigor_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (!has_previous || int_end),
    .test_enable (scan_en),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock or negedge rst_n) begin
    if (!rst_n) begin
      previous_ts     <= '0;
      previous_rate_z <= '0;
      previous_rate_y <= '0;
      previous_rate_x <= '0;
      previous_stamp  <= '0;
    end else if (store_first) begin
      previous_ts     <= gyro_data[63:48];
      previous_rate_z <= gyro_data[47:32];
      previous_rate_y <= gyro_data[31:16];
      previous_rate_x <= gyro_data[15:0];
      previous_stamp  <= now;
    end else if (int_end) begin
      previous_ts     <= sample_ts;
      previous_rate_z <= sample_rate_z;
      previous_rate_y <= sample_rate_y;
      previous_rate_x <= sample_rate_x;
      previous_stamp  <= sample_stamp;
    end
  end

  // ----------------------------------------------------------------
  // Register snapshot
  // ----------------------------------------------------------------

  // Taken while idle, so that a register write during a job cannot
  // mix old and new settings within one sample or one pose.
  logic [15:0] snap_gain_rot;
  logic [15:0] snap_gain_tx;
  logic [15:0] snap_gain_ty;
  logic [15:0] snap_theta_offset;
  logic [15:0] snap_tx_offset;
  logic [15:0] snap_ty_offset;
  logic        snap_gyro_enable;
  logic        snap_clock;

  vigor_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (!busy),
    .test_enable (scan_en),
    .gated_clk   (snap_clock)
  );

  always_ff @(posedge snap_clock or negedge rst_n) begin
    if (!rst_n) begin
      snap_gain_rot     <= '0;
      snap_gain_tx      <= '0;
      snap_gain_ty      <= '0;
      snap_theta_offset <= '0;
      snap_tx_offset    <= '0;
      snap_ty_offset    <= '0;
      snap_gyro_enable  <= 1'b0;
    end else begin
      snap_gain_rot     <= gain_rot;
      snap_gain_tx      <= gain_tx;
      snap_gain_ty      <= gain_ty;
      snap_theta_offset <= theta_offset;
      snap_tx_offset    <= tx_offset;
      snap_ty_offset    <= ty_offset;
      snap_gyro_enable  <= gyro_enable;
    end
  end

  // ----------------------------------------------------------------
  // Multiplier operands
  // ----------------------------------------------------------------

  // Each rate term is ((rate * dt) * gain) >>> 16, built from three
  // 17 x 17 products per axis: rate * dt, then the low and high halves
  // of that product times the gain. The high-half product adds the
  // low-half product >>> 16, which is exact because the high half is
  // a multiple of 2^16.
  // Axis 0 is the angle, 1 is shift_x and 2 is shift_y.
  logic signed [31:0] product;
  logic [15:0]        product_high_delay [3];
  logic [15:0]        interval;
  logic               rates_used;
  logic [15:0]        axis_rate;
  logic [15:0]        axis_gain;
  logic [1:0]         issue_axis;
  logic signed [16:0] operand_a_next;
  logic signed [16:0] operand_b_next;
  logic signed [16:0] operand_c_next;

  assign interval   = job_pose ? frame_time - previous_stamp : sample_ts - previous_ts;
  assign rates_used = !job_pose || snap_gyro_enable;

  always_comb begin
    case (job_step)
      4'd0, 4'd3, 4'd6: issue_axis = 2'd0;
      4'd1, 4'd4, 4'd7: issue_axis = 2'd1;
      default:          issue_axis = 2'd2;
    endcase
  end

  always_comb begin
    case (issue_axis)
      2'd0: begin
        axis_rate = previous_rate_z;
        axis_gain = snap_gain_rot;
      end
      2'd1: begin
        axis_rate = previous_rate_y;
        axis_gain = snap_gain_tx;
      end
      default: begin
        axis_rate = previous_rate_x;
        axis_gain = snap_gain_ty;
      end
    endcase
  end

  always_comb begin
    operand_a_next = '0;
    operand_b_next = '0;
    operand_c_next = '0;
    if (job_active) begin
      case (job_step)
        4'd0, 4'd1, 4'd2: begin
          operand_a_next = rates_used ? {axis_rate[15], axis_rate} : '0;
          operand_b_next = {1'b0, interval};
        end
        4'd3, 4'd4, 4'd5: begin
          operand_a_next = {1'b0, product[15:0]};
          operand_b_next = {axis_gain[15], axis_gain};
        end
        4'd6, 4'd7, 4'd8: begin
          operand_a_next = {product_high_delay[2][15], product_high_delay[2]};
          operand_b_next = {axis_gain[15], axis_gain};
          operand_c_next = {product[31], product[31:16]};
        end
        default: begin
        end
      endcase
    end
  end

  // The multiplier, the sum and the accumulators are clocked only while a
  // job runs or the accumulators are cleared. Values loaded between jobs
  // are never read, because every job fills the pipeline before it uses it.
  logic job_clock;

  vigor_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_active || clear_accumulators || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    product_high_delay[0] <= product[31:16];
    product_high_delay[1] <= product_high_delay[0];
    product_high_delay[2] <= product_high_delay[1];
  end

  // ----------------------------------------------------------------
  // Multiplier, operands plus two stages
  // ----------------------------------------------------------------

  // Four 17 x 4 partial products in the first stage and their sum in
  // the second keep each stage near 20 gate levels. Results are used
  // modulo 2^32, and every value taken from the product fits in 32
  // signed bits.
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [16:0] operand_c;
  logic signed [21:0] partial [4];
  logic signed [16:0] addend;

  always_ff @(posedge job_clock) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
    operand_c <= operand_c_next;
  end

  always_ff @(posedge job_clock) begin
    partial[0] <= operand_a * $signed({1'b0, operand_b[3:0]});
    partial[1] <= operand_a * $signed({1'b0, operand_b[7:4]});
    partial[2] <= operand_a * $signed({1'b0, operand_b[11:8]});
    partial[3] <= operand_a * $signed(operand_b[16:12]);
    addend     <= operand_c;
  end

  always_ff @(posedge job_clock) begin
    product <= 32'(partial[0])
             + (32'(partial[1]) <<< 4)
             + (32'(partial[2]) <<< 8)
             + (32'(partial[3]) <<< 12)
             + 32'(addend);
  end

  // ----------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------

  logic [31:0]        angle;
  logic signed [25:0] shift_x;
  logic signed [25:0] shift_y;

  // ----------------------------------------------------------------
  // Sum with base and offset
  // ----------------------------------------------------------------

  logic [1:0]         sum_axis;
  logic signed [33:0] sum_base;
  logic signed [33:0] sum_offset;
  logic signed [33:0] sum_term;
  logic signed [33:0] sum;

  assign sum_axis = job_step[1:0] - 2'd1;
  assign sum_term = 34'(product);

  always_comb begin
    sum_base   = '0;
    sum_offset = '0;
    case (sum_axis)
      2'd0: begin
        sum_base   = {2'b00, angle};
        sum_offset = {2'b00, snap_theta_offset, 16'h0000};
      end
      2'd1: begin
        sum_base   = 34'(shift_x);
        sum_offset = {{6{snap_tx_offset[15]}}, snap_tx_offset, 12'h000};
      end
      default: begin
        sum_base   = 34'(shift_y);
        sum_offset = {{6{snap_ty_offset[15]}}, snap_ty_offset, 12'h000};
      end
    endcase
    if (!rates_used) begin
      sum_base = '0;
    end
    if (!job_pose) begin
      sum_offset = '0;
    end
  end

  always_ff @(posedge job_clock) begin
    sum <= sum_base + sum_term + sum_offset;
  end

  // ----------------------------------------------------------------
  // Saturation and write-back
  // ----------------------------------------------------------------

  logic signed [25:0] sum_x_saturated;
  logic signed [25:0] sum_y_saturated;
  logic               write_angle;
  logic               write_x;
  logic               write_y;

  always_comb begin
    if (sum > SHIFT_X_MAX) begin
      sum_x_saturated = SHIFT_X_MAX[25:0];
    end else if (sum < SHIFT_X_MIN) begin
      sum_x_saturated = SHIFT_X_MIN[25:0];
    end else begin
      sum_x_saturated = sum[25:0];
    end
  end

  always_comb begin
    if (sum > SHIFT_Y_MAX) begin
      sum_y_saturated = SHIFT_Y_MAX[25:0];
    end else if (sum < SHIFT_Y_MIN) begin
      sum_y_saturated = SHIFT_Y_MIN[25:0];
    end else begin
      sum_y_saturated = sum[25:0];
    end
  end

  assign write_angle = job_active && job_step == 4'd10;
  assign write_x     = job_active && job_step == 4'd11;
  assign write_y     = job_active && job_step == 4'd12;

  always_ff @(posedge job_clock or negedge rst_n) begin
    if (!rst_n) begin
      angle   <= '0;
      shift_x <= '0;
      shift_y <= '0;
    end else if (clear_now) begin
      angle   <= '0;
      shift_x <= '0;
      shift_y <= '0;
    end else if (!job_pose) begin
      if (write_angle) begin
        angle <= sum[31:0];
      end
      if (write_x) begin
        shift_x <= sum_x_saturated;
      end
      if (write_y) begin
        shift_y <= sum_y_saturated;
      end
    end
  end

  // ----------------------------------------------------------------
  // Frame pose and coefficients
  // ----------------------------------------------------------------

  logic [15:0] cosine;
  logic [15:0] sine;

  vigor_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (job_pose && write_angle),
    .theta   (sum[31:16]),
    .done    (cordic_done),
    .cosine  (cosine),
    .sine    (sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pose_load  <= 1'b0;
      pose_valid <= 1'b0;
    end else begin
      pose_load  <= pose_end;
      pose_valid <= !gyro_enable || has_previous;
    end
  end

  // Every load of the pose outputs falls inside a pose job
  logic output_clock;

  vigor_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((job_active && job_pose) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      pose_angle <= '0;
      pose_tx    <= '0;
      pose_ty    <= '0;
      pose_a     <= '0;
      pose_b     <= '0;
    end else begin
      if (job_pose && write_angle) begin
        pose_angle <= sum[31:16];
      end
      if (job_pose && write_x) begin
        pose_tx <= 16'(sum_x_saturated >>> 10);
      end
      if (job_pose && write_y) begin
        pose_ty <= 16'(sum_y_saturated >>> 10);
      end
      if (pose_end) begin
        pose_a <= cosine;
        pose_b <= sine;
      end
    end
  end

  assign pose_done   = pose_load;
  assign pose_tx_reg = pose_tx;
  assign pose_ty_reg = pose_ty;

endmodule
