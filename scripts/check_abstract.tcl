# ------------------------------------------------------------------
# check_abstract.tcl  Abstract placed as a macro in a test die
# ------------------------------------------------------------------

set level   $::env(LEVEL)
set lef     $::env(LEF)
set liberty $::env(LIBERTY)
set netlist $::env(NETLIST)
set work    $::env(WORK_DIR)
source flow/$level/setup.tcl

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

# ================================================================
# Ports the netlist gives the block
# ================================================================
# Bus ports appear bit by bit in the abstract.
set netlist_bits {}
set netlist_text [exec grep -E "^\\s*(input|output|inout)\\s" $netlist]
foreach line [split $netlist_text "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+);} $line -> direction high low name]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend netlist_bits "$name\[$bit\]"
        }
    } elseif {[regexp {^\s*(input|output|inout)\s+(\S+);} $line -> direction name]} {
        lappend netlist_bits $name
    }
}

# ================================================================
# Test die
# ================================================================
read_lef $tech_lef
read_lef $lef
read_liberty $liberty

set die_netlist $work/${design_name}_die.v
set die_file [open $die_netlist w]
puts $die_file "module ${design_name}_die ();\n  $design_name u_block ();\nendmodule"
close $die_file
read_verilog $die_netlist
link_design ${design_name}_die

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $design_name]
set units  [$block getDefUnits]
set margin [expr {50 * $units}]
set width  [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::Rect [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]]
set instance [$block findInst u_block]
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM
puts [format "placed %s (%.2f x %.2f um) at %.1f um in a die of %.2f x %.2f um" $design_name \
          [expr {double($width) / $units}] [expr {double($height) / $units}] [expr {double($margin) / $units}] \
          [expr {double($width + 2 * $margin) / $units}] [expr {double($height + 2 * $margin) / $units}]]

# ================================================================
# Pins
# ================================================================
set signal_pins 0
set south_pins  0
set layer_count [dict create]
set abstract_pins {}
foreach terminal [$master getMTerms] {
    set name [$terminal getName]
    lappend abstract_pins $name
    set shapes 0
    set layers {}
    foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] {
            incr shapes
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {$shapes == 0} {
        fail "pin $name has no shape"
        continue
    }
    set iterm [$instance findITerm $name]
    set box [$iterm getBBox]
    if {[$box xMin] < $margin || [$box yMin] < $margin
        || [$box xMax] > $margin + $width || [$box yMax] > $margin + $height} {
        fail "pin $name lies outside the placed block"
    }
    if {[$terminal getSigType] in {POWER GROUND}} {
        puts [format "supply %-4s %4d shapes on %s" $name $shapes [join $layers ", "]]
        continue
    }
    incr signal_pins
    foreach layer $layers {
        dict incr layer_count $layer
        if {$layer ni $pin_layers} {
            fail "pin $name is on $layer, outside the pin layers $pin_layers"
        }
    }
    if {[$box yMin] == $margin} {
        incr south_pins
    }
}
puts "signal pins $signal_pins, on the south edge $south_pins"
dict for {layer count} $layer_count {
    puts [format "  %-10s %4d pins" $layer $count]
}

foreach net {VDD VSS} {
    if {$net ni $abstract_pins} {
        fail "no supply pin $net"
    }
}
foreach bit $netlist_bits {
    if {$bit ni $abstract_pins} {
        fail "port $bit of the netlist has no pin in the abstract"
    }
}
foreach name $abstract_pins {
    if {$name ni $netlist_bits && $name ni {VDD VSS}} {
        fail "pin $name of the abstract is no port of the netlist"
    }
}
if {$level eq "vigor" && $south_pins != $signal_pins} {
    fail "[expr {$signal_pins - $south_pins}] signal pins are not on the south edge"
}

# ================================================================
# Obstructions
# ================================================================
set obstructed [dict create]
set area       [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstructed $layer
    dict set area $layer [expr {([dict exists $area $layer] ? [dict get $area $layer] : 0.0)
                                + double([$box getDX]) * [$box getDY] / $units / $units}]
}
set block_area [expr {double($width) * $height / $units / $units}]
foreach layer [dict keys $obstructed] {
    puts [format "obstruction %-10s %4d shapes, %5.1f%% of the outline" $layer \
              [dict get $obstructed $layer] [expr {100.0 * [dict get $area $layer] / $block_area}]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $obstructed $layer]} {
        fail "no obstruction on signal layer $layer"
    }
}

# ================================================================
# Verdict
# ================================================================
write_def $work/${design_name}_die.def
if {$failures > 0} {
    puts "ABSTRACT CHECK FAIL  $failures findings"
    exit 1
}
puts "ABSTRACT CHECK PASS"
