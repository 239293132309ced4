# ------------------------------------------------------------------
# bad_chains.tcl  Broken and swapped chains the scan check rejects
# ------------------------------------------------------------------

# Takes BLOCK, NETLIST, CHAINS and PARTS as the scan check does, writes
# two faulty copies of the first netlist and runs the check on each with
# the other netlists unchanged. It exits 0 only if the check fails both.
set block_name $::env(BLOCK)
set netlists   $::env(NETLIST)
set netlist    [lindex $netlists 0]
set chain_file $::env(CHAINS)
set work_dir   build/scan/bad_$block_name

file mkdir $work_dir
set source [open $netlist]
set text [read $source]
close $source

# ================================================================
# Chain members
# ================================================================
set report [open $chain_file]
foreach line [split [read $report] "\n"] {
    if {[lindex $line 0] eq "cell"} {
        lappend members([lindex $line 1]) [string map {\\ {}} [lindex $line 5]]
    }
}
close $report
set chains [lsort -integer [array names members]]

# Range of the net on a cell's scan data pin
proc scan_data_range {text name} {
    set start [string first "\\$name " $text]
    if {$start < 0} {
        set start [string first " $name (" $text]
    }
    if {$start < 0} {
        error "no cell $name in the netlist"
    }
    set pin   [string first ".SCD(" $text $start]
    set first [expr {$pin + 5}]
    set depth 1
    for {set i $first} {$depth > 0} {incr i} {
        switch -- [string index $text $i] {
            ( { incr depth }
            ) { incr depth -1 }
        }
    }
    return [list $first [expr {$i - 2}]]
}

# ================================================================
# Faults
# ================================================================

# Broken: the middle cell of the last chain loses its scan input.
set chain [lindex $chains end]
set cell  [lindex $members($chain) [expr {[llength $members($chain)] / 2}]]
lassign [scan_data_range $text $cell] first last
set broken [string replace $text $first $last ""]
puts "broken:  chain $chain, $cell has no scan input"

# Swapped: two neighbouring cells of the first chain trade scan inputs,
# which takes one of them out of the chain.
set chain  [lindex $chains 0]
set middle [expr {[llength $members($chain)] / 2}]
set one    [lindex $members($chain) $middle]
set two    [lindex $members($chain) [expr {$middle + 1}]]
lassign [scan_data_range $text $one] one_first one_last
lassign [scan_data_range $text $two] two_first two_last
set one_net [string range $text $one_first $one_last]
set two_net [string range $text $two_first $two_last]
set swapped $text
if {$one_first > $two_first} {
    set swapped [string replace $swapped $one_first $one_last $two_net]
    set swapped [string replace $swapped $two_first $two_last $one_net]
} else {
    set swapped [string replace $swapped $two_first $two_last $one_net]
    set swapped [string replace $swapped $one_first $one_last $two_net]
}
puts "swapped: chain $chain, $one and $two trade scan inputs"

# ================================================================
# Checks
# ================================================================
set caught 0
foreach fault {broken swapped} {
    set output [open $work_dir/$fault.v w]
    puts -nonewline $output [set $fault]
    close $output

    set ::env(NETLIST)  [concat $work_dir/$fault.v [lrange $netlists 1 end]]
    set ::env(SCAN_DIR) $work_dir/$fault
    set status [catch {exec tclsh scripts/scan_check.tcl} result]
    regsub {\nchild process exited abnormally$} $result {} result
    puts $result
    if {$status != 0} {
        incr caught
    }
}

if {$caught != 2} {
    puts "bad chains: the scan check passed [expr {2 - $caught}] faulty netlists"
    exit 1
}
puts "bad chains: both faults rejected"
