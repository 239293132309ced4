# ------------------------------------------------------------------
# place.tcl  Placement, scan stitching and electrical repair
# ------------------------------------------------------------------

set stage_input build/vigor_lane/1_floorplan.odb
source flow/vigor_lane/open.tcl

# ================================================================
# Global placement
# ================================================================
global_placement -timing_driven -routability_driven -density $place_density

# ================================================================
# Scan chains
# ================================================================
source flow/lib/scan_stitch.tcl

# ================================================================
# Ports and electrical repair
# ================================================================
estimate_parasitics -placement
buffer_ports

# Later repairs must not take the port buffers away.
set_dont_touch [get_cells {input* output*}]
repair_design

# ================================================================
# Spare cells and legalization
# ================================================================
source flow/lib/spares.tcl
detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_worst_slack -min

write_db build/vigor_lane/2_place.odb
write_def build/vigor_lane/2_place.def
