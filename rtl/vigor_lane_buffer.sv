// ------------------------------------------------------------------
// vigor_lane_buffer.sv  Elastic row buffer between lane and core
// ------------------------------------------------------------------

module vigor_lane_buffer (
  // Lane side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        commit_valid,
  input  logic        commit_first,
  input  logic        commit_good,
  input  logic        commit_cut,
  output logic [6:0]  write_row,
  output logic [6:0]  freed_row,
  output logic        lane_open,
  output logic        lane_clear,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        row_release,
  input  logic        row_discard,
  output logic        row_avail,
  output logic        row_first,
  output logic        row_good,
  output logic        row_cut,
  output logic        status_open,
  output logic        core_open,
  output logic        core_clear,
  output logic        fetch_start,
  output logic [15:0] read_data,
  output logic        read_valid,
  output logic        read_last,
  output logic        fetch_first,
  output logic        fetch_good,
  output logic [6:0]  fetch_row
);

  function automatic logic [6:0] to_gray(input logic [6:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [6:0] to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    to_binary = binary;
  endfunction

  // ----------------------------------------------------------------
  // Lane side: open handshake
  // ----------------------------------------------------------------

  logic lane_ready;
  logic core_ready;
  logic core_ready_lane;
  logic core_ready_late;
  logic core_open_lane;

  vigor_sync u_core_ready_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (core_ready),
    .q     (core_ready_lane)
  );

  // The core's open flag must stay visible through a lane reset, so that
  // the lane never clears its pointers while the core still reads them
  vigor_sync_no_reset u_core_open_sync (
    .clk (lane_clk),
    .d   (core_open),
    .q   (core_open_lane)
  );

  assign lane_clear = !lane_open && !core_open_lane;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_ready      <= 1'b0;
      lane_open       <= 1'b0;
      core_ready_late <= 1'b0;
    end else begin
      core_ready_late <= core_ready_lane;
      if (!core_ready_lane) begin
        lane_open <= 1'b0;
        if (lane_open) begin
          lane_ready <= 1'b0;
        end else if (lane_clear) begin
          lane_ready <= 1'b1;
        end
      end else if (!lane_open) begin
        if (lane_clear) begin
          lane_ready <= 1'b1;
        end
        if (lane_ready && core_ready_late) begin
          lane_open <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Lane side: committed rows and flags
  // ----------------------------------------------------------------

  logic [6:0] write_gray;
  logic [6:0] freed_gray_lane;
  logic       flag_first [64];
  logic       flag_good  [64];
  logic       flag_cut   [64];

  // Read by the core, so cleared only by the handshake and never by reset
  always_ff @(posedge lane_clk) begin
    if (lane_clear) begin
      write_row  <= 7'd0;
      write_gray <= 7'd0;
      freed_row  <= 7'd0;
    end else if (lane_open) begin
      freed_row <= to_binary(freed_gray_lane);
      if (commit_valid) begin
        write_row  <= write_row + 7'd1;
        write_gray <= to_gray(write_row + 7'd1);
      end
    end
  end

  // Flags need no reset: the core reads a slot only behind the write pointer
  logic flag_write;
  logic flag_clock;

  assign flag_write = lane_open && commit_valid;

  vigor_clock_gate u_flag_gate (
    .clk         (lane_clk),
    .enable      (flag_write),
    .test_enable (test_enable),
    .gated_clk   (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    flag_first[write_row[5:0]] <= commit_first;
    flag_good[write_row[5:0]]  <= commit_good;
    flag_cut[write_row[5:0]]   <= commit_cut;
  end

  // ----------------------------------------------------------------
  // Pointer crossings
  // ----------------------------------------------------------------

  logic [6:0] freed_gray;
  logic [6:0] write_gray_core;

  vigor_sync #(.WIDTH(7)) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  vigor_sync #(.WIDTH(7)) u_freed_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (freed_gray),
    .q     (freed_gray_lane)
  );

  // ----------------------------------------------------------------
  // Core side: open handshake
  // ----------------------------------------------------------------

  logic lane_ready_core;
  logic lane_ready_late;
  logic lane_open_core;
  logic lane_lost;
  logic avail_late;
  logic reading;

  vigor_sync u_lane_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_ready),
    .q     (lane_ready_core)
  );

  vigor_sync_no_reset u_lane_open_sync (
    .clk (core_clk),
    .d   (lane_open),
    .q   (lane_open_core)
  );

  // A row still being read holds the clear, so that the lane cannot
  // reopen and write that slot under the read
  assign core_clear = !core_open && !lane_open_core && !reading;

  // The top decides a release on row_avail of two cycles before, so the
  // core side stays open that long after the lane is lost, and a release
  // already on its way is still performed.
  assign lane_lost = !lane_ready_core && !row_avail && !avail_late;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready      <= 1'b0;
      core_open       <= 1'b0;
      lane_ready_late <= 1'b0;
      status_open     <= 1'b0;
    end else begin
      status_open     <= core_open && lane_ready_core && lane_open_core;
      lane_ready_late <= lane_ready_core;
      if (lane_lost) begin
        core_open <= 1'b0;
        if (core_open) begin
          core_ready <= 1'b0;
        end else if (core_clear) begin
          core_ready <= 1'b1;
        end
      end else if (!core_open && lane_ready_core) begin
        if (core_clear) begin
          core_ready <= 1'b1;
        end
        if (core_ready && lane_ready_late) begin
          core_open <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Core side: head row, freed row, row index
  // ----------------------------------------------------------------

  logic [6:0] committed_row;
  logic [6:0] head_row;
  logic [6:0] freed_core;
  logic [6:0] next_index;
  logic       take;
  logic       waiting;
  logic       present;
  logic       head_first;
  logic       head_good;
  logic [1:0] read_word;
  logic [6:0] read_row;

  // A release or discard only counts while a row waits, so that the head
  // can never pass the write pointer
  assign waiting     = core_open && (committed_row != head_row);
  assign take        = (row_release || row_discard) && waiting;
  assign fetch_start = row_release && waiting;

  // Flags of the head row, read straight from the array, since row_first
  // and row_good fall with row_avail while a release may still arrive
  assign head_first = flag_first[head_row[5:0]];
  assign head_good  = flag_good[head_row[5:0]];

  // Freed pointer is read by the lane, so it follows the handshake alone
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      committed_row <= 7'd0;
      head_row      <= 7'd0;
      freed_core    <= 7'd0;
      freed_gray    <= 7'd0;
      next_index    <= 7'd0;
    end else if (core_open) begin
      committed_row <= to_binary(write_gray_core);

      // Head row
      if (take) begin
        head_row   <= head_row + 7'd1;
        next_index <= (head_first ? 7'd0 : next_index) + 7'd1;
      end

      // Freed row, one step per cycle, held behind a row still being read
      if ((freed_core != head_row) && !(reading && (freed_core == read_row))) begin
        freed_core <= freed_core + 7'd1;
        freed_gray <= to_gray(freed_core + 7'd1);
      end
    end
  end

  // Rows are shown only while the core side stays open
  assign present = core_open && lane_ready_core && (committed_row != head_row);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_avail  <= 1'b0;
      avail_late <= 1'b0;
      row_first  <= 1'b0;
      row_good   <= 1'b0;
      row_cut    <= 1'b0;
    end else begin
      row_avail  <= present;
      avail_late <= row_avail;
      if (present) begin
        row_first <= flag_first[head_row[5:0]];
        row_good  <= flag_good[head_row[5:0]];
        row_cut   <= flag_cut[head_row[5:0]];
      end else begin
        row_first <= 1'b0;
        row_good  <= 1'b0;
        row_cut   <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Row fetch
  // ----------------------------------------------------------------

  logic       read_enable;
  logic [7:0] read_address;

  // The release arrives late from the top, so it reaches only the read enables
  assign read_enable  = fetch_start || reading;
  assign read_address = reading ? {read_row[5:0], read_word} : {head_row[5:0], 2'b00};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading    <= 1'b0;
      read_word  <= 2'd0;
      read_valid <= 1'b0;
      read_last  <= 1'b0;
    end else begin
      read_valid <= read_enable;
      read_last  <= reading && (read_word == 2'd3);
      if (fetch_start) begin
        reading   <= 1'b1;
        read_word <= 2'd1;
      end else if (reading) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch_start) begin
      read_row    <= head_row;
      fetch_first <= head_first;
      fetch_good  <= head_good;
      fetch_row   <= head_first ? 7'd0 : next_index;
    end
  end

  // ----------------------------------------------------------------
  // Memory
  // ----------------------------------------------------------------

  vigor_sram_2p u_sram (
    .write_clk     (lane_clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
