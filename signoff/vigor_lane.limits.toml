# Vigor-SAI lane partition: limits from the specification
kind = "block"
kit  = "ihp-sg13g2"
cells = 29333                      # 1.5 x cells is twice the planned 22,000 of one partition

[timing]
max_delay_ns = 5.0                 # Gray pointers: no path over 5.0 ns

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
name = ["lane_clk"]
modes = ["func"]
period_ns = 39.988                 # 25 MHz +300 ppm
uncertainty_ns = [0.05, 1.19964]

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "macro_area_um2"
min = 57500                        # one RM_IHPSG13_2P_256x16 elastic buffer

# Outline at RTL freeze: 256,991 um2 of placed cells and buffer at 63%
# placed utilization gives 176 rows of 624 um, a die of 624 x 672.84 um
[[goal]]
figure = "die_area_um2"
max = 420000
