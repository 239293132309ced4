// ------------------------------------------------------------------
// vigor_sync_no_reset.sv  Two-flop synchronizer without reset
// ------------------------------------------------------------------

module vigor_sync_no_reset #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

endmodule
