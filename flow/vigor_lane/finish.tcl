# ------------------------------------------------------------------
# finish.tcl  Extraction, final reports and the layout's files
# ------------------------------------------------------------------

set stage_input      build/vigor_lane/4_route.odb
set ::clock_tree_built 1
source flow/vigor_lane/open.tcl

set out build/vigor_lane

# ================================================================
# Parasitics
# ================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$design_name.spef
foreach corner $stage_corners {
    read_spef -corner $corner $out/$design_name.spef
}

# ================================================================
# Reports
# ================================================================
report_checks -path_delay max -group_path_count 5 -digits 3 > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
report_clock_skew > $out/final_clock.rpt
report_clock_latency >> $out/final_clock.rpt
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ================================================================
# Files
# ================================================================
write_def $out/$design_name.def

# The router writes some wire paths from a free end towards a junction,
# and a DEF reader can then join a net in parts although its shapes
# touch, as sign-off's extraction did on one net of the top (run 30).
# Each net's paths are written again from the net outwards, with the
# shapes unchanged.
puts [exec python3 flow/lib/order_def_wires.py $out/$design_name.def $out/$design_name.def]

write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/$design_name.v
write_db $out/5_final.odb
