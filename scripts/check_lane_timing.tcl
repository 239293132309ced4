# ------------------------------------------------------------------
# check_lane_timing.tcl  Lane partition clock trees and Gray pointers
# ------------------------------------------------------------------

# DEF names the partition's layout, SPEF its parasitics (empty: wires
# are estimated from placement) and CORNER the corner.
set def_file  $::env(DEF)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set corner    $::env(CORNER)
set failures  0

proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

# ================================================================
# Targets
# ================================================================
set lane_insertion_max 4.6
set lane_skew_max      0.5
# The partition's share of the 5.1 ns core_clk budget, raised from 1.5 ns
# when the clock gates went into its tree
set core_insertion_max 1.6
set gray_spread_max    1.0
set gray_path_max      5.0
set sync_pattern       {^(.*u_\w*sync)\.stage\[(\d+)\]}

# ================================================================
# Design
# ================================================================
source flow/vigor_lane/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $corner_lib($corner) {
    read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# ================================================================
# Clock trees
# ================================================================
# Latency of the active edge at each register's clock pin. Registers
# are found from their clock net, since the timer's own lists look
# through the clock mux. A tree that inverts reaches the pin from the
# clock's falling edge, where the waveform puts it, and every latency
# here is shorter than the high time.
source flow/vigor_lane/domains.tcl
set block [ord::get_db_block]
set domain_net(lane_clk) [lane_clock_net]
set domain_net(core_clk) [[$block findBTerm core_clk] getNet]

foreach clock_name {lane_clk core_clk} {
    set fall_edge [expr {[lindex [[get_clocks $clock_name] waveform] 1] * 1e9}]
    set latencies {}
    foreach entry [clock_registers $domain_net($clock_name)] {
        set inst [lindex $entry 0]
        set pin  [get_pins "[string map {[ \[ ] \]} [$inst getName]]/CLK"]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival >= $fall_edge} {
            set arrival [expr {$arrival - $fall_edge}]
        }
        lappend latencies $arrival
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set skew [expr {$high - $low}]
    puts [format "%-9s %5d registers  insertion %.3f ns  skew %.3f ns" $clock_name [llength $latencies] $high $skew]
    set insertion($clock_name) $high
    set spread($clock_name) $skew
}
if {$insertion(lane_clk) > $lane_insertion_max} {
    fail [format "lane_clk insertion %.3f ns is over %.1f ns" $insertion(lane_clk) $lane_insertion_max]
}
if {$spread(lane_clk) > $lane_skew_max} {
    fail [format "lane_clk skew %.3f ns is over %.1f ns" $spread(lane_clk) $lane_skew_max]
}
if {$insertion(core_clk) > $core_insertion_max} {
    fail [format "core_clk insertion %.3f ns is over the partition's share of %.1f ns" $insertion(core_clk) $core_insertion_max]
}

# ================================================================
# Gray pointers
# ================================================================
# The register that drives a pin, through the buffers and delay cells
# that repair may have put on the net.
proc source_register {pin} {
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        if {[string match *df* [get_property $cell ref_name]]} {
            return $cell
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return {}
        }
        set pin $inputs
    }
}

# Each first synchronizer stage is fed by one register bit of the other
# domain; the bits of one source register form one pointer.
set pointers {}
foreach inst [get_cells *] {
    if {![regexp $sync_pattern [get_full_name $inst]]} {
        continue
    }
    set data   [get_pins -of_objects $inst -filter "name == D"]
    set source [source_register $data]
    if {$source ne {} && [regexp {^(.*)\[\d+\]} [get_full_name $source] -> register]} {
        set clock_pin [get_pins -of_objects $source -filter "name == CLK"]
        dict lappend pointers $register [list $data $clock_pin]
    }
}

set checked 0
dict for {register bits} $pointers {
    if {[llength $bits] < 2} {
        continue
    }
    set early  {}
    set late   {}
    set longest 0.0
    foreach pair $bits {
        lassign $pair data source
        set late_arrival  [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
        set early_arrival [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
        set launch        [expr {min([get_property $source arrival_max_rise], [get_property $source arrival_max_fall])}]
        lappend late  $late_arrival
        lappend early $early_arrival
        set longest [expr {max($longest, $late_arrival - $launch)}]
    }
    set gray_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    puts [format "gray      %-28s %2d bits  spread %.3f ns  longest %.3f ns" $register [llength $bits] $gray_spread $longest]
    if {$gray_spread > $gray_spread_max} {
        fail [format "%s bits reach their synchronizers %.3f ns apart, over %.1f ns" $register $gray_spread $gray_spread_max]
    }
    if {$longest > $gray_path_max} {
        fail [format "%s has a path of %.3f ns, over %.1f ns" $register $longest $gray_path_max]
    }
    incr checked
}
if {$checked == 0} {
    fail "no Gray pointer found"
}

if {$failures} {
    puts "LANE TIMING FAIL  $failures faults at $corner"
    exit 1
}
puts "LANE TIMING PASS  $corner"
exit 0
