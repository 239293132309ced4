# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan targets of a placed level
# ------------------------------------------------------------------

# BLOCK names the level (vigor or vigor_lane) and DEF its placed design.
set block_name $::env(BLOCK)
set def_file   $::env(DEF)
set failures   0

proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ================================================================
# Targets
# ================================================================
set utilization_band  0.01
set aspect_target     1.1
set site_width        0.48
set row_height        3.78
set plain_channel_max 25.0
set corridor_min      150.0
set corridor_max      151.0
set pair_channel_min  99.5
set pair_channel_max  100.5
set top_signal_layer  Metal5
set partition_south   {lane_clk lane_data* lane_rst_n scan_in* scan_out*}

# Top pin groups, west to east
set top_pin_groups {
    {lane3    {lane_clk3 lane_data3* lane_rst_n3 scan_in?6? scan_out?6? scan_in?7? scan_out?7?}}
    {lane2    {lane_clk2 lane_data2* lane_rst_n2 scan_in?4? scan_out?4? scan_in?5? scan_out?5?}}
    {register {reg_req reg_write reg_addr* reg_wdata* reg_rdata* reg_ack}}
    {gyro     {gyro_*}}
    {control  {core_clk core_rst_n reg_clk reg_rst_n test_mode scan_en}}
    {image    {image_*}}
    {chains   {scan_in?8? scan_out?8? scan_in?9? scan_out?9?}}
    {lane1    {lane_clk1 lane_data1* lane_rst_n1 scan_in?2? scan_out?2? scan_in?3? scan_out?3?}}
    {lane0    {lane_clk0 lane_data0* lane_rst_n0 scan_in?0? scan_out?0? scan_in?1? scan_out?1?}}
}

# ================================================================
# Design
# ================================================================
source flow/$block_name/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
# The kit writes two via rules as "ViaRULE", which the LEF reader skips, so
# vias that use them are dropped; no check here looks at vias.
read_def -continue_on_errors $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc pin_box {bterm} {
    return [[lindex [$bterm getBPins] 0] getBBox]
}

proc pin_layer {bterm} {
    return [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
}

set partitions {}
set macros     {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[info exists lane_master] && [[$inst getMaster] getName] eq $lane_master} {
        lappend partitions $inst
    } else {
        lappend macros $inst
    }
}

# ================================================================
# Utilization
# ================================================================
set cell_area  0.0
set macro_area 0.0
set lane_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$inst in $partitions} {
        set lane_area [expr {$lane_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![$master isEndCap]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $lane_area}]
set measured  [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization  %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f %%" \
          [expr {100 * $measured}] $cell_area $macro_area $core_area [expr {100 * $utilization}]]
# The target holds at placement. A final layout's figure, which adds the
# trees, repair and hold buffers, is reported only.
if {[info exists ::env(FINAL)]} {
    puts [format "final utilization %.1f %%" [expr {100 * $measured}]]
} elseif {$measured > $utilization + $utilization_band} {
    fail [format "utilization %.1f %% is over the target of %.0f %% by more than a point" \
              [expr {100 * $measured}] [expr {100 * $utilization}]]
} elseif {$measured < $utilization - $utilization_band} {
    fail [format "utilization %.1f %% is under the target of %.0f %% by more than a point" \
              [expr {100 * $measured}] [expr {100 * $utilization}]]
}

# ================================================================
# Aspect ratio
# ================================================================
# The top's die must be 1.1 times as wide as tall to within one site
# of width or one row of height.
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
puts [format "die          %.2f x %.2f um, %.0f um2, aspect %.4f" \
          $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
if {$block_name eq "vigor"} {
    set width_error  [expr {abs($die_width - $aspect_target * $die_height)}]
    set height_error [expr {abs($die_height - $die_width / $aspect_target)}]
    if {$width_error > $site_width + 1e-6 && $height_error > $row_height + 1e-6} {
        fail [format "die aspect %.4f is off %.1f by %.2f um of width and %.2f um of height" \
                  [expr {$die_width / $die_height}] $aspect_target $width_error $height_error]
    }
}

# ================================================================
# Halos
# ================================================================
if {[info exists macro_halo]} {
    set halo [expr {round($macro_halo * $dbu)}]
} else {
    set halo [expr {round($buffer_halo * $dbu)}]
}
set keepouts {}
foreach inst [concat $partitions $macros] {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout macro x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies inside the halo of $macro"
            }
        }
    }
}
puts "halos        [llength $keepouts] macros with [um $halo] um, $intruders cells inside"

# ================================================================
# Pins
# ================================================================
set side_faults 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box  [pin_box $bterm]
    if {[[pin_layer $bterm] getRoutingLevel] > $top_level} {
        fail "pin $name is on [[pin_layer $bterm] getName], above $top_signal_layer"
    }
    if {$block_name eq "vigor" || [matches_any $name $partition_south]} {
        set side south
        set on_side [expr {[$box yMin] == [$die yMin]}]
    } else {
        set side north
        set on_side [expr {[$box yMax] == [$die yMax]}]
    }
    if {!$on_side} {
        incr side_faults
        fail "pin $name is not on the $side edge"
    }
}

# Partition pins sit on the partition's own south and north edges.
foreach inst $partitions {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[matches_any [$mterm getName] $partition_south]} {
            set on_side [expr {[$pin yMin] == [$box yMin]}]
        } else {
            set on_side [expr {[$pin yMax] == [$box yMax]}]
        }
        if {!$on_side} {
            incr side_faults
            fail "[$inst getName]/[$mterm getName] is not on its edge"
        }
    }
}
puts "pin sides    [llength [$block getBTerms]] block pins, $side_faults off their edge"

