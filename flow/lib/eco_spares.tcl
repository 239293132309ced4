# ------------------------------------------------------------------
# eco_spares.tcl  Spare cells and pin moves of a metal-only ECO
# ------------------------------------------------------------------

# ================================================================
# Marks that steps hand on
# ================================================================
# Nets whose pins the ECO changed carry the property eco_touched, and
# spares that it took eco_spare, in the saved databases.
proc mark_touched {net} {
    if {$net ne "NULL" && [odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
        odb::dbBoolProperty_create $net eco_touched 1
    }
}

# A net that lost a pin also carries eco_lost_pin: its wire must go,
# while a net that only gained pins keeps its wire and gets a branch.
proc mark_lost_pin {net} {
    if {$net ne "NULL" && [odb::dbBoolProperty_find $net eco_lost_pin] eq "NULL"} {
        odb::dbBoolProperty_create $net eco_lost_pin 1
    }
}

proc lost_pin {net} {
    return [expr {[odb::dbBoolProperty_find $net eco_lost_pin] ne "NULL"}]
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

proc taken_spares {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbStringProperty_find $inst eco_spare] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# ================================================================
# Queries
# ================================================================
proc find_inst_like {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Database names escape the brackets of names that are not bus bits.
proc glob_escape {text} {
    return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $text]
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc net_of {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "pin $pin of [$inst getName] is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no cell driver"
}

proc master_kind {inst} {
    return [regsub {_\d+$} [regsub {^sg13g2_} [[$inst getMaster] getName] {}] {}]
}

# A net that carries the complement of the given one: the input of its
# inverter, through any buffers in front of it.
proc complement_of {net} {
    set driver [[driver_of $net] getInst]
    switch -- [master_kind $driver] {
        inv     { return [net_of $driver A] }
        buf     { return [complement_of [net_of $driver A]] }
        default { error "no complement of [$net getName], driven by [[$driver getMaster] getName]" }
    }
}

# The net behind buffers and inverters, and whether an odd number of
# inverters lies between
proc signal_root {net} {
    set inverted 0
    while 1 {
        set driver [[driver_of $net] getInst]
        set kind   [master_kind $driver]
        if {$kind ni {inv buf}} {
            return [list [$net getName] $inverted]
        }
        if {$kind eq "inv"} {
            set inverted [expr {!$inverted}]
        }
        set net [net_of $driver A]
    }
}

proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ================================================================
# Spare groups
# ================================================================
# Spares are named spare_COLUMN_ROW_ROLE. A spare is free while every
# input sits on its group's tie nets and its output drives nothing.
proc spare_is_free {inst} {
    if {[odb::dbStringProperty_find $inst eco_spare] ne "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match "spare_*_tie_*_low" [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc read_spare_groups {} {
    global spare_group_members spare_group_centre
    array unset spare_group_members
    array unset spare_group_centre
    foreach inst [find_inst_like "spare_*"] {
        if {![regexp {^spare_(\d+)_(\d+)_(\S+)$} [$inst getName] -> column row role]} {
            continue
        }
        if {[string match "tie_*" $role]} {
            continue
        }
        lappend spare_group_members(${column}_$row) $inst
    }
    if {[array size spare_group_members] == 0} {
        error "no spare groups in [[ord::get_db_block] getName]"
    }
    foreach group [array names spare_group_members] {
        set spare_group_centre($group) [centre_of $spare_group_members($group)]
    }
    puts "Spare groups        [array size spare_group_members]"
}

# The free spare of a master in the group nearest to a point, the
# groups taken in order of distance from their centres
proc take_spare {master_name x y purpose} {
    global spare_group_members spare_group_centre
    set order {}
    foreach group [array names spare_group_members] {
        lassign $spare_group_centre($group) group_x group_y
        lappend order [list $group [expr {hypot($group_x - $x, $group_y - $y)}]]
    }
    foreach entry [lsort -real -index 1 $order] {
        set group [lindex $entry 0]
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                          $spare_group_members($group)] {
            if {[[$inst getMaster] getName] eq $master_name && [spare_is_free $inst]} {
                odb::dbStringProperty_create $inst eco_spare $purpose
                return $inst
            }
        }
    }
    error "no free spare $master_name left for $purpose"
}

# Gates on a critical path take their spares first, nearest to the
# cells given, before the rest of the change fills those groups.
proc reserve_spare {name master_name near} {
    global eco_reserved
    lassign [centre_of $near] x y
    set eco_reserved($name) [take_spare $master_name $x $y $name]
}

# ================================================================
# Edits
# ================================================================
# Spares and their tie nets are kept from the optimizer by a
# dont-touch mark, which is lifted for the edit and set again.
proc move_pin {iterm net} {
    set inst     [$iterm getInst]
    set old      [$iterm getNet]
    set kept     [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            set restore([$other getName]) $other
        }
    }
    if {$old ne "NULL"} {
        mark_touched $old
        mark_lost_pin $old
        $iterm disconnect
    }
    $iterm connect $net
    mark_touched $net
    foreach name [array names restore] {
        $restore($name) setDoNotTouch 1
    }
    $inst setDoNotTouch $kept
}

# A spare of the master, its inputs taken off the tie cells onto the
# nets given, and its output on a new net eco_NAME, which it returns.
# The spare is sought near the cells that drive its inputs and those
# that its output will drive.
proc eco_gate {name master_name inputs {loads {}}} {
    global eco_gates eco_reserved
    set block [ord::get_db_block]
    if {[info exists eco_reserved($name)]} {
        set inst $eco_reserved($name)
        if {[[$inst getMaster] getName] ne $master_name} {
            error "$name was reserved as [[$inst getMaster] getName], not $master_name"
        }
    } else {
        set near $loads
        foreach {pin net} $inputs {
            lappend near [[driver_of $net] getInst]
        }
        lassign [centre_of $near] x y
        set inst [take_spare $master_name $x $y $name]
    }
    foreach {pin net} $inputs {
        move_pin [pin_of $inst $pin] $net
    }
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [string match "spare_*_tie_*_low" [[$iterm getNet] getName]]} {
            error "input [[$iterm getMTerm] getName] of [$inst getName] is left on its tie net"
        }
    }
    set net [odb::dbNet_create $block eco_$name]
    if {$net eq "NULL"} {
        error "net eco_$name exists already"
    }
    move_pin $output $net
    lappend eco_gates [list $name [$inst getName] $master_name]
    return $net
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
