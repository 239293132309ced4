// ------------------------------------------------------------------
// vigor_tb_lane.sv  Lane transmitter with 8b/10b, CRC and faults
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vigor_tb_lane #(
  parameter int INDEX    = 0,
  parameter int PHASE_PS = 0
) (
  input  int          ppm,
  input  int          skew,
  input  int          plan_count,
  input  longint      plan_start_ps,
  input  logic [63:0] plan_command,
  output int          plan_index,
  output int          fetch_line,
  input  logic [63:0] fetch_stripe,
  input  logic        test_mode,
  input  logic        core_clk,
  output logic        lane_clk,
  output logic [19:0] lane_data,
  output logic        fault_rst_n,
  output int          position,
  output int          sent,
  output int          code_errors_sent,
  output logic        encoder_fault
);

  // ==================================================================
  // Symbols and fault codes
  // ==================================================================

  localparam int          FRAME_SYMBOLS   = 1153;
  localparam int          HOLD_PS         = 2000;
  localparam int          VALID_PS        = 16000;
  localparam int          FAULT_RESET_PS  = 80000;
  localparam logic [9:0]  INVALID_SYMBOL  = 10'h000;

  localparam logic [7:0]  FAULT_NONE      = 8'd0;
  localparam logic [7:0]  FAULT_SOF       = 8'd1;
  localparam logic [7:0]  FAULT_FALSE_SOF = 8'd2;
  localparam logic [7:0]  FAULT_CRC       = 8'd3;
  localparam logic [7:0]  FAULT_SILENT    = 8'd4;
  localparam logic [7:0]  FAULT_RESET     = 8'd5;
  localparam logic [7:0]  FAULT_EARLY_END = 8'd6;
  localparam logic [7:0]  FAULT_SYMBOL    = 8'd7;
  localparam logic [7:0]  FAULT_BURST     = 8'd8;
  localparam logic [7:0]  FAULT_IDLE      = 8'd9;
  localparam logic [7:0]  FAULT_CLOCK     = 8'd10;

  // ==================================================================
  // 8b/10b encoder
  // ==================================================================

  // Codes are written abcdei and fghj with bit a leftmost, as in the
  // code tables; the lane sends bit a in bit 0 of the symbol.
  function automatic logic [5:0] code6_negative(input logic [4:0] value);
    case (value)
      5'd0:    return 6'b100111;
      5'd1:    return 6'b011101;
      5'd2:    return 6'b101101;
      5'd3:    return 6'b110001;
      5'd4:    return 6'b110101;
      5'd5:    return 6'b101001;
      5'd6:    return 6'b011001;
      5'd7:    return 6'b111000;
      5'd8:    return 6'b111001;
      5'd9:    return 6'b100101;
      5'd10:   return 6'b010101;
      5'd11:   return 6'b110100;
      5'd12:   return 6'b001101;
      5'd13:   return 6'b101100;
      5'd14:   return 6'b011100;
      5'd15:   return 6'b010111;
      5'd16:   return 6'b011011;
      5'd17:   return 6'b100011;
      5'd18:   return 6'b010011;
      5'd19:   return 6'b110010;
      5'd20:   return 6'b001011;
      5'd21:   return 6'b101010;
      5'd22:   return 6'b011010;
      5'd23:   return 6'b111010;
      5'd24:   return 6'b110011;
      5'd25:   return 6'b100110;
      5'd26:   return 6'b010110;
      5'd27:   return 6'b110110;
      5'd28:   return 6'b001110;
      5'd29:   return 6'b101110;
      5'd30:   return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code4_negative(input logic [2:0] value);
    case (value)
      3'd0:    return 4'b1011;
      3'd1:    return 4'b1001;
      3'd2:    return 4'b0101;
      3'd3:    return 4'b1100;
      3'd4:    return 4'b1101;
      3'd5:    return 4'b1010;
      3'd6:    return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic logic [9:0] pack_symbol(input logic [5:0] code6, input logic [3:0] code4);
    logic [9:0] symbol;
    for (int i = 0; i < 6; i++)
      symbol[i] = code6[5 - i];
    for (int i = 0; i < 4; i++)
      symbol[6 + i] = code4[3 - i];
    return symbol;
  endfunction

  // Returns {running disparity after the symbol, symbol}; disparity 1 is positive.
  function automatic logic [10:0] encode(input logic [7:0] value, input logic control, input logic disparity);
    logic [4:0] low;
    logic [2:0] high;
    logic [5:0] code6;
    logic [3:0] code4;
    logic       middle;
    logic       alternate;

    low  = value[4:0];
    high = value[7:5];

    // 5b/6b block
    code6 = control ? 6'b001111 : code6_negative(low);
    if (disparity && ($countones(code6) != 3 || (!control && low == 5'd7)))
      code6 = ~code6;
    middle = ($countones(code6) == 3) ? disparity : !disparity;

    // 3b/4b block
    alternate = (!middle && (low == 5'd17 || low == 5'd18 || low == 5'd20))
             || ( middle && (low == 5'd11 || low == 5'd13 || low == 5'd14));
    if (control && high == 3'd5)
      code4 = 4'b0101;
    else if (!control && high == 3'd7 && alternate)
      code4 = 4'b0111;
    else
      code4 = code4_negative(high);
    if (middle && ($countones(code4) != 2 || high == 3'd3 || (control && high == 3'd5)))
      code4 = ~code4;

    return {($countones(code4) == 2) ? middle : !middle, pack_symbol(code6, code4)};
  endfunction

  // ==================================================================
  // Row CRC
  // ==================================================================

  function automatic logic [7:0] crc8(input logic [63:0] bytes, input int count, input logic [7:0] start);
    logic [7:0] crc;
    crc = start;
    for (int j = 0; j < count; j++) begin
      crc = crc ^ bytes[8 * j +: 8];
      for (int b = 0; b < 8; b++)
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    end
    return crc;
  endfunction

  // ==================================================================
  // Encoder self-check
  // ==================================================================

  initial begin
    encoder_fault = 1'b0;
    if (crc8(64'h39, 1, crc8(64'h3837363534333231, 8, 8'h00)) != 8'hF4)
      encoder_fault = 1'b1;
    if (encode(8'hBC, 1'b1, 1'b0) != {1'b1, 10'h17C} || encode(8'hBC, 1'b1, 1'b1) != {1'b0, 10'h283})
      encoder_fault = 1'b1;
    if (encode(8'hB5, 1'b0, 1'b0) != {1'b0, 10'h155} || encode(8'h1C, 1'b1, 1'b0) != {1'b0, 10'h0BC})
      encoder_fault = 1'b1;
  end

  // ==================================================================
  // Frame state
  // ==================================================================

  logic        disparity    = 1'b0;
  logic        active       = 1'b0;
  int          symbol       = 0;
  int          next_row     = 0;
  int          frame_index  = 0;
  logic [7:0]  fault_code   = 8'd0;
  logic [6:0]  fault_row    = 7'd0;
  logic [63:0] row_stripe   = 64'd0;
  logic [7:0]  row_crc      = 8'd0;
  logic        halted       = 1'b0;
  event        fault_reset;

  initial begin
    plan_index       = 0;
    fetch_line       = 0;
    lane_clk         = 1'b0;
    lane_data        = 20'd0;
    fault_rst_n      = 1'b1;
    position         = -1;
    sent             = 0;
    code_errors_sent = 0;
  end

  // 40 ns less ppm, rounded to the picosecond
  function automatic int period_ps();
    return 40000 - (40 * ppm + (ppm < 0 ? -500 : 500)) / 1000;
  endfunction

  // Pick the row that starts next, so that its stripe is ready at the next edge
  task automatic prefetch();
    if (active && next_row < 128)
      fetch_line = frame_index * 128 + next_row;
    else if (plan_count > sent + (active ? 1 : 0))
      fetch_line = int'(plan_command[31:0]) * 128;
    else
      fetch_line = 0;
  endtask

  task automatic send_symbol(input longint slot_ps, output logic [9:0] code);
    logic [10:0] coded;
    logic [7:0]  value;
    logic        control;
    logic        invalid;
    int          row;
    int          column;

    if (!active && plan_count > sent && slot_ps >= plan_start_ps + longint'(skew) * (period_ps() / 2)) begin
      active      = 1'b1;
      symbol      = 0;
      next_row    = 0;
      frame_index = int'(plan_command[31:0]);
      fault_code  = plan_command[39:32];
      fault_row   = plan_command[54:48];
      plan_index  = sent + 1;
      if (plan_command[43:40] != 4'(INDEX))
        fault_code = FAULT_NONE;
    end

    control = 1'b1;
    invalid = 1'b0;
    value   = 8'h1C;
    code    = INVALID_SYMBOL;

    if (active) begin
      row    = (symbol - 1) / 9;
      column = (symbol - 1) % 9;

      if (fault_code == FAULT_SILENT)
        value = 8'h1C;
      else if (symbol == 0)
        value = 8'hBC;
      else begin
        if (column == 0) begin
          row_stripe = fetch_stripe;
          row_crc    = crc8(row_stripe, 8, 8'h00);
          next_row   = row + 1;
        end
        control = 1'b0;
        value   = (column < 8) ? row_stripe[8 * column +: 8] : row_crc;
        if (fault_code == FAULT_CRC && row == int'(fault_row) && column == 8)
          value = ~row_crc;
        if (fault_code == FAULT_FALSE_SOF && row == int'(fault_row) && column == 0) begin
          control = 1'b1;
          value   = 8'hBC;
        end
        if (fault_code == FAULT_EARLY_END && row == int'(fault_row) && column == 0) begin
          control = 1'b1;
          value   = 8'h1C;
        end
        if (fault_code == FAULT_IDLE && row >= int'(fault_row)) begin
          control = 1'b1;
          value   = 8'h1C;
        end
        if (fault_code == FAULT_RESET && row == int'(fault_row) && column == 4)
          -> fault_reset;
      end

      if ((fault_code == FAULT_SOF && symbol == 0)
       || (fault_code == FAULT_SYMBOL && symbol > 0 && row == int'(fault_row) && column == 0)
       || (fault_code == FAULT_BURST && symbol > 0 && row >= int'(fault_row))) begin
        invalid          = 1'b1;
        code_errors_sent = code_errors_sent + 1;
      end

      symbol = symbol + 1;
      if (symbol == FRAME_SYMBOLS) begin
        active     = 1'b0;
        sent       = sent + 1;
        plan_index = sent;
      end
    end

    // Symbols of a stopped clock are never seen, so they must leave the
    // running disparity as it was
    if (!invalid && !halted) begin
      coded     = encode(value, control, disparity);
      disparity = coded[10];
      code      = coded[9:0];
    end
  endtask

  // ==================================================================
  // Lane clock and data
  // ==================================================================

  // Data launched at a rising edge is driven valid 16 ns after it and held
  // until 2 ns after the next one; in between the lane carries noise, so a
  // capture outside that window shows up as symbol errors.
  initial begin
    logic [9:0]  first;
    logic [9:0]  second;
    longint      edge_ps;
    int          period;

    #(PHASE_PS / 1000.0);
    forever begin
      // In test mode the lane domain runs on core_clk, so the lane clock
      // stays low and two symbols are launched 1 ns after each rising edge
      // of core_clk, stable through the falling edge that captures them
      if (test_mode) begin
        @(posedge core_clk);
        edge_ps  = longint'($realtime * 1000.0);
        position = active ? symbol : -1;
        halted   = 1'b0;
        send_symbol(edge_ps, first);
        send_symbol(edge_ps, second);
        prefetch();
        #1;
        lane_data = {second, first};
        continue;
      end

      period   = period_ps();
      edge_ps  = longint'($realtime * 1000.0);
      position = active ? symbol : -1;

      // A stopped clock stays low from the cycle that opens the fault row
      // to the end of the frame, and idle follows
      halted = active && fault_code == FAULT_CLOCK && symbol >= 1 + 9 * int'(fault_row);
      send_symbol(edge_ps, first);
      send_symbol(edge_ps + period / 2, second);
      prefetch();
      lane_clk = !halted;

      #(HOLD_PS / 1000.0);
      lane_data = 20'($urandom);
      #((VALID_PS - HOLD_PS) / 1000.0);
      lane_data = {second, first};
      #((period / 2 - VALID_PS) / 1000.0);
      lane_clk = 1'b0;
      #((period - period / 2) / 1000.0);
    end
  end

  // ==================================================================
  // Lane reset fault
  // ==================================================================

  always @(fault_reset) begin
    fault_rst_n = 1'b0;
    #(FAULT_RESET_PS / 1000.0);
    fault_rst_n = 1'b1;
  end

endmodule
