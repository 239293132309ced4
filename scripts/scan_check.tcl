# ------------------------------------------------------------------
# scan_check.tcl  Scan shift simulation of every chain
# ------------------------------------------------------------------

# BLOCK names the level, NETLIST its netlist (and any netlists of the
# blocks it places), CHAINS the stitch's chain report. PARTS names the
# chain report of a placed block and, for each instance, the level's
# chain that the block's chain 0 becomes, so that the block's chains are
# shifted through the level's own ports.
set block_name $::env(BLOCK)
set netlists   $::env(NETLIST)
set chain_file $::env(CHAINS)
set parts      [expr {[info exists ::env(PARTS)] ? $::env(PARTS) : {}}]
set work_dir   [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "build/scan/$block_name"}]
set seed       [expr {[info exists ::env(SEED)] ? $::env(SEED) : 1}]

set clock_port core_clk
set mode_ports {test_mode scan_en}
set reset_glob *rst_n*
set half       20
set margin     128

file mkdir $work_dir

# ================================================================
# Chain plan
# ================================================================
proc read_chains {file_name base prefix} {
    set report [open $file_name]
    foreach line [split [read $report] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[regexp {^\d+$} [lindex $words 0]]} {
            lassign $words chain length lockups in_port out_port
            set chain [expr {$chain + $base}]
            lappend ::chains $chain
            set ::scan_in($chain)  [regsub {\[\d+\]} $in_port "\[$chain\]"]
            set ::scan_out($chain) [regsub {\[\d+\]} $out_port "\[$chain\]"]
            set ::planned($chain)  $length
            set ::cells($chain)    {}
        } elseif {[lindex $words 0] eq "cell"} {
            lassign $words kind chain position edge domain name
            lappend ::cells([expr {$chain + $base}]) [list [string map {\\ {}} $name] $edge $prefix]
        }
    }
    close $report
}

set chains {}
read_chains $chain_file 0 {}
foreach {instance base} [lrange $parts 1 end] {
    read_chains [lindex $parts 0] $base $instance.
}
set chains [lsort -integer $chains]

foreach chain $chains {
    if {[llength $cells($chain)] != $planned($chain)} {
        error "chain $chain: report lists [llength $cells($chain)] cells for a length of $planned($chain)"
    }
}

# ================================================================
# Coverage
# ================================================================
# Every flop of the netlist must be in a chain, except the reset
# synchronizer stages, which the flow leaves out, and the spare flops,
# whose inputs are tied and which no chain may hold.
source flow/$block_name/setup.tcl
set flop_pattern  {^sg13g2_s?df}
set spare_pattern {(^|\.)spare_\d+_\d+_}

set modules [dict create]
foreach netlist $netlists {
    set source [open $netlist]
    set module ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*module\s+\\?([^\s(;]+)} $line -> name]} {
            set module $name
            dict set modules $module {}
        } elseif {[regexp {^\s*endmodule} $line]} {
            set module ""
        } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]
                  && $master ni {input output inout wire assign}} {
            dict lappend modules $module [list $master [string trimleft $name \\]]
        }
    }
    close $source
}

proc leaf_cells {modules module prefix} {
    set leaves {}
    foreach entry [dict get $modules $module] {
        lassign $entry master name
        if {[dict exists $modules $master]} {
            lappend leaves {*}[leaf_cells $modules $master $prefix$name.]
        } else {
            lappend leaves [list $prefix$name $master]
        }
    }
    return $leaves
}

set chained [dict create]
foreach chain $chains {
    foreach cell $cells($chain) {
        dict set chained "[lindex $cell 2][lindex $cell 0]" $chain
    }
}

