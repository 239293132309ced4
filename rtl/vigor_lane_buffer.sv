// ------------------------------------------------------------------
// vigor_lane_buffer.sv  Elastic row buffer between lane and core
// ------------------------------------------------------------------

module vigor_lane_buffer (
  // Lane side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        commit_valid,
  input  logic        commit_first,
  input  logic        commit_good,
  output logic [6:0]  write_row,
  output logic [6:0]  freed_row,
  output logic        lane_open,

  // Core side
  input  logic        core_clk,
  input  logic        link_rst_n,
  input  logic        core_rst_n,
  input  logic        row_release,
  input  logic        row_discard,
  output logic        row_avail,
  output logic        row_first,
  output logic        row_good,
  output logic        status_open,
  output logic        fetch_start,
  output logic [15:0] read_data,
  output logic        read_valid,
  output logic        read_last,
  output logic        fetch_first,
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
  // Lane side: committed rows and flags
  // ----------------------------------------------------------------

  logic [6:0] write_gray;
  logic [6:0] freed_gray_lane;
  logic       flag_first [64];
  logic       flag_good  [64];

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_row  <= 7'd0;
      write_gray <= 7'd0;
      freed_row  <= 7'd0;
    end else begin
      freed_row <= to_binary(freed_gray_lane);
      if (commit_valid) begin
        write_row  <= write_row + 7'd1;
        write_gray <= to_gray(write_row + 7'd1);
      end
    end
  end

  // Flags need no reset: the core reads a slot only behind the write pointer
  always_ff @(posedge lane_clk) begin
    if (commit_valid) begin
      flag_first[write_row[5:0]] <= commit_first;
      flag_good[write_row[5:0]]  <= commit_good;
    end
  end

  // ----------------------------------------------------------------
  // Pointer and open crossings
  // ----------------------------------------------------------------

  logic [6:0] freed_gray;
  logic [6:0] write_gray_core;
  logic       core_up;

  vigor_sync #(.WIDTH(7)) u_write_sync (
    .clk   (core_clk),
    .rst_n (link_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  vigor_sync #(.WIDTH(7)) u_freed_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (freed_gray),
    .q     (freed_gray_lane)
  );

  vigor_sync u_core_up_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (core_up),
    .q     (lane_open)
  );

  // The core reports the port open once the lane side has seen the core
  // leave reset, so both halves are running
  vigor_sync u_lane_open_sync (
    .clk   (core_clk),
    .rst_n (link_rst_n),
    .d     (lane_open),
    .q     (status_open)
  );

  // ----------------------------------------------------------------
  // Core side: head row, freed row, row index
  // ----------------------------------------------------------------

  logic [6:0] committed_row;
  logic [6:0] head_row;
  logic [6:0] freed_core;
  logic [6:0] next_index;
  logic       take;
  logic       reading;
  logic [1:0] read_word;
  logic [6:0] read_row;

  // A release or discard only counts while a row waits, so that a lane reset
  // racing the top's decision can never move the head past the write pointer
  assign take        = (row_release || row_discard) && row_avail;
  assign fetch_start = row_release && row_avail;

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      core_up       <= 1'b0;
      committed_row <= 7'd0;
      head_row      <= 7'd0;
      freed_core    <= 7'd0;
      freed_gray    <= 7'd0;
      next_index    <= 7'd0;
      row_avail     <= 1'b0;
      row_first     <= 1'b0;
      row_good      <= 1'b0;
    end else begin
      core_up       <= 1'b1;
      committed_row <= to_binary(write_gray_core);

      // Head row
      if (take) begin
        head_row   <= head_row + 7'd1;
        next_index <= (row_first ? 7'd0 : next_index) + 7'd1;
      end

      // Freed row, one step per cycle, held behind a row still being read
      if ((freed_core != head_row) && !(reading && (freed_core == read_row))) begin
        freed_core <= freed_core + 7'd1;
        freed_gray <= to_gray(freed_core + 7'd1);
      end

      // Head row status
      row_avail <= (committed_row != head_row);
      if (committed_row != head_row) begin
        row_first <= flag_first[head_row[5:0]];
        row_good  <= flag_good[head_row[5:0]];
      end else begin
        row_first <= 1'b0;
        row_good  <= 1'b0;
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
      fetch_first <= row_first;
      fetch_row   <= row_first ? 7'd0 : next_index;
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
