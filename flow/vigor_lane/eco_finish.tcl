# ------------------------------------------------------------------
# eco_finish.tcl  Extraction, reports and the ECO partition's files
# ------------------------------------------------------------------

# ================================================================
# Files
# ================================================================
# Written ahead of extraction, which drops the router's patches.
write_def $eco_dir/$design_name.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $eco_dir/$design_name.v

# ================================================================
# Parasitics
# ================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/$design_name.spef
foreach corner $stage_corners {
    read_spef -corner $corner $eco_dir/$design_name.spef
}

# ================================================================
# Reports
# ================================================================
foreach corner $stage_corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 3 > $eco_dir/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 > $eco_dir/final_hold_$corner.rpt
}
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 10 -digits 3 > $eco_dir/eco_paths_setup.rpt
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 10 -digits 3 > $eco_dir/eco_paths_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_electrical.rpt
report_clock_skew > $eco_dir/final_clock.rpt
report_clock_latency >> $eco_dir/final_clock.rpt
report_design_area
foreach corner $stage_corners {
    puts [format "Final %-4s          setup %.3f, hold %.3f ns" $corner \
              [worst_slack max -corner $corner] [worst_slack min -corner $corner]]
}
puts [format "ECO paths           setup %.3f, hold %.3f ns" \
          [worst_slack max -through [get_nets eco_*]] [worst_slack min -through [get_nets eco_*]]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
