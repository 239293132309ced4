# ------------------------------------------------------------------
# flat_design.tcl  Top and four partitions linked flat
# ------------------------------------------------------------------

# The including script sets corner (slow, fast or typ) and mode (func
# or shift). Netlists and parasitics default to each level's final
# files and can be named by TOP_NETLIST, TOP_SPEF, LANE_NETLIST and
# LANE_SPEF.
proc input_file {variable default} {
    set name $default
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set name $::env($variable)
    }
    if {![file readable $name]} {
        error "$variable: cannot read $name"
    }
    return $name
}

set top_netlist  [input_file TOP_NETLIST  build/vigor/vigor.v]
set top_spef     [input_file TOP_SPEF     build/vigor/vigor.spef]
set lane_netlist [input_file LANE_NETLIST build/vigor_lane/vigor_lane.v]
set lane_spef    [input_file LANE_SPEF    build/vigor_lane/vigor_lane.spef]
set lanes        {0 1 2 3}

# ================================================================
# Libraries
# ================================================================
# Cells and the partition's buffer from the partition's settings, the
# banks from the top's. The partition's own timing view stays out, so
# that it links as its netlist.
source flow/vigor_lane/setup.tcl
set flat_libs   $corner_lib($corner)
set lane_master $design_name
source flow/vigor/setup.tcl
lappend flat_libs [lsearch -inline $corner_lib($corner) *$bank_master*]

foreach lib $flat_libs {
    read_liberty $lib
}

# ================================================================
# Netlists and parasitics
# ================================================================
read_verilog $lane_netlist
read_verilog $top_netlist
link_design vigor

read_spef $top_spef
foreach lane $lanes {
    read_spef -path u_lane$lane $lane_spef
}

# ================================================================
# Constraints
# ================================================================
set ::clock_tree_built 1
read_sdc constraints/vigor.$mode.sdc
set_propagated_clock [all_clocks]

# The partitions' crossings between their lane clock and core_clk are
# bounded by the partition's own constraints, which the top's cannot
# name, because the top reads the partition as a timing view. Flat,
# they get the same bound and no hold check.
if {$mode eq "func"} {
    foreach lane $lanes {
        set_max_delay 5.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
        set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
        set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    }
}
