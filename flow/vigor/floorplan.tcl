# ------------------------------------------------------------------
# floorplan.tcl  Top-level die, partitions, banks and pins
# ------------------------------------------------------------------

set stage_input build/vigor/synth/synth.v
source flow/vigor/open.tcl
source flow/vigor_lane/scan.tcl

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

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
# Swapped before the die is sized, so the area counts them.
scan_swap

# ================================================================
# Sizes from the abstracts
# ================================================================
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getClass] eq "CORE"} {
            set site $candidate
        }
    }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

set lane_cell   [[ord::get_db] findMaster $lane_master]
set lane_width  [expr {[$lane_cell getWidth] / double($dbu)}]
set lane_height [expr {[$lane_cell getHeight] / double($dbu)}]
set bank_cell   [[ord::get_db] findMaster $bank_master]
set bank_width  [expr {[$bank_cell getWidth] / double($dbu)}]
set bank_height [expr {[$bank_cell getHeight] / double($dbu)}]

set lanes [instances_of $lane_master]
set banks [instances_of $bank_master]
if {[llength $lanes] != 4 || [llength $banks] != 16} {
    error "expected 4 $lane_master and 16 $bank_master, found [llength $lanes] and [llength $banks]"
}
puts [format "Partition %s  %.2f x %.2f um" $lane_master $lane_width $lane_height]

# ================================================================
# Die size
# ================================================================
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set bank_area [expr {16 * $bank_width * $bank_height}]
set lane_area [expr {4 * $lane_width * $lane_height}]

# Height from the area rule, placed cells and banks over the core outside the partitions
set core_needed    [expr {($layout_growth * $cell_area + $bank_area) / $die_utilization + $lane_area}]
set height_by_area [expr {sqrt($core_needed / $aspect_ratio) + 2 * $edge_margin_y}]

# Height from the arrangement of the partition row, lane band and bank columns
set row_width     [expr {4 * $lane_width + 2 * $lane_channel + $corridor_width}]
set column_width  [expr {3 * $bank_width + 2 * $column_channel}]
set pair_height   [expr {2 * $bank_height + $pair_channel}]
set stack_height  [expr {3 * $pair_height + 2 * $pair_gap}]
set width_needed  [expr {max($row_width, $column_width) + 2 * $edge_margin_x + 2 * $site_width}]
set height_by_arrangement [expr {max($pin_clearance + $lane_height + $lane_band + $stack_height + $edge_margin_y,
                                     $width_needed / $aspect_ratio)}]

set core_rows   [expr {int(ceil((max($height_by_area, $height_by_arrangement) - 2 * $edge_margin_y) / $row_height - 1e-6))}]
set die_height  [expr {$core_rows * $row_height + 2 * $edge_margin_y}]
set core_sites  [expr {2 * int(ceil(($aspect_ratio * $die_height - 2 * $edge_margin_x) / $site_width / 2))}]
set die_width   [expr {$core_sites * $site_width + 2 * $edge_margin_x}]

