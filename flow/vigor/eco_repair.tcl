# ------------------------------------------------------------------
# eco_repair.tcl  Timing, limits and antennas on sign-off parasitics
# ------------------------------------------------------------------

# The sign-off's own extraction of the routed step's DEF
set rc_dir $eco_dir/rc-route/parasitics
read_spef -corner slow $rc_dir/slow_1p08V_125C.spef
read_spef -corner fast $rc_dir/fast_1p32V_m40C.spef

# ================================================================
# What is left to repair
# ================================================================
proc eco_pins {} {
    set pins {}
    foreach inst [added_insts] {
        lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
    }
    return $pins
}

# The release's own paths keep the hold slack that release 1.0 signed
# off (some ends lie under the hold margin), so the margins are asked
# of the paths through the ECO's cells, and every other path must
# simply not fail.
proc repair_needs {} {
    global setup_margin hold_margin
    set pins [eco_pins]
    set needs {}
    set figures [list \
        setup     [worst_slack max] \
        hold      [worst_slack min] \
        eco_setup [worst_slack max -through $pins] \
        eco_hold  [worst_slack min -through $pins] \
        slew      [sta::max_slew_violation_count] \
        cap       [sta::max_capacitance_violation_count] \
        fanout    [sta::max_fanout_violation_count] \
        antennas  [check_antennas]]
    dict with figures {
        if {$slew + $cap + $fanout > 0} {
            lappend needs design
        }
        if {$setup < 0 || $eco_setup < $setup_margin} {
            lappend needs setup
        }
        if {$hold < 0 || $eco_hold < $hold_margin} {
            lappend needs hold
        }
        if {$antennas > 0} {
            lappend needs antennas
        }
    }
    puts [format "Slack               setup %.3f (ECO %.3f), hold %.3f (ECO %.3f) ns" \
              [dict get $figures setup] [dict get $figures eco_setup] [dict get $figures hold] [dict get $figures eco_hold]]
    puts [format "Limits              %d slew, %d capacitance, %d fanout, %d antenna violations" \
              [dict get $figures slew] [dict get $figures cap] [dict get $figures fanout] [dict get $figures antennas]]
    return $needs
}

set needs [repair_needs]
puts "Repairs             [expr {$needs eq {} ? "none" : $needs}]"

# ================================================================
# Repair
# ================================================================
if {$needs ne {}} {
    foreach inst [$block getInsts] {
        set master_of($inst) [[$inst getMaster] getName]
    }
    foreach net [$block getNets] {
        set pins_of($net) [llength [$net getITerms]]
    }

    # The repair reaches only what the ECO touched: release cells are
    # held from sizing and untouched nets from buffering. Unasked, it
    # also strengthens the drivers of reset nets against crosstalk,
    # which no limit of the release needs.
    set held_cells {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && [odb::dbBoolProperty_find $inst eco_added] eq "NULL"} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] && [odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }

    if {"design" in $needs} {
        repair_design
    }
    # Setup repair may size the release's cells on a failing path. Left
    # to buffer the nets that the ECO touched, it rebuilt a whole
    # decoder net (42 buffers) for a miss of 34 ps.
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    if {"setup" in $needs} {
        repair_timing -setup -setup_margin $setup_margin -few_cells
    }
    if {"hold" in $needs} {
        repair_timing -hold -hold_margin $hold_margin
    }
    if {"antennas" in $needs} {
        repair_antennas $antenna_diode -ratio_margin 20
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    # New and resized cells, and nets whose pins changed
    set added {}
    set resized {}
    foreach inst [$block getInsts] {
        if {![info exists master_of($inst)]} {
            mark_added $inst
            lappend added $inst
        } elseif {$master_of($inst) ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {![info exists pins_of($net)] || $pins_of($net) != [llength [$net getITerms]]} {
            lappend nets $net
        }
    }
    foreach inst [concat $added $resized] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set nets [lsort -unique $nets]
    puts [format "Repaired            %d cells added, %d resized, %d nets changed" [llength $added] [llength $resized] [llength $nets]]
    foreach inst $added {
        puts "    added   [$inst getName] [[$inst getMaster] getName]"
    }
    foreach inst $resized {
        puts "    resized [$inst getName] $master_of($inst) to [[$inst getMaster] getName]\
              [expr {[odb::dbBoolProperty_find $inst eco_added] eq "NULL" ? "(release cell)" : "(ECO cell)"}]"
    }

    # Only the repair's cells move.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [odb::dbBoolProperty_find $inst eco_added] eq "NULL"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    foreach net $nets {
        mark_touched $net
    }
    clear_wires $nets
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $eco_dir/repair_drc.rpt -droute_end_iter 64
    check_antennas
}

write_def $eco_dir/repair.def
