# ------------------------------------------------------------------
# check_views.tcl  Hand-off SDC on the netlist and parasitics
# ------------------------------------------------------------------

# One level, mode and corner a session. The top links its partitions
# as their functional timing views, as sign-off does.
set level     $::env(LEVEL)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set netlist   $::env(NETLIST)
set spef      $::env(SPEF)
set sdc       $::env(SDC)
set lane_libs $::env(LANE_LIBS)
set probes    $::env(PROBES)
source flow/$level/setup.tcl

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

# Known endpoints without a check: at the top, the partition pins that
# its timing view leaves without an arc, the resets and scan inputs,
# whose paths inside are bounded by the partition's own constraints.
set known_unconstrained {}
if {$level eq "vigor"} {
    lappend known_unconstrained {u_lane[0-3]/core_rst_n} {u_lane[0-3]/lane_rst_n} {u_lane[0-3]/scan_in\[[01]\]}
}

# ================================================================
# Libraries, netlist and parasitics
# ================================================================
foreach lib $corner_lib($corner) {
    if {[string match "*/vigor_lane_*.lib" $lib]} {
        set lib [file join $lane_libs vigor_lane_${mode}_$corner.lib]
    }
    read_liberty $lib
}
read_verilog $netlist
link_design $design_name

sta::redirect_string_begin
read_spef $spef
set spef_messages [sta::redirect_string_end]

# ================================================================
# Hand-off constraints
# ================================================================
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set sdc_messages [sta::redirect_string_end]
if {$read_error} {
    fail "read_sdc $sdc: $message"
}
set unmatched 0
foreach line [split $sdc_messages "\n"] {
    if {[string trim $line] ne ""} {
        puts "sdc   $line"
    }
    if {[regexp -nocase {not found|warning|error} $line]} {
        incr unmatched
    }
}
puts "messages while reading the SDC: $unmatched"
if {$unmatched > 0} {
    fail "$unmatched messages while reading $sdc"
}
foreach line [split $spef_messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        fail "parasitics: $line"
    }
}

# ================================================================
# Unconstrained endpoints
# ================================================================
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $setup_report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} {
        continue
    }
    lappend unconstrained $name
}
# In the functional mode scan_en holds every scan mux on its functional
# input, so the scan data pin of each chain's head, which only a scan_in
# port drives, has no check.
if {$mode eq "func"} {
    foreach name $unconstrained {
        if {![string match */SCD $name]} {
            continue
        }
        set starts [get_fanin -to [get_pins $name] -startpoints_only -trace_arcs all]
        if {[llength $starts] > 0 && [llength [lsearch -all -inline -not [get_full_name $starts] scan_in*]] == 0} {
            lappend known_unconstrained [string map {[ \\[ ] \\]} $name]
        }
    }
}
proc known {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set unknown [lmap name $unconstrained {expr {[known $name $known_unconstrained] ? [continue] : $name}}]
puts "unconstrained endpoints [llength $unconstrained], known [expr {[llength $unconstrained] - [llength $unknown]}]"
foreach name [lrange $unknown 0 19] {
    puts "  unconstrained  $name"
}
if {[llength $unknown] > 0} {
    fail "[llength $unknown] unconstrained endpoints beyond the known ones"
}

# ================================================================
# Worst slack
# ================================================================
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "VIEWS %-10s %-5s %-4s setup %7.3f ns  hold %7.3f ns" $level $mode $corner $setup $hold]
if {$setup < 0} {
    fail [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
    fail [format "hold slack %.3f ns" $hold]
}

# ================================================================
# Port margins
# ================================================================
# Worst paths from the inputs and to the outputs, clock pins aside
proc worst_port_path {delay direction} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay -group_path_count 1]
        set side startpoint
    } else {
        set paths [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1]
        set side endpoint
    }
    if {[llength $paths] == 0} {
        fail "no $delay path at the ${direction}puts"
        return [list inf none]
    }
    set worst [list inf none]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path $side]]]
        }
    }
    return $worst
}

set margins {}
foreach direction {in out} {
    foreach delay {max min} {
        lappend margins {*}[worst_port_path $delay $direction]
    }
}
puts [format "VIEWS %-10s %-5s %-4s ports  in setup %7.3f ns (%s) hold %7.3f ns (%s)  out setup %7.3f ns (%s) hold %7.3f ns (%s)" \
          $level $mode $corner {*}$margins]

# ================================================================
# Port paths for the timing view
# ================================================================
# Each probe port's worst setup path, with the arrival or required
# time that the constraints gave it at the port, so that the timing
# view can be timed alike.
proc report_value {text pattern} {
    if {![regexp -line $pattern $text -> value]} {
        error "no line matching {$pattern} in the path report"
    }
    return $value
}

if {$probes ne ""} {
    set probe_file [open $::env(PROBE_FILE) w]
    foreach port $probes {
        sta::redirect_string_begin
        report_checks -path_delay max -through [get_ports $port] -format full -digits 4
        set text [sta::redirect_string_end]
        if {![regexp {Path Group: (\S+)} $text -> clock]} {
            fail "no setup path through $port"
            continue
        }
        set period      [get_property [get_clocks $clock] period]
        set uncertainty [expr {-[report_value $text {^\s*(-[0-9.]+)\s+[-0-9.]+\s+clock uncertainty}]}]
        set slack       [report_value $text {^\s*(-?[0-9.]+)\s+slack}]
        if {[regexp -line {input external delay} $text]} {
            set direction in
            set value [report_value $text {^\s*[-0-9.]+\s+(-?[0-9.]+)\s+[\^v]?\s*input external delay}]
        } else {
            set direction out
            set required [report_value $text {^\s*(-?[0-9.]+)\s+data required time}]
            set value [expr {$period - $uncertainty - $required}]
        }
        puts [format "probe %-16s %-3s %-9s period %7.4f  uncertainty %6.4f  external %8.4f ns  slack %7.4f ns" \
                  $port $direction $clock $period $uncertainty $value $slack]
        puts $probe_file [list $port $direction $clock $period $uncertainty $value $slack]
    }
    close $probe_file
}

# ================================================================
# Verdict
# ================================================================
if {$failures > 0} {
    puts "VIEWS CHECK FAIL  $level $mode $corner: $failures findings"
    exit 1
}
puts "VIEWS CHECK PASS  $level $mode $corner"
