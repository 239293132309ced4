# ------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across both levels, flat
# ------------------------------------------------------------------

# CORNER and MODE choose one corner and one mode a session, since a
# session with several corners mixes their clock latencies. REPORT
# names the file for the full paths.
set corner $::env(CORNER)
set mode   $::env(MODE)
set report $::env(REPORT)
source scripts/flat_design.tcl

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

# Slack, startpoint and endpoint of the worst path, read at once, since
# the next search frees the timer's paths.
proc worst_path {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

proc slack_text {path} {
    if {$path eq {}} {
        return "     none"
    }
    return [format "%9.3f" [lindex $path 0]]
}

# ================================================================
# Parasitics
# ================================================================
# Only drivers without a load may go without parasitics, such as the
# buffer's unused write-port outputs.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne {} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
        puts "no parasitics  $name"
    }
}
puts "nets with loads and no parasitics: $unannotated"
if {$unannotated > 0} {
    fail "$unannotated loaded nets have no parasitics"
}

# Lane and core clocks have no common period, which the crossings'
# bounds make harmless; the warning comes with every path search.
suppress_msg 1010

# ================================================================
# Whole design
# ================================================================
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "%-6s %-5s setup WNS %7.3f ns  TNS %8.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" \
          $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
    fail [format "setup slack %.3f ns in %s at %s" $setup_wns $mode $corner]
}
if {$hold_wns < 0} {
    fail [format "hold slack %.3f ns in %s at %s" $hold_wns $mode $corner]
}

# ================================================================
# Paths between the levels
# ================================================================
# Worst path into and out of each partition, and the deskew's release
# and discard, which reach the buffer's read port within the cycle: to
# any register, and to the SRAM's read-port pins alone.
puts ""
puts [format "%-8s %-12s %9s %9s  %s" partition path setup hold "worst setup path"]
foreach lane $lanes {
    set instance u_lane$lane
    # Clock pins stay out, since a search through them stops the timer.
    set inputs    [get_pins $instance/* -filter "direction == input && name != core_clk && name != lane_clk"]
    set outputs   [get_pins $instance/* -filter "direction == output"]
    set release   [get_pins $instance/row_release]
    set discard   [get_pins $instance/row_discard]
    set read_port [list -to [get_pins $instance/u_buffer.u_sram.u_macro/B_*]]
    foreach {name through endpoints} [list into          $inputs   {}         \
                                           out           $outputs  {}         \
                                           row_release   $release  {}         \
                                           row_discard   $discard  {}         \
                                           release_sram  $release  $read_port \
                                           discard_sram  $discard  $read_port] {
        set setup [worst_path -path_delay max -through $through {*}$endpoints]
        set hold  [worst_path -path_delay min -through $through {*}$endpoints]
        set worst ""
        if {$setup ne {}} {
            set worst "[lindex $setup 1] -> [lindex $setup 2]"
        }
        puts [format "%-8s %-12s %s %s  %s" $instance $name [slack_text $setup] [slack_text $hold] $worst]
    }
}

# ================================================================
# Reports
# ================================================================
set stream [open $report w]
puts $stream "Flat timing, $mode mode, $corner corner"
close $stream

report_checks -path_delay max -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
foreach lane $lanes {
    report_checks -path_delay max -through [get_pins u_lane$lane/row_release] -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay max -through [get_pins u_lane$lane/row_release] \
        -to [get_pins u_lane$lane/u_buffer.u_sram.u_macro/B_*] -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -through [get_pins u_lane$lane/row_release] -digits 3 >> $report
}

if {$failures} {
    puts "FLAT TIMING FAIL  $mode $corner  $failures faults"
    exit 1
}
puts "FLAT TIMING PASS  $mode $corner"
exit 0
