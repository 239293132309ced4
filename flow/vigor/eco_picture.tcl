# ------------------------------------------------------------------
# eco_picture.tcl  Picture of the ECO's changed area
# ------------------------------------------------------------------

# START and DEF name the start and the ECO's final DEF, PNG the picture;
# run in openroad.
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
    if {[dict exists $start_cells $name] || [string match "FILLER*" $name]} {
        continue
    }
    lappend new_cells $inst
}
if {[llength $new_cells] == 0} {
    puts "ECO PICTURE FAIL  no cell of the ECO found"
    exit 1
}

set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst $new_cells {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
}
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
# The new cells are highlighted in batches of exact-name patterns.
set patterns {}
foreach inst $new_cells {
    lappend patterns "^[regsub -all {[][\\.()*+?^$|{}]} [$inst getName] {\\&}]\$"
    if {[llength $patterns] == 50} {
        select -type Inst -name [join $patterns |] -highlight 1
        set patterns {}
    }
}
if {[llength $patterns] > 0} {
    select -type Inst -name [join $patterns |] -highlight 1
}
save_image -area $area -width 1000 $::env(PNG)
