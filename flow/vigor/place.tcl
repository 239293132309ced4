# ------------------------------------------------------------------
# place.tcl  Top placement around the partitions and banks
# ------------------------------------------------------------------

set stage_input build/vigor/1_floorplan.odb
source flow/vigor/open.tcl

# ================================================================
# Global placement
# ================================================================
global_placement -timing_driven -routability_driven -density $place_density

# ================================================================
# Scan chains
# ================================================================
source flow/lib/scan_stitch.tcl

# ================================================================
# Ports
# ================================================================
estimate_parasitics -placement
buffer_ports

# Ports that buffer_ports leaves out: test_mode, held by case analysis,
# and the lane clocks, which run straight into their partitions. Each
# gets one buffer in the rows right above its pin.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_buffers {}
foreach port {test_mode lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
                              -location [list $x $edge_margin_y] -buffer_name ${port}_buffer -net_name ${port}_buffered]
}

# Later repairs must not take the port buffers away.
set_dont_touch [get_cells {input* output*}]
set_dont_touch $port_buffers

# ================================================================
# Electrical and timing repair
# ================================================================
repair_design
repair_timing -setup -setup_margin $setup_margin

# ================================================================
# Spare cells and legalization
# ================================================================
source flow/lib/spares.tcl
detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end

write_db build/vigor/2_place.odb
write_def build/vigor/2_place.def
write_verilog build/vigor/2_place.v

# ================================================================
# Congestion
# ================================================================
global_route -allow_congestion -verbose -congestion_report_file build/vigor/2_congestion.rpt
