# Vigor-SAI lane partition: sign-off configuration of the implementation
include = ["signoff/vigor_lane.limits.toml", "signoff/vigor_lane.power.toml"]
design  = "designs/vigor_lane.json"

[files]
synth = "build/vigor_lane/synth/synth.v"
def   = "build/vigor_lane/vigor_lane.def"
gds   = "build/vigor_lane/vigor_lane.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vigor_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vigor_lane.shift.sdc"]

# The partition alone: every photon record checked against the mapping,
# with resets in mid-row and symbols of the wrong running disparity
[[extra_bench]]
top      = "vigor_tb_lane_gating"
files    = ["build/bench/tb/vigor_tb_lane_gating.sv"]
plusargs = ["+test=flow", "+test=flow +lane=3", "+test=resets", "+test=resets +lane=2", "+test=disparity"]

# Power goal of release 1.2: clock gating must take the workload's power
# 15% below release 1.1's 11.15 mW (sign-off's power check of that release).
[[goal]]
figure = "power_mw"
max = 9.5

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The top's banks, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan flops replace plain ones after the floorplan and are stitched
# after placement; the RTL ties the scan outputs low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through vigor_reset_sync in each domain"

# Crossings between lane_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer.write_gray", "u_buffer.freed_gray", "u_decode.error_gray_even", "u_decode.error_gray_odd", "u_decode.overflow_gray"]
reason = "Gray row pointers and Gray event counts, through vigor_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer.lane_ready", "u_buffer.lane_open", "u_buffer.core_ready", "u_buffer.core_open"]
reason = "ready and open flags of the crossing's two halves, through vigor_sync and vigor_sync_no_reset"

[[crossing]]
scheme = "qualified"
from   = ["u_buffer.flag_first", "u_buffer.flag_good", "u_buffer.flag_cut"]
reason = "row flags written before the row's commit and read only once the synchronized write pointer covers the row"

# ==================================================================
# Port budgets of the partition
# ==================================================================
[[timing.port]]
name     = ["*"]
driver   = "sg13g2_buf_4"
load_ff  = 20.0

[[timing.port]]
name     = ["lane_data*"]
modes    = ["func"]
input_ns = [2.0, 16.0]
against  = "pin"

[[timing.port]]
name     = ["pose_*"]
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name     = ["lane_index*"]
modes    = ["func"]
input_ns = [0.0, 2.0]                # tied to a constant by the top

[[timing.port]]
name     = ["row_release", "row_discard", "photon_ready*"]
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["row_avail", "row_first", "row_good", "row_cut", "row_ready", "photon_valid*", "photon_data*", "status_*"]
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Only w00 reaches 256, for a photon on a whole pixel; the top bit of
# each other weight is always 0.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

[[allow]]
what   = "constant_output"
names  = ["photon_data[36]", "photon_data[45]", "photon_data[54]", "photon_data[91]", "photon_data[100]", "photon_data[109]",
          "photon_data[146]", "photon_data[155]", "photon_data[164]"]
reason = "w10, w01 and w11 stay below 256, so their bit 8 is constant 0"