puts [format "Die by area         %.1f um tall (cells %.0f um2, banks %.0f um2)" $height_by_area $cell_area $bank_area]
puts [format "Die by arrangement  %.1f um tall" $height_by_arrangement]
puts [format "Die                 %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin_x $edge_margin_y [expr {$die_width - $edge_margin_x}] [expr {$die_height - $edge_margin_y}]]
# Tracks start at the origin, as in the partition, so that its pins stay
# on the top's tracks in either orientation.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set core_area [expr {($die_width - 2 * $edge_margin_x) * ($die_height - 2 * $edge_margin_y)}]
puts [format "Utilization         %.1f %% expected after placement outside the partitions (target %.0f %%)" \
          [expr {100 * ($layout_growth * $cell_area + $bank_area) / ($core_area - $lane_area)}] [expr {100 * $utilization}]]

# ================================================================
# Partition row
# ================================================================
# The die width is an even number of sites, so a corridor snapped to sites stays centred.
set centre_x      [expr {$die_width / 2}]
set corridor_west [snap_down [expr {$centre_x - $corridor_width / 2}] $site_width]
set corridor_east [expr {$die_width - $corridor_west}]

# R0 partitions keep their west edge on the site grid, mirrored ones their east edge,
# so that the partitions' vertical pins stay on the top's tracks.
set lane_x(2) [snap_down [expr {$corridor_west - $lane_width}] $site_width]
set lane_x(3) [snap_down [expr {$lane_x(2) - $lane_channel - $lane_width}] $site_width]
set lane_x(1) [expr {[snap_up [expr {$corridor_east + $lane_width}] $site_width] - $lane_width}]
set lane_x(0) [expr {[snap_up [expr {$lane_x(1) + 2 * $lane_width + $lane_channel}] $site_width] - $lane_width}]
set lane_orient(3) R0
set lane_orient(2) R0
set lane_orient(1) MY
set lane_orient(0) MY

foreach inst $lanes {
    regexp {(\d+)$} [$inst getName] -> lane
    place_macro -macro_name [$inst getName] -location [list $lane_x($lane) $pin_clearance] \
        -orientation $lane_orient($lane) -exact
    $inst setPlacementStatus FIRM
    set lane_inst($lane) $inst
}
set lane_top [expr {$pin_clearance + $lane_height}]

# ================================================================
# Bank columns
# ================================================================
# Each readout bus serves one bank[1:0] and runs through banks c, c+8, c+4 and
# c+12 to the readout unit, so a pair holds two neighbours on one bus and the
# bus's second pair sits nearer the readout, which lies above the corridor.
# Rows count from the bottom of the outer columns.
#
#   row       west       centre     east
#   2 (top)   0 / 8      5 / 13     1 / 9
#   1         2 / 10     4 / 12     3 / 11
#   0         6 / 14     -          7 / 15
set bank_pairs {
    {0 8}   west   2
    {4 12}  centre 1
    {1 9}   east   2
    {5 13}  centre 2
    {2 10}  west   1
    {6 14}  west   0
    {3 11}  east   1
    {7 15}  east   0
}
set column_x(centre) [snap_down [expr {$centre_x - $bank_width / 2}] $site_width]
set column_x(west)   [snap_down [expr {$column_x(centre) - $column_channel - $bank_width}] $site_width]
set column_x(east)   [snap_up [expr {$column_x(centre) + $bank_width + $column_channel}] $site_width]

# Columns hang from the top edge, so any height beyond the arrangement widens the lane band.
set stack_top [expr {$die_height - $edge_margin_y}]
array set stack_bottom [list west $stack_top centre $stack_top east $stack_top]
foreach inst $banks {
    if {![regexp $bank_index_regexp [$inst getName] -> bank]} {
        error "no bank number in [$inst getName]"
    }
    set bank_inst($bank) $inst
}
foreach {pair column row} $bank_pairs {
    lassign $pair lower upper
    set pair_y [snap_down [expr {$stack_top - (3 - $row) * $pair_height - (2 - $row) * $pair_gap}] $row_height]
    place_macro -macro_name [$bank_inst($lower) getName] -location [list $column_x($column) $pair_y] \
        -orientation MX -exact
    place_macro -macro_name [$bank_inst($upper) getName] -location [list $column_x($column) [expr {$pair_y + $bank_height + $pair_channel}]] \
        -orientation R0 -exact
    $bank_inst($lower) setPlacementStatus FIRM
    $bank_inst($upper) setPlacementStatus FIRM
    set stack_bottom($column) [expr {min($stack_bottom($column), $pair_y)}]
}
puts [format "Lane band           %.1f um above the partition row" [expr {$stack_bottom(west) - $lane_top}]]
puts [format "Centre logic area   %.1f um tall above the corridor" [expr {$stack_bottom(centre) - $lane_top}]]

# ================================================================
# Halos and channels
# ================================================================
foreach inst [concat $lanes $banks] {
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo]
}
# Row pieces narrower than the widest plain channel are dropped, which clears the
# plain channels and the slivers beside the outer bank columns of cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# cut_rows also drops the rows between the partitions' south edge and
# the core edge, where the lane ports' buffers and the partitions'
# antenna diodes belong, so those rows are laid again.
set clearance_top [expr {round(($pin_clearance - $macro_halo) * $dbu)}]
set site_step     [$site getWidth]
foreach y [lsort -unique [lmap row [$block getRows] {[$row getBBox] yMin}]] {
    if {$y + [$site getHeight] > $clearance_top} {
        continue
    }
    set pieces [lsort -integer -index 0 [lmap row [$block getRows] {
        if {[[$row getBBox] yMin] != $y} continue
        list [[$row getBBox] xMin] [[$row getBBox] xMax] [$row getOrient]
    }]]
    for {set i 1} {$i < [llength $pieces]} {incr i} {
        lassign [lindex $pieces [expr {$i - 1}]] - west_end orient
        lassign [lindex $pieces $i] east_start
        odb::dbRow_create $block ROW_clearance_${y}_$i $site $west_end $y $orient HORIZONTAL \
            [expr {($east_start - $west_end) / $site_step}] $site_step
    }
}

