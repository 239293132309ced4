// ------------------------------------------------------------------
// vigor_lane_decode.sv  Lane capture, 8b/10b decode and framing
// ------------------------------------------------------------------

module vigor_lane_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [19:0] lane_data,
  input  logic        open,
  input  logic        clear,
  input  logic [6:0]  write_row,
  input  logic [6:0]  freed_row,
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [15:0] write_data,
  output logic        commit_valid,
  output logic        commit_first,
  output logic        commit_good,
  output logic        commit_cut,
  output logic [7:0]  error_gray_even,
  output logic [7:0]  error_gray_odd,
  output logic [7:0]  overflow_gray
);

  // ----------------------------------------------------------------
  // Code tables
  // ----------------------------------------------------------------

  localparam logic [7:0] SOF_BYTE  = 8'hBC;
  localparam logic [7:0] IDLE_BYTE = 8'h1C;
  localparam logic [7:0] CRC_POLY  = 8'h07;

  typedef struct packed {
    logic [4:0] value;
    logic       minus_ok;
    logic       plus_ok;
  } six_t;

  typedef struct packed {
    logic [2:0] value;
    logic       minus_ok;
    logic       plus_ok;
    logic       primary7;
    logic       alternate7;
  } four_t;

  typedef struct packed {
    logic       control;
    logic [7:0] data;
    logic       minus_ok;
    logic       plus_ok;
    logic       force_plus;
    logic       force_minus;
  } symbol_t;

  // Sub-block codes are written in transmission order, abcdei and fghj
  function automatic six_t six_lookup(input logic [5:0] six);
    case (six)
      6'b100111: six_lookup = '{5'd0,  1'b1, 1'b0};
      6'b011000: six_lookup = '{5'd0,  1'b0, 1'b1};
      6'b011101: six_lookup = '{5'd1,  1'b1, 1'b0};
      6'b100010: six_lookup = '{5'd1,  1'b0, 1'b1};
      6'b101101: six_lookup = '{5'd2,  1'b1, 1'b0};
      6'b010010: six_lookup = '{5'd2,  1'b0, 1'b1};
      6'b110001: six_lookup = '{5'd3,  1'b1, 1'b1};
      6'b110101: six_lookup = '{5'd4,  1'b1, 1'b0};
      6'b001010: six_lookup = '{5'd4,  1'b0, 1'b1};
      6'b101001: six_lookup = '{5'd5,  1'b1, 1'b1};
      6'b011001: six_lookup = '{5'd6,  1'b1, 1'b1};
      6'b111000: six_lookup = '{5'd7,  1'b1, 1'b0};
      6'b000111: six_lookup = '{5'd7,  1'b0, 1'b1};
      6'b111001: six_lookup = '{5'd8,  1'b1, 1'b0};
      6'b000110: six_lookup = '{5'd8,  1'b0, 1'b1};
      6'b100101: six_lookup = '{5'd9,  1'b1, 1'b1};
      6'b010101: six_lookup = '{5'd10, 1'b1, 1'b1};
      6'b110100: six_lookup = '{5'd11, 1'b1, 1'b1};
      6'b001101: six_lookup = '{5'd12, 1'b1, 1'b1};
      6'b101100: six_lookup = '{5'd13, 1'b1, 1'b1};
      6'b011100: six_lookup = '{5'd14, 1'b1, 1'b1};
      6'b010111: six_lookup = '{5'd15, 1'b1, 1'b0};
      6'b101000: six_lookup = '{5'd15, 1'b0, 1'b1};
      6'b011011: six_lookup = '{5'd16, 1'b1, 1'b0};
      6'b100100: six_lookup = '{5'd16, 1'b0, 1'b1};
      6'b100011: six_lookup = '{5'd17, 1'b1, 1'b1};
      6'b010011: six_lookup = '{5'd18, 1'b1, 1'b1};
      6'b110010: six_lookup = '{5'd19, 1'b1, 1'b1};
      6'b001011: six_lookup = '{5'd20, 1'b1, 1'b1};
      6'b101010: six_lookup = '{5'd21, 1'b1, 1'b1};
      6'b011010: six_lookup = '{5'd22, 1'b1, 1'b1};
      6'b111010: six_lookup = '{5'd23, 1'b1, 1'b0};
      6'b000101: six_lookup = '{5'd23, 1'b0, 1'b1};
      6'b110011: six_lookup = '{5'd24, 1'b1, 1'b0};
      6'b001100: six_lookup = '{5'd24, 1'b0, 1'b1};
      6'b100110: six_lookup = '{5'd25, 1'b1, 1'b1};
      6'b010110: six_lookup = '{5'd26, 1'b1, 1'b1};
      6'b110110: six_lookup = '{5'd27, 1'b1, 1'b0};
      6'b001001: six_lookup = '{5'd27, 1'b0, 1'b1};
      6'b001110: six_lookup = '{5'd28, 1'b1, 1'b1};
      6'b101110: six_lookup = '{5'd29, 1'b1, 1'b0};
      6'b010001: six_lookup = '{5'd29, 1'b0, 1'b1};
      6'b011110: six_lookup = '{5'd30, 1'b1, 1'b0};
      6'b100001: six_lookup = '{5'd30, 1'b0, 1'b1};
      6'b101011: six_lookup = '{5'd31, 1'b1, 1'b0};
      6'b010100: six_lookup = '{5'd31, 1'b0, 1'b1};
      6'b001111: six_lookup = '{5'd28, 1'b1, 1'b0};
      6'b110000: six_lookup = '{5'd28, 1'b0, 1'b1};
      default:   six_lookup = '{5'd0,  1'b0, 1'b0};
    endcase
  endfunction

  function automatic four_t four_lookup(input logic [3:0] four);
    case (four)
      4'b1011: four_lookup = '{3'd0, 1'b1, 1'b0, 1'b0, 1'b0};
      4'b0100: four_lookup = '{3'd0, 1'b0, 1'b1, 1'b0, 1'b0};
      4'b1001: four_lookup = '{3'd1, 1'b1, 1'b1, 1'b0, 1'b0};
      4'b0101: four_lookup = '{3'd2, 1'b1, 1'b1, 1'b0, 1'b0};
      4'b1100: four_lookup = '{3'd3, 1'b1, 1'b0, 1'b0, 1'b0};
      4'b0011: four_lookup = '{3'd3, 1'b0, 1'b1, 1'b0, 1'b0};
      4'b1101: four_lookup = '{3'd4, 1'b1, 1'b0, 1'b0, 1'b0};
      4'b0010: four_lookup = '{3'd4, 1'b0, 1'b1, 1'b0, 1'b0};
      4'b1010: four_lookup = '{3'd5, 1'b1, 1'b1, 1'b0, 1'b0};
      4'b0110: four_lookup = '{3'd6, 1'b1, 1'b1, 1'b0, 1'b0};
      4'b1110: four_lookup = '{3'd7, 1'b1, 1'b0, 1'b1, 1'b0};
      4'b0001: four_lookup = '{3'd7, 1'b0, 1'b1, 1'b1, 1'b0};
      4'b0111: four_lookup = '{3'd7, 1'b1, 1'b0, 1'b0, 1'b1};
      4'b1000: four_lookup = '{3'd7, 1'b0, 1'b1, 1'b0, 1'b1};
      default: four_lookup = '{3'd0, 1'b0, 1'b0, 1'b0, 1'b0};
    endcase
  endfunction

  // K28 carries its 4b code for the disparity that follows 001111
  function automatic logic [3:0] k28_lookup(input logic [3:0] four);
    case (four)
      4'b0100: k28_lookup = {1'b1, 3'd0};
      4'b1001: k28_lookup = {1'b1, 3'd1};
      4'b0101: k28_lookup = {1'b1, 3'd2};
      4'b0011: k28_lookup = {1'b1, 3'd3};
      4'b0010: k28_lookup = {1'b1, 3'd4};
      4'b1010: k28_lookup = {1'b1, 3'd5};
      4'b0110: k28_lookup = {1'b1, 3'd6};
      4'b1000: k28_lookup = {1'b1, 3'd7};
      default: k28_lookup = {1'b0, 3'd0};
    endcase
  endfunction

  function automatic symbol_t decode_symbol(input logic [9:0] code);
    logic [5:0] six;
    logic [3:0] four;
    six_t       six_entry;
    four_t      four_entry;
    logic [3:0] k28_entry;
    logic [2:0] six_ones;
    logic [2:0] four_ones;
    logic       six_plus;
    logic       six_minus;
    logic       four_plus;
    logic       four_minus;
    logic       k28;
    logic       control_x;
    logic       alternate_minus;
    logic       alternate_plus;
    logic       plus_at_four;
    logic       alternate_here;
    logic [1:0] four_ok;
    logic [1:0] seven_ok;
    symbol_t    result;

    six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
    four = {code[6], code[7], code[8], code[9]};

    six_entry  = six_lookup(six);
    four_entry = four_lookup(four);

    // Sub-block disparity
    six_ones   = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);
    four_ones  = 3'(code[6]) + 3'(code[7]) + 3'(code[8]) + 3'(code[9]);
    six_plus   = (six_ones > 3'd3) || (six == 6'b000111);
    six_minus  = (six_ones < 3'd3) || (six == 6'b111000);
    four_plus  = (four_ones > 3'd2) || (four == 4'b0011);
    four_minus = (four_ones < 3'd2) || (four == 4'b1100);

    // D.x.A7 and K.x.7 against D.x.P7, for either entering disparity
    control_x       = (six_entry.value == 5'd23) || (six_entry.value == 5'd27) ||
                      (six_entry.value == 5'd29) || (six_entry.value == 5'd30);
    alternate_minus = (six_entry.value == 5'd17) || (six_entry.value == 5'd18) || (six_entry.value == 5'd20);
    alternate_plus  = (six_entry.value == 5'd11) || (six_entry.value == 5'd13) || (six_entry.value == 5'd14);
    for (int entry = 0; entry < 2; entry++) begin
      plus_at_four   = six_plus || (!six_minus && (entry == 1));
      alternate_here = plus_at_four ? alternate_plus : alternate_minus;
      four_ok[entry] = plus_at_four ? four_entry.plus_ok : four_entry.minus_ok;
      if (four_entry.alternate7) begin
        seven_ok[entry] = alternate_here || control_x;
      end else if (four_entry.primary7) begin
        seven_ok[entry] = !alternate_here;
      end else begin
        seven_ok[entry] = 1'b1;
      end
    end

    k28       = (six == 6'b001111) || (six == 6'b110000);
    k28_entry = k28_lookup((six == 6'b001111) ? four : ~four);

    if (k28) begin
      result.control  = 1'b1;
      result.data     = {k28_entry[2:0], 5'd28};
      result.minus_ok = six_entry.minus_ok && k28_entry[3];
      result.plus_ok  = six_entry.plus_ok && k28_entry[3];
    end else begin
      result.control  = four_entry.alternate7 && control_x;
      result.data     = {four_entry.value, six_entry.value};
      result.minus_ok = six_entry.minus_ok && four_ok[0] && seven_ok[0];
      result.plus_ok  = six_entry.plus_ok && four_ok[1] && seven_ok[1];
    end

    result.force_plus  = four_plus || (!four_minus && six_plus);
    result.force_minus = four_minus || (!four_plus && six_minus);
    decode_symbol = result;
  endfunction

  function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[7] ? ((value << 1) ^ CRC_POLY) : (value << 1);
    end
    crc_step = value;
  endfunction

  function automatic logic [7:0] gray_increment(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    binary         = binary + 8'd1;
    gray_increment = binary ^ (binary >> 1);
  endfunction

  // ----------------------------------------------------------------
  // Capture and decode
  // ----------------------------------------------------------------

  // Falling-edge capture centres the sample in the PHY's data eye
  logic [19:0] lane_capture;

  always_ff @(negedge clk) begin
    lane_capture <= lane_data;
  end

  symbol_t symbol [2];

  always_ff @(posedge clk) begin
    symbol[0] <= decode_symbol(lane_capture[9:0]);
    symbol[1] <= decode_symbol(lane_capture[19:10]);
  end

  // ----------------------------------------------------------------
  // Disparity and framing, two symbols per cycle
  // ----------------------------------------------------------------

  logic       disparity_known;
  logic       disparity_plus;
  logic       in_frame;
  logic       frame_cut;
  logic [6:0] row;
  logic [3:0] byte_index;
  logic [7:0] crc;
  logic       row_bad;
  logic [7:0] held_byte;

  logic       disparity_known_next;
  logic       disparity_plus_next;
  logic       in_frame_next;
  logic       frame_cut_next;
  logic [6:0] row_next;
  logic [3:0] byte_index_next;
  logic [7:0] crc_next;
  logic       row_bad_next;
  logic [7:0] held_byte_next;
  logic       write_valid_next;
  logic [7:0] write_address_next;
  logic [15:0] write_data_next;
  logic       commit_valid_next;
  logic       commit_first_next;
  logic       commit_good_next;
  logic       commit_cut_next;
  logic [1:0] symbol_error;
  logic       overflow;

  always_comb begin
    logic [6:0] pointer;
    logic       error;
    logic       bad;
    logic       start;
    logic       idle;
    logic [7:0] data;

    disparity_known_next = disparity_known;
    disparity_plus_next  = disparity_plus;
    in_frame_next        = in_frame;
    frame_cut_next       = frame_cut;
    row_next             = row;
    byte_index_next      = byte_index;
    crc_next             = crc;
    row_bad_next         = row_bad;
    held_byte_next       = held_byte;
    write_valid_next     = 1'b0;
    write_address_next   = 8'd0;
    write_data_next      = 16'd0;
    commit_valid_next    = 1'b0;
    commit_first_next    = commit_first;
    commit_good_next     = commit_good;
    commit_cut_next      = commit_cut;
    symbol_error         = 2'b00;
    overflow             = 1'b0;

    // Row pointer as it stands once the pending commit lands
    pointer = write_row + 7'(commit_valid);

    for (int position = 0; position < 2; position++) begin
      data = symbol[position].data;

      // Disparity check
      if (disparity_known_next) begin
        error = disparity_plus_next ? !symbol[position].plus_ok : !symbol[position].minus_ok;
      end else begin
        error = !(symbol[position].minus_ok || symbol[position].plus_ok);
      end
      if (!error && symbol[position].force_plus) begin
        disparity_known_next = 1'b1;
        disparity_plus_next  = 1'b1;
      end else if (!error && symbol[position].force_minus) begin
        disparity_known_next = 1'b1;
        disparity_plus_next  = 1'b0;
      end
      symbol_error[position] = error;

      // Symbol class
      start = !error && symbol[position].control && (data == SOF_BYTE);
      idle  = !error && symbol[position].control && (data == IDLE_BYTE);
      bad   = error || symbol[position].control;

      // Framing. A frame whose SOF came inside another frame is marked
      // cut, since its first rows may be the old frame's last ones.
      if (start) begin
        frame_cut_next  = in_frame_next;
        in_frame_next   = 1'b1;
        row_next        = 7'd0;
        byte_index_next = 4'd0;
      end else if (in_frame_next) begin
        if (idle) begin
          in_frame_next = 1'b0;
        end else if (byte_index_next == 4'd0) begin
          if ((pointer ^ freed_row) == 7'h40) begin
            overflow      = 1'b1;
            in_frame_next = 1'b0;
          end else begin
            crc_next        = crc_step(8'd0, data);
            row_bad_next    = bad;
            held_byte_next  = data;
            byte_index_next = 4'd1;
          end
        end else if (byte_index_next == 4'd8) begin
          commit_valid_next = 1'b1;
          commit_first_next = (row_next == 7'd0);
          commit_good_next  = !row_bad_next && !bad && (crc_next == data);
          commit_cut_next   = frame_cut_next;
          pointer           = pointer + 7'd1;
          if (row_next == 7'd127) begin
            in_frame_next = 1'b0;
          end
          row_next        = row_next + 7'd1;
          byte_index_next = 4'd0;
        end else begin
          crc_next     = crc_step(crc_next, data);
          row_bad_next = row_bad_next || bad;
          if (byte_index_next[0]) begin
            write_valid_next   = 1'b1;
            write_address_next = {pointer[5:0], byte_index_next[2:1]};
            write_data_next    = {data, held_byte_next};
          end else begin
            held_byte_next = data;
          end
          byte_index_next = byte_index_next + 4'd1;
        end
      end
    end

    // Closed port ignores the lane
    if (!open) begin
      disparity_known_next = 1'b0;
      in_frame_next        = 1'b0;
      write_valid_next     = 1'b0;
      commit_valid_next    = 1'b0;
      symbol_error         = 2'b00;
      overflow             = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity_known <= 1'b0;
      disparity_plus  <= 1'b0;
      in_frame        <= 1'b0;
      frame_cut       <= 1'b0;
      row             <= 7'd0;
      byte_index      <= 4'd0;
      row_bad         <= 1'b0;
      write_valid     <= 1'b0;
      commit_valid    <= 1'b0;
    end else begin
      disparity_known <= disparity_known_next;
      disparity_plus  <= disparity_plus_next;
      in_frame        <= in_frame_next;
      frame_cut       <= frame_cut_next;
      row             <= row_next;
      byte_index      <= byte_index_next;
      row_bad         <= row_bad_next;
      write_valid     <= write_valid_next;
      commit_valid    <= commit_valid_next;
    end
  end

  // Error counts are read by the core, so they are cleared by the buffer's
  // handshake and not by reset
  always_ff @(posedge clk) begin
    if (clear) begin
      error_gray_even <= 8'd0;
      error_gray_odd  <= 8'd0;
      overflow_gray   <= 8'd0;
    end else begin
      if (symbol_error[0]) begin
        error_gray_even <= gray_increment(error_gray_even);
      end
      if (symbol_error[1]) begin
        error_gray_odd <= gray_increment(error_gray_odd);
      end
      if (overflow) begin
        overflow_gray <= gray_increment(overflow_gray);
      end
    end
  end

  // ----------------------------------------------------------------
  // Row data
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    crc          <= crc_next;
    held_byte    <= held_byte_next;
    commit_first <= commit_first_next;
    commit_good  <= commit_good_next;
    commit_cut   <= commit_cut_next;
  end

  // Write port, clocked only by a write, so its next values need no hold.
  // A closed port forces the strobe low, which keeps the gate shut
  // through a lane reset.
  logic write_clock;

  vigor_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid_next),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= write_address_next;
    write_data    <= write_data_next;
  end

endmodule
