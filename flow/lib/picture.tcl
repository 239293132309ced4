# ------------------------------------------------------------------
# picture.tcl  Layout picture of either level
# ------------------------------------------------------------------

# BLOCK names the level, DEF the stage and PNG the picture.
source flow/$::env(BLOCK)/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# Supply straps would hide the cells, so they leave the picture only.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1000}] $::env(PNG)
