# ------------------------------------------------------------------
# floorplan.tcl  Partition outline, buffer macro, pins and grid
# ------------------------------------------------------------------

set stage_input build/vigor_lane/synth/synth.v
source flow/vigor_lane/open.tcl
source flow/vigor_lane/scan.tcl

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Scan flops
# ================================================================
# Swapped before the outline is sized, so the area counts them.
scan_swap

# ================================================================
# Outline
# ================================================================
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite CoreSite]] ne "NULL"} {
        set site $found
    }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

set buffer_cell   [[ord::get_db] findMaster $buffer_master]
set buffer_width  [expr {[$buffer_cell getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_cell getHeight] / double($dbu)}]

set cell_area     0.0
set datapath_area 0.0
set register_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set buffer_inst $inst
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
        set register_area [expr {$register_area + $area}]
        if {[regexp $datapath_pattern [$inst getName]]} {
            set datapath_area [expr {$datapath_area + $area}]
        }
    }
}
set macro_area [expr {$buffer_width * $buffer_height}]

# Area rule: the placed cells and the buffer fill the core to the
# utilization target. Placement grows the synthesized cells, scan flops
# included, by the measured layout growth.
set core_width  [expr {$partition_width - 2 * $edge_margin_x}]
set core_needed [expr {($layout_growth * $cell_area + $macro_area) / $utilization}]
set core_rows   [expr {int(ceil($core_needed / $core_width / $row_height))}]
set die_height  [expr {$core_rows * $row_height + 2 * $edge_margin_y}]

puts [format "Cells               %.0f um2, buffer %.0f um2" $cell_area $macro_area]
puts [format "Partition           %.2f x %.2f um, %d rows" $partition_width $die_height $core_rows]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $partition_width $die_height] \
    -core_area [list $edge_margin_x $edge_margin_y [expr {$partition_width - $edge_margin_x}] [expr {$die_height - $edge_margin_y}]]

# Tracks start at the origin, so a mirrored copy keeps its vertical
# pins on the top's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers -clock $clock_layers

# ================================================================
# Elastic buffer
# ================================================================
# Mirrored so that its pins face north. The finder and mappers take the
# band between the buffer and the north edge, sized by the share of
# their registers in the register area.
set datapath_share [expr {$datapath_area / $register_area}]
set band_height    [expr {$datapath_share * $layout_growth * $cell_area / $utilization / $core_width}]
set buffer_x [snap_down [expr {($partition_width - $buffer_width) / 2}] $site_width]
set buffer_y [snap_down [expr {$die_height - $edge_margin_y - $band_height - $buffer_halo - $buffer_height - $edge_margin_y}] $row_height]
set buffer_y [expr {max($buffer_y, $edge_margin_y + 4 * $row_height)}]

place_macro -macro_name [$buffer_inst getName] -location [list $buffer_x $buffer_y] -orientation MX -exact
$buffer_inst setPlacementStatus FIRM
puts [format "Buffer              at %.2f %.2f MX, datapath band %.1f um (%.0f %% of registers)" \
          $buffer_x $buffer_y $band_height [expr {100 * $datapath_share}]]

set_macro_halo -macro_name [$buffer_inst getName] -halo [list $buffer_halo $buffer_halo]
cut_rows -halo_width_x $buffer_halo -halo_width_y $buffer_halo -row_min_width $row_min_width

# ================================================================
# Pins
# ================================================================
# Lane pins face the PHY in the middle of the south edge. The core
# interface takes the east end of the north edge, which faces the
# corridor in R0 and, mirrored, in MY.
set port_names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend port_names [$bterm getName]
    }
}
set south {}
foreach pattern $south_pins {
    lappend south {*}[lsearch -all -inline -glob $port_names $pattern]
}
set north [lsearch -all -inline -not -regexp $port_names [join [lmap name $south {string map {[ \\[ ] \\]} ^$name$}] |]]

set south_west [snap_down [expr {$partition_width / 3}] $site_width]
set south_east [snap_up [expr {2 * $partition_width / 3}] $site_width]
set north_west [snap_down [expr {$partition_width * (1 - $north_span)}] $site_width]
set north_east [expr {$partition_width - $edge_margin_x}]

set_io_pin_constraint -pin_names $south -region bottom:$south_west-$south_east
set_io_pin_constraint -pin_names $north -region top:$north_west-$north_east
place_pins -hor_layers Metal3 -ver_layers $pin_layers
puts "Pins                [llength $south] south, [llength $north] north"

# ================================================================
# Lane clock mux
# ================================================================
# In shift mode core_clk reaches the lane tree through the mux, so the
# mux stands right at the core_clk pin. Its lane_clk input then takes
# the long way from the south edge, where the lane budget has room.
set mux_inst  [$block findInst $lane_clock_mux]
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set top_row   {}
foreach row [$block getRows] {
    if {$top_row eq {} || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
        set top_row $row
    }
}
set mux_x [expr {round((([$clock_pin xMin] + [$clock_pin xMax]) / 2 - [[$mux_inst getMaster] getWidth] / 2) / ($site_width * $dbu)) * round($site_width * $dbu)}]
$mux_inst setOrient [$top_row getOrient]
$mux_inst setLocation $mux_x [[$top_row getBBox] yMin]
$mux_inst setPlacementStatus FIRM
puts [format "Clock mux           at %.2f %.2f" [expr {$mux_x / double($dbu)}] [expr {[[$top_row getBBox] yMin] / double($dbu)}]]

# ================================================================
# Power grid
# ================================================================
source flow/vigor_lane/grid.tcl

write_db build/vigor_lane/1_floorplan.odb
