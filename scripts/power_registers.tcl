# ------------------------------------------------------------------
# power_registers.tcl  Registers of the RTL with their blocks
# ------------------------------------------------------------------

# Run as yosys -c. Environment: SOURCES (root of the design's files),
# DESIGN (design file), LIBERTY (cells and macros that the RTL
# instantiates) and OUT (JSON written).

package require json

foreach name {SOURCES DESIGN LIBERTY OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}

set channel [open $::env(DESIGN) r]
set design [json::json2dict [read $channel]]
close $channel

foreach library $::env(LIBERTY) {
    yosys read_liberty -lib $library
}

set sources {}
foreach file [dict get $design files] {
    lappend sources [file join $::env(SOURCES) $file]
}
yosys read_slang --top [dict get $design top] {*}$sources
yosys hierarchy -top [dict get $design top]

# Each flop keeps the name of its register and the source line of its
# always block, and register arrays become memories with write ports
yosys proc
yosys flatten
yosys memory_collect
yosys write_json $::env(OUT)
