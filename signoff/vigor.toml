# Vigor-SAI top level: sign-off configuration of the implementation
include = ["signoff/vigor.limits.toml", "signoff/vigor.power.toml"]
design  = "designs/vigor.json"
patience = 3

[files]
synth = "build/vigor/synth/synth.v"
def   = "build/vigor/vigor.def"
gds   = "build/vigor/vigor.gds"

[[mode]]
name    = "func"
sdc     = ["constraints/vigor.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name    = "shift"
sdc     = ["constraints/vigor.shift.sdc"]
corners = ["shift_slow", "shift_fast"]

# ==================================================================
# Corners
# ==================================================================
# The partitions' timing views differ by mode, because in shift mode
# their lane domain runs on core_clk through the partition's clock mux.
# Shift mode therefore has corners of its own, which differ from the
# kit's only in the partitions' views.
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[corner]]
name = "shift_slow"
role = "slow"
rc   = "max"
lib  = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "shift_fast"
role = "fast"
rc   = "min"
lib  = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ==================================================================
# Power goal of release 1.2
# ==================================================================
# Clock gating must take the workload's power 15% below release 1.1's
# 200.8 mW (sign-off's power check of that release).
[[goal]]
figure = "power_mw"
max = 170.0

# ==================================================================
# Testbench runs of the gated registers
# ==================================================================
# Pose extrapolation over block time, from a random start whose resets
# fall before the first clock edge
[[extra_bench]]
top      = "vigor_tb_gating"
files    = ["build/bench/tb/vigor_tb_lane.sv", "build/bench/tb/vigor_tb_regs.sv", "build/bench/tb/vigor_tb_gating.sv"]
plusargs = ["+test=extrapolation +verilator+rand+reset+2"]

# ==================================================================
# Macros
# ==================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's elastic buffer, for the bench that runs its RTL
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "vigor_lane"
lef  = "build/vigor_lane/vigor_lane.lef"
gds  = "build/vigor_lane/vigor_lane.gds"
[macro.lib]
slow_1p08V_125C = "build/vigor_lane/vigor_lane_slow.lib"
typ_1p20V_25C   = "build/vigor_lane/vigor_lane_typ.lib"
fast_1p32V_m40C = "build/vigor_lane/vigor_lane_fast.lib"
shift_slow      = "build/vigor_lane/vigor_lane_shift_slow.lib"
shift_fast      = "build/vigor_lane/vigor_lane_shift_fast.lib"

# ==================================================================
# Scan
# ==================================================================
# Scan flops replace plain ones after the floorplan and are stitched
# after placement; the RTL ties the top's scan outputs low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

# ==================================================================
# Crossings
# ==================================================================
# The partitions release their reset pins through vigor_reset_sync in
# each of their domains, which their own sign-off judges.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
to     = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
modes  = ["func"]
reason = "reset pins of the partitions, synchronized inside each partition"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through vigor_reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request_toggle", "u_reg_bridge.acknowledge_toggle",
          "u_reg_bridge.reg_ready", "u_reg_bridge.reg_open", "u_reg_bridge.core_ready", "u_reg_bridge.core_open"]
reason = "request and acknowledge toggles and the halves' ready and open flags, through vigor_sync and vigor_sync_no_reset"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.held_write", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata", "u_reg_bridge.held_rdata"]
reason = "held request and read data, stable from their toggle until the synchronized toggle has been seen"

# The partitions' chains start in their lane domain. In functional mode
# scan_en holds every scan mux on its functional input.
[[crossing]]
scheme = "other"
from   = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan data is taken only while scan_en is 1, in shift mode"

# Only w00 reaches 256, for a photon on a whole pixel; the partition
# drives bit 8 of the other weights as a constant, which its view
# leaves without a clock.
[[crossing]]
scheme = "static"
from   = ["u_lane*.photon_data[36]", "u_lane*.photon_data[45]", "u_lane*.photon_data[54]",
          "u_lane*.photon_data[91]", "u_lane*.photon_data[100]", "u_lane*.photon_data[109]",
          "u_lane*.photon_data[146]", "u_lane*.photon_data[155]", "u_lane*.photon_data[164]"]
reason = "w10, w01 and w11 stay below 256, so their bit 8 is constant 0"

# ==================================================================
# Decks
# ==================================================================
# The kit's extra rules run on one core and take over an hour on this
# die; they are left out as at a release.
[decks]
extra_rules = false
