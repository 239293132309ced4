# ------------------------------------------------------------------
# eco_views.tcl  Abstract and timing view of the ECO partition
# ------------------------------------------------------------------

# One corner a session, as for release 1.2's views
set view_corner      $::env(VIEW_CORNER)
set stage_input      build/vigor_lane_eco/eco_3_finish.odb
set stage_corners    [list $view_corner]
set ::clock_tree_built 1
source flow/vigor_lane/open.tcl

set out build/vigor_lane_eco
set in_obs 0

# ================================================================
# Constraints without drivers
# ================================================================
# The top drives the partition's pins itself, so a driving cell on the
# ports would be counted twice in every arc.
set sdc_file [open $func_sdc]
set text     [read $sdc_file]
close $sdc_file
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc [open $out/views.sdc w]
puts $view_sdc $text
close $view_sdc
read_sdc $out/views.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $out/$design_name.spef

# ================================================================
# Views
# ================================================================
write_timing_model -library_name ${design_name}_$view_corner $out/${design_name}_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design_name.lef

    # Every TopMetal1 shape is a supply pin, where the top's grid drops
    # its vias, so the abstract keeps no obstruction on that layer.
    set lef_file [open $out/$design_name.lef]
    set lines    [split [read $lef_file] "\n"]
    close $lef_file
    set kept     {}
    set skipping 0
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skipping [expr {$in_obs && $layer eq "TopMetal1"}]
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skipping 0
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    set lef_file [open $out/$design_name.lef w]
    puts -nonewline $lef_file [join $kept "\n"]
    close $lef_file
}
