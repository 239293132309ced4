# ------------------------------------------------------------------
# check_timing_model.tcl  Timing view of a level in a wrapper
# ------------------------------------------------------------------

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set liberty $::env(LIBERTY)
set netlist $::env(NETLIST)
set work    $::env(WORK_DIR)
source flow/$level/setup.tcl

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

# Pins that the view leaves without an arc: the test controls, held by
# case analysis, and in shift mode the lane and register clock pins,
# which the clock muxes replace by core_clk
set known_without_arc {test_mode scan_en}
if {$mode eq "shift"} {
    lappend known_without_arc lane_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 reg_clk
}
if {$level eq "vigor_lane"} {
    foreach bit {36 45 54 91 100 109 146 155 164} {
        lappend known_without_arc "photon_data\[$bit\]"
    }
}
if {[info exists ::env(KNOWN_WITHOUT_ARC)]} {
    lappend known_without_arc {*}$::env(KNOWN_WITHOUT_ARC)
}

# ================================================================
# Wrapper with every port of the netlist
# ================================================================
set declarations {}
set connections  {}
foreach line [split [exec grep -E "^\\s*(input|output|inout)\\s" $netlist] "\n"] {
    if {![regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        continue
    }
    lappend declarations "  $direction $range$name;"
    lappend connections  "    .$name\($name\)"
}
set wrapper $work/${design_name}_${mode}_${corner}_wrapper.v
set wrapper_file [open $wrapper w]
puts $wrapper_file "module ${design_name}_wrapper ([join [lmap connection $connections {string trim [lindex [split $connection (] 1] )}] {, }]);"
puts $wrapper_file [join $declarations "\n"]
puts $wrapper_file "  $design_name u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $wrapper_file

# ================================================================
# View and wrapper
# ================================================================
read_liberty [lindex $corner_lib($corner) 0]
sta::redirect_string_begin
read_liberty $liberty
read_verilog $wrapper
set link_error [catch {link_design ${design_name}_wrapper} message]
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    puts "read  $line"
    if {[regexp -nocase {error|not found|no port|unknown} $line]} {
        fail "reading the view: $line"
    }
}
if {$link_error} {
    fail "link: $message"
    puts "TIMING MODEL CHECK FAIL  $level $mode $corner"
    exit 1
}
set cell [get_lib_cells -quiet */$design_name]
puts "view $liberty: cell [get_full_name $cell], [llength [get_pins u_block/*]] pins"

# ================================================================
# Arcs at every pin
# ================================================================
set roles [dict create]
set without_arc {}
foreach pin [get_pins u_block/*] {
    set arcs 0
    foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
        set role [$edge role]
        if {$role eq "wire"} {
            continue
        }
        incr arcs
        dict incr roles $role
    }
    if {$arcs == 0} {
        lappend without_arc [get_name $pin]
    }
}
dict for {role count} $roles {
    puts [format "  %-22s %6d" $role $count]
}
# A clock-to-output arc counts at both of its pins, so halves are
# not summed here.
set unknown [lmap name $without_arc {expr {$name in $known_without_arc ? [continue] : $name}}]
puts "pins without an arc: [llength $without_arc] ([join $without_arc { }])"
if {[llength $unknown] > 0} {
    fail "[llength $unknown] pins without an arc beyond the known ones: [join $unknown { }]"
}

# ================================================================
# Port paths against the netlist's
# ================================================================
# The probe ports get the arrival or required time that the hand-off
# constraints gave them on the netlist, so the view's slack must match.
if {[info exists ::env(PROBE_FILE)] && $::env(PROBE_FILE) ne ""} {
    set tolerance $::env(TOLERANCE)
    set probe_file [open $::env(PROBE_FILE)]
    set probes [split [string trim [read $probe_file]] "\n"]
    close $probe_file
    if {[llength $probes] == 0} {
        fail "no probe in $::env(PROBE_FILE)"
    }
    # The view's delay arcs are not derated, so the session applies the
    # 5% of the block's constraints to them, as a chip analysis would.
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay

    set clocks_made {}
    foreach probe $probes {
        lassign $probe port direction clock period uncertainty value netlist_slack
        if {$clock ni $clocks_made} {
            create_clock -name $clock -period $period [get_ports $clock]
            set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
            # The view gives the block's insertion delay as clock tree
            # path arcs, which count only on a propagated clock.
            set_propagated_clock [get_clocks $clock]
            # The hand-off constraints drive every input, the clock pins
            # too, so the clock pin gets the same cell as on the netlist.
            set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $clock]
            lappend clocks_made $clock
        }
        if {$direction eq "in"} {
            set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $port]
            set_input_delay -clock $clock -max $value [get_ports $port]
        } else {
            set_load 0.020 [get_ports $port]
            set_output_delay -clock $clock -max $value [get_ports $port]
        }
    }
    foreach probe $probes {
        lassign $probe port direction clock period uncertainty value netlist_slack
        set paths [find_timing_paths -path_delay max -through [get_ports $port] -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "no setup path through $port in the view"
            continue
        }
        set view_slack [get_property [lindex $paths 0] slack]
        set difference [expr {$view_slack - $netlist_slack}]
        puts [format "probe %-16s %-3s slack on the netlist %7.3f ns, on the view %7.3f ns, difference %+6.3f ns" \
                  $port $direction $netlist_slack $view_slack $difference]
        if {abs($difference) > $tolerance} {
            fail [format "%s: the view's slack differs from the netlist's by %.3f ns" $port $difference]
        }
    }
}

# ================================================================
# Verdict
# ================================================================
if {$failures > 0} {
    puts "TIMING MODEL CHECK FAIL  $level $mode $corner: $failures findings"
    exit 1
}
puts "TIMING MODEL CHECK PASS  $level $mode $corner"
