# ------------------------------------------------------------------
# eco.tcl  Release 1.1 ECO on release 1.0's routed top
# ------------------------------------------------------------------

# ECO_STEP names the step. Each step reads the database of the one
# before it, and the first reads release 1.0's final database.
set eco_steps {patch place route repair finish}
set eco_step  $::env(ECO_STEP)
set eco_index [lsearch -exact $eco_steps $eco_step]
if {$eco_index < 0} {
    error "unknown ECO step $eco_step, not one of $eco_steps"
}
set eco_dir   build/vigor_eco
set eco_start build/vigor/5_final.odb
if {$eco_index == 0} {
    set stage_input $eco_start
} else {
    set stage_input $eco_dir/eco_${eco_index}_[lindex $eco_steps [expr {$eco_index - 1}]].odb
}
set ::clock_tree_built 1
source flow/vigor/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Marks that steps hand on
# ================================================================
# Nets whose pins the ECO changed carry the property eco_touched, and
# cells that it added eco_added, in the saved databases.
proc mark_touched {net} {
    if {$net ne "NULL" && [odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
        odb::dbBoolProperty_create $net eco_touched 1
    }
}

proc mark_added {inst} {
    if {[odb::dbBoolProperty_find $inst eco_added] eq "NULL"} {
        odb::dbBoolProperty_create $inst eco_added 1
    }
}

proc touched_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
            lappend found $net
        }
    }
    return $found
}

proc added_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbBoolProperty_find $inst eco_added] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# Wires of touched nets go, so that the router lays them anew.
proc clear_wires {nets} {
    set cleared 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# Worst slack in ns of max or min paths, with find_timing_paths' options
proc worst_slack {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
    if {$paths eq {}} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# ================================================================
# Step
# ================================================================
set step_start [clock milliseconds]
source flow/vigor/eco_$eco_step.tcl

write_db $eco_dir/eco_[expr {$eco_index + 1}]_$eco_step.odb
puts [format "ECO step %-7s %.1f s" $eco_step [expr {([clock milliseconds] - $step_start) / 1000.0}]]
