# ------------------------------------------------------------------
# route.tcl  Top-level routing, antennas and fill
# ------------------------------------------------------------------

set stage_input      build/vigor/3_shift.odb
set ::clock_tree_built 1
source flow/vigor/open.tcl

# ================================================================
# Global routing
# ================================================================
# Metal2 is kept loose near the cell pins, so detailed routing ends sooner.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file build/vigor/4_congestion.rpt

# Routed wires come out a little heavier than the global routes, so
# slew and load keep a tenth in hand.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The partition's abstract states the gate area behind each of its
# inputs, so the antenna repair covers the nets into it.
repair_antennas sg13g2_antennanp -iterations 5
detailed_placement
check_placement
global_route -congestion_iterations 50

report_worst_slack -max
report_worst_slack -min
report_tns

# ================================================================
# Detailed routing
# ================================================================
detailed_route -output_drc build/vigor/route_drc.rpt -droute_end_iter 64
check_antennas

# ================================================================
# Fill
# ================================================================
# Plain fill only, since the kit's decap cells break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement

write_db build/vigor/4_route.odb
