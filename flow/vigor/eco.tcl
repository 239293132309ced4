# ------------------------------------------------------------------
# eco.tcl  Release 1.3 metal-only ECO of the top
# ------------------------------------------------------------------

# ECO_STEP names the step. Each step reads the database of the one
# before it, and the first reads release 1.2's final database. The
# partitions are read from their ECO's views (LANE_VIEWS).
set eco_steps {patch route finish}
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
source flow/lib/eco_spares.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# ECO routing layers
# ================================================================
# The global router lays the new wires on Metal2 and Metal3, above
# the pins on Metal1.
set eco_signal_layers Metal2-Metal3

# ================================================================
# Step
# ================================================================
set step_start [clock milliseconds]
source flow/vigor/eco_$eco_step.tcl

write_db $eco_dir/eco_[expr {$eco_index + 1}]_$eco_step.odb
puts [format "ECO step %-7s %.1f s" $eco_step [expr {([clock milliseconds] - $step_start) / 1000.0}]]
