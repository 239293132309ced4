# ------------------------------------------------------------------
# eco_patch.tcl  Changed register cones into the routed top
# ------------------------------------------------------------------

set patch_file   $eco_dir/cones.txt
set fanout_limit 8

# ================================================================
# Patch records
# ================================================================
set new_registers     {}
set changed_registers {}
set gates             {}
set endpoints         {}
set dead_in_netlist   0
set source [open $patch_file]
while {[gets $source line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    switch -- [lindex $line 0] {
        register {
            lassign $line - kind name cell
            if {$kind eq "new"} {
                lappend new_registers $name $cell
            } else {
                lappend changed_registers $name
            }
        }
        gate     { lappend gates [lrange $line 1 end] }
        boundary { set boundary([lindex $line 1]) [lrange $line 2 end] }
        endpoint { lappend endpoints [lrange $line 1 end] }
        dead     { incr dead_in_netlist }
        default  { error "patch record not read: $line" }
    }
}
close $source
puts [format "Patch               %d new and %d changed registers, %d gates" \
          [expr {[llength $new_registers] / 2}] [llength $changed_registers] [llength $gates]]

# ================================================================
# Queries
# ================================================================
# Synthesis writes brackets plainly, the database escapes them in
# names that are not bus bits.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [db_name $name]]
    }
    return $net
}

proc library_cell {master} {
    global library_cells
    set name [$master getName]
    if {![info exists library_cells($name)]} {
        set library_cells($name) [lindex [get_lib_cells -quiet */$name] 0]
    }
    return $library_cells($name)
}

proc is_buffer {inst} {
    set cell [library_cell [$inst getMaster]]
    return [expr {$cell ne "" && [$cell is_buffer]}]
}

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A macro's or partition's pin stands far from the block's centre.
proc pin_place {iterm} {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        return [center_of [$iterm getInst]]
    }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_place $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "net [$net getName] has no driver"
}

# Loads that count against the fanout limit: cell inputs other than
# diodes, and output ports
proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

# The net and every net that buffers repeat it on
proc buffer_tree {net} {
    set tree [list $net]
    for {set i 0} {$i < [llength $tree]} {incr i} {
        foreach iterm [[lindex $tree $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend tree [$output getNet]
                    }
                }
            }
        }
    }
    return $tree
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest net of a buffer tree with room under the fanout limit. Port
# nets are taken only if nothing else carries the signal.
proc nearest_with_room {tree location} {
    set best ""
    set best_distance 1e18
    set fallback ""
    foreach net $tree {
        if {[llength $tree] > 1 && [llength [$net getBTerms]] > 0} {
            continue
        }
        set span [distance [driver_place $net] $location]
        if {$fallback eq ""} {
            set fallback $net
        }
        if {[sink_count $net] < $::fanout_limit && $span < $best_distance} {
            set best $net
            set best_distance $span
        }
    }
    return [expr {$best ne "" ? $best : $fallback}]
}

# ================================================================
# New cells
# ================================================================
array set scan_twin $scan_pairs
set new_cells {}
foreach {name cell} $new_registers {
    if {![info exists scan_twin($cell)]} {
        error "no scan flop for $cell of $name"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_twin($cell)] [db_name $name]]
    set patch_inst($name) $inst
    lappend new_cells $inst
}
foreach gate $gates {
    set name [lindex $gate 0]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $gate 1]] "eco$name"]
    if {$inst eq "NULL"} {
        error "cell eco$name could not be made"
    }
    set patch_inst($name) $inst
    lappend new_cells $inst
}
foreach inst $new_cells {
    mark_added $inst
}

# ================================================================
# First places
# ================================================================
# Each new cell starts at the mean place of what it connects to, found
# by repeated averaging with the release's cells and ports held. Clock
# and reset pins pull on nothing.
proc anchor_of {net} {
    global boundary patch_inst
    if {![info exists boundary($net)]} {
        return ""
    }
    lassign $boundary($net) kind first second
    switch -- $kind {
        pin {
            if {[info exists patch_inst($first)]} {
                return $patch_inst($first)
            }
            return [list fixed [pin_place [[find_inst $first] findITerm $second]]]
        }
        layout {
            return [list fixed [driver_place [find_net $first]]]
        }
        port {
            return [list fixed [driver_place [find_net $first]]]
        }
    }
    return ""
}

