// ------------------------------------------------------------------
// vigor_lane_finder.sv  Row assembly and set-bit search
// ------------------------------------------------------------------

module vigor_lane_finder
  import vigor_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Row fetch from the buffer
  input  logic                    fetch_start,
  input  logic [15:0]             read_data,
  input  logic                    read_valid,
  input  logic                    read_last,
  input  logic                    fetch_first,
  input  logic                    fetch_good,
  input  logic [6:0]              fetch_row,
  output logic                    row_ready,

  // Photon columns to the mappers
  input  logic                    advance,
  output logic                    entering_first,
  output logic [PHOTON_SLOTS-1:0] column_valid,
  output logic [5:0]              column [PHOTON_SLOTS],
  output logic [6:0]              column_row,
  output logic                    busy
);

  localparam int S = PHOTON_SLOTS;

  // ----------------------------------------------------------------
  // Capture and assembly
  // ----------------------------------------------------------------

  // Read data settles 5.2 ns into the cycle at the slow corner, so the
  // capture flops take the macro output with no logic in front. Their
  // clock runs only in the cycle after a read.
  logic [15:0] capture_data;
  logic        capture_valid;
  logic        capture_last;
  logic        capture_clock;

  vigor_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= read_data;
  end

  // A stripe with a bad CRC is read as empty
  logic [15:0] good_data;

  assign good_data = capture_data & {16{fetch_good}};

  logic [63:0] assembly_bits;
  logic [3:0]  assembly_nonzero;
  logic        assembly_valid;
  logic        assembly_first;
  logic [6:0]  assembly_row;
  logic        assembly_clock;
  logic        fetch_pending;
  logic        take_row;

  vigor_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (test_enable),
    .gated_clk   (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    assembly_bits    <= {good_data, assembly_bits[63:16]};
    assembly_nonzero <= {|good_data, assembly_nonzero[3:1]};
    if (capture_last) begin
      assembly_first <= fetch_first;
      assembly_row   <= fetch_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid  <= 1'b0;
      capture_last   <= 1'b0;
      fetch_pending  <= 1'b0;
      assembly_valid <= 1'b0;
      row_ready      <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      capture_last  <= read_last;
      if (fetch_start) begin
        fetch_pending <= 1'b1;
      end else if (capture_valid && capture_last) begin
        fetch_pending <= 1'b0;
      end
      if (capture_valid && capture_last) begin
        assembly_valid <= 1'b1;
      end else if (take_row) begin
        assembly_valid <= 1'b0;
      end
      row_ready <= !fetch_pending && !assembly_valid;
    end
  end

  // ----------------------------------------------------------------
  // Set-bit search within one word
  // ----------------------------------------------------------------

  logic [63:0] row_bits;
  logic [3:0]  word_pending;
  logic [15:0] word_bits;
  logic [1:0]  word_index;
  logic        work_valid;
  logic        work_first;
  logic [6:0]  work_row;

  // below[j][i]: at least j set bits of word_bits lie below bit i
  logic [S:0]  below [17];
  logic [S:0]  prefix [16];
  logic [S-1:0] slot_valid;
  logic [3:0]  slot_bit [S];
  logic [15:0] word_left;
  logic        word_done;

  function automatic logic [S:0] combine(input logic [S:0] low, input logic [S:0] high);
    logic [S:0] result;
    result[0] = 1'b1;
    for (int count = 1; count <= S; count++) begin
      result[count] = 1'b0;
      for (int part = 0; part <= count; part++) begin
        result[count] = result[count] || (low[part] && high[count - part]);
      end
    end
    combine = result;
  endfunction

  // Thermometer counts saturated at S, summed in a log-depth prefix
  always_comb begin
    logic [S:0] level [16];
    for (int i = 0; i < 16; i++) begin
      level[i]    = '0;
      level[i][0] = 1'b1;
      level[i][1] = word_bits[i];
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        level[i] = combine(level[i - span], level[i]);
      end
    end
    prefix = level;
    below[0]    = '0;
    below[0][0] = 1'b1;
    for (int i = 1; i <= 16; i++) begin
      below[i] = prefix[i - 1];
    end
  end

  always_comb begin
    for (int slot = 0; slot < S; slot++) begin
      slot_valid[slot] = 1'b0;
      slot_bit[slot]   = 4'd0;
      for (int i = 0; i < 16; i++) begin
        if (word_bits[i] && below[i][slot] && !below[i][slot + 1]) begin
          slot_valid[slot] = 1'b1;
          slot_bit[slot]   = slot_bit[slot] | 4'(i);
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      word_left[i] = word_bits[i] && below[i][S];
    end
    word_done = !below[16][S];
  end

  // ----------------------------------------------------------------
  // Word and row sequencing
  // ----------------------------------------------------------------

  logic [1:0] next_word;
  logic [1:0] first_word;
  logic       row_done;

  always_comb begin
    next_word = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (word_pending[w]) begin
        next_word = 2'(w);
      end
    end
    first_word = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (assembly_nonzero[w]) begin
        first_word = 2'(w);
      end
    end
  end

  assign row_done = !work_valid || (advance && word_done && (word_pending == 4'd0));
  assign take_row = row_done && assembly_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      work_first <= 1'b0;
    end else if (take_row) begin
      work_valid <= 1'b1;
      work_first <= assembly_first;
    end else if (row_done) begin
      work_valid <= 1'b0;
      work_first <= 1'b0;
    end else if (advance) begin
      work_first <= 1'b0;
    end
  end

  // Row and word registers
  logic row_clock;
  logic word_step;
  logic word_clock;

  assign word_step = take_row || (work_valid && advance);

  vigor_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (take_row),
    .test_enable (test_enable),
    .gated_clk   (row_clock)
  );

  vigor_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_step),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge row_clock) begin
    row_bits <= assembly_bits;
    work_row <= assembly_row;
  end

  always_ff @(posedge word_clock) begin
    if (take_row) begin
      word_bits    <= assembly_bits[16 * first_word +: 16];
      word_index   <= first_word;
      word_pending <= assembly_nonzero & ~(4'd1 << first_word);
    end else if (word_done && (word_pending != 4'd0)) begin
      word_bits    <= row_bits[16 * next_word +: 16];
      word_index   <= next_word;
      word_pending <= word_pending & ~(4'd1 << next_word);
    end else begin
      word_bits <= word_left;
    end
  end

  // ----------------------------------------------------------------
  // Column register
  // ----------------------------------------------------------------

  assign entering_first = work_valid && work_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else if (advance) begin
      column_valid <= work_valid ? slot_valid : '0;
    end
  end

  // Columns are read only behind their valid flags, so they load only
  // while a row is worked
  logic column_load;
  logic column_clock;

  assign column_load = advance && work_valid;

  vigor_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_load),
    .test_enable (test_enable),
    .gated_clk   (column_clock)
  );

  always_ff @(posedge column_clock) begin
    column_row <= work_row;
    for (int slot = 0; slot < S; slot++) begin
      column[slot] <= {word_index, slot_bit[slot]};
    end
  end

  assign busy = fetch_pending || assembly_valid || work_valid || (column_valid != '0);

endmodule
