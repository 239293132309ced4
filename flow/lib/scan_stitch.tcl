# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

if {[llength $scan_in_ports] != $scan_chains || [llength $scan_out_ports] != $scan_chains} {
    error "scan plan: $scan_chains chains but [llength $scan_in_ports] inputs and [llength $scan_out_ports] outputs"
}

# ================================================================
# Cell queries
# ================================================================

proc library_cell {master} {
    global library_cells
    set name [$master getName]
    if {![info exists library_cells($name)]} {
        set library_cells($name) [lindex [get_lib_cells -quiet */$name] 0]
    }
    return $library_cells($name)
}

proc clock_input {inst} {
    set cell [library_cell [$inst getMaster]]
    foreach pin [get_lib_pins -quiet -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            return [$inst findITerm [get_property $pin name]]
        }
    }
    return NULL
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {bterm} {
    set box [$bterm getBBox]
    if {[$box xMin] > [$box xMax]} {
        set core [[ord::get_db_block] getCoreArea]
        return [list [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMin]]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock root of a net and its edge. Buffers, inverters and clock gates
# belong to the tree; anything else, such as a clock mux, starts one.
proc clock_root {net} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list [$net getName] $inverted]
        }
        set inst [$driver getInst]
        set cell [library_cell [$inst getMaster]]
        if {$cell ne "" && [$cell is_buffer]} {
            set input [signal_input $inst]
        } elseif {$cell ne "" && [$cell is_inverter]} {
            set input [signal_input $inst]
            set inverted [expr {!$inverted}]
        } else {
            set input [clock_input $inst]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list [$inst getName] $inverted]
        }
        set net [$input getNet]
    }
}

# ================================================================
# Scan cells and their domains
# ================================================================

set scan_data_pin   SCD
set scan_enable_pin SCE

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm $scan_data_pin] ne "NULL" && [$master findMTerm $scan_enable_pin] ne "NULL"} {
        lappend cells $inst
    }
}
if {[llength $cells] == 0} {
    error "scan stitch: no scan cells in [$block getName]"
}

foreach inst $cells {
    set clock_net [[clock_input $inst] getNet]
    set key [$clock_net getName]
    if {![info exists root_of($key)]} {
        set root_of($key) [clock_root $clock_net]
    }
    lassign $root_of($key) root inverted
    set name [$inst getName]
    set domain($name) $root
    set edge($name)   [expr {$inverted ? "fall" : "rise"}]
    set place($name)  [inst_center $inst]
    set cell_of($name) $inst
    lappend members($root,$edge($name)) $name
}

# Synchronizer stages keep their wrapper's instance name, and a first
# stage is the one that feeds another stage of the same wrapper.
set synchronizer_pattern {^(.*\mu_\w*sync)\.}
foreach name [array names cell_of] {
    set first_stage($name) 0
    if {![regexp $synchronizer_pattern $name -> wrapper]} {
        continue
    }
    set q_net [[$cell_of($name) findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        continue
    }
    foreach load [$q_net getITerms] {
        set other [[$load getInst] getName]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"
            && [string first "$wrapper." $other] == 0} {
            set first_stage($name) 1
        }
    }
}

# ================================================================
# Order by location
# ================================================================

# Falling-edge cells head the first chain, each domain's ahead of its
# rising-edge cells. The domains follow in order of size, so that each
# boundary costs one lockup.
set roots {}
foreach name [array names domain] {
    set root $domain($name)
    if {![info exists root_size($root)]} {
        set root_size($root) 0
        set root_falls($root) 0
        lappend roots $root
    }
    incr root_size($root)
    if {$edge($name) eq "fall"} {
        set root_falls($root) 1
    }
}
set roots [lsort -command {apply {{a b} {
    upvar root_size size root_falls falls
    if {$falls($a) != $falls($b)} {
        return [expr {$falls($b) - $falls($a)}]
    }
    return [expr {$size($b) - $size($a)}]
}}} $roots]

