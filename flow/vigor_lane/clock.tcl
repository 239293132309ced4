# ------------------------------------------------------------------
# clock.tcl  Core and lane clock trees, then timing repair
# ------------------------------------------------------------------

set stage_input build/vigor_lane/2_place.odb
source flow/vigor_lane/open.tcl

# ================================================================
# Trees
# ================================================================
# The lane domain gets its own tree behind the clock mux. Balanced
# against core_clk it would lengthen the core tree by about a nanosecond,
# and the two domains meet only at the crossings.
# Every gated net gets a tree of its own below its gate, which sits at the
# centre of its registers.
source flow/lib/clock_gates.tcl
place_clock_gates
detailed_placement

set mux_output [get_nets -of_objects [get_pins -of_objects [get_cells $lane_clock_mux] -filter "direction == output"]]
set tree_nets  [list [get_nets core_clk] [get_nets lane_clk] $mux_output]

# The falling-edge lane capture registers hang behind an inverter,
# which is split into copies of at most 8 loads each before the tree is
# built. Each copy is then a sink of the lane tree, and the falling-edge
# registers come only one inverter later than the others.
proc split_inverter {inst fanout} {
    set block [ord::get_db_block]
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            set input [$pin getNet]
        } elseif {[$pin isOutputSignal]} {
            set output $pin
        }
    }
    set loads {}
    foreach pin [[$output getNet] getITerms] {
        if {[$pin isInputSignal]} {
            lassign [[$pin getInst] getLocation] x y
            lappend loads [list $x $y $pin]
        }
    }
    set loads  [lsort -integer -index 0 $loads]
    set copies [expr {([llength $loads] + $fanout - 1) / $fanout}]
    for {set copy 1} {$copy < $copies} {incr copy} {
        set group [lrange $loads [expr {$copy * $fanout}] [expr {($copy + 1) * $fanout - 1}]]
        set twin  [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$copy"]
        set net   [odb::dbNet_create $block "[[$output getNet] getName]_split$copy"]
        $net setSigType CLOCK
        foreach pin [$twin getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $input
            } elseif {[$pin isOutputSignal]} {
                $pin connect $net
            }
        }
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y pin
            $pin disconnect
            $pin connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $twin setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $twin setPlacementStatus PLACED
    }
    puts "Clock inverter      [$inst getName] split in $copies for [llength $loads] registers"
}

foreach pin [get_pins -of_objects $mux_output -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_inv_* [get_property $cell ref_name]]} {
        split_inverter [[ord::get_db_block] findInst [get_full_name $cell]] $cluster_size
    }
}
detailed_placement

# The kit's fanout limit of 8 binds clock nets too, so clusters hold
# at most 8 sinks. The trees below the gates are built first: a gated net
# that is left out of a list gets no tree, and one listed with its domain
# is not balanced against it. The domain's tree then balances each gate's
# pin against the time below it.
set gated_nets [gated_clock_nets]
if {[llength $gated_nets] > 0} {
    clock_tree_synthesis -clk_nets $gated_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
        -distance_between_buffers $buffer_distance {*}$tool_cts_options
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance {*}$tool_cts_options

# The mux's core_clk input moves from its leaf of the core tree to the
# root, so that in shift mode the lane registers are clocked about as
# early as the core registers and not a whole tree later.
set mux_inst  [[ord::get_db_block] findInst $lane_clock_mux]
set core_root [[[ord::get_db_block] findBTerm core_clk] getNet]
set mux_core  [$mux_inst findITerm A1]
$mux_core disconnect
$mux_core connect $core_root
set_dont_touch [get_cells $lane_clock_mux]

# In shift mode the lane tree still ends later than the core tree, and
# the core-to-lane crossings become hold paths inside one clock. Two delay
# cells in front of every lane-side synchronizer's first stage cover that
# (one left 8 ps of hold at the fast corner). In functional mode these
# paths only have their 5 ns bound, and all bits of a pointer get the
# same cells.
source flow/vigor_lane/domains.tcl
set block  [ord::get_db_block]
set delays {}
foreach entry [clock_registers [lane_clock_net]] {
    set stage [lindex $entry 0]
    if {![regexp $crossing_stages [$stage getName]] || [regexp {reset_sync} [$stage getName]]} {
        continue
    }
    set data  [$stage findITerm D]
    set net   [$data getNet]
    set index 0
    foreach master $crossing_delays {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$stage getName]_hold$index"]
        set late  [odb::dbNet_create $block "[$stage getName]_hold${index}_d"]
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $late
        $delay setLocation {*}[$stage getLocation]
        $delay setPlacementStatus PLACED
        lappend delays [$delay getName]
        set net $late
        incr index
    }
    $data disconnect
    $data connect $net
}
puts "Crossing delays     [llength $delays] cells before lane-side synchronizer stages"
detailed_placement

# Functional repair sees no need for them and would take them out.
set_dont_touch [get_cells $delays]

# ================================================================
# Constraints on the built tree
# ================================================================
# Port budgets now count from the registers' mean clock arrival.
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

write_db build/vigor_lane/3_clock.odb
