# ------------------------------------------------------------------
# check_flat_timing.tcl  Flat clocks and slack across both levels
# ------------------------------------------------------------------

# CORNER names the corner (slow or fast); run in sta from the
# project's root after both levels are routed and extracted.
set corner   $::env(CORNER)
set failures 0

set core_insertion_max 5.1
set core_skew_max      0.8
set lane_insertion_max 4.6
set lane_skew_max      0.5

proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

# ================================================================
# Views
# ================================================================
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_name(slow) {slow_1p08V_125C slow_1p08V_125C}
set corner_name(fast) {fast_1p32V_m40C fast_1p32V_m55C}
lassign $corner_name($corner) cell_corner sram_corner

read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}

# The partition comes in as its routed netlist, not as its view, so
# every register of both levels is a sink of its own.
read_verilog build/vigor_lane/vigor_lane.v
read_verilog build/vigor/vigor.v
link_design vigor

read_spef build/vigor/vigor.spef
foreach lane {0 1 2 3} {
    read_spef -path u_lane$lane build/vigor_lane/vigor_lane.spef
}

set ::clock_tree_built 1
read_sdc constraints/vigor.func.sdc
set_propagated_clock [all_clocks]

# The partitions' own crossings between their lane clock and core_clk,
# which the top's constraints cannot name, bounded as the partition's
# constraints bound them
foreach lane {0 1 2 3} {
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}

# ================================================================
# Clock arrival at every flip-flop
# ================================================================
# Latency of each register's active edge. all_registers looks through
# the clock muxes whatever the case analysis, so a register counts only
# where this clock alone reaches it.
proc arrivals {clock} {
    set period [get_property [get_clocks $clock] period]
    set found {}
    foreach {edge offset} [list -rise_clock 0.0 -fall_clock [expr {$period / 2}]] {
        foreach pin [all_registers -clock_pins $edge $clock -edge_triggered] {
            if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            if {[lmap reaching [get_property $pin clocks] {get_name $reaching}] ne [list $clock]} {
                continue
            }
            lappend found [list [expr {[get_property $pin arrival_max_rise] - $offset}] [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $found]
}

proc spread {clock insertion_max skew_max} {
    set found [arrivals $clock]
    lassign [lindex $found 0] early early_pin
    lassign [lindex $found end] late late_pin
    set skew [expr {$late - $early}]
    puts [format "%-10s %6d flops  insertion %.3f ns (%s)  skew %.3f ns (from %s)" \
              $clock [llength $found] $late $late_pin $skew $early_pin]
    if {$late > $insertion_max} {
        fail [format "%s insertion %.3f ns over %.1f ns" $clock $late $insertion_max]
    }
    if {$skew > $skew_max} {
        fail [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_max]
    }
}

spread core_clk $core_insertion_max $core_skew_max
foreach lane {0 1 2 3} {
    spread lane_clk$lane $lane_insertion_max $lane_skew_max
}

# ================================================================
# Slack
# ================================================================
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "slack      setup %.3f ns  hold %.3f ns (%s, functional mode)" $setup $hold $corner]
if {$setup < 0} {
    report_checks -path_delay max -group_path_count 5 -digits 3
    fail [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
    report_checks -path_delay min -group_path_count 5 -digits 3
    fail [format "hold slack %.3f ns" $hold]
}

if {$failures > 0} {
    puts "FLAT TIMING FAIL  $failures"
    exit 1
}
puts "FLAT TIMING PASS  $corner"
