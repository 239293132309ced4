# ------------------------------------------------------------------
# domains.tcl  Registers of a clock net, found in the netlist
# ------------------------------------------------------------------

# Returns {instance inverted} for every register clocked from the net,
# through buffers and inverters but through no other cell, so the
# clock mux ends the search. The timer's all_registers looks through
# the mux regardless of case analysis, so it cannot part the domains.
proc clock_registers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[regexp {^sg13g2_s?df} [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [list $inst $inverted]
            }
            continue
        }
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[clock_registers [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
            }
        }
    }
    return $found
}

# The net that the lane clock mux drives
proc lane_clock_net {} {
    set mux [[ord::get_db_block] findInst $::lane_clock_mux]
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "no output net on $::lane_clock_mux"
}
