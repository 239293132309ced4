// ------------------------------------------------------------------
// vigor_clock_mux.sv  Static clock select on a kit mux
// ------------------------------------------------------------------

module vigor_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // Select is static in each mode, so a plain mux needs no glitch guard
  sg13g2_mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
