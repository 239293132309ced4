# ------------------------------------------------------------------
# eco_place.tcl  New cells into free sites near their first places
# ------------------------------------------------------------------

# The fillers go for the rest of the ECO. The finish step puts back
# every one that no new cell stands on, and fills the gaps left.
remove_fillers

# ================================================================
# Legalization with the release's cells held
# ================================================================
# Every cell of the release is LOCKED while the placer runs and gets
# its own status back afterwards, so only the new cells move.
set added [added_insts]
foreach inst $added {
    set is_added($inst) 1
}
set held 0
foreach inst [$block getInsts] {
    if {[info exists is_added($inst)]} {
        set first_place($inst) [$inst getLocation]
        continue
    }
    set status($inst) [$inst getPlacementStatus]
    set location($inst) [$inst getLocation]
    if {$status($inst) eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr held
    }
}
puts "Held                $held cells, [llength $added] new cells to place"

detailed_placement

foreach inst [array names status] {
    $inst setPlacementStatus $status($inst)
}
check_placement

# ================================================================
# Displacement
# ================================================================
set moved 0
foreach inst [array names location] {
    if {[$inst getLocation] ne $location($inst)} {
        incr moved
        puts "moved  [$inst getName] from $location($inst) to [$inst getLocation]"
    }
}
set total 0.0
set largest 0.0
foreach inst $added {
    lassign $first_place($inst) x0 y0
    lassign [$inst getLocation] x1 y1
    set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set total [expr {$total + $span}]
    set largest [expr {max($largest, $span)}]
}
puts [format "Release cells moved %d" $moved]
puts [format "New cells           %d, moved %.1f um on average and %.1f um at most from their first places" \
          [llength $added] [expr {$total / max(1, [llength $added])}] $largest]

# Legal places differ from the first ones, so the new cells' nets are
# cleared again.
set nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
}
foreach net [lsort -unique $nets] {
    mark_touched $net
}
clear_wires [lsort -unique $nets]