# ================================================================
# Pins
# ================================================================
# Lane groups: each port sits right below the partition pin on its net, on that pin's layer.
proc partition_pin {bterm lane_master} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
            return $iterm
        }
    }
    return {}
}

set placed_pins 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(lane_|scan_in|scan_out)} [$bterm getName]]} {
        continue
    }
    set iterm [partition_pin $bterm $lane_master]
    if {$iterm eq {}} {
        continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $pin_x 0] \
        -pin_size [list [expr {[$layer getWidth] / double($dbu)}] 1.0] -force_to_die_boundary
    incr placed_pins
}

# Corridor groups west to east, buses in ascending bit order
set corridor_groups {
    {reg_req reg_write reg_addr* reg_wdata* reg_rdata* reg_ack}
    {gyro_data* gyro_valid gyro_ready}
    {core_clk core_rst_n reg_clk reg_rst_n test_mode scan_en}
    {image_data* image_valid image_ready}
    {scan_in?8? scan_out?8? scan_in?9? scan_out?9?}
}
set port_names {}
foreach bterm [$block getBTerms] {
    lappend port_names [$bterm getName]
}
set corridor_ports {}
foreach group $corridor_groups {
    foreach pattern $group {
        set matches [lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
        if {$matches eq {}} {
            error "no port matches $pattern"
        }
        lappend corridor_ports {*}$matches
    }
}

# Pins alternate between the two vertical layers, so that pins of one layer stand
# two tracks or more apart while the 185 pins fit the corridor.
set pin_span_west [expr {$corridor_west + 2.0}]
set pin_step      [expr {($corridor_east - $corridor_west - 4.0) / ([llength $corridor_ports] - 1)}]
set index 0
foreach name $corridor_ports {
    set layer  [lindex $pin_layers [expr {$index % 2}]]
    set grid   [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
    set pitch  [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
    set pin_x  [expr {$origin + round(($pin_span_west + $index * $pin_step - $origin) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $pin_x 0] \
        -pin_size [list [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}] 1.0] -force_to_die_boundary
    incr placed_pins
    incr index
}

if {$placed_pins != [llength $port_names]} {
    error "placed $placed_pins of [llength $port_names] pins"
}
puts "Pins                $placed_pins on the south edge, [llength $corridor_ports] in the corridor"

# ================================================================
# Power grid
# ================================================================
source flow/vigor/power.tcl

write_db build/vigor/1_floorplan.odb
write_def build/vigor/1_floorplan.def
