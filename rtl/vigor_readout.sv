// ------------------------------------------------------------------
// vigor_readout.sv  Image readout, read-and-clear sweep, bank clear
// ------------------------------------------------------------------

module vigor_readout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             frame_start,
  input  logic             frame_end,
  input  logic             running,
  input  logic [15:0]      frames,
  input  logic             readout_command,

  input  logic             pipeline_empty,

  output logic [15:0]      op_valid,
  output logic             op_read,
  output logic [8:0]       op_word,
  input  logic [3:0][63:0] return_data,

  output logic [63:0]      image_data,
  output logic             image_valid,
  input  logic             image_ready,

  output logic [15:0]      frame_count,
  output logic             readout_pending,
  output logic             readout_active,
  output logic             status_clearing,
  output logic             frame_block,
  output logic             count_images,
  output logic             clear_accumulators
);

  localparam int SETTLE_CYCLES = 8;

  // ----------------------------------------------------------------
  // Frame count and request
  // ----------------------------------------------------------------

  logic        frames_reached;
  logic [15:0] count_next;
  logic        command_waiting;
  logic        request;
  logic        finish;

  // FRAME_COUNT holds at 65,535, where it can no longer reach FRAMES
  assign count_next = (frame_end && frame_count != 16'hFFFF) ? frame_count + 16'd1 : frame_count;

  // Compared one cycle ahead, so a FRAMES write acts from the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count    <= '0;
      frames_reached <= 1'b0;
    end else begin
      if (finish)
        frame_count <= '0;
      else
        frame_count <= count_next;
      frames_reached <= (frames != 16'd0) & (count_next != 16'hFFFF) & (count_next + 16'd1 == frames);
    end
  end

  // A command during a frame, or in the cycle that one starts, waits for its end
  assign request = ~readout_pending & ~readout_active
                 & ((frame_end & (frames_reached | command_waiting | readout_command))
                 |  (readout_command & ~running & ~frame_start));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      command_waiting <= 1'b0;
    else if (request)
      command_waiting <= 1'b0;
    else if (readout_command & ~readout_pending & ~readout_active)
      command_waiting <= 1'b1;
  end

  // The frame end term stops the deskew from starting a frame whose rows
  // already wait in the buffers before the pending flag is set
  assign frame_block = readout_pending | readout_active | status_clearing
                     | (frame_end & (frames_reached | command_waiting));

  // ----------------------------------------------------------------
  // Drain wait
  // ----------------------------------------------------------------

  // Lane status lags a release by a few cycles, so the pipeline must stay
  // empty for several cycles in a row before the sweep starts
  logic       drained;
  logic [3:0] settle;
  logic       start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
      settle  <= '0;
    end else begin
      drained <= pipeline_empty & ~running;
      if (~drained | ~readout_pending)
        settle <= '0;
      else if (settle != 4'(SETTLE_CYCLES))
        settle <= settle + 4'd1;
    end
  end

  assign start = readout_pending & (settle == 4'(SETTLE_CYCLES)) & ~status_clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pending <= 1'b0;
      readout_active  <= 1'b0;
    end else begin
      if (request)
        readout_pending <= 1'b1;
      else if (start)
        readout_pending <= 1'b0;

      if (start)
        readout_active <= 1'b1;
      else if (finish)
        readout_active <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Read-and-clear sweep
  // ----------------------------------------------------------------

  // Operation o reads word {y[6:1], x[7:5]} of bank row {y[0], x[2] ^ y[1]}
  // for y = o[10:4], x[7:5] = o[3:1], x[2] = o[0], into buffer slot o[1:0]
  localparam logic [1:0] SLOT_FREE     = 2'd0;
  localparam logic [1:0] SLOT_RESERVED = 2'd1;
  localparam logic [1:0] SLOT_FULL     = 2'd2;

  logic [11:0]     op_count;
  logic            ops_done;
  logic [1:0]      bank_row;
  logic [1:0]      chain_position;
  logic [1:0]      op_slot;
  logic [1:0]      issued;
  logic            issue;
  logic [3:0][1:0] slot_state;
  logic [7:0]      arrival;
  logic [7:0]      arrival_next;
  logic [7:0][1:0] arrival_slot;
  logic [2:0]      arrival_index;
  logic [8:0]      clear_count;

  assign ops_done       = op_count[11];
  assign bank_row       = {op_count[4], op_count[0] ^ op_count[5]};
  assign chain_position = {bank_row[0], bank_row[1]};
  assign op_slot        = op_count[1:0];
  assign arrival_next   = {1'b0, arrival[7:1]};
  assign arrival_index  = 3'd7 - {1'b0, chain_position};

  // Reads to one bank row must not come two cycles apart, and two reads
  // must not reach the end of the return bus in one cycle
  assign issue = readout_active & ~ops_done & ~issued[1]
               & (slot_state[op_slot] == SLOT_FREE)
               & ~arrival_next[arrival_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_count        <= '0;
      issued          <= '0;
      op_valid        <= '0;
      op_read         <= 1'b0;
      op_word         <= '0;
      status_clearing <= 1'b1;
      clear_count     <= '0;
      arrival         <= '0;
    end else begin
      if (start)
        op_count <= '0;
      else if (issue)
        op_count <= op_count + 12'd1;
      issued <= {issued[0], issue};

      if (status_clearing) begin
        op_valid    <= '1;
        op_read     <= 1'b0;
        op_word     <= clear_count;
        clear_count <= clear_count + 9'd1;
        if (clear_count == 9'd511)
          status_clearing <= 1'b0;
      end else begin
        for (int b = 0; b < 16; b++)
          op_valid[b] <= issue & (2'(b >> 2) == bank_row);
        op_read <= 1'b1;
        op_word <= {op_count[10:5], op_count[3:1]};
      end

      arrival <= arrival_next;
      if (issue)
        arrival[arrival_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    arrival_slot <= {2'd0, arrival_slot[7:1]};
    if (issue)
      arrival_slot[arrival_index] <= op_slot;
  end

  // ----------------------------------------------------------------
  // Beat buffer
  // ----------------------------------------------------------------

  logic [3:0][3:0][63:0] buffer;
  logic [13:0]           beat;
  logic [1:0]            beat_slot;
  logic [1:0]            beat_field;
  logic                  beat_ready;
  logic                  load;
  logic                  last_beat;

  assign beat_slot  = {beat[3], beat[0]};
  assign beat_field = beat[2:1];
  assign beat_ready = readout_active & ~beat[13] & (slot_state[beat_slot] == SLOT_FULL);
  assign load       = beat_ready & (~image_valid | image_ready);

  // The four buses deliver the words of one slot in the same cycle, so
  // one gate per slot clocks all four
  logic [3:0] buffer_clock;

  for (genvar s = 0; s < 4; s++) begin : g_buffer
    vigor_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival[0] && arrival_slot[0] == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[s])
    );

    always_ff @(posedge buffer_clock[s]) begin
      for (int c = 0; c < 4; c++)
        buffer[c][s] <= return_data[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (issue & (op_slot == 2'(s)))
          slot_state[s] <= SLOT_RESERVED;
        else if (arrival[0] & (arrival_slot[0] == 2'(s)))
          slot_state[s] <= SLOT_FULL;
        else if (load & (beat_slot == 2'(s)) & (beat_field == 2'd3))
          slot_state[s] <= SLOT_FREE;
      end
    end
  end

  // ----------------------------------------------------------------
  // Image port
  // ----------------------------------------------------------------

  // image_ready must not reach a gate, so the gate follows the readout
  // and the load still selects
  logic image_clock;

  vigor_clock_gate u_image_gate (
    .clk         (clk),
    .enable      (readout_active),
    .test_enable (scan_en),
    .gated_clk   (image_clock)
  );

  always_ff @(posedge image_clock) begin
    if (load)
      for (int c = 0; c < 4; c++)
        image_data[16*c +: 16] <= buffer[c][beat_slot][16*beat_field +: 16];
  end

  assign finish = image_valid & image_ready & last_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_valid        <= 1'b0;
      last_beat          <= 1'b0;
      beat               <= '0;
      count_images       <= 1'b0;
      clear_accumulators <= 1'b0;
    end else begin
      if (load)
        image_valid <= 1'b1;
      else if (image_ready)
        image_valid <= 1'b0;

      if (start)
        beat <= '0;
      else if (load)
        beat <= beat + 14'd1;

      if (load)
        last_beat <= beat == 14'd8191;
      else if (finish)
        last_beat <= 1'b0;

      count_images       <= finish;
      clear_accumulators <= finish;
    end
  end

endmodule
