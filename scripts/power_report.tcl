# ------------------------------------------------------------------
# power_report.tcl  Power of a routed level from its activity
# ------------------------------------------------------------------

# Environment: LEVEL (top module), NETLIST, LIBERTY (list, standard
# cells first), SPEF, SDC, SAIF, SAIF_SCOPE and OUT_DIR

foreach name {LEVEL NETLIST LIBERTY SPEF SDC SAIF SAIF_SCOPE OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# ==================================================================
# Design
# ==================================================================

read_liberty [lindex $::env(LIBERTY) 0]
set cell_library [get_name [get_libs *]]

# The timer carries activity through combinational arcs only, and leaves
# the nets behind a macro's clock-to-output arcs without the run's
# activity. Run-time copies of the macro views make those arcs
# combinational, which keeps their slews.
foreach library [lrange $::env(LIBERTY) 1 end] {
    set channel [open $library r]
    set text [read $channel]
    close $channel
    set copy $::env(OUT_DIR)/[file tail $library]
    set channel [open $copy w]
    puts -nonewline $channel [regsub -all {timing_type\s*:\s*(rising|falling)_edge\s*;} $text {timing_type : combinational ;}]
    close $channel
    read_liberty $copy
}

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# Drivers and loads of the level's functional constraints. Its clocks
# are left out, so that clock nets take the run's activity.
set channel [open $::env(SDC) r]
set constraints [split [read $channel] \n]
close $channel
set drivers 0
set loads 0
foreach line $constraints {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        eval $line
        incr drivers
    } elseif {[regexp {^\s*set_load\s} $line]} {
        eval $line
        incr loads
    }
}
if {$drivers == 0 || $loads == 0} {
    puts "ERROR: no set_driving_cell or set_load in $::env(SDC)"
    exit 1
}

# ==================================================================
# Activity
# ==================================================================

# The simulator's activity file lists nets, not pins, so each net's
# activity is set on every pin of the net
proc read_nets {file scope} {
    set units {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
    set wanted [split $scope /]
    set path {}
    set in_nets 0
    set nets [dict create]
    set duration 0
    set tick_ns 0
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)\M} $line]} {
            continue
        } elseif {[regexp {^\(TIMESCALE (\d+) (\w+)\)$} $line -> count unit]} {
            set tick_ns [expr {$count * [dict get $units $unit]}]
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
            continue
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> instance]} {
            lappend path [string map {\\ {}} $instance]
        } elseif {$line eq "(NET"} {
            set in_nets 1
        } elseif {$line eq ")"} {
            if {$in_nets} {
                set in_nets 0
            } else {
                set path [lrange $path 0 end-1]
            }
        } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line \
                       -> name low high unknown toggles]} {
            if {$in_nets && $path eq $wanted} {
                dict set nets [string map {\\ {}} $name] [list $low $high $toggles]
            }
        } else {
            puts "ERROR: unparsed line in $file: $line"
            exit 1
        }
    }
    close $channel
    if {$duration == 0 || $tick_ns == 0 || [dict size $nets] == 0} {
        puts "ERROR: no duration, timescale or nets of scope $scope in $file"
        exit 1
    }
    return [list [expr {$duration * $tick_ns}] $nets]
}

lassign [read_nets $::env(SAIF) $::env(SAIF_SCOPE)] duration_ns activity
puts [format "RUN %.3f ns, %d nets in %s" $duration_ns [dict size $activity] $::env(SAIF_SCOPE)]

set nets_annotated 0
set nets_missing 0
foreach net [get_nets *] {
    set name [plain_name $net]
    if {![dict exists $activity $name]} {
        incr nets_missing
        continue
    }
    lassign [dict get $activity $name] low high toggles
    set density [expr {$toggles / $duration_ns}]
    set duty [expr {($low + $high) > 0 ? double($high) / ($low + $high) : 0.0}]
    foreach pin [get_pins -quiet -of_objects $net] {
        set_power_activity -pins $pin -density $density -duty $duty
        set pin_density([get_full_name $pin]) $density
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
        set_power_activity -input_ports $ports -density $density -duty $duty
    }
    incr nets_annotated
}
puts [format "NETS %d annotated, %d not in the run" $nets_annotated $nets_missing]

report_power -digits 6

# The timer shows no annotation on cells without outputs (antenna
# diodes), so those pins are not judged
set pins 0
set absent 0
set dropped 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin net] eq "NULL" || [get_property $pin direction] ni {input output}} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "user"} continue
    if {![info exists pin_density([get_full_name $pin])]} {
        incr absent
    } elseif {[llength [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]]} {
        incr dropped
        puts "ERROR: activity of [get_full_name $pin] not taken"
    }
}
puts [format "PINS %d, %d without activity of the run, %d not taken" $pins $absent $dropped]

# A pin left out would take the timer's own estimate, so the run is
# refused when more than 1% of the pins have no activity of the run
if {$absent > 0.01 * $pins || $dropped > 0} {
    puts "ERROR: activity of $::env(SAIF) does not cover the pins"
    exit 1
}

# ==================================================================
# Groups
# ==================================================================

set scene [sta::cmd_scene]

proc standard_cell {inst} {
    set liberty [$inst liberty_cell]
    expr {$liberty ne "NULL" && [get_name [$liberty liberty_library]] eq $::cell_library}
}

set registers [all_registers -cells]
foreach inst $registers {
    set group([plain_name $inst]) sequential
}

