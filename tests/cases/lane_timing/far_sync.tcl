# ------------------------------------------------------------------
# far_sync.tcl  Lane layout with one Gray bit's synchronizer moved away
# ------------------------------------------------------------------

# Moves the first stage of write pointer bit 0 to the corner of the
# partition farthest from the bit's source register, so that bit
# reaches its synchronizer long after the others.
# check_lane_timing.tcl must fail on the result.
source flow/vigor_lane/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set stage {}
foreach inst [$block getInsts] {
    if {[regexp {^u_buffer\.u_write_sync\.stage\\?\[0\\?\]} [$inst getName]]} {
        set stage $inst
    }
}
if {$stage eq {}} {
    error "no first stage for write pointer bit 0"
}
foreach pin [[[$stage findITerm D] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
        lassign [[$pin getInst] getLocation] source_x source_y
    }
}
set core    [$block getCoreArea]
set top     [expr {[$core yMax] - [[$stage getMaster] getHeight]}]
set right   [expr {[$core xMax] - [[$stage getMaster] getWidth]}]
set longest -1
foreach corner [list [list [$core xMin] [$core yMin]] [list $right [$core yMin]] [list [$core xMin] $top] [list $right $top]] {
    lassign $corner x y
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    if {$distance > $longest} {
        set longest $distance
        set far     $corner
    }
}
$stage setLocation {*}$far
write_def $::env(BAD_DEF)
