# ------------------------------------------------------------------
# vigor_lane.func.sdc  Lane partition, functional mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==================================================================
# Clocks
# ==================================================================

create_clock -name core_clk -period 7.8125 [get_ports core_clk]
# The lane data are captured on the falling edge, which a recovered clock
# may bring as early as 18 ns after the rising one (the shortest high time
# that the PHY may give), so the capture is timed at that edge.
create_clock -name lane_clk -period 39.988 -waveform {0.0 18.0} [get_ports lane_clk]

set_clock_uncertainty -setup 0.234375 [get_clocks core_clk]
set_clock_uncertainty -setup 1.19964  [get_clocks lane_clk]
set_clock_uncertainty -hold  0.05     [get_clocks {core_clk lane_clk}]

# ==================================================================
# Mode
# ==================================================================

# Test controls held at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Lane interface
# ==================================================================

# PHY data against the lane clock pin
set_input_delay -clock lane_clk -max 16.0 [get_ports lane_data*]
set_input_delay -clock lane_clk -min 2.0  [get_ports lane_data*]

# ==================================================================
# Core interface
# ==================================================================

set core_side [at_mean_arrival core_clk]

# Registered inputs
set registered_inputs [get_ports {pose_load pose_a* pose_b* pose_tx* pose_ty*}]
set_input_delay {*}$core_side -max 5.0 $registered_inputs
set_input_delay {*}$core_side -min 0.0 $registered_inputs

# Row release and discard drive the buffer's read port, and photon
# ready the mappers' output stalls, within the cycle.
set late_inputs [get_ports {row_release row_discard photon_ready*}]
set_input_delay {*}$core_side -max 4.0 $late_inputs
set_input_delay {*}$core_side -min 0.0 $late_inputs

# The top ties lane_index to a constant, so it gets a small share of the cycle.
set_input_delay {*}$core_side -max 2.0 [get_ports lane_index*]
set_input_delay {*}$core_side -min 0.0 [get_ports lane_index*]

# Registered outputs
set registered_outputs [get_ports {row_avail row_first row_good row_cut row_ready photon_valid* photon_data* status_*}]
set_output_delay {*}$core_side -max 5.0 $registered_outputs
set_output_delay {*}$core_side -min 0.0 $registered_outputs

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
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# ==================================================================
# Crossings
# ==================================================================

# Lane and core clocks are asynchronous. Gray pointers, event counters
# and the row flags read under the synchronized pointer are bounded to
# 5 ns and have no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
