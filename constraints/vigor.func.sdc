# ------------------------------------------------------------------
# vigor.func.sdc  Top level vigor, functional mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==================================================================
# Clocks
# ==================================================================

create_clock -name core_clk  -period 7.8125 [get_ports core_clk]
create_clock -name reg_clk   -period 62.5   [get_ports reg_clk]

# The lane data are captured on the falling edge, which a recovered clock
# may bring as early as 18 ns after the rising one (the shortest high time
# that the PHY may give), so the capture is timed at that edge.
create_clock -name lane_clk0 -period 39.988 -waveform {0.0 18.0} [get_ports lane_clk0]
create_clock -name lane_clk1 -period 39.988 -waveform {0.0 18.0} [get_ports lane_clk1]
create_clock -name lane_clk2 -period 39.988 -waveform {0.0 18.0} [get_ports lane_clk2]
create_clock -name lane_clk3 -period 39.988 -waveform {0.0 18.0} [get_ports lane_clk3]

set_clock_uncertainty -setup 0.234375 [get_clocks core_clk]
set_clock_uncertainty -setup 1.19964  [get_clocks lane_clk*]
set_clock_uncertainty -setup 1.875    [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05     [all_clocks]

# ==================================================================
# Mode
# ==================================================================

# Test controls held at their functional values: the register clock
# mux passes reg_clk and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ==================================================================
# Partition outputs
# ==================================================================

# Bit 8 of the weights w10, w01 and w11 is tied low inside every
# partition, because only w00 reaches 256. The crossbar's spare entries
# take these bits behind a clock gate with no hold multiplexer, so
# without the constant their flip-flops would have unclocked inputs.
set_case_analysis 0 [get_pins {u_lane*/photon_data[36] u_lane*/photon_data[45] u_lane*/photon_data[54]
                               u_lane*/photon_data[91] u_lane*/photon_data[100] u_lane*/photon_data[109]
                               u_lane*/photon_data[146] u_lane*/photon_data[155] u_lane*/photon_data[164]}]

# ==================================================================
# Variation
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ==================================================================
# core_clk: gyro and image interfaces
# ==================================================================

set core_side [at_mean_arrival core_clk]

set gyro_inputs [get_ports {gyro_data* gyro_valid}]
set_input_delay  {*}$core_side -max 3.9 $gyro_inputs
set_input_delay  {*}$core_side -min 0.0 $gyro_inputs
set_output_delay {*}$core_side -max 3.9 [get_ports gyro_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports gyro_ready]

set image_outputs [get_ports {image_data* image_valid}]
set_output_delay {*}$core_side -max 3.5 $image_outputs
set_output_delay {*}$core_side -min 0.0 $image_outputs
set_input_delay  {*}$core_side -max 3.5 [get_ports image_ready]
set_input_delay  {*}$core_side -min 0.0 [get_ports image_ready]

# ==================================================================
# lane_clk0 to lane_clk3: lane data
# ==================================================================

# PHY data against each lane clock pin, which the PHY forwards with it
foreach lane {0 1 2 3} {
    set_input_delay -clock lane_clk$lane -max 16.0 [get_ports lane_data$lane*]
    set_input_delay -clock lane_clk$lane -min 2.0  [get_ports lane_data$lane*]
}

# ==================================================================
# reg_clk: register port
# ==================================================================

set register_side [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$register_side -max 25.0 $register_inputs
set_input_delay  {*}$register_side -min 0.0  $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_side -max 25.0 $register_outputs
set_output_delay {*}$register_side -min 0.0  $register_outputs

# ==================================================================
# Scan ports
# ==================================================================

# The chains serve only in shift mode, and the stitch decides which
# domain each chain starts and ends in, so here the scan ports are
# bounded like asynchronous pins and have no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 5.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# ==================================================================
# Resets
# ==================================================================

# Reset pins are asynchronous and reach only their synchronizers, so
# they are bounded like a crossing and have no hold check.
set reset_ports [get_ports {core_rst_n reg_rst_n lane_rst_n*}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ==================================================================
# Crossings
# ==================================================================

# Register and core clocks are asynchronous. The bridge's toggles pass
# two-flop synchronizers, and the held address, data and read data are
# read only once a synchronized toggle shows them stable, so every path
# between the two is bounded to 5 ns and has no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
