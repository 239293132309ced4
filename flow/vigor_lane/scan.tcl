# ------------------------------------------------------------------
# scan.tcl  Scan flop swap ahead of the floorplan
# ------------------------------------------------------------------

# Replaces every register of a listed master by its scan twin, keeping
# the instance name and every connection. The scan pins stay open
# until the chains are stitched.
proc scan_swap {} {
    global scan_pairs scan_exclude
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_pairs $plain] || [regexp $scan_exclude [$inst getName]]} {
            continue
        }
        set name  [$inst getName]
        set nets  {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_pairs $plain]] $name]
        foreach {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        incr swapped
    }
    puts "Scan swap           $swapped registers"
}
