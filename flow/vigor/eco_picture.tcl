# ------------------------------------------------------------------
# eco_picture.tcl  Picture of the ECO's changed area
# ------------------------------------------------------------------

# START and DEF name the start and the ECO's final DEF, PNG the picture.
# Highlighting needs openroad's GUI mode (-gui, offscreen is enough).
source flow/vigor/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# ================================================================
# Cells of the start
# ================================================================
set start_cells [dict create]
set in_components 0
set file [open $::env(START)]
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set start_cells $name 1
    }
}
close $file

# ================================================================
# New cells and their area
# ================================================================
set block [ord::get_db_block]
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [string match "*FILLER*" $name]} {
        continue
    }
    lappend new_cells $inst
}
if {[llength $new_cells] == 0} {
    puts "ECO PICTURE FAIL  no cell of the ECO found"
    exit 1
}

# The picture frames the middle 80% of the new cells in each axis, since
# a few buffers sit at the far ports and would shrink the cells to dots.
set xs {}
set ys {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set xs    [lsort -integer $xs]
set ys    [lsort -integer $ys]
set low   [expr {[llength $xs] / 10}]
set high  [expr {[llength $xs] - 1 - $low}]
set x_min [lindex $xs $low]
set x_max [lindex $xs $high]
set y_min [lindex $ys $low]
set y_max [lindex $ys $high]
set units  [$block getDbUnitsPerMicron]
set margin [expr {20 * $units}]
set area   [list [expr {($x_min - $margin) / double($units)}] [expr {($y_min - $margin) / double($units)}] \
                 [expr {($x_max + $margin) / double($units)}] [expr {($y_max + $margin) / double($units)}]]
puts [format "ECO PICTURE  %d new cells within %s um" [llength $new_cells] $area]

# ================================================================
# Picture
# ================================================================
# Supply straps would hide the cells, so they leave the picture only.
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
# The new cells are highlighted one by one, by exact name.
foreach inst $new_cells {
    select -type Inst -name [$inst getName] -highlight 0
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -area $area -width 1000 $::env(PNG)