# Serpentine through horizontal bands of the group's bounding box,
# starting at the band nearest the previous cell.
proc serpentine {names positions start} {
    upvar $positions place
    set count [llength $names]
    set x_low  1e18
    set x_high -1e18
    set y_low  1e18
    set y_high -1e18
    foreach name $names {
        lassign $place($name) x y
        set x_low  [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low  [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
    }
    set width  [expr {max($x_high - $x_low, 1.0)}]
    set height [expr {max($y_high - $y_low, 1.0)}]
    set bands  [expr {max(1, int(round(sqrt($count * $height / (2.0 * $width)))))}]
    set band_height [expr {double($height) / $bands * 1.000001}]

    lassign $start start_x start_y
    set upward [expr {abs($start_y - $y_low) <= abs($start_y - $y_high)}]
    set rightward [expr {abs($start_x - $x_low) <= abs($start_x - $x_high)}]

    foreach name $names {
        lassign $place($name) x y
        set band [expr {int(($y - $y_low) / $band_height)}]
        if {!$upward} {
            set band [expr {$bands - 1 - $band}]
        }
        lappend in_band($band) [list $name $x]
    }
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        if {![info exists in_band($band)]} {
            continue
        }
        set row [lsort -real -index 1 $in_band($band)]
        if {!$rightward} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend order [lindex $entry 0]
        }
        set rightward [expr {!$rightward}]
    }
    return $order
}

set first_in [$block findBTerm [lindex $scan_in_ports 0]]
set position [port_center $first_in]
set sequence {}
foreach root $roots {
    foreach group_edge {fall rise} {
        if {![info exists members($root,$group_edge)]} {
            continue
        }
        set ordered [serpentine $members($root,$group_edge) place $position]
        lappend sequence {*}$ordered
        set position $place([lindex $ordered end])
    }
}

# ================================================================
# Cut into balanced chains
# ================================================================

# Chains are numbered as their scan input's bit.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set number($chain) $chain
    regexp {\[(\d+)\]$} [lindex $scan_in_ports $chain] -> number($chain)
}

set total [llength $sequence]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set members_of($chain) [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}

# A synchronizer's first stage trades places with the nearest earlier
# cell of its own domain and edge, so that no chain ends on it.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set list $members_of($chain)
    set tail [lindex $list end]
    if {!$first_stage($tail)} {
        continue
    }
    for {set i [expr {[llength $list] - 2}]} {$i >= 0} {incr i -1} {
        set other [lindex $list $i]
        if {!$first_stage($other) && $domain($other) eq $domain($tail) && $edge($other) eq $edge($tail)} {
            set list [lreplace $list $i $i $tail]
            set list [lreplace $list end end $other]
            break
        }
    }
    if {$first_stage([lindex $list end])} {
        error "scan stitch: chain $number($chain) can only end on synchronizer stage $tail"
    }
    set members_of($chain) $list
}

# ================================================================
# Stitch
# ================================================================

set lockup_low  [$db findMaster sg13g2_dllrq_1]
set lockup_high [$db findMaster sg13g2_dlhq_1]
set tie_high    [$db findMaster sg13g2_tiehi]
set port_buffer [$db findMaster sg13g2_buf_2]

proc new_inst {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

proc remove_if_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [signal_input [$driver getInst]] eq "NULL"} {
        odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
}

set enable_sinks {}
set lockups_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_port [$block findBTerm [lindex $scan_in_ports $chain]]
    set previous_net [$in_port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $previous_net
    }
    set previous ""
    set lockups_of($chain) {}

    foreach name $members_of($chain) {
        set inst $cell_of($name)

        # Lockup latch
        if {$previous ne "" && $domain($previous) ne $domain($name) && $edge($previous) eq $edge($name)} {
            set index  [llength $lockups_of($chain)]
            set latch_name "scan_lockup_$number($chain)_$index"
            set launch_clock [[clock_input $cell_of($previous)] getNet]
            if {$edge($previous) eq "rise"} {
                set latch [new_inst $lockup_low $latch_name $place($previous)]
                [$latch findITerm GATE_N] connect $launch_clock
                set tie [new_inst $tie_high "${latch_name}_tie" $place($previous)]
                set tie_net [odb::dbNet_create $block "${latch_name}_reset_n"]
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                $tie setDoNotTouch 1
            } else {
                set latch [new_inst $lockup_high $latch_name $place($previous)]
                [$latch findITerm GATE] connect $launch_clock
            }
            [$latch findITerm D] connect $previous_net
            set latch_net [odb::dbNet_create $block "${latch_name}_q"]
            [$latch findITerm Q] connect $latch_net
            $latch setDoNotTouch 1
            set previous_net $latch_net
            lappend lockups_of($chain) $latch_name
            incr lockups_total
        }

        set data [$inst findITerm $scan_data_pin]
        $data disconnect
        $data connect $previous_net
        set enable [$inst findITerm $scan_enable_pin]
        $enable disconnect
        lappend enable_sinks [list $enable $place($name)]

        set previous_net [output_net $inst Q]
        set previous $name
    }

    # Scan output, moved from its tie to the chain's last cell
    set out_port [$block findBTerm [lindex $scan_out_ports $chain]]
    set port_net [$out_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block [$out_port getName]]
        $out_port connect $port_net
    }
    set driver [net_driver $port_net]
    set cell ""
    if {$driver ne "NULL"} {
        set cell [library_cell [[$driver getInst] getMaster]]
    }
    if {$cell ne "" && [$cell is_buffer]} {
        set input [signal_input [$driver getInst]]
        set old_net [$input getNet]
        $input disconnect
        $input connect $previous_net
        remove_if_unloaded $old_net
    } else {
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
            $driver disconnect
            if {[signal_input $tie] eq "NULL"} {
                odb::dbInst_destroy $tie
            }
        }
        set buffer [new_inst $port_buffer "scan_out_buffer_$number($chain)" $place($previous)]
        [signal_input $buffer] connect $previous_net
        [$buffer findITerm X] connect $port_net
    }
}

