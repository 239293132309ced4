# ------------------------------------------------------------------
# open.tcl  Libraries, design and constraints of one top stage
# ------------------------------------------------------------------

source flow/vigor/setup.tcl

# A stage sets stage_input (netlist or database) and may set
# stage_corners, stage_sdc and clock_tree_built before sourcing this file.
if {![info exists stage_corners]} {
    set stage_corners {slow fast}
}
if {![info exists stage_sdc]} {
    set stage_sdc $func_sdc
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ================================================================
# Libraries
# ================================================================
define_corners {*}$stage_corners
foreach corner $stage_corners {
    foreach lib $corner_lib($corner) {
        read_liberty -corner $corner $lib
    }
}

# ================================================================
# Design
# ================================================================
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $design_name
}

# ================================================================
# Constraints and wires
# ================================================================
read_sdc $stage_sdc

# Functional repair also sees the shift paths while scan_en is free.
if {$stage_sdc eq $func_sdc} {
    unset_case_analysis [get_ports scan_en]
}

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $platform_dir/setRC.tcl
source tools/pnr_options.tcl
set_dont_use $dont_use
set_thread_count $threads

# Layers need the tracks, which the floorplan makes.
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
