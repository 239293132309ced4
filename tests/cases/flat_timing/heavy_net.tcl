# ------------------------------------------------------------------
# heavy_net.tcl  Top parasitics with one net's capacitance scaled
# ------------------------------------------------------------------

# Finds the top net on pin PIN of instance INSTANCE in NETLIST, and
# writes SPEF to BAD_SPEF with that net's ground capacitance scaled by
# FACTOR. Run in tclsh from the project's root.
set netlist  $::env(NETLIST)
set instance $::env(INSTANCE)
set pin      $::env(PIN)
set factor   $::env(FACTOR)

# ================================================================
# Net on the pin
# ================================================================
set stream [open $netlist]
set text   [read $stream]
close $stream

set start [string first " $instance (" $text]
if {$start < 0} {
    error "no instance $instance in $netlist"
}
set end [string first ");" $text $start]
if {![regexp -start $start -- "\\.$pin\\(\\s*(\\\\\\S+ |\[^ ()\]+)\\s*\\)" [string range $text 0 $end] -> net]} {
    error "no pin $pin on $instance"
}
set net [string trim $net]
set net [string map {\\ {}} $net]
unset text

# SPEF escapes the hierarchy dots and bus brackets of a name.
set spef_net [string map {. \\. [ \\[ ] \\]} $net]
puts "net $net"

# ================================================================
# Parasitics
# ================================================================
set input  [open $::env(SPEF)]
set output [open $::env(BAD_SPEF) w]
set index  ""
set inside 0
set scaled 0
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {$index eq "" && [lindex $words 1] eq $spef_net && [regexp {^\*\d+$} [lindex $words 0]]} {
        set index [lindex $words 0]
    }
    if {[lindex $words 0] eq "*D_NET"} {
        set inside [expr {$index ne "" && [lindex $words 1] eq $index}]
        if {$inside} {
            set line "*D_NET $index [expr {[lindex $words 2] * $factor}]"
        }
    } elseif {$inside && [lindex $words 0] eq "*END"} {
        set inside 0
    } elseif {$inside && [llength $words] == 3 && [string is double -strict [lindex $words 2]]} {
        set line "[lindex $words 0] [lindex $words 1] [expr {[lindex $words 2] * $factor}]"
        incr scaled
    }
    puts $output $line
}
close $input
close $output

if {$scaled == 0} {
    error "no capacitance of $net found in $::env(SPEF)"
}
puts "scaled $scaled capacitances of $net ($index) by $factor"
