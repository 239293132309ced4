# ------------------------------------------------------------------
# eco_route.tcl  Routes of the touched nets
# ------------------------------------------------------------------

# ================================================================
# Wires before routing
# ================================================================
# Each net's wire length and via count, to find the nets that the
# router changed beside the touched ones
proc wire_figures {} {
    set figures {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set figures [$net getName] [list [$wire getLength] [$wire count]]
        }
    }
    return $figures
}

set touched [touched_nets]
foreach net $touched {
    set is_touched([$net getName]) 1
}
clear_wires $touched
set before [wire_figures]

# ================================================================
# Global and detailed routing
# ================================================================
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64
check_antennas

# ================================================================
# Nets the router changed
# ================================================================
set after [wire_figures]
set rerouted 0
set others {}
dict for {name figures} $after {
    if {[info exists is_touched($name)]} {
        incr rerouted
    } elseif {![dict exists $before $name] || [dict get $before $name] ne $figures} {
        lappend others $name
    }
}
set clock_others 0
foreach name $others {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
        incr clock_others
    }
    puts "rerouted untouched net $name"
}
puts [format "Nets routed         %d touched, %d others changed by the router (%d of them clock nets)" \
          $rerouted [llength $others] $clock_others]

write_def $eco_dir/route.def
