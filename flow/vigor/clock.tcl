# ------------------------------------------------------------------
# clock.tcl  Top-level clock trees and bank clock leaves
# ------------------------------------------------------------------

set stage_input build/vigor/2_place.odb
source flow/vigor/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Bank clock leaves
# ================================================================
# Each bank and the flops that capture its read data hang from one leaf buffer in
# the pair channel. The bank's read data leaves under 0.8 ns of the cycle, so the
# macro must never be clocked later than its capture flops; a shared last branch
# keeps the skew between them to the leaf's own wire.
set leaf_master [[ord::get_db] findMaster $bank_leaf_buffer]
set leaves {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} {
        continue
    }
    set clock_pin [$bank findITerm A_CLK]
    set sinks     [list $clock_pin]
    foreach iterm [$bank getITerms] {
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$load eq $iterm || ![[$flop getMaster] isSequential]} {
                continue
            }
            foreach pin [$flop getITerms] {
                if {[$pin isClocked] && [lsearch -exact $sinks $pin] < 0} {
                    lappend sinks $pin
                }
            }
        }
    }

    regexp $bank_index_regexp [$bank getName] -> index
    set leaf [odb::dbInst_create $block $leaf_master bank_clock_leaf$index]
    set net  [odb::dbNet_create $block bank_clock$index]
    $net setSigType CLOCK
    [$leaf findITerm A] connect [$clock_pin getNet]
    [$leaf findITerm X] connect $net
    foreach pin $sinks {
        $pin disconnect
        $pin connect $net
    }

    # Next to the clock pin, in the pair channel that the bank faces
    set pin_box [$clock_pin getBBox]
    set bank_box [$bank getBBox]
    set leaf_x [expr {[$pin_box xMin] - [$leaf_master getWidth] / 2}]
    if {[$bank getOrient] eq "MX"} {
        set leaf_y [expr {[$bank_box yMax] + round($macro_halo * $dbu)}]
    } else {
        set leaf_y [expr {[$bank_box yMin] - round($macro_halo * $dbu) - [$leaf_master getHeight]}]
    }
    $leaf setLocation $leaf_x $leaf_y
    $leaf setPlacementStatus PLACED
    lappend leaves [$leaf getName]
    puts "bank $index  leaf drives the bank and [expr {[llength $sinks] - 1}] capture flops"
}
global_connect
detailed_placement
set_dont_touch $leaves

# ================================================================
# Trees
# ================================================================
# The partitions' clock pins carry their own tree's latency in their timing
# views, and the tree balances the other sinks against it.
# A lane clock only crosses the pin clearance into its partition, where the
# partition's own tree starts; a buffer for it would find rows only far away.
set lane_clock_nets {}
foreach port [get_ports lane_clk*] {
    lappend lane_clock_nets [get_full_name [get_nets -of_objects $port]]
}
set_cts_config -skip_nets $lane_clock_nets
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance {*}$tool_cts_options

# ================================================================
# Constraints on the built tree
# ================================================================
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ================================================================
# Timing repair
# ================================================================
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

write_db build/vigor/3_clock.odb
write_def build/vigor/3_clock.def
