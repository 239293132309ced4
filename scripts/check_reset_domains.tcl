# ------------------------------------------------------------------
# check_reset_domains.tcl  Asynchronous resets against clock domains
# ------------------------------------------------------------------

# TOP_NETLIST and LANE_NETLIST name the netlists, each level's final
# netlist by default. Parasitics are not read.
set top_netlist  [expr {[info exists ::env(TOP_NETLIST)]  ? $::env(TOP_NETLIST)  : "build/vigor/vigor.v"}]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "build/vigor_lane/vigor_lane.v"}]
foreach netlist [list $top_netlist $lane_netlist] {
    if {![file readable $netlist]} {
        puts "FAIL  cannot read $netlist"
        puts "RESET DOMAINS FAIL  1 faults"
        exit 1
    }
}

# ================================================================
# Design
# ================================================================
source flow/vigor_lane/setup.tcl
set flat_libs $corner_lib(slow)
source flow/vigor/setup.tcl
lappend flat_libs [lsearch -inline $corner_lib(slow) *$bank_master*]
foreach lib $flat_libs {
    read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design vigor

# Clocks stay ideal, since only which clock reaches a pin matters here.
# The case analysis on test_mode sets the clock muxes to the lane and
# register clocks, and stops the trace at every constant net.
read_sdc constraints/vigor.func.sdc

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

# ================================================================
# Kit cells with state
# ================================================================
# Clock pin and asynchronous pins of each cell that the check knows.
# A cell with any other arc than a combinational one must be listed,
# and cell_kind gives {clock_pin async_pins}, logic or unknown.
set kit_cells {
    {^sg13g2_s?dfrbpq?_\d$}  CLK     RESET_B
    {^sg13g2_sdfbbp_\d$}     CLK     {RESET_B SET_B}
    {^sg13g2_dlhrq?_\d$}     GATE    RESET_B
    {^sg13g2_dllrq?_\d$}     GATE_N  RESET_B
    {^sg13g2_dlhq_\d$}       GATE    {}
    {^sg13g2_s?lgcp_\d$}     CLK     {}
    {^RM_IHPSG13_}           {}      {}
}

proc cell_kind {ref_name} {
    set lib_cell [get_lib_cells -quiet */$ref_name]
    if {$lib_cell eq {}} {
        return unknown
    }
    set roles [lmap arc_set [[lindex $lib_cell 0] timing_arc_sets] {$arc_set role}]
    if {[lsearch -not -regexp $roles {^(combinational|tristate)}] < 0} {
        return logic
    }
    foreach {pattern clock_pin async_pins} $::kit_cells {
        if {[regexp $pattern $ref_name]} {
            return [list $clock_pin $async_pins]
        }
    }
    return unknown
}

# ================================================================
# Domains
# ================================================================
set own_reset [dict create core_clk core_rst_n reg_clk reg_rst_n]
set spare_pattern {(^|/)spare_\d+_\d+_}
foreach lane {0 1 2 3} {
    dict set own_reset lane_clk$lane lane_rst_n$lane
}

# The one clock at the instance's clock pin, or none
proc domain {instance} {
    set clock_pin [lindex [cell_kind [get_property $instance ref_name]] 0]
    set pin [get_pins -quiet [get_full_name $instance]/$clock_pin]
    if {$pin eq {} || [llength [get_property $pin clocks]] != 1} {
        return none
    }
    return [get_name [get_property $pin clocks]]
}

# ================================================================
# Reset sources
# ================================================================
# Ports and registers behind the asynchronous pins of one instance.
# The timer's fan-in stops at register outputs and clock pins, so it
# is followed on through each such register's asynchronous pins.
proc sources {instance} {
    set name [get_full_name $instance]
    if {[info exists ::sources($name)]} {
        return $::sources($name)
    }
    set ::sources($name) {{} {}}
    set ports     {}
    set registers {}
    foreach async_pin [lindex [cell_kind [get_property $instance ref_name]] 1] {
        set pin [get_pins -quiet $name/$async_pin]
        if {$pin eq {}} {
            fail "$name has no pin $async_pin"
            continue
        }
        foreach start [get_fanin -to $pin -flat -startpoints_only] {
            if {[$start is_top_level_port]} {
                lappend ports [get_full_name $start]
            } elseif {[sta::pin_sim_logic_value $start] in {0 1}} {
                continue
            } elseif {[llength [cell_kind [get_property [$start instance] ref_name]]] == 2} {
                lassign [sources [$start instance]] more_ports more_registers
                lappend ports {*}$more_ports
                lappend registers [$start instance] {*}$more_registers
            } else {
                fail "$name/$async_pin: cannot trace past [get_full_name $start]"
            }
        }
    }
    set ::sources($name) [list [lsort -unique $ports] [lsort -unique $registers]]
    return $::sources($name)
}

# ================================================================
# Check
# ================================================================
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    set name [get_full_name $instance]
    set kind [cell_kind [get_property $instance ref_name]]
    if {$kind eq "unknown"} {
        fail "$name: cannot classify [get_property $instance ref_name]"
        continue
    }
    if {[lindex $kind 1] eq ""} {
        continue
    }

    # A spare flip-flop has every input tied, its clock pin too, and
    # belongs to no domain until an ECO takes it.
    set clock [domain $instance]
    if {$clock eq "none" && [regexp $spare_pattern $name]} {
        set clock_pin [get_pins -quiet $name/[lindex $kind 0]]
        lassign [sources $instance] ports registers
        dict incr count(spare) flops
        if {$clock_pin eq {} || [sta::pin_sim_logic_value $clock_pin] ni {0 1}} {
            fail "$name: spare flip-flop with its clock pin not tied"
            dict incr count(spare) faults
        } elseif {$ports ne {} || $registers ne {}} {
            fail "$name: spare flip-flop reset by [concat $ports [lmap register $registers {get_full_name $register}]]"
            dict incr count(spare) faults
        } else {
            dict incr count(spare) tied
        }
        continue
    }
    dict incr count($clock) flops
    if {![dict exists $own_reset $clock]} {
        fail "$name: no domain found at its clock pin ($clock)"
        continue
    }

    lassign [sources $instance] ports registers
    if {$ports eq {}} {
        dict incr count($clock) tied
    }
    foreach port $ports {
        if {$port ne [dict get $own_reset $clock]} {
            fail [format "%-64s %-10s %s" $name $clock $port]
            dict incr count($clock) faults
        }
    }
    foreach register $registers {
        set through [domain $register]
        if {$through ne $clock} {
            fail [format "%-64s %-10s through %s (%s)" $name $clock [get_full_name $register] $through]
            dict incr count($clock) faults
        }
    }
}

# ================================================================
# Summary
# ================================================================
puts ""
puts "Flip-flops and latches with asynchronous pins, by clock domain"
puts [format "%-10s %-12s %7s %7s %7s" domain reset flops tied faults]
foreach clock [lsort [array names count]] {
    set counts [dict merge {flops 0 tied 0 faults 0} $count($clock)]
    set reset  [expr {[dict exists $own_reset $clock] ? [dict get $own_reset $clock] : "-"}]
    puts [format "%-10s %-12s %7d %7d %7d" $clock $reset {*}[dict values $counts]]
}
if {![array exists count]} {
    fail "no flip-flop or latch with an asynchronous pin"
}

if {$failures} {
    puts "RESET DOMAINS FAIL  $failures faults"
    exit 1
}
puts "RESET DOMAINS PASS"
exit 0
