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
# Electrical repair
# ================================================================
# No port buffers: the lane ports wire straight into the partitions, and
# the corridor's own port registers sit beside their pins.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end

write_db build/vigor/2_place.odb
write_def build/vigor/2_place.def

# ================================================================
# Congestion
# ================================================================
global_route -allow_congestion -verbose -congestion_report_file build/vigor/2_congestion.rpt