proc add_member {net member} {
    global members
    if {$member ne ""} {
        lappend members($net) $member
    }
}

foreach gate $gates {
    set inst $patch_inst([lindex $gate 0])
    foreach {pin net} [lrange $gate 2 end] {
        add_member $net $inst
        add_member $net [anchor_of $net]
    }
}
foreach endpoint $endpoints {
    lassign $endpoint name pin net
    if {$pin ne "D"} {
        continue
    }
    if {[info exists patch_inst($name)]} {
        add_member $net $patch_inst($name)
    } else {
        add_member $net [list fixed [center_of [find_inst $name]]]
    }
    add_member $net [anchor_of $net]
}
foreach net [array names boundary] {
    lassign $boundary($net) kind name pin
    if {$kind eq "pin" && [info exists patch_inst($name)]} {
        add_member $net $patch_inst($name)
    }
}

set sum_x 0
set sum_y 0
set anchors 0
foreach net [array names members] {
    set members($net) [lsort -unique $members($net)]
    foreach member $members($net) {
        if {[lindex $member 0] eq "fixed"} {
            lassign [lindex $member 1] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr anchors
        } else {
            lappend nets_of($member) $net
        }
    }
}
foreach inst $new_cells {
    set place($inst) [list [expr {$sum_x / $anchors}] [expr {$sum_y / $anchors}]]
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $new_cells {
        if {![info exists nets_of($inst)]} {
            continue
        }
        set x 0.0
        set y 0.0
        set weight 0
        foreach net $nets_of($inst) {
            foreach member $members($net) {
                if {$member eq $inst} {
                    continue
                }
                lassign [expr {[lindex $member 0] eq "fixed" ? [lindex $member 1] : $place($member)}] member_x member_y
                set x [expr {$x + $member_x}]
                set y [expr {$y + $member_y}]
                incr weight
            }
        }
        if {$weight > 0} {
            set place($inst) [list [expr {round($x / $weight)}] [expr {round($y / $weight)}]]
        }
    }
}

