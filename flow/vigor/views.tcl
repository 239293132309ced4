# ------------------------------------------------------------------
# views.tcl  Abstract and timing views of the routed top
# ------------------------------------------------------------------

# One corner and one mode a session: with several corners loaded,
# every view would carry the slow corner's delays and hide hold misses.
set view_corner $::env(VIEW_CORNER)
set view_mode   $::env(VIEW_MODE)
set view_dir    $::env(VIEW_DIR)
set handoff_sdc $::env(HANDOFF_SDC)

# ================================================================
# Constraints without drivers
# ================================================================
# The chip drives the block's pins itself, so a driving cell on the
# ports would be counted again in every arc of the model.
set sdc_file [open $handoff_sdc]
set text     [read $sdc_file]
close $sdc_file
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $view_dir/vigor.$view_mode.$view_corner.views.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $text
close $sdc_file

# ================================================================
# Routed top
# ================================================================
set stage_input   $::env(TOP_ODB)
set stage_corners [list $view_corner]
set stage_sdc     $view_sdc
set ::clock_tree_built 1
source flow/vigor/open.tcl
read_spef $::env(TOP_SPEF)

# ================================================================
# Timing view
# ================================================================
write_timing_model -library_name ${design_name}_${view_mode}_$view_corner \
    $view_dir/${design_name}_${view_mode}_$view_corner.lib

# ================================================================
# Abstract
# ================================================================
if {[info exists ::env(VIEW_LEF)]} {
    set lef_name $::env(VIEW_LEF)
    write_abstract_lef -bloat_occupied_layers $lef_name

    # The supply pins are the grid's straps on TopMetal2, which the chip
    # joins on the same layer, so that layer is obstructed everywhere
    # but on the straps, where a whole-block obstruction would hide them.
    set lef_file [open $lef_name]
    set lines    [split [read -nonewline $lef_file] "\n"]
    close $lef_file

    set straps {}
    set section ""
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set section $pin
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set section OBS
        }
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$section in {VDD VSS} && $layer eq "TopMetal2"
            && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            lappend straps [list $x1 $y1 $x2 $y2]
        }
    }
    if {[llength $straps] == 0} {
        error "$lef_name: no supply pin on TopMetal2"
    }

    # Outline less the straps, in horizontal slabs between strap edges
    set edges [list 0.0 $height]
    foreach strap $straps {
        lappend edges [lindex $strap 1] [lindex $strap 3]
    }
    set edges [lsort -real -unique $edges]
    set open_rects [dict create]
    set obstructions {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set covered {}
        foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            if {$y1 <= $bottom && $y2 >= $top} {
                lappend covered [list $x1 $x2]
            }
        }
        set free {}
        set x 0.0
        foreach span [lsort -real -index 0 $covered] {
            lassign $span x1 x2
            if {$x1 > $x} {
                lappend free [list $x $x1]
            }
            set x [expr {max($x, $x2)}]
        }
        if {$x < $width} {
            lappend free [list $x $width]
        }
        set next_open [dict create]
        foreach span $free {
            set start [expr {[dict exists $open_rects $span] ? [dict get $open_rects $span] : $bottom}]
            dict set next_open $span $start
        }
        dict for {span start} $open_rects {
            if {![dict exists $next_open $span]} {
                lappend obstructions [list {*}[lindex $span 0] $start {*}[lindex $span 1] $bottom]
            }
        }
        set open_rects $next_open
    }
    dict for {span start} $open_rects {
        lappend obstructions [list [lindex $span 0] $start [lindex $span 1] $height]
    }

    # Obstruction section rewritten for TopMetal2 alone
    set kept {}
    set section ""
    set skipping 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section OBS
        } elseif {[regexp {^\s*PIN\s} $line]} {
            set section PIN
        }
        if {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skipping [expr {$layer eq "TopMetal2"}]
            if {$skipping} {
                lappend kept $line
                foreach rect $obstructions {
                    lappend kept "     RECT  [join [lmap value $rect {format %.3f $value}]] ;"
                }
                continue
            }
        }
        if {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
            set skipping 0
            set section ""
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    set lef_file [open $lef_name w]
    puts $lef_file [join $kept "\n"]
    close $lef_file
}
