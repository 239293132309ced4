// ------------------------------------------------------------------
// lane.v  Lane partition with misplaced resets and spares
// ------------------------------------------------------------------

module vigor_lane (lane_clk, lane_rst_n, core_clk, core_rst_n, test_mode, status_open);
  input  lane_clk;
  input  lane_rst_n;
  input  core_clk;
  input  core_rst_n;
  input  test_mode;
  output status_open;

  wire lane_clock;
  wire high;
  wire low;
  wire lane_stage;
  wire lane_reset_n;
  wire either_reset_n;
  wire lane_open;
  wire lane_ready;
  wire link_stage;
  wire link_reset_n;
  wire core_stage;
  wire core_reset_n;

  sg13g2_tiehi u_high (.L_HI(high));

  // Lane clock and reset
  sg13g2_mux2_2 u_lane_clock_mux (.A0(lane_clk), .A1(core_clk), .S(test_mode), .X(lane_clock));
  sg13g2_dfrbpq_1 lane_reset_stage (.CLK(lane_clock), .RESET_B(lane_rst_n), .D(high), .Q(lane_stage));
  sg13g2_dfrbpq_1 lane_reset_sync (.CLK(lane_clock), .RESET_B(lane_rst_n), .D(lane_stage), .Q(lane_reset_n));

  // Core reset
  sg13g2_dfrbpq_1 core_reset_stage (.CLK(core_clk), .RESET_B(core_rst_n), .D(high), .Q(core_stage));
  sg13g2_dfrbpq_1 core_reset_sync (.CLK(core_clk), .RESET_B(core_rst_n), .D(core_stage), .Q(core_reset_n));

  // Lane flop cleared by the core reset pin as well
  sg13g2_and2_1 u_either (.A(lane_reset_n), .B(core_rst_n), .X(either_reset_n));
  sg13g2_dfrbpq_1 lane_open_reg (.CLK(lane_clock), .RESET_B(either_reset_n), .D(core_reset_n), .Q(lane_open));

  // Core reset released by a synchronizer on the lane clock
  sg13g2_dfrbpq_1 link_reset_stage (.CLK(lane_clock), .RESET_B(core_rst_n), .D(high), .Q(link_stage));
  sg13g2_dfrbpq_1 link_reset_sync (.CLK(lane_clock), .RESET_B(core_rst_n), .D(link_stage), .Q(link_reset_n));
  sg13g2_dfrbpq_1 core_open_reg (.CLK(core_clk), .RESET_B(link_reset_n), .D(lane_open), .Q(status_open));

  // Spare flip-flops, one with every input tied and one reset by a
  // pin, and a functional one whose clock pin is tied
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_dfrbpq_1 spare_0_0_flop_core_clk (.CLK(low), .RESET_B(low), .D(low), .Q());
  sg13g2_dfrbpq_1 spare_0_1_flop_core_clk (.CLK(low), .RESET_B(core_rst_n), .D(low), .Q());
  sg13g2_dfrbpq_1 lane_dead_reg (.CLK(low), .RESET_B(lane_reset_n), .D(lane_ready), .Q());

  // Own reset, and a tied one
  sg13g2_dfrbpq_1 lane_ready_reg (.CLK(lane_clock), .RESET_B(lane_reset_n), .D(core_reset_n), .Q(lane_ready));
  sg13g2_dfrbpq_1 lane_held_reg (.CLK(lane_clock), .RESET_B(high), .D(lane_ready), .Q());
endmodule
