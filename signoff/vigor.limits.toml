# Vigor-SAI top level: limits from the specification
kind = "block"
kit  = "ihp-sg13g2"
cells = 40000                      # 1.5 x cells is twice the planned 30,000 of the top's own logic

[timing]
max_delay_ns = 5.0                 # crossings and asynchronous inputs

# Scan shift: every domain shifts at 25 MHz from the core clock pin
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]       # hold 50 ps, setup 3% of the period

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.8125                 # 128 MHz
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes = ["func"]
period_ns = 39.988                 # 25 MHz +300 ppm
uncertainty_ns = [0.05, 1.19964]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 62.5                   # 16 MHz
uncertainty_ns = [0.05, 1.875]

# Port budgets, functional mode
[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [2.0, 16.0]             # valid 16 ns after the rising edge, held 2 ns
against = "pin"                    # the PHY abuts and forwards its recovered clock

[[timing.port]]
name = ["gyro_*"]
modes = ["func"]
input_ns = [0.0, 3.9]              # the sensor hub is across the die
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["image_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*", "reg_ack"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]             # 40% of the 40 ns shift period
output_ns = [0.0, 16.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "macro_area_um2"
min = 2401000                      # sixteen RM_IHPSG13_1P_512x64 accumulator banks

[[goal]]
figure = "bench_frame_rate_fps"
min = 40000                        # FIGURE frame_rate_fps of the sustained workload, 15% of pixels set

# Outline at RTL freeze: 3,428,148 um2 of placed cells and banks at 62%
# placed utilization outside four partitions at their own outline, on a
# die 1.1 times as wide as tall (2,838.5 x 2,580.5 um)
[[goal]]
figure = "die_area_um2"
max = 7325000
