# ------------------------------------------------------------------
# spares_picture.tcl  Layout of a level with its spare groups
# ------------------------------------------------------------------

# BLOCK names the level, DEF its layout and PNG the picture.
# Highlighting needs openroad's GUI mode (-gui, offscreen is enough).
source flow/$::env(BLOCK)/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def -continue_on_errors $::env(DEF)

set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        select -type Inst -name [$inst getName] -highlight 0
        incr spares
    }
}
if {$spares == 0} {
    puts "SPARES PICTURE FAIL  no spare cell in $::env(DEF)"
    exit 1
}
puts "SPARES PICTURE  $spares spare cells highlighted"

# Supply straps would hide the cells, so they leave the picture only.
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}] \
    -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1000}] $::env(PNG)
