# ------------------------------------------------------------------
# shift.tcl  Hold repair of the scan shift mode
# ------------------------------------------------------------------

# The functional constraints bound the scan ports like asynchronous
# pins, and register inputs count from reg_clk, so only the shift
# constraints show hold at the scan inputs and at the register port,
# whose domain the clock mux then puts on core_clk.
set stage_input      build/vigor/3_clock.odb
set stage_sdc        constraints/vigor.shift.sdc
set ::clock_tree_built 1
source flow/vigor/open.tcl

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_worst_slack -min

write_db build/vigor/3_shift.odb