# ================================================================
# Nets
# ================================================================
# Clock leaves of core_clk: buffered nets that drive register clock pins
proc clock_leaves {port} {
    set leaves {}
    foreach net [buffer_tree [[[ord::get_db_block] findBTerm $port] getNet]] {
        set flops 0
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            } elseif {![is_diode [$iterm getInst]]} {
                incr others
            }
        }
        if {$flops > 0 && $others == 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# A new load far from a release net's driver hangs behind a buffer
# beside that driver, one for each net. The long wire then stays off
# the release's own paths: a decoder net that fed a new cone 600 um
# away cost an unchanged read-data path 0.4 ns.
set far_distance [expr {400 * $dbu}]
set far_buffer   sg13g2_buf_2
proc far_branch {net location} {
    global far_distance far_buffer far_nets
    set driver [driver_place $net]
    if {[distance $driver $location] <= $far_distance || [llength [$net getBTerms]] > 0} {
        return $net
    }
    if {![info exists far_nets($net)]} {
        set block [ord::get_db_block]
        set name "eco_far_[array size far_nets]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $far_buffer] $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation {*}$driver
        $buffer setPlacementStatus PLACED
        mark_added $buffer
        set far_nets($net) $branch
    }
    return $far_nets($net)
}

set tie_count 0
proc patch_net {net location} {
    global boundary patch_inst patch_nets tie_count
    if {![info exists boundary($net)]} {
        if {![info exists patch_nets($net)]} {
            set patch_nets($net) [odb::dbNet_create [ord::get_db_block] [expr {[string index $net 0] eq "_" ? "eco$net" : "eco_$net"}]]
        }
        return $patch_nets($net)
    }
    lassign $boundary($net) kind first second
    switch -- $kind {
        pin {
            if {[info exists patch_inst($first)]} {
                set iterm [$patch_inst($first) findITerm $second]
                if {[$iterm getNet] eq "NULL"} {
                    $iterm connect [odb::dbNet_create [ord::get_db_block] [db_name $net]]
                }
                return [$iterm getNet]
            }
            set iterm [[find_inst $first] findITerm $second]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "no net on $first/$second"
            }
            return [far_branch [nearest_with_room [buffer_tree [$iterm getNet]] $location] $location]
        }
        layout - port {
            set root [find_net $first]
            if {$root eq "NULL"} {
                error "no net $first in the layout"
            }
            return [far_branch [nearest_with_room [buffer_tree $root] $location] $location]
        }
        constant {
            set master [[ord::get_db] findMaster [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set tie [odb::dbInst_create [ord::get_db_block] $master "eco_tie_$tie_count"]
            set tie_net [odb::dbNet_create [ord::get_db_block] "eco_tie_${tie_count}_net"]
            [$tie findITerm [expr {$first ? "L_HI" : "L_LO"}]] connect $tie_net
            $tie setLocation {*}$location
            $tie setPlacementStatus PLACED
            mark_added $tie
            incr tie_count
            return $tie_net
        }
    }
    error "boundary $net of kind $kind not handled"
}

set touched {}
foreach gate $gates {
    set inst $patch_inst([lindex $gate 0])
    foreach {pin net} [lrange $gate 2 end] {
        set db_net [patch_net $net $place($inst)]
        [$inst findITerm $pin] connect $db_net
        lappend touched $db_net
    }
}

set clock_leaves [clock_leaves core_clk]
set old_nets {}
foreach endpoint $endpoints {
    lassign $endpoint name pin net
    if {$name eq "port"} {
        error "output port $pin changes, which this step does not handle"
    }
    if {[info exists patch_inst($name)]} {
        set inst $patch_inst($name)
    } else {
        set inst [find_inst $name]
        if {$pin ne "D"} {
            error "$name/$pin changes, and only the data input of a register may"
        }
        set old [[$inst findITerm $pin] getNet]
        [$inst findITerm $pin] disconnect
        lappend old_nets $old
        set place($inst) [center_of $inst]
    }
    if {$pin eq "CLK"} {
        if {$boundary($net) ne "port core_clk"} {
            error "$name is clocked by $boundary($net), not core_clk"
        }
        set db_net [nearest_with_room $clock_leaves $place($inst)]
    } else {
        set db_net [patch_net $net $place($inst)]
    }
    [$inst findITerm $pin] connect $db_net
    lappend touched $db_net
}

# Register outputs that nothing in the patch reads still get a net for the chain.
foreach {name cell} $new_registers {
    set q [$patch_inst($name) findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[db_name $name]_Q"]
    }
}

# ================================================================
# Scan chains
# ================================================================
# Each new flop joins the top's own chain right after the nearest
# chain cell of its domain, which keeps the extra scan wire short.
set chain_numbers {}
set report [open $scan_report]
foreach line [split [read $report] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[regexp {^\d+$} [lindex $words 0]]} {
        lassign $words chain length lockups in_port out_port
        lappend chain_numbers $chain
        set chain_ports($chain) [list $in_port $out_port]
        set chain_entries($chain) {}
    } elseif {[lindex $words 0] eq "cell"} {
        lassign $words - chain position edge domain name
        lappend chain_entries($chain) [list cell $name $edge $domain]
    } elseif {[lindex $words 0] eq "lockup"} {
        lassign $words - chain position name
        lappend chain_entries($chain) [list lockup $name]
    }
}
close $report

set scan_en_tree [buffer_tree [[$block findBTerm scan_en] getNet]]
foreach {name cell} $new_registers {
    set flop $patch_inst($name)
    set best ""
    set best_distance 1e18
    foreach chain $chain_numbers {
        set entries $chain_entries($chain)
        for {set i 0} {$i < [llength $entries] - 1} {incr i} {
            lassign [lindex $entries $i] kind neighbour edge domain
            if {$kind ne "cell" || $domain ne "core_clk" || $edge ne "rise"
                || [lindex $entries [expr {$i + 1}] 0] ne "cell"} {
                continue
            }
            set inst [expr {[info exists patch_inst($neighbour)] ? $patch_inst($neighbour) : [find_inst $neighbour]}]
            set span [distance [expr {[info exists place($inst)] ? $place($inst) : [center_of $inst]}] $place($flop)]
            if {$span < $best_distance} {
                set best [list $chain $i]
                set best_distance $span
            }
        }
    }
    lassign $best chain i
    set next_name [lindex $chain_entries($chain) [expr {$i + 1}] 1]
    set next [find_inst $next_name]
    set scan_net [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect $scan_net
    set enable_net [nearest_with_room $scan_en_tree $place($flop)]
    [$flop findITerm SCE] connect $enable_net
    lappend touched $scan_net [[$flop findITerm Q] getNet] $enable_net
    set chain_entries($chain) [linsert $chain_entries($chain) [expr {$i + 1}] [list cell [$flop getName] rise core_clk]]
    puts [format "Scan                %s after %s in chain %s, %.1f um away" [$flop getName] \
              [lindex $chain_entries($chain) $i 1] $chain [expr {$best_distance / double($dbu)}]]
}

# Chain report in the stitch's own format
set report [open $eco_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %-8s %-14s %-14s %s" chain length lockups scan_in scan_out "head / tail"]
foreach chain $chain_numbers {
    set cells [lsearch -all -inline -index 0 $chain_entries($chain) cell]
    set latches [lsearch -all -inline -index 0 $chain_entries($chain) lockup]
    puts $report [format "%-6d %-8d %-8d %-14s %-14s %s" $chain [llength $cells] [llength $latches] \
        {*}$chain_ports($chain) "[lindex $cells 0 1] / [lindex $cells end 1]"]
}
puts $report ""
puts $report "# chain position edge domain cell"
foreach chain $chain_numbers {
    set position 0
    foreach entry $chain_entries($chain) {
        if {[lindex $entry 0] eq "lockup"} {
            puts $report "lockup $chain $position [lindex $entry 1]"
        } else {
            lassign $entry - name edge domain
            puts $report "cell $chain $position $edge $domain $name"
            incr position
        }
    }
}
close $report

# ================================================================
# Dead gates
# ================================================================
# From each data input's former net back through the gates that now
# drive nothing, with their antenna diodes
set removed {}
set worklist $old_nets
while {[llength $worklist] > 0} {
    set net [lindex $worklist 0]
    set worklist [lrange $worklist 1 end]
    if {[sink_count $net] > 0} {
        lappend touched $net
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && ([[$driver getMaster] isSequential] || [[$driver getMaster] isBlock])} {
        lappend touched $net
        continue
    }
    foreach iterm [$net getITerms] {
        if {[is_diode [$iterm getInst]]} {
            lappend removed [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $worklist [$iterm getNet]] < 0} {
                lappend worklist [$iterm getNet]
            }
        }
        lappend removed [list [$driver getName] [[$driver getMaster] getName]]
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# ================================================================
# Places and marks
# ================================================================
foreach inst $new_cells {
    lassign $place($inst) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
global_connect

foreach inst [added_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
}
# Only nets that the sweep kept are on the list.
set touched [lsort -unique [lsearch -all -inline -not -exact $touched NULL]]
foreach net $touched {
    mark_touched $net
}
set cleared [clear_wires $touched]

# ================================================================
# Summary
# ================================================================
set added [added_insts]
foreach inst $added {
    incr added_by([[$inst getMaster] getName])
}
foreach entry $removed {
    incr removed_by([lindex $entry 1])
}
puts [format "Cells added         %d" [llength $added]]
foreach master [lsort [array names added_by]] {
    puts [format "    %-24s %d" $master $added_by($master)]
}
puts [format "Cells removed       %d (the netlist comparison found %d dead gates)" [llength $removed] $dead_in_netlist]
foreach master [lsort [array names removed_by]] {
    puts [format "    %-24s %d" $master $removed_by($master)]
}
# The removed cells, one a line, for the frozen check's exceptions
set listing [open $eco_dir/removed_cells.txt w]
foreach entry $removed {
    puts "    removed [lindex $entry 0]"
    puts $listing [lindex $entry 0]
}
close $listing
puts [format "Nets touched        %d, %d of them with wires cleared" [llength $touched] $cleared]