# The clock network is every standard cell found by walking back from
# the clock pins of registers and macros, up to ports, registers and
# macros
set clock_sinks [dict create]
set frontier {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input" && [$pin net] ne "NULL" && [get_property $pin is_clock]} {
        lappend frontier [$pin net]
        dict lappend clock_sinks [get_full_name [$pin net]] [plain_name [$pin instance]]
    }
}
set seen [dict create]
set clock_children [dict create]
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [$driver instance]
        set name [plain_name $inst]
        if {[info exists group($name)] || ![standard_cell $inst]} continue
        set group($name) clock
        foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            if {[$input net] ne "NULL"} {
                lappend frontier [$input net]
                dict lappend clock_children [get_full_name [$input net]] $name
            }
        }
    }
}

# Clock sinks below each clock cell, for its share of the tree
proc sinks_below {name} {
    global sinks_of clock_sinks clock_children clock_outputs
    if {[info exists sinks_of($name)]} {
        return $sinks_of($name)
    }
    set sinks_of($name) {}
    set found {}
    foreach net $clock_outputs($name) {
        if {[dict exists $clock_sinks $net]} {
            lappend found {*}[dict get $clock_sinks $net]
        }
        if {[dict exists $clock_children $net]} {
            foreach child [dict get $clock_children $net] {
                lappend found {*}[sinks_below $child]
            }
        }
    }
    set sinks_of($name) [lsort -unique $found]
    return $sinks_of($name)
}

# ==================================================================
# Units
# ==================================================================

# A named instance belongs to the first level of its name, and a macro
# without one to itself. A cell that synthesis left unnamed takes the
# unit of the nearest registers and macros that it feeds, by majority.
proc unit_of_name {name} {
    set dot [string first . $name]
    expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "(level)"}
}

set instances [sta::network_leaf_instances]
foreach inst $instances {
    set name [plain_name $inst]
    set inst_of($name) $inst
    if {[info exists group($name)] && $group($name) eq "clock"} {
        set clock_outputs($name) {}
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[$output net] ne "NULL"} {
                lappend clock_outputs($name) [get_full_name [$output net]]
            }
        }
    }
    if {[info exists group($name)] && $group($name) eq "clock"} {
        set unit($name) "(clock)"
    } elseif {![standard_cell $inst] && [string first . $name] < 0} {
        set unit($name) $name
    } elseif {[string first . $name] > 0 || [info exists group($name)] || ![standard_cell $inst]} {
        set unit($name) [unit_of_name $name]
    }
}

set level {}
foreach inst $instances {
    set name [plain_name $inst]
    if {![info exists unit($name)] || $unit($name) eq "(clock)"} continue
    foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[$input net] ne "NULL" && ![get_property $input is_clock]} {
            lappend level [$input net] $unit($name)
        }
    }
}
foreach port [get_ports -quiet * -filter "direction == output"] {
    foreach net [get_nets -quiet [get_full_name $port]] {
        lappend level $net "(ports)"
    }
}
while {[llength $level]} {
    array unset votes
    foreach {net vote} $level {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set name [plain_name [$driver instance]]
            if {![info exists unit($name)]} {
                lappend votes($name) $vote
            }
        }
    }
    set level {}
    foreach name [array names votes] {
        set best ""
        set most 0
        foreach vote [lsort -unique $votes($name)] {
            set count [llength [lsearch -all -exact $votes($name) $vote]]
            if {$count > $most} {
                set best $vote
                set most $count
            }
        }
        set unit($name) $best
        foreach input [get_pins -quiet -of_objects $inst_of($name) -filter "direction == input"] {
            if {[$input net] ne "NULL"} {
                lappend level [$input net] $best
            }
        }
    }
}

set power_of [dict create]
foreach inst $instances {
    set name [plain_name $inst]
    set cell [get_property $inst ref_name]
    if {[info exists group($name)]} {
        set kind $group($name)
    } elseif {![standard_cell $inst]} {
        set kind macro
    } else {
        set kind combinational
    }
    if {![info exists unit($name)]} {
        set unit($name) "(other)"
    }
    dict set power_of $name [list $cell $kind $unit($name) {*}[sta::instance_power $inst $scene]]
}

# Each clock cell's power is shared equally among the clock pins below
# it, and the cell is listed under the unit of most of them
foreach name [array names clock_outputs] {
    set sinks [sinks_below $name]
    if {[llength $sinks] == 0} continue
    set sink_units {}
    foreach sink $sinks {
        lappend sink_units [lindex [dict get $power_of $sink] 2]
    }
    set best ""
    set most 0
    foreach candidate [lsort -unique $sink_units] {
        set count [llength [lsearch -all -exact $sink_units $candidate]]
        if {$count > $most} {
            set best $candidate
            set most $count
        }
    }
    dict set power_of $name [lreplace [dict get $power_of $name] 2 2 $best]
    set share [expr {[lindex [dict get $power_of $name] end] / [llength $sinks]}]
    foreach sink $sinks {
        set tree_share($sink) [expr {[info exists tree_share($sink)] ? $tree_share($sink) + $share : $share}]
    }
}

# ==================================================================
# Clock-pin power of the registers
# ==================================================================

# Every other pin of a register is held still, so what is left of its
# internal power is that of its clock pin. Reading an activity after a
# change repeats the whole propagation, so all are read before any is set.
set still {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin net] eq "NULL" || [get_property $pin is_clock]} continue
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still {
    set_power_activity -pins $pin -density 0 -duty $duty
}
foreach inst $registers {
    set clock_pin([plain_name $inst]) [lindex [sta::instance_power $inst $scene] 0]
}

set table [open $::env(OUT_DIR)/instances.tsv w]
puts $table "instance\tcell\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w\tclock_tree_w"
dict for {name values} $power_of {
    set clock_pin_w [expr {[info exists clock_pin($name)] ? $clock_pin($name) : 0.0}]
    set clock_tree_w [expr {[info exists tree_share($name)] ? $tree_share($name) : 0.0}]
    puts $table [join [list $name {*}$values $clock_pin_w $clock_tree_w] \t]
}
close $table
puts "SCRIPT FINISHED"
