// ------------------------------------------------------------------
// vigor_bank.sv  Accumulator bank with read-modify-write
// ------------------------------------------------------------------

module vigor_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tap_valid,
  input  logic [8:0]  tap_word,
  input  logic [1:0]  tap_field,
  input  logic [8:0]  tap_weight,
  input  logic [2:0]  tap_shift,
  output logic        tap_credit,

  input  logic        op_valid,
  input  logic        op_read,
  input  logic [8:0]  op_word,

  input  logic        return_enable,
  input  logic [63:0] return_in,
  output logic [63:0] return_out,

  output logic        idle
);

  localparam int QUEUE_DEPTH = 4;

  // ----------------------------------------------------------------
  // Tap queue
  // ----------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][8:0] queue_word;
  logic [QUEUE_DEPTH-1:0][1:0] queue_field;
  logic [QUEUE_DEPTH-1:0][8:0] queue_weight;
  logic [QUEUE_DEPTH-1:0][2:0] queue_shift;
  logic [1:0]                  queue_head;
  logic [1:0]                  queue_tail;
  logic [2:0]                  queue_count;
  logic                        queue_pop;

  // One gate per entry, open only for the tap written into it. The entries
  // are packed registers, because an unpacked array written on four clocks
  // would be read as a memory with four write clocks.
  logic [QUEUE_DEPTH-1:0] queue_clock;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    vigor_clock_gate u_gate (
      .clk         (clk),
      .enable      (tap_valid && queue_tail == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[i])
    );

    always_ff @(posedge queue_clock[i]) begin
      queue_word[i]   <= tap_word;
      queue_field[i]  <= tap_field;
      queue_weight[i] <= tap_weight;
      queue_shift[i]  <= tap_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (tap_valid)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(tap_valid) - 3'(queue_pop);
    end
  end

  // ----------------------------------------------------------------
  // Operation register
  // ----------------------------------------------------------------

  logic       op_valid_q;
  logic       op_read_q;
  logic [8:0] op_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      op_valid_q <= 1'b0;
    else
      op_valid_q <= op_valid;
  end

  always_ff @(posedge clk) begin
    op_read_q <= op_read;
    op_word_q <= op_word;
  end

  // ----------------------------------------------------------------
  // Port schedule
  // ----------------------------------------------------------------

  logic        read_valid;
  logic        read_clear;
  logic [8:0]  read_word;
  logic [1:0]  read_field;
  logic [15:0] read_value;

  logic        modify_valid;
  logic        modify_clear;
  logic        modify_forward;
  logic [8:0]  modify_word;
  logic [1:0]  modify_field;
  logic [15:0] modify_value;

  logic        issue_op;
  logic        issue_tap;
  logic        issue_read;
  logic        clear_write;
  logic [8:0]  issue_word;

  // A write owns the port two edges after its read, so no read may issue then
  assign clear_write = op_valid_q & ~op_read_q;
  assign issue_op    = op_valid_q & op_read_q & ~modify_valid;
  assign issue_tap   = ~op_valid_q & (queue_count != 3'd0) & ~modify_valid;
  assign issue_read  = issue_op | issue_tap;
  assign queue_pop   = issue_tap;
  assign issue_word  = op_valid_q ? op_word_q : queue_word[queue_head];

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------

  logic [63:0] read_data;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [15:0] sum;
  logic        add_write;

  // Clear writes and read-and-clear write zero to the whole word
  assign add_write  = modify_valid & ~modify_clear;
  assign write_data = {4{add_write ? sum : 16'd0}};

  always_comb begin
    for (int f = 0; f < 4; f++)
      write_mask[16*f +: 16] = {16{~add_write | (modify_field == 2'(f))}};
  end

  vigor_sram_1p u_sram (
    .clk          (clk),
    .read_enable  (issue_read),
    .write_enable (modify_valid | clear_write),
    .address      (modify_valid ? modify_word : issue_word),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (read_data)
  );

  // ----------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue_read;
  end

  // The stages below load only with a tap or operation in them, and are
  // read only while their valid flag is set
  logic read_clock;
  logic modify_clock;
  logic forward_clock;

  vigor_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_read),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_clear <= issue_op;
    read_word  <= issue_word;
    read_field <= queue_field[queue_head];
    read_value <= 16'({7'd0, queue_weight[queue_head]} << queue_shift[queue_head]);
  end

  // Read data is captured straight from the macro pins: clock-to-Q leaves
  // about 0.75 ns of the cycle, so no logic may stand before these flops
  logic [63:0] captured;

  always_ff @(posedge clk)
    captured <= read_data;

  // ----------------------------------------------------------------
  // Modify stage
  // ----------------------------------------------------------------

  logic [15:0] forward_sum;
  logic [15:0] base;
  logic [16:0] total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      modify_valid <= 1'b0;
    else
      modify_valid <= read_valid;
  end

  vigor_clock_gate u_modify_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (modify_clock)
  );

  always_ff @(posedge modify_clock) begin
    modify_clear <= read_clear;
    modify_word  <= read_word;
    modify_field <= read_field;
    modify_value <= read_value;
  end

  // The tap read one edge after another on the same field sees the old
  // word, because the earlier write lands one edge later: it takes the
  // earlier sum instead
  always_ff @(posedge clk) begin
    modify_forward <= modify_valid & ~read_clear & (read_word == modify_word)
                    & (modify_clear | (read_field == modify_field));
  end

  vigor_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (modify_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_sum <= modify_clear ? 16'd0 : sum;
  end

  assign base  = modify_forward ? forward_sum : captured[16*modify_field +: 16];
  assign total = {1'b0, base} + {1'b0, modify_value};
  assign sum   = total[16] ? 16'hFFFF : total[15:0];

  // ----------------------------------------------------------------
  // Return bus and status
  // ----------------------------------------------------------------

  // The bus moves only while a readout runs, which covers every read and
  // clear and its way to the readout
  logic return_clock;

  vigor_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge return_clock)
    return_out <= (modify_valid & modify_clear) ? captured : return_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap_credit <= 1'b0;
    else
      tap_credit <= issue_tap;
  end

  assign idle = ~tap_valid & (queue_count == 3'd0) & ~op_valid_q & ~read_valid & ~modify_valid;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Readout and clear operations arrive only while the taps are drained
  assert property (@(posedge clk) disable iff (!rst_n) ~op_valid_q | ~modify_valid);
  assert property (@(posedge clk) disable iff (!rst_n) ~op_valid_q | (queue_count == 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n) ~tap_valid | (queue_count != 3'(QUEUE_DEPTH)));

endmodule