if {$block_name eq "vigor"} {
    set rank 0
    foreach group $top_pin_groups {
        lassign $group group_name patterns
        set group_rank($group_name) $rank
        set group_patterns($group_name) $patterns
        incr rank
    }

    set placed {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name  [$bterm getName]
        set found {}
        foreach group $top_pin_groups {
            if {[matches_any $name [lindex $group 1]]} {
                set found [lindex $group 0]
                break
            }
        }
        if {$found eq {}} {
            fail "pin $name belongs to no group"
            continue
        }
        set box [pin_box $bterm]
        lappend placed [list $name $found [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set placed [lsort -integer -index 2 $placed]

    set previous {}
    foreach pin $placed {
        lassign $pin name group x
        if {$previous ne {} && $group_rank($group) < $group_rank([lindex $previous 1])} {
            fail "pin $name ($group) lies east of [lindex $previous 0] ([lindex $previous 1])"
        }
        set previous $pin
    }

    foreach bus {gyro_data image_data} {
        set bits [lsearch -all -inline -glob -index 0 $placed "${bus}\\\[*"]
        set last -1
        foreach pin $bits {
            regexp {\[(\d+)\]} [lindex $pin 0] -> bit
            if {$bit < $last} {
                fail "$bus\[$bit\] lies east of $bus\[$last\]"
            }
            set last $bit
        }
    }

    # Lane groups in front of their partition, the rest in the corridor
    foreach inst $partitions {
        regexp {(\d+)$} [$inst getName] -> lane
        set lane_box($lane) [$inst getBBox]
    }
    foreach pin $placed {
        lassign $pin name group x
        if {[regexp {^lane(\d)$} $group -> lane]} {
            set x0 [$lane_box($lane) xMin]
            set x1 [$lane_box($lane) xMax]
        } else {
            set x0 [$lane_box(2) xMax]
            set x1 [$lane_box(1) xMin]
        }
        if {$x < $x0 || $x > $x1} {
            fail "pin $name ($group) is not in front of its place"
        }
    }
    puts "pin order    [llength $placed] pins in [llength $top_pin_groups] groups"
}

# ================================================================
# Orientation and channels
# ================================================================
if {$block_name eq "vigor"} {
    foreach inst $partitions {
        regexp {(\d+)$} [$inst getName] -> lane
        set expected [expr {$lane <= 1 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $expected} {
            fail "[$inst getName] is [$inst getOrient], not $expected"
        }
    }

    # Banks face each other in pairs: an MX bank below, an R0 bank above the channel.
    set partners 0
    foreach lower $macros {
        if {[$lower getOrient] ni {MX R0}} {
            fail "[$lower getName] is [$lower getOrient], not MX or R0"
        }
        if {[$lower getOrient] ne "MX"} {
            continue
        }
        set partner {}
        foreach upper $macros {
            set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
            if {[$upper getOrient] eq "R0" && [[$upper getBBox] xMin] == [[$lower getBBox] xMin]
                && $channel >= $pair_channel_min && $channel <= $pair_channel_max} {
                set partner $upper
            }
        }
        if {$partner eq {}} {
            fail "[$lower getName] faces no R0 bank across a 100 um channel"
        } else {
            incr partners
        }
    }
    if {2 * $partners != [llength $macros]} {
        fail "[llength $macros] banks form only $partners face-to-face pairs"
    }

    set row [lsort -integer -index 1 [lmap inst $partitions {list $inst [[$inst getBBox] xMin]}]]
    set gaps {}
    for {set i 1} {$i < [llength $row]} {incr i} {
        set west [lindex $row [expr {$i - 1}] 0]
        set east [lindex $row $i 0]
        lappend gaps [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
    lassign $gaps west_channel corridor east_channel
    foreach channel [list $west_channel $east_channel] {
        if {$channel < 0 || $channel > $plain_channel_max} {
            fail [format "plain channel of %.2f um, limit %.0f um" $channel $plain_channel_max]
        }
    }
    if {$corridor < $corridor_min || $corridor > $corridor_max} {
        fail [format "corridor of %.2f um, target %.0f um" $corridor $corridor_min]
    }
    set corridor_centre [expr {([[[lindex $row 1 0] getBBox] xMax] + [[[lindex $row 2 0] getBBox] xMin]) / 2.0}]
    if {abs([um [expr {$corridor_centre - ([$die xMin] + [$die xMax]) / 2.0}]]) > 1.0} {
        fail "corridor is not centred on the die"
    }
    puts [format "channels     %.2f / corridor %.2f / %.2f um" $west_channel $corridor $east_channel]
} else {
    foreach inst $macros {
        if {[$inst getOrient] ne "MX"} {
            fail "[$inst getName] is [$inst getOrient], not MX"
        }
    }
}
puts "orientation  [llength $partitions] partitions, [llength $macros] macros"

# ================================================================
# Routing layers
# ================================================================
foreach setting {signal_layers clock_layers} {
    set highest [lindex [split [set $setting] -] end]
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
        fail "$setting reaches $highest, above $top_signal_layer"
    }
}
foreach layer $pin_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "pin layer $layer is above $top_signal_layer"
    }
}
puts "layers       signals $signal_layers, clocks $clock_layers, pins $pin_layers"

if {$failures} {
    puts "FLOORPLAN FAIL  $failures faults in $block_name"
    exit 1
}
puts "FLOORPLAN PASS  $block_name"
exit 0
