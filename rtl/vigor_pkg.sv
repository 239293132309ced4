// ------------------------------------------------------------------
// vigor_pkg.sv  Shared sizes and photon record layout
// ------------------------------------------------------------------

package vigor_pkg;

  // ----------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------

  localparam int PHOTON_SLOTS   = 3;
  localparam int LANES          = 4;

  // ----------------------------------------------------------------
  // Photon record
  // ----------------------------------------------------------------

  localparam int PHOTON_WIDTH   = 55;
  localparam int X_WIDTH        = 10;
  localparam int Y_WIDTH        = 9;
  localparam int WEIGHT_WIDTH   = 9;

  localparam int X_LSB          = 0;
  localparam int Y_LSB          = 10;
  localparam int W00_LSB        = 19;
  localparam int W10_LSB        = 28;
  localparam int W01_LSB        = 37;
  localparam int W11_LSB        = 46;

  typedef struct packed {
    logic        [WEIGHT_WIDTH-1:0] w11;
    logic        [WEIGHT_WIDTH-1:0] w01;
    logic        [WEIGHT_WIDTH-1:0] w10;
    logic        [WEIGHT_WIDTH-1:0] w00;
    logic signed [Y_WIDTH-1:0]      y;
    logic signed [X_WIDTH-1:0]      x;
  } photon_t;

endpackage
