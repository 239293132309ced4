# ------------------------------------------------------------------
# handoff.tcl  Shift-mode timing view of the routed partition
# ------------------------------------------------------------------

# One corner a session, as for the functional views
set view_corner $::env(VIEW_CORNER)
set view_dir    $::env(VIEW_DIR)
set handoff_sdc $::env(HANDOFF_SDC)
source flow/vigor_lane/setup.tcl

# ================================================================
# Constraints without drivers
# ================================================================
# The top drives the partition's pins itself, so a driving cell on
# the ports would be counted twice in every arc.
set sdc_file [open $handoff_sdc]
set text     [read $sdc_file]
close $sdc_file
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $view_dir/vigor_lane.shift.$view_corner.views.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $text
close $sdc_file

# ================================================================
# Routed partition
# ================================================================
define_corners $view_corner
foreach lib $corner_lib($view_corner) {
    read_liberty -corner $view_corner $lib
}
read_db $::env(LANE_ODB)
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(LANE_SPEF)
set_thread_count $threads

# ================================================================
# Timing view
# ================================================================
write_timing_model -library_name ${design_name}_shift_$view_corner \
    $view_dir/${design_name}_shift_$view_corner.lib
