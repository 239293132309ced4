# ------------------------------------------------------------------
# route.tcl  Top-level routing, antennas and fill
# ------------------------------------------------------------------

set stage_input      build/vigor/3_shift.odb
set ::clock_tree_built 1
source flow/vigor/open.tcl

# ================================================================
# Partition antennas
# ================================================================
# The sign-off's antenna count finds nets into the partitions over the
# limit where the router's own count finds none, so every partition
# input gets a diode beside its pin ahead of routing.
set block        [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes       0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne $lane_master} {
        continue
    }
    foreach iterm [$lane getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box   [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master "[$lane getName]_antenna_$diodes"]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "Partition antennas  $diodes diodes"
global_connect
detailed_placement
check_placement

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
# inputs, so the antenna repair covers the nets into it. The router's
# own count came out up to 6% under the sign-off's on those nets, so
# repair aims a fifth under the limit.
repair_antennas sg13g2_antennanp -ratio_margin 20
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

# A second round on the routed wires, with the same margin
repair_antennas sg13g2_antennanp -ratio_margin 20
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
