# ------------------------------------------------------------------
# eco_route.tcl  Routes of the nets whose pins changed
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
set cleared {}
foreach net $touched {
    set is_touched([$net getName]) 1
    if {[lost_pin $net]} {
        lappend cleared $net
    }
}
puts "Wires cleared       [clear_wires $cleared] of [llength $touched] touched nets, which lost pins"
set before [wire_figures]

# ================================================================
# Global and detailed routing
# ================================================================
# The global router lays only the touched nets, on the ECO's layers.
# The detailed router keeps the release's layer range, since a wire
# above its top layer would make it route that net anew.
set_routing_layers -signal $eco_signal_layers -clock $clock_layers
global_route -start_incremental
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routed first and without timing, the touched nets keep to their
# guides' layers.
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -no_timing \
    -first_nets [lmap net $touched {$net getName}]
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
foreach name $others {
    puts "rerouted untouched net $name"
}
puts [format "Nets routed         %d touched (%d with wires), %d others changed by the router" \
          [llength $touched] $rerouted [llength $others]]

write_def $eco_dir/route.def
