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
# The bank's read data leaves under 0.8 ns of the cycle, so a bank must
# never be clocked later than the flops that capture its read data. Each
# bank hangs from its own leaf buffer in the pair channel, and its 64
# capture flops hang two buffers further down, in groups of 8, as the
# kit's fanout limit asks. The bank is then clocked about two buffer
# delays ahead of its capture flops, which the read path gains.
proc centre_of {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        lassign $item x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc clock_buffer {master name input location} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block $master $name]
    set net   [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::bank_clock_cells [$inst getName]
    return $net
}

set leaf_master  [[ord::get_db] findMaster $bank_leaf_buffer]
set group_master [[ord::get_db] findMaster $bank_group_buffer]
set bank_clock_cells {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} {
        continue
    }
    regexp $bank_index_regexp [$bank getName] -> index
    set clock_pin [$bank findITerm A_CLK]

    # Capture flops, by position along the bank's pin edge
    set flops {}
    foreach iterm [$bank getITerms] {
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$load eq $iterm || ![[$flop getMaster] isSequential]} {
                continue
            }
            set pin [$flop findITerm CLK]
            lassign [$flop getLocation] x y
            if {[lsearch -exact -index 2 $flops $pin] < 0} {
                lappend flops [list $x $y $pin]
            }
        }
    }
    set flops [lsort -integer -index 0 $flops]

    # Leaf beside the clock pin, in the pair channel that the bank faces
    set pin_box  [$clock_pin getBBox]
    set bank_box [$bank getBBox]
    set leaf_x [expr {[$pin_box xMin] - [$leaf_master getWidth] / 2}]
    if {[$bank getOrient] eq "MX"} {
        set leaf_y [expr {[$bank_box yMax] + round($macro_halo * $dbu)}]
    } else {
        set leaf_y [expr {[$bank_box yMin] - round($macro_halo * $dbu) - [$leaf_master getHeight]}]
    }
    set root_net [$clock_pin getNet]
    $clock_pin disconnect
    set leaf_net [clock_buffer $leaf_master bank_clock_leaf$index $root_net [list $leaf_x $leaf_y]]
    $clock_pin connect $leaf_net

    # Two branches of four groups of eight flops
    set groups [expr {([llength $flops] + $group_size - 1) / $group_size}]
    set per_branch [expr {($groups + 1) / 2}]
    for {set branch 0} {$branch < 2} {incr branch} {
        set members [lrange $flops [expr {$branch * $per_branch * $group_size}] [expr {($branch + 1) * $per_branch * $group_size - 1}]]
        if {$members eq {}} {
            continue
        }
        set branch_net [clock_buffer $group_master bank_clock_branch${index}_$branch $leaf_net [centre_of $members]]
        for {set first 0} {$first < [llength $members]} {incr first $group_size} {
            set group [lrange $members $first [expr {$first + $group_size - 1}]]
            set group_net [clock_buffer $group_master bank_clock_group${index}_${branch}_[expr {$first / $group_size}] \
                               $branch_net [centre_of $group]]
            foreach flop $group {
                set pin [lindex $flop 2]
                $pin disconnect
                $pin connect $group_net
            }
        }
    }
    puts "bank $index  leaf drives the bank and [llength $flops] capture flops in $groups groups"
}
global_connect
detailed_placement
set_dont_touch $bank_clock_cells

# ================================================================
# Clock gates
# ================================================================
source flow/lib/clock_gates.tcl
place_clock_gates
detailed_placement

# ================================================================
# Trees
# ================================================================
# The partitions' clock pins carry their own tree's latency in their timing
# views, and the tree balances the other sinks against it.
# A lane clock only crosses the pin clearance into its partition, where the
# partition's own tree starts; a buffer for it would find rows only far away.
set lane_clock_nets [lmap net [concat [get_nets -of_objects [get_ports lane_clk*]] [get_nets lane_clk*_buffered*]] {get_full_name $net}]
set_cts_config -skip_nets $lane_clock_nets
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance {*}$tool_cts_options

# ================================================================
# Constraints on the built tree
# ================================================================
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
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
write_verilog build/vigor/3_clock.v
