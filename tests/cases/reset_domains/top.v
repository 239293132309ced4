// ------------------------------------------------------------------
// top.v  Top level with the ports of vigor and one lane
// ------------------------------------------------------------------

module vigor (
  core_clk, core_rst_n, reg_clk, reg_rst_n,
  lane_clk0, lane_clk1, lane_clk2, lane_clk3,
  lane_data0, lane_data1, lane_data2, lane_data3,
  lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3,
  gyro_data, gyro_valid, gyro_ready,
  image_data, image_valid, image_ready,
  reg_req, reg_write, reg_addr, reg_wdata, reg_rdata, reg_ack,
  test_mode, scan_en, scan_in, scan_out
);
  input         core_clk;
  input         core_rst_n;
  input         reg_clk;
  input         reg_rst_n;
  input         lane_clk0;
  input         lane_clk1;
  input         lane_clk2;
  input         lane_clk3;
  input  [19:0] lane_data0;
  input  [19:0] lane_data1;
  input  [19:0] lane_data2;
  input  [19:0] lane_data3;
  input         lane_rst_n0;
  input         lane_rst_n1;
  input         lane_rst_n2;
  input         lane_rst_n3;
  input  [63:0] gyro_data;
  input         gyro_valid;
  output        gyro_ready;
  output [63:0] image_data;
  output        image_valid;
  input         image_ready;
  input         reg_req;
  input         reg_write;
  input  [7:0]  reg_addr;
  input  [15:0] reg_wdata;
  output [15:0] reg_rdata;
  output        reg_ack;
  input         test_mode;
  input         scan_en;
  input  [9:0]  scan_in;
  output [9:0]  scan_out;

  wire high;
  wire reg_clock;
  wire reg_stage;
  wire reg_reset_n;

  sg13g2_tiehi u_high (.L_HI(high));

  // Register port on its own reset
  sg13g2_mux2_2 u_reg_clock_mux (.A0(reg_clk), .A1(core_clk), .S(test_mode), .X(reg_clock));
  sg13g2_dfrbpq_1 reg_reset_stage (.CLK(reg_clock), .RESET_B(reg_rst_n), .D(high), .Q(reg_stage));
  sg13g2_dfrbpq_1 reg_reset_sync (.CLK(reg_clock), .RESET_B(reg_rst_n), .D(reg_stage), .Q(reg_reset_n));
  sg13g2_dfrbpq_1 reg_ack_reg (.CLK(reg_clock), .RESET_B(reg_reset_n), .D(reg_req), .Q(reg_ack));

  vigor_lane u_lane0 (
    .lane_clk    (lane_clk0),
    .lane_rst_n  (lane_rst_n0),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .status_open (image_valid)
  );
endmodule
