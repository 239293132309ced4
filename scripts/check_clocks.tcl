# ------------------------------------------------------------------
# check_clocks.tcl  Clock insertion and skew across both levels
# ------------------------------------------------------------------

# CORNER names the corner, slow by default. The clock targets hold in
# functional mode, where each lane clock runs its own partition.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode   func
source scripts/flat_design.tcl

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

# ================================================================
# Targets
# ================================================================
set insertion_max(core_clk) 5.1
set skew_max(core_clk)      0.8
foreach lane $lanes {
    set insertion_max(lane_clk$lane) 4.6
    set skew_max(lane_clk$lane)      0.5
}
set memory_masters [list $bank_master $buffer_master]

# ================================================================
# Sinks
# ================================================================
# Every flip-flop and SRAM clock pin that one clock alone reaches. The
# timer lists registers behind a clock mux under both of its clocks,
# whatever the case analysis, so a pin counts only where the clocks
# that arrive there are this one. A pin clocked on the falling edge
# gets its latency from the clock's falling edge, where the waveform puts it;
# every cell of the kit samples on the rising edge at its own pin.
foreach clock [array names insertion_max] {
    set fall_edge [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e9}]
    foreach {edge offset} [list -rise_clock 0.0 -fall_clock $fall_edge] {
        foreach pin [all_registers -clock_pins -edge_triggered $edge $clock] {
            set reaching [lmap arriving [get_property $pin clocks] {get_name $arriving}]
            if {$reaching ne [list $clock]} {
                continue
            }
            set cell  [get_cells -of_objects $pin]
            set level top
            regexp {^(u_lane\d+)/} [get_full_name $pin] -> level
            set kind flops
            if {[get_property $cell ref_name] in $memory_masters} {
                set kind SRAM
            }
            set latency [expr {[get_property $pin arrival_max_rise] - $offset}]
            lappend sinks($clock) [list $latency $level $kind [get_full_name $pin]]
        }
    }
}

# ================================================================
# Table
# ================================================================
proc row {clock level kind entries} {
    set sorted [lsort -real -index 0 $entries]
    set early  [lindex $sorted 0 0]
    set late   [lindex $sorted end 0]
    puts [format "%-10s %-8s %-6s %6d %9.3f %9.3f %9.3f" $clock $level $kind [llength $entries] $early $late [expr {$late - $early}]]
    return [list $early $late [lindex $sorted 0 3] [lindex $sorted end 3]]
}

puts "Clock latency at each sink, $corner corner, with the late derate"
puts [format "%-10s %-8s %-6s %6s %9s %9s %9s" clock level sinks count earliest latest spread]
foreach clock [lsort [array names insertion_max]] {
    if {![info exists sinks($clock)]} {
        fail "$clock reaches no flip-flop or SRAM"
        continue
    }
    set groups [dict create]
    foreach entry $sinks($clock) {
        dict lappend groups "[lindex $entry 1] [lindex $entry 2]" $entry
    }
    foreach key [lsort [dict keys $groups]] {
        row $clock {*}$key [dict get $groups $key]
    }
    lassign [row $clock all "" $sinks($clock)] early late early_pin late_pin
    set skew [expr {$late - $early}]
    set verdict pass
    if {$late > $insertion_max($clock)} {
        set verdict FAIL
        fail [format "%s insertion %.3f ns at %s, over %.1f ns" $clock $late $late_pin $insertion_max($clock)]
    }
    if {$skew > $skew_max($clock)} {
        set verdict FAIL
        fail [format "%s skew %.3f ns from %s to %s, over %.1f ns" $clock $skew $early_pin $late_pin $skew_max($clock)]
    }
    puts [format "%-10s insertion %.3f of %.1f ns  skew %.3f of %.1f ns  %s" \
              $clock $late $insertion_max($clock) $skew $skew_max($clock) $verdict]
    puts ""
}

if {$failures} {
    puts "CLOCK CHECK FAIL  $corner  $failures faults"
    exit 1
}
puts "CLOCK CHECK PASS  $corner"
exit 0
