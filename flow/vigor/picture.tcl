# ------------------------------------------------------------------
# picture.tcl  Layout picture of a top stage
# ------------------------------------------------------------------

# DEF names the stage's design and PNG the picture; run in openroad.
source flow/vigor/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# The supply straps would cover the cells and channels, so the picture leaves
# them out; the design on disk keeps them.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
save_image -width 1400 $::env(PNG)
