# ------------------------------------------------------------------
# handoff_sdc.tcl  Stand-alone SDC of one level and mode
# ------------------------------------------------------------------

set level   $::env(LEVEL)
set mode    $::env(MODE)
set netlist $::env(NETLIST)
set spefs   [dict create slow $::env(SLOW_SPEF) fast $::env(FAST_SPEF)]
set output  $::env(OUTPUT)
set corners {slow fast}

source flow/$level/setup.tcl
set constraints constraints/$design_name.$mode.sdc

# ================================================================
# Design at the sign-off corners
# ================================================================
define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_lib($corner) {
        read_liberty -corner $corner $lib
    }
}

# The abstracts let the helper tell macros from registers, as in
# sign-off, which reads the layout.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $netlist
link_design $design_name

foreach corner $corners {
    read_spef -corner $corner [dict get $spefs $corner]
}

# ================================================================
# Arrival references
# ================================================================
# The constraint file asks the sign-off helper for the register whose
# clock arrival is nearest the tree's mean. With both corners loaded,
# the helper takes the register nearest the mean at both of them.
set ::clock_tree_built 1
read_sdc $constraints

set reference [dict create]
foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set pin   [string range $key [string length $clock,] end]
    if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
        error "$clock has two arrival references, [dict get $reference $clock] and $pin"
    }
    dict set reference $clock $pin
}

set mean [dict create]
dict for {clock pin} $reference {
    foreach corner $corners {
        set arrival [mean_clock_arrival $clock $corner]
        dict set mean $clock $corner $arrival
        puts [format "%-10s %-5s mean arrival %6.3f ns  reference %s" $clock $corner $arrival $pin]
    }
}

# ================================================================
# Hand-off text
# ================================================================
set source_file [open $constraints]
set lines [split [read -nonewline $source_file] "\n"]
close $source_file

set clocks_done 0
set dropped_blank 0
set text {}
foreach line $lines {
    if {[regexp {^source\s+\S*/sdc\.tcl\s*$} $line]} {
        set dropped_blank 1
        continue
    }
    if {$dropped_blank && [string trim $line] eq ""} {
        set dropped_blank 0
        continue
    }
    set dropped_blank 0

    if {[regexp {^#\s+(\S+\.sdc)\s+(.*)$} $line -> file_name description]} {
        lappend text "# $file_name  $description, hand-off"
        continue
    }

    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        if {![dict exists $reference $clock]} {
            error "$constraints: no arrival reference was resolved for $clock"
        }
        lappend text "# Port budgets count from the mean $clock arrival at the block's" \
                     [format "# registers, %.3f ns after the pin at slow and %.3f ns at fast." \
                          [dict get $mean $clock slow] [dict get $mean $clock fast]] \
                     "# The register named here is the one nearest that mean at both." \
                     "set ${clock}_reference {[dict get $reference $clock]}" \
                     "set $variable \[list -clock $clock -reference_pin \[get_pins \$${clock}_reference\]\]"
        continue
    }

    # The block's trees are built, so its clocks are propagated.
    if {!$clocks_done && [regexp {^#\s+Mode\s*$} $line]} {
        set rule [lindex $text end]
        set text [lreplace $text end-1 end]
        lappend text "" "# Routed clock trees" "set_propagated_clock \[all_clocks\]" "" $rule $line
        set clocks_done 1
        continue
    }
    lappend text $line
}
if {!$clocks_done} {
    error "$constraints: no Mode section after the clocks"
}

# Banner note on where the file comes from
set banner_end [lsearch -regexp [lrange $text 1 end] {^# -+$}]
set text [linsert $text [expr {$banner_end + 2}] "" \
              "# Written by scripts/handoff_sdc.tcl from $constraints" \
              "# on the routed netlist. It sources nothing." \
              "# Parasitics: [file tail [dict get $spefs slow]] and [file tail [dict get $spefs fast]]," \
              "# $::env(EXTRACTION)."]

set handoff [open $output w]
puts $handoff [join $text "\n"]
close $handoff
puts "written $output"