# ================================================================
# Scan enable tree
# ================================================================

# Both modes hold scan_en by case analysis, so repair may take it for a
# constant and leave it unbuffered. The tree is built here, at most
# eight sinks a buffer as the kit's fanout limit asks, and kept.
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        lappend enable_sinks [list $iterm [inst_center [$iterm getInst]]]
    }
}

set fanout        8
set enable_buffer [$db findMaster sg13g2_buf_4]
set level         0
set enable_buffers {}
while {[llength $enable_sinks] > $fanout} {
    set count 0
    foreach sink $enable_sinks {
        set sink_place($count) [lindex $sink 1]
        set sink_term($count) [lindex $sink 0]
        incr count
    }
    set order [serpentine [array names sink_place] sink_place [port_center $enable_port]]

    set next_sinks {}
    set index 0
    for {set first 0} {$first < [llength $order]} {incr first $fanout} {
        set group [lrange $order $first [expr {$first + $fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $sink_place($member) x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set buffer [new_inst $enable_buffer "scan_enable_buffer_${level}_$index" $center]
        set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
        [$buffer findITerm X] connect $net
        foreach member $group {
            $sink_term($member) connect $net
        }
        lappend enable_buffers $buffer
        lappend next_sinks [list [signal_input $buffer] $center]
        incr index
    }
    array unset sink_place
    array unset sink_term
    set enable_sinks $next_sinks
    incr level
}
foreach sink $enable_sinks {
    [lindex $sink 0] connect $enable_net
}
foreach buffer $enable_buffers {
    $buffer setDoNotTouch 1
}

# ================================================================
# Connections
# ================================================================
foreach name [array names cell_of] {
    foreach pin [list $scan_data_pin $scan_enable_pin] {
        if {[[$cell_of($name) findITerm $pin] getNet] eq "NULL"} {
            error "scan stitch: $name/$pin left open"
        }
    }
}

# ================================================================
# Chain report
# ================================================================

if {![info exists scan_report]} {
    set scan_report build/$design_name/scan_chains.rpt
}
file mkdir [file dirname $scan_report]
set report [open $scan_report w]
puts $report [format "%-6s %-8s %-8s %-14s %-14s %s" chain length lockups scan_in scan_out "head / tail"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $report [format "%-6d %-8d %-8d %-14s %-14s %s" $number($chain) [llength $members_of($chain)] \
        [llength $lockups_of($chain)] [lindex $scan_in_ports $chain] [lindex $scan_out_ports $chain] \
        "[lindex $members_of($chain) 0] / [lindex $members_of($chain) end]"]
}
puts $report ""
puts $report "# chain position edge domain cell"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set position 0
    set previous ""
    set lockup 0
    foreach name $members_of($chain) {
        if {$previous ne "" && $domain($previous) ne $domain($name) && $edge($previous) eq $edge($name)} {
            puts $report "lockup $number($chain) $position [lindex $lockups_of($chain) $lockup]"
            incr lockup
        }
        puts $report "cell $number($chain) $position $edge($name) $domain($name) $name"
        set previous $name
        incr position
    }
}
close $report

set synchronizers 0
foreach name [array names first_stage] {
    incr synchronizers $first_stage($name)
}
puts "scan stitch: $total cells in $scan_chains chains, $lockups_total lockups,\
      $synchronizers synchronizer first stages, scan enable tree of $level levels"
