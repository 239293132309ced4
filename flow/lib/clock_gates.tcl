# ------------------------------------------------------------------
# clock_gates.tcl  Clock gates placed at their registers
# ------------------------------------------------------------------

set clock_gate_pattern {sg13g2_slgcp_*}

# Gates of the design, found by their cell
proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

proc clock_gate_output {gate} {
    return [[$gate findITerm GCLK] getNet]
}

# Each gate moves to the centre of the registers that it clocks, so that
# the tree below it stays short. Gates that a script has already placed
# and fixed stay where they are.
proc place_clock_gates {} {
    set moved 0
    foreach gate [clock_gates] {
        if {[$gate isFixed] || [$gate getPlacementStatus] eq "LOCKED"} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set sinks 0
        foreach pin [[clock_gate_output $gate] getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            lassign [[$pin getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
        if {$sinks == 0} {
            error "clock gate [$gate getName] drives no register"
        }
        $gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        $gate setPlacementStatus PLACED
        incr moved
    }
    puts "Clock gates         $moved placed at the centre of their registers"
}

# Gated clock nets, for a tree builder that is given its nets
proc gated_clock_nets {} {
    return [lmap gate [clock_gates] {get_nets [[clock_gate_output $gate] getName]}]
}
