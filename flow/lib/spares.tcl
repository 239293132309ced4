# ------------------------------------------------------------------
# spares.tcl  Spare cell groups on an even grid
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Group content
# ================================================================
# One scan flop of each clock's most used kind joins the logic cells.
set flop_kinds {}
foreach clock [all_clocks] {
    set count [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst   [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
            dict incr count [$master getName]
        }
    }
    if {[dict size $count] > 0} {
        set kinds [lsort -stride 2 -index 1 -integer -decreasing $count]
        lappend flop_kinds [get_name $clock] [lindex $kinds 0]
    }
}
if {[llength $flop_kinds] == 0} {
    error "spares: no scan flop found in [$block getName]"
}

# Role names say what each cell is, e.g. nand2_1 for the second NAND2.
set group_members {}
set seen          {}
foreach master_name $spare_cells {
    set kind [regsub {_\d+$} [regsub {^[^_]*_} $master_name {}] {}]
    dict incr seen $kind
    lappend group_members [list ${kind}_[expr {[dict get $seen $kind] - 1}] $master_name]
}
foreach {clock master_name} $flop_kinds {
    lappend group_members [list flop_$clock $master_name]
}

set inputs 0
foreach member $group_members {
    foreach mterm [[$db findMaster [lindex $member 1]] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
}
set ties [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
for {set tie 0} {$tie < $ties} {incr tie} {
    lappend group_members [list tie_$tie $spare_tie]
}

# ================================================================
# Group footprint
# ================================================================
# Cells are dealt to the group's rows, widest first, one site apart.
set first_row  [lindex [$block getRows] 0]
set site       [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set site_x0    [lindex [$first_row getOrigin] 0]

for {set line 0} {$line < $spare_rows} {incr line} {
    set line_width($line) 0
}
set slots {}
foreach member [lsort -command {apply {{a b} {
    set db [ord::get_db]
    expr {[[$db findMaster [lindex $b 1]] getWidth] - [[$db findMaster [lindex $a 1]] getWidth]}
}}} $group_members] {
    set line 0
    for {set other 1} {$other < $spare_rows} {incr other} {
        if {$line_width($other) < $line_width($line)} {
            set line $other
        }
    }
    lappend slots [list {*}$member $line $line_width($line)]
    incr line_width($line) [expr {[[$db findMaster [lindex $member 1]] getWidth] + $site_width}]
}
set group_width 0
for {set line 0} {$line < $spare_rows} {incr line} {
    set group_width [expr {max($group_width, $line_width($line) - $site_width)}]
}

# ================================================================
# Free row area
# ================================================================
# Rows less macros with their halos, placement blockages and fixed
# cells. The database keeps no halo after the floorplan, so the level's
# own setting stands in where none is found.
if {[info exists macro_halo]} {
    set keepout [expr {round($macro_halo * $dbu)}]
} else {
    set keepout [expr {round($buffer_halo * $dbu)}]
}
set obstacles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {[$master isBlock]} {
        set halo [$inst getHalo]
        set grow [expr {$halo eq "NULL" ? $keepout : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
        lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cut_interval {pieces from to} {
    set kept {}
    foreach piece $pieces {
        lassign $piece low high
        if {$to <= $low || $from >= $high} {
            lappend kept $piece
            continue
        }
        if {$from > $low} {
            lappend kept [list $low $from]
        }
        if {$to < $high} {
            lappend kept [list $to $high]
        }
    }
    return $kept
}

set free [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [$box yMin]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > $y} {
            set pieces [cut_interval $pieces $x0 $x1]
        }
    }
    dict lappend free $y {*}$pieces
    dict set row_orient $y [$row getOrient]
}

set x_low  1e18
set x_high -1e18
dict for {y pieces} $free {
    foreach piece $pieces {
        lassign $piece low high
        set x_low  [expr {min($x_low, $low)}]
        set x_high [expr {max($x_high, $high)}]
    }
}
set row_ys [lsort -integer [dict keys $free]]
set y_low  [lindex $row_ys 0]
set y_high [expr {[lindex $row_ys end] + $row_height}]

# ================================================================
# Group count
# ================================================================
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![$master isEndCap] && ![$master isPad] && ![$master isCover]} {
        incr cells
    }
}
set groups_needed [expr {int(ceil($spare_share * $cells / [llength $group_members]))}]

# ================================================================
# Grid
# ================================================================
# Lower left corner nearest to a grid point at which the group finds
# free rows, searched within a third of the pitch, or nothing.
proc group_site {free target_x target_y reach} {
    global row_ys row_height group_width spare_rows site_width site_x0
    set best {}
    set best_distance 1e18
    foreach y $row_ys {
        set center_y [expr {$y + $spare_rows * $row_height / 2.0}]
        if {abs($center_y - $target_y) > $reach} {
            continue
        }
        foreach piece [dict get $free $y] {
            lassign $piece low high
            set x [expr {min(max($target_x - $group_width / 2.0, $low), $high - $group_width)}]
            set x [expr {$site_x0 + int(ceil(($x - $site_x0) / double($site_width))) * $site_width}]
            if {$x + $group_width > $high} {
                continue
            }
            set fits 1
            for {set line 1} {$line < $spare_rows} {incr line} {
                set upper [expr {$y + $line * $row_height}]
                set inside 0
                if {[dict exists $free $upper]} {
                    foreach other [dict get $free $upper] {
                        if {[lindex $other 0] <= $x && $x + $group_width <= [lindex $other 1]} {
                            set inside 1
                        }
                    }
                }
                if {!$inside} {
                    set fits 0
                    break
                }
            }
            set distance [expr {hypot($x + $group_width / 2.0 - $target_x, $center_y - $target_y)}]
            if {$fits && $distance <= $reach && $distance < $best_distance} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Group sites of a grid of columns by rows over the free rows
proc grid_sites {columns grid_rows} {
    global free x_low x_high y_low y_high spare_rows row_height group_width
    set pitch_x [expr {($x_high - $x_low) / double($columns)}]
    set pitch_y [expr {($y_high - $y_low) / double($grid_rows)}]
    set reach   [expr {min($pitch_x, $pitch_y) / 3.0}]
    set taken   $free
    set sites   {}
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set spot [group_site $taken [expr {$x_low + ($column + 0.5) * $pitch_x}] \
                          [expr {$y_low + ($row + 0.5) * $pitch_y}] $reach]
            if {$spot eq {}} {
                continue
            }
            lassign $spot x y
            for {set line 0} {$line < $spare_rows} {incr line} {
                set upper [expr {$y + $line * $row_height}]
                dict set taken $upper [cut_interval [dict get $taken $upper] $x [expr {$x + $group_width}]]
            }
            lappend sites [list $column $row $x $y]
        }
    }
    return $sites
}

# Every grid of up to four points a group whose cells are within a
# third of square is tried, and the one with the fewest sites that still
# holds every group is kept. Macros and partitions take some points of
# each grid.
set sites {}
set width  [expr {double($x_high - $x_low)}]
set height [expr {double($y_high - $y_low)}]
for {set columns 1} {$columns <= 4 * $groups_needed} {incr columns} {
    for {set grid_rows 1} {$columns * $grid_rows <= 4 * $groups_needed} {incr grid_rows} {
        set shape [expr {($width / $columns) / ($height / $grid_rows)}]
        if {$shape < 0.75 || $shape > 4.0 / 3} {
            continue
        }
        set candidate [grid_sites $columns $grid_rows]
        if {[llength $candidate] >= $groups_needed && ($sites eq {} || [llength $candidate] < [llength $sites])} {
            set sites   $candidate
            set pitch_x [expr {$width / $columns}]
            set pitch_y [expr {$height / $grid_rows}]
        }
    }
}
if {[llength $sites] == 0} {
    error "spares: no grid holds $groups_needed groups"
}

# ================================================================
# Groups
# ================================================================
set spare_names {}
set plan [open $spare_report w]
foreach spot $sites {
    lassign $spot column row x y
    set prefix spare_${column}_${row}

    set low_nets {}
    for {set tie 0} {$tie < $ties} {incr tie} {
        lappend low_nets [odb::dbNet_create $block ${prefix}_tie_${tie}_low]
    }
    # Every input is tied low, which holds the spare flops in reset.
    set load 0
    foreach slot $slots {
        lassign $slot role master_name line offset
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
        set row_y [expr {$y + $line * $row_height}]
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation [expr {$x + $offset}] $row_y
        $inst setPlacementStatus FIRM
        lappend spare_names [$inst getName]
        puts $plan [format "%-40s %-18s %s" [$inst getName] $master_name ${column}_$row]

        foreach iterm [$inst getITerms] {
            if {[string match tie_* $role] && [$iterm isOutputSignal]} {
                $iterm connect [lindex $low_nets [string range $role 4 end]]
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [lindex $low_nets [expr {$load / $spare_tie_loads}]]
                incr load
            }
        }
    }
}
close $plan

# Repair would size, buffer or remove cells that drive nothing.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

puts [format "Spares              %d groups of %d cells (%d ties), %d cells, %.2f %% of %d, pitch %.0f x %.0f um" \
          [llength $sites] [llength $group_members] $ties [llength $spare_names] \
          [expr {100.0 * [llength $spare_names] / $cells}] $cells [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