set coverage_faults {}
set covered  0
set excluded 0
set spares   {}
if {[dict exists $modules $block_name]} {
    foreach leaf [leaf_cells $modules $block_name ""] {
        lassign $leaf name master
        if {![regexp $flop_pattern $master]} {
            continue
        }
        if {[regexp $spare_pattern $name]} {
            if {[dict exists $chained $name]} {
                lappend coverage_faults "spare flop $name is in chain [dict get $chained $name]"
            }
            lappend spares $name
        } elseif {[dict exists $chained $name]} {
            incr covered
        } elseif {[regexp $scan_exclude $name]} {
            incr excluded
        } else {
            lappend coverage_faults "flop $name ($master) is in no chain"
        }
        dict unset chained $name
    }
}
dict for {name chain} $chained {
    lappend coverage_faults "chain $chain lists $name, which is no flop of the netlist"
}
if {$covered == 0} {
    lappend coverage_faults "no chained flop found in $netlists"
}

# ================================================================
# Arrival times
# ================================================================

# Times count half periods from the rising edge of the first shift
# cycle. A bit is applied a quarter period after its rising edge and
# each cell takes it at its own next edge, so a falling-edge cell
# followed by a rising one costs half a cycle, and a lockup latch none.
proc next_edge {time edge} {
    set step [expr {$edge eq "rise" ? 0 : 1}]
    set next [expr {int(floor(($time - $step) / 2.0)) * 2 + 2 + $step}]
    return $next
}

set longest 0
foreach chain $chains {
    set time 0.25
    set arrivals {}
    foreach cell $cells($chain) {
        set time [next_edge $time [lindex $cell 1]]
        lappend arrivals $time
    }
    set arrival($chain) $arrivals

    # Output sampled three quarters into each cycle
    set delay($chain) [expr {int(floor(($time - 1.75) / 2.0)) + 1}]
    set longest [expr {max($longest, $delay($chain))}]
}
set cycles [expr {$longest + $margin}]

# ================================================================
# Ports of the level
# ================================================================
set inputs  {}
set outputs {}
set in_module 0
foreach netlist $netlists {
    set source [open $netlist]
    foreach line [split [read $source] "\n"] {
        if {[regexp "^\\s*module\\s+\\\\?$block_name\[\\s(;\]" $line]} {
            set in_module 1
        } elseif {$in_module && [regexp {^\s*endmodule} $line]} {
            set in_module 0
        } elseif {$in_module && [regexp {^\s*input\s+(\[\d+:\d+\]\s*)?([^;\s]+)\s*;} $line -> range port]} {
            lappend inputs [list $port [string trim $range]]
        } elseif {$in_module && [regexp {^\s*output\s+(\[\d+:\d+\]\s*)?([^;\s]+)\s*;} $line -> range port]} {
            lappend outputs [list $port [string trim $range]]
        }
    }
    close $source
}
if {[llength $inputs] == 0} {
    error "no module $block_name in $netlists"
}

# ================================================================
# Testbench
# ================================================================
set bench [open $work_dir/scan_check_tb.sv w]
puts $bench "`timescale 1ns/1ps"
puts $bench "module scan_check_tb;"
puts $bench ""

