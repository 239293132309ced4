# ------------------------------------------------------------------
# vigor_lane.shift.sdc  Lane partition, scan shift mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==================================================================
# Clocks
# ==================================================================

# The clock mux puts core_clk on the lane domain, so one clock shifts
# every chain and lane_clk is not defined in this mode.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 1.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ==================================================================
# Mode
# ==================================================================

# Clock mux on core_clk and every flip-flop shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Ports
# ==================================================================

set core_side [at_mean_arrival core_clk]

set timed_inputs [get_ports {lane_clk lane_data* lane_index* scan_in* row_release row_discard pose_* photon_ready*}]
set_input_delay {*}$core_side -max 16.0 $timed_inputs
set_input_delay {*}$core_side -min 0.0  $timed_inputs

set_output_delay {*}$core_side -max 16.0 [all_outputs]
set_output_delay {*}$core_side -min 0.0  [all_outputs]

# ==================================================================
# Resets
# ==================================================================

# Reset pins stay asynchronous while shifting, so they keep the
# functional bound and have no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]
