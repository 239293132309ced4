# ------------------------------------------------------------------
# eco_picture.tcl  Spares and wires changed by an ECO
# ------------------------------------------------------------------

# BLOCK names the level, DEF the ECO's final layout, USED the spares it
# took, CHANGES its list of changed nets and PNG the picture.
# Highlighting needs openroad's GUI mode (-gui, offscreen is enough).
source flow/$::env(BLOCK)/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ================================================================
# Spares and nets of the ECO
# ================================================================
set spares {}
set file [open $::env(USED)]
while {[gets $file line] >= 0} {
    if {[llength $line] == 3 && ![string match "#*" $line]} {
        set inst [$block findInst [lindex $line 1]]
        if {$inst eq "NULL"} {
            puts "ECO PICTURE FAIL  no spare [lindex $line 1] in $::env(DEF)"
            exit 1
        }
        lappend spares $inst
    }
}
close $file

set changed [dict create]
set file [open $::env(CHANGES)]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] in {repinned rerouted}} {
        dict set changed [lindex $line 1] 1
    }
}
close $file

if {[llength $spares] == 0 || [dict size $changed] == 0} {
    puts "ECO PICTURE FAIL  no spare or changed net in $::env(USED) and $::env(CHANGES)"
    exit 1
}

# ================================================================
# Area
# ================================================================
# The spares taken, with 15 um around them
set margin [expr {15 * $units}]
set x_min  inf
set y_min  inf
set x_max -inf
set y_max -inf
foreach inst $spares {
    set box   [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin] - $margin)}]
    set y_min [expr {min($y_min, [$box yMin] - $margin)}]
    set x_max [expr {max($x_max, [$box xMax] + $margin)}]
    set y_max [expr {max($y_max, [$box yMax] + $margin)}]
}
set area [lmap value [list $x_min $y_min $x_max $y_max] {expr {$value / double($units)}}]

# ================================================================
# Picture
# ================================================================
# Only the ECO's nets keep their wires, and the supply straps go, so
# that the new wiring shows among the cells.
set eco_nets   0
set other_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    } elseif {![dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } elseif {[string match eco_* [$net getName]]} {
        select -type Net -name [$net getName] -highlight 1
        incr eco_nets
    } else {
        select -type Net -name [$net getName] -highlight 2
        incr other_nets
    }
}
foreach inst $spares {
    select -type Inst -name [$inst getName] -highlight 4
}
puts [format "ECO PICTURE  %d spares, %d eco_* nets and %d other changed nets within %s um" \
          [llength $spares] $eco_nets $other_nets [lmap value $area {format %.1f $value}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -area $area -width 1200 $::env(PNG)
