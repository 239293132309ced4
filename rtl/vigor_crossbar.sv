// ------------------------------------------------------------------
// vigor_crossbar.sv  Slot skid buffers, tap expansion, bank arbiters
// ------------------------------------------------------------------

module vigor_crossbar
  import vigor_pkg::*;
#(
  localparam int SLOTS = LANES * PHOTON_SLOTS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [2:0]                    weight_shift,

  input  logic [SLOTS-1:0]              photon_valid,
  output logic [SLOTS-1:0]              photon_ready,
  input  logic [SLOTS*PHOTON_WIDTH-1:0] photon_data,

  output logic [15:0]                   tap_valid,
  output logic [15:0][8:0]              tap_word,
  output logic [15:0][1:0]              tap_field,
  output logic [15:0][8:0]              tap_weight,
  output logic [15:0][2:0]              tap_shift,
  input  logic [15:0]                   tap_credit,

  output logic [5:0]                    count_taps_off,
  output logic                          empty
);

  localparam int QUEUE_DEPTH = 4;

  // Taps are stored at position {y[0], x[0]} of their pixel, which is
  // {bank[3], bank[0]}, so each bank reads one fixed position of a slot.
  // The weight shift is kept with the photon and applied at the bank.
  typedef struct packed {
    logic [8:0] word;
    logic [1:0] field;
    logic [8:0] weight;
  } tap_t;

  typedef struct packed {
    logic [15:0]     mask;
    logic [2:0]      shift;
    tap_t [3:0]      tap;
  } entry_t;

  photon_t [SLOTS-1:0]       spare;
  logic    [SLOTS-1:0][2:0]  spare_shift;
  logic    [SLOTS-1:0]       spare_valid;
  entry_t  [SLOTS-1:0]       expanded;
  logic    [SLOTS-1:0][3:0]  expanded_off;
  logic    [SLOTS-1:0][15:0] head_mask;
  logic    [SLOTS-1:0][2:0]  head_shift;
  tap_t    [SLOTS-1:0][3:0]  head_tap;
  logic    [SLOTS-1:0]       move;
  logic    [15:0][SLOTS-1:0] grant;
  logic    [SLOTS-1:0][15:0] grant_column;

  // ----------------------------------------------------------------
  // Tap expansion
  // ----------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      photon_t     photon;
      logic [10:0] column;
      logic [9:0]  row;
      logic [8:0]  weight;
      logic        on_image;
      logic [3:0]  bank;

      photon             = spare[s];
      expanded[s]        = '0;
      expanded[s].shift  = spare_shift[s];
      expanded_off[s]    = '0;
      for (int p = 0; p < 4; p++) begin
        column = {photon.x[X_WIDTH-1], photon.x} + 11'(p[0] ^ photon.x[0]);
        row    = {photon.y[Y_WIDTH-1], photon.y} + 10'(p[1] ^ photon.y[0]);
        case ({p[1] ^ photon.y[0], p[0] ^ photon.x[0]})
          2'b00:   weight = photon.w00;
          2'b01:   weight = photon.w10;
          2'b10:   weight = photon.w01;
          default: weight = photon.w11;
        endcase
        on_image = (column[10:8] == 3'd0) & (row[9:7] == 3'd0);
        bank     = {row[0], column[2] ^ row[1], column[1:0]};

        expanded[s].mask[bank]    = (weight != 9'd0) & on_image;
        expanded_off[s][p]        = (weight != 9'd0) & ~on_image;
        expanded[s].tap[p].word   = {row[6:1], column[7:5]};
        expanded[s].tap[p].field  = column[4:3];
        expanded[s].tap[p].weight = weight;
      end
    end
  end

  // ----------------------------------------------------------------
  // Skid buffers
  // ----------------------------------------------------------------

  // A photon is captured raw in the spare and expanded on its way to the
  // head, which feeds the arbiters and keeps one pending bit per bank.
  // Ready is registered as the spare's next empty flag.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic accept;
    logic spare_next;

    assign accept     = photon_valid[s] & photon_ready[s];
    assign move[s]    = spare_valid[s] & ((head_mask[s] & ~grant_column[s]) == 16'd0);
    assign spare_next = accept | (spare_valid[s] & ~move[s]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_mask[s]    <= '0;
        spare_valid[s]  <= 1'b0;
        photon_ready[s] <= 1'b0;
      end else begin
        head_mask[s]    <= move[s] ? expanded[s].mask : head_mask[s] & ~grant_column[s];
        spare_valid[s]  <= spare_next;
        photon_ready[s] <= ~spare_next;
      end
    end

    // Each slot's spare is a register of its own block, so that no
    // variable is written on two clocks
    logic       spare_clock;
    logic       head_clock;
    photon_t    spare_photon;
    logic [2:0] spare_photon_shift;

    vigor_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (spare_clock)
    );

    always_ff @(posedge spare_clock) begin
      spare_photon       <= photon_data[s*PHOTON_WIDTH +: PHOTON_WIDTH];
      spare_photon_shift <= weight_shift;
    end

    assign spare[s]       = spare_photon;
    assign spare_shift[s] = spare_photon_shift;

    // The move waits for the grants, which must not reach a gate, so the
    // head's gate opens for any photon in the spare and the move still
    // selects the load
    vigor_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (spare_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      if (move[s]) begin
        head_shift[s] <= expanded[s].shift;
        head_tap[s]   <= expanded[s].tap;
      end
    end
  end

  // ----------------------------------------------------------------
  // Bank arbiters
  // ----------------------------------------------------------------

  for (genvar b = 0; b < 16; b++) begin : g_bank
    localparam int POSITION = 2 * ((b >> 3) & 1) + (b & 1);

    logic [SLOTS-1:0] request;
    logic [SLOTS-1:0] preferred;
    logic [SLOTS-1:0] pick;
    logic [SLOTS-1:0] upper;
    logic [SLOTS-1:0] priority_mask;
    logic [2:0]       credit;
    logic             credit_ok;
    logic             granted;
    tap_t             selected;
    logic [2:0]       selected_shift;

    for (genvar s = 0; s < SLOTS; s++) begin : g_request
      assign request[s] = head_mask[s][b];
    end

    // Round robin: prefer slots above the last grant, else the lowest
    assign upper     = request & priority_mask;
    assign preferred = (upper != '0) ? upper : request;
    assign pick      = preferred & (~preferred + 1'b1);
    assign credit_ok = credit != 3'd0;
    assign grant[b]  = credit_ok ? pick : '0;
    assign granted   = credit_ok & (request != '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit       <= 3'(QUEUE_DEPTH);
        tap_valid[b] <= 1'b0;
      end else begin
        credit       <= credit - 3'(granted) + 3'(tap_credit[b]);
        tap_valid[b] <= granted;
      end
    end

    // The channel and the round-robin mask change only with a request,
    // and the channel is read only behind tap_valid. The gate stays open
    // during the reset, so that a simulator clears the mask at a clock
    // edge even when the reset is low from the start.
    logic channel_clock;

    vigor_clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (request != '0 || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (channel_clock)
    );

    always_ff @(posedge channel_clock or negedge rst_n) begin
      if (!rst_n)
        priority_mask <= '0;
      else if (granted)
        priority_mask <= ~((grant[b] << 1) - 1'b1);
    end

    // Channel register
    always_comb begin
      selected       = '0;
      selected_shift = '0;
      for (int s = 0; s < SLOTS; s++) begin
        selected       = selected | (head_tap[s][POSITION] & {$bits(tap_t){grant[b][s]}});
        selected_shift = selected_shift | (head_shift[s] & {3{grant[b][s]}});
      end
    end

    always_ff @(posedge channel_clock) begin
      tap_word[b]   <= selected.word;
      tap_field[b]  <= selected.field;
      tap_weight[b] <= selected.weight;
      tap_shift[b]  <= selected_shift;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      for (int b = 0; b < 16; b++)
        grant_column[s][b] = grant[b][s];
  end

  // ----------------------------------------------------------------
  // Off-image count and status
  // ----------------------------------------------------------------

  // Counted from the spare in every cycle and added when the photon moves,
  // which keeps the grants out of the count's path
  logic [SLOTS-1:0][2:0] slot_off;
  logic [SLOTS-1:0]      moved;
  logic [5:0]            off_total;

  always_comb begin
    off_total = '0;
    for (int s = 0; s < SLOTS; s++)
      off_total = off_total + (moved[s] ? 6'(slot_off[s]) : 6'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved          <= '0;
      count_taps_off <= '0;
    end else begin
      moved          <= move;
      count_taps_off <= off_total;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      slot_off[s] <= 3'($countones(expanded_off[s]));
  end

  always_comb begin
    empty = tap_valid == 16'd0;
    for (int s = 0; s < SLOTS; s++)
      empty = empty & (head_mask[s] == 16'd0) & ~spare_valid[s];
  end

endmodule