set resets {}
set connections {}
foreach entry $inputs {
    lassign $entry port range
    puts $bench "  logic $range $port = '0;"
    lappend connections ".$port\($port\)"
    if {[string match $reset_glob $port]} {
        lappend resets $port
    }
}
foreach chain $chains {
    regexp {^([^\[]+)} $scan_out($chain) -> base
    set observed($base) 1
}
foreach entry $outputs {
    lassign $entry port range
    if {[info exists observed($port)]} {
        puts $bench "  wire  $range $port;"
        lappend connections ".$port\($port\)"
    }
}
puts $bench ""
puts $bench "  $block_name dut ([join $connections {, }]);"
puts $bench ""

set chain_count [llength $chains]
puts $bench "  localparam int CHAINS = $chain_count;"
puts $bench "  localparam int CYCLES = $cycles;"
puts $bench "  bit   stream \[CHAINS\]\[CYCLES\];"
puts $bench "  logic seen   \[CHAINS\]\[CYCLES\];"
puts $bench "  int   delay  \[CHAINS\] = '{[join [lmap c $chains {set delay($c)}] {, }]};"
puts $bench "  int   length \[CHAINS\] = '{[join [lmap c $chains {llength $cells($c)}] {, }]};"
puts $bench "  int   errors \[CHAINS\];"
puts $bench "  int   order_errors \[CHAINS\];"
puts $bench "  int   failed;"
puts $bench ""

# Shift cycle: rise, apply, fall, sample
puts $bench "  task automatic shift_cycle(input int cycle);"
puts $bench "    $clock_port = 1'b1;"
puts $bench "    #[expr {$half / 4.0}];"
set index 0
foreach chain $chains {
    puts $bench "    $scan_in($chain) = stream\[$index\]\[cycle\];"
    incr index
}
puts $bench "    #[expr {$half * 3 / 4.0}] $clock_port = 1'b0;"
puts $bench "    #[expr {$half * 3 / 4.0}];"
set index 0
foreach chain $chains {
    puts $bench "    seen\[$index\]\[cycle\] = $scan_out($chain);"
    incr index
}
puts $bench "    #[expr {$half / 4.0}];"
puts $bench "  endtask"
puts $bench ""

puts $bench "  function automatic int compare(int chain, int shift);"
puts $bench "    int count = 0;"
puts $bench "    for (int cycle = shift; cycle < CYCLES; cycle++)"
puts $bench "      if (seen\[chain\]\[cycle\] !== stream\[chain\]\[cycle - shift\])"
puts $bench "        count++;"
puts $bench "    return count;"
puts $bench "  endfunction"
puts $bench ""

puts $bench "  task automatic run(input bit random);"
puts $bench "    for (int chain = 0; chain < CHAINS; chain++)"
puts $bench "      for (int cycle = 0; cycle < CYCLES; cycle++)"
puts $bench "        stream\[chain\]\[cycle\] = random ? bit'(\$urandom) : bit'((cycle >> 1) & 1);"
puts $bench "    for (int cycle = 0; cycle < CYCLES; cycle++)"
puts $bench "      shift_cycle(cycle);"
puts $bench "    for (int chain = 0; chain < CHAINS; chain++) begin"
puts $bench "      errors\[chain\] = compare(chain, delay\[chain\]);"
puts $bench "      if (errors\[chain\] != 0) failed++;"
puts $bench "    end"
puts $bench "  endtask"
puts $bench ""

# Each cell must hold the bit that the report's order puts there.
puts $bench "  task automatic check_order;"
set index 0
foreach chain $chains {
    foreach cell $cells($chain) time $arrival($chain) {
        set bit [expr {int(floor((2 * ($cycles - 1) + 1.75 - $time) / 2.0))}]
        set path "dut.[lindex $cell 2]\\[lindex $cell 0] .Q"
        puts $bench "    if ($path !== stream\[$index\]\[$bit\]) begin"
        puts $bench "      if (order_errors\[$index\] < 3) \$display(\"chain $chain: [lindex $cell 2][lindex $cell 0] holds %b, expected %b\", $path, stream\[$index\]\[$bit\]);"
        puts $bench "      order_errors\[$index\]++;"
        puts $bench "    end"
    }
    incr index
}
puts $bench "  endtask"
puts $bench ""

puts $bench "  initial begin"
puts $bench "    void'(\$urandom($seed));"
foreach port $mode_ports {
    puts $bench "    $port = 1'b1;"
}
puts $bench "    for (int cycle = 0; cycle < 4; cycle++) begin"
puts $bench "      #$half $clock_port = 1'b1;"
puts $bench "      #$half $clock_port = 1'b0;"
puts $bench "    end"
foreach port $resets {
    puts $bench "    $port = 1'b1;"
}
puts $bench "    for (int cycle = 0; cycle < 4; cycle++) begin"
puts $bench "      #$half $clock_port = 1'b1;"
puts $bench "      #$half $clock_port = 1'b0;"
puts $bench "    end"
puts $bench ""
puts $bench "    run(1'b0);"
puts $bench "    for (int chain = 0; chain < CHAINS; chain++)"
puts $bench "      \$display(\"flush  chain %0d errors %0d\", chain, errors\[chain\]);"
puts $bench "    run(1'b1);"
puts $bench "    check_order();"
puts $bench "    for (int chain = 0; chain < CHAINS; chain++) begin"
puts $bench "      automatic int measured = -1;"
puts $bench "      for (int shift = 0; shift < CYCLES - 16 && measured < 0; shift++)"
puts $bench "        if (compare(chain, shift) == 0) measured = shift;"
puts $bench "      if (order_errors\[chain\] != 0) failed++;"
puts $bench "      \$display(\"random chain %0d errors %0d order %0d cells %0d delay %0d measured %0d\","
puts $bench "               chain, errors\[chain\], order_errors\[chain\], length\[chain\], delay\[chain\], measured);"
puts $bench "    end"
puts $bench "    if (failed != 0) \$error(\"scan shift failed\");"
puts $bench "    \$finish;"
puts $bench "  end"
puts $bench ""
puts $bench "endmodule"
close $bench

# ================================================================
# Simulation
# ================================================================
set files [open $work_dir/files.f w]
puts $files $work_dir/cells.v
puts $files scripts/scan_check_cells.v
foreach netlist $netlists {
    puts $files $netlist
}
puts $files $work_dir/scan_check_tb.sv
close $files

set status [catch {exec make --no-print-directory -f tools/scan_sim.mk SCAN_DIR=$work_dir SEED=$seed \
                       NETLIST=$netlists scan-sim 2>@1} output]
set log [open $work_dir/sim.log w]
puts $log $output
close $log

# ================================================================
# Results
# ================================================================
foreach line [split $output "\n"] {
    if {[regexp {^flush\s+chain (\d+) errors (\d+)} $line -> index count]} {
        set flush_errors($index) $count
    } elseif {[regexp {^random chain (\d+) errors (\d+) order (\d+) cells (\d+) delay (\d+) measured (-?\d+)} \
                   $line -> index count order length expected measured]} {
        set random_errors($index) $count
        set order_errors($index)  $order
        set measured_delay($index) $measured
    } elseif {[regexp {holds} $line]} {
        puts $line
    }
}

set failures 0
puts [format "%-6s %-8s %-9s %-9s %-6s %-7s %-6s %s" chain cells expected measured flush random order result]
set index 0
foreach chain $chains {
    if {![info exists random_errors($index)]} {
        puts [format "%-6s %-8d %-9d %-9s %-6s %-7s %-6s %s" $chain [llength $cells($chain)] $delay($chain) - - - - FAIL]
        incr failures
        incr index
        continue
    }
    set good [expr {$flush_errors($index) == 0 && $random_errors($index) == 0 && $order_errors($index) == 0}]
    puts [format "%-6s %-8d %-9d %-9d %-6d %-7d %-6d %s" $chain [llength $cells($chain)] $delay($chain) \
              $measured_delay($index) $flush_errors($index) $random_errors($index) $order_errors($index) \
              [expr {$good ? "PASS" : "FAIL"}]]
    if {!$good} {
        incr failures
    }
    incr index
}

puts ""
puts "coverage  $covered flops in chains, $excluded reset synchronizer stages and [llength $spares] spare flops out of them"
foreach fault $coverage_faults {
    puts "FAIL  $fault"
}
puts "spare flops out of the chains, [llength $spares] by group:"
set spares [lsort $spares]
for {set first 0} {$first < [llength $spares]} {incr first 4} {
    puts "  [join [lrange $spares $first [expr {$first + 3}]] {  }]"
}

if {$status != 0 || $failures != 0 || [llength $coverage_faults] != 0} {
    puts "scan check: FAIL ($failures of [llength $chains] chains, [llength $coverage_faults] coverage faults,\
          simulation log in $work_dir/sim.log)"
    exit 1
}
puts "scan check: PASS ([llength $chains] chains, [llength $spares] spare flops left out)"
