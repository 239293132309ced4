# ------------------------------------------------------------------
# bad_chains.tcl  Broken and swapped chains the scan check rejects
# ------------------------------------------------------------------

# Takes BLOCK, NETLIST, CHAINS and PARTS as the scan check does, writes
# faulty copies of the first netlist and runs the check on each with
# the other netlists unchanged. It exits 0 only if the check fails
# every one, and the coverage faults for their own reason.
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

# Unchained: a spare flop renamed as a functional one stays out of
# every chain.
if {![regexp {[ \\](spare_\d+_\d+_flop_\S+) } $text -> spare]} {
    error "no spare flop in $netlist"
}
set held [regsub {^spare_} $spare held_]
set unchained [regsub " $spare " $text " $held "]
set expected(unchained) "FAIL  flop $held \\(\\S+\\) is in no chain"
puts "unchained: $spare renamed $held"

# Chained spare: a chain member of the first chain takes a spare's name,
# in the netlist and in the chain report alike.
set chained_spare spare_99_99_flop_chained
set start [string first "\\$one " $text]
if {$start < 0} {
    set start [string first " $one (" $text]
}
set in_chain [string replace $text $start [expr {$start + [string length $one] + 1}] " $chained_spare "]
set report [open $chain_file]
set lines {}
foreach line [split [read $report] "\n"] {
    if {[lindex $line 0] eq "cell" && [string map {\\ {}} [lindex $line 5]] eq $one} {
        set line [lreplace $line 5 5 $chained_spare]
    }
    lappend lines $line
}
close $report
set chains_in_chain $work_dir/in_chain.rpt
set output [open $chains_in_chain w]
puts -nonewline $output [join $lines "\n"]
close $output
set expected(in_chain) "FAIL  spare flop $chained_spare is in chain"
puts "in_chain: $one renamed $chained_spare in chain [lindex $chains 0]"

# ================================================================
# Checks
# ================================================================
set faults {broken swapped unchained in_chain}
set caught 0
foreach fault $faults {
    set output [open $work_dir/$fault.v w]
    puts -nonewline $output [set $fault]
    close $output

    set ::env(NETLIST)  [concat $work_dir/$fault.v [lrange $netlists 1 end]]
    set ::env(SCAN_DIR) $work_dir/$fault
    set ::env(CHAINS)   [expr {$fault eq "in_chain" ? $chains_in_chain : $chain_file}]
    set status [catch {exec tclsh scripts/scan_check.tcl} result]
    regsub {\nchild process exited abnormally$} $result {} result
    puts $result
    if {$status != 0 && (![info exists expected($fault)] || [regexp -line "^$expected($fault)" $result])} {
        incr caught
    }
}

if {$caught != [llength $faults]} {
    puts "bad chains: the scan check passed [expr {[llength $faults] - $caught}] of [llength $faults] faulty netlists"
    exit 1
}
puts "bad chains: all [llength $faults] faults rejected"
