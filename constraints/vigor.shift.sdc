# ------------------------------------------------------------------
# vigor.shift.sdc  Top level vigor, scan shift mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==================================================================
# Clocks
# ==================================================================

# The clock muxes put core_clk on the register domain and, inside the
# partitions, on the lane domains, so one clock shifts every chain and
# lane_clk0 to lane_clk3 and reg_clk are not defined in this mode.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 1.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ==================================================================
# Mode
# ==================================================================

# Clock muxes on core_clk and every flip-flop shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# core_clk: every port
# ==================================================================

set core_side [at_mean_arrival core_clk]

set timed_inputs [get_ports {lane_clk* lane_data* reg_clk reg_req reg_write reg_addr* reg_wdata*
                             gyro_data* gyro_valid image_ready scan_in*}]
set_input_delay {*}$core_side -max 16.0 $timed_inputs
set_input_delay {*}$core_side -min 0.0  $timed_inputs

set_output_delay {*}$core_side -max 16.0 [all_outputs]
set_output_delay {*}$core_side -min 0.0  [all_outputs]

# ==================================================================
# Resets
# ==================================================================

# Reset pins stay asynchronous while shifting, so they keep the
# functional bound and have no hold check.
set reset_ports [get_ports {core_rst_n reg_rst_n lane_rst_n*}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
