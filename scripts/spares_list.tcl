# ------------------------------------------------------------------
# spares_list.tcl  Spare cells of a final layout
# ------------------------------------------------------------------

# BLOCK names the level, DEF its final layout, PLAN the groups that
# placement put in and LIST the list to write. USED, where given, lists
# the spares that an ECO took; no other spare may be in use.
set block_name $::env(BLOCK)
set def_file   $::env(DEF)
set plan_file  $::env(PLAN)
set list_file  $::env(LIST)
set used_file  [expr {[info exists ::env(USED)] ? $::env(USED) : ""}]
set failures   0

proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

# ================================================================
# Placed groups
# ================================================================
set planned [dict create]
if {[file readable $plan_file]} {
    set plan [open $plan_file]
    while {[gets $plan line] >= 0} {
        lassign $line name master group
        dict set planned $name [list $master $group]
    }
    close $plan
}
if {[dict size $planned] == 0} {
    fail "no spare cells planned in $plan_file"
}

# ================================================================
# Spares taken by the ECO
# ================================================================
set taken [dict create]
if {$used_file ne ""} {
    if {![file readable $used_file]} {
        fail "cannot read $used_file"
    } else {
        set used [open $used_file]
        while {[gets $used line] >= 0} {
            if {[string match "#*" [string trim $line]] || [llength $line] == 0} {
                continue
            }
            lassign $line function name master
            dict set taken $name [list $function $master]
        }
        close $used
    }
    if {[dict size $taken] == 0} {
        fail "no spare cell listed in $used_file"
    }
}
dict for {name entry} $taken {
    if {![dict exists $planned $name]} {
        fail "$name, taken for [lindex $entry 0], is no planned spare"
    }
}

# ================================================================
# Layout
# ================================================================
source flow/$block_name/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
# The kit writes two via rules as "ViaRULE", which the LEF reader skips;
# no wiring is read here.
read_def -continue_on_errors $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# ================================================================
# Spare cells
# ================================================================
# A cell stays open while each input hangs on a tie cell and no output
# drives a load but other spares. An ECO that takes it makes it used.
set cells  0
set found  [dict create]
set rows   {}
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![$master isEndCap]} {
        incr cells
    }
    set name [$inst getName]
    if {![dict exists $planned $name]} {
        continue
    }
    lassign [dict get $planned $name] planned_master group
    if {[$master getName] ne $planned_master} {
        fail "$name is [$master getName], placed as $planned_master"
    }

    set state open
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [driver_master $net] ne $spare_tie} {
                set state used
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![dict exists $planned [[$load getInst] getName]]} {
                    set state used
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                set state used
            }
        }
    }

    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend rows [format "%-36s %-18s %10.2f %10.2f  %-7s %s" $name [$master getName] $x $y $group $state]
    dict incr counts $state
    dict set found $name 1

    if {$state eq "used" && ![dict exists $taken $name]} {
        fail "$name is in use, but no ECO took it"
    } elseif {$state eq "open" && [dict exists $taken $name]} {
        fail "$name is still open, but the ECO took it for [lindex [dict get $taken $name] 0]"
    }
}

dict for {name entry} $planned {
    if {![dict exists $found $name]} {
        fail "$name ([lindex $entry 0], group [lindex $entry 1]) is missing from the layout"
    }
}

# ================================================================
# List
# ================================================================
set groups [llength [lsort -unique [lmap entry [dict values $planned] {lindex $entry 1}]]]
set list [open $list_file.new w]
puts $list "# Spare cells of $block_name in $def_file, written by scripts/spares_list.tcl"
puts $list "# Cell centres in um. Groups are named by grid column and row."
puts $list [format "%-36s %-18s %10s %10s  %-7s %s" "# name" master x y group state]
foreach row [lsort $rows] {
    puts $list $row
}
close $list

set counts [dict merge {open 0 used 0} $counts]
puts [format "spares  %d groups, %d cells (%d open, %d used), %.2f %% of %d cells" $groups [llength $rows] \
          [dict get $counts open] [dict get $counts used] [expr {100.0 * [llength $rows] / $cells}] $cells]
if {$used_file ne ""} {
    puts "taken   [dict size $taken] spares listed in $used_file"
}

if {$failures} {
    file delete $list_file.new
    puts "SPARES FAIL  $failures faults in $block_name"
    exit 1
}
file rename -force $list_file.new $list_file
puts "SPARES PASS  $block_name, list in $list_file"
