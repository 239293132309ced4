# ------------------------------------------------------------------
# eco_finish.tcl  Fill, extraction and the ECO top's files
# ------------------------------------------------------------------

# ================================================================
# Fill
# ================================================================
# The release's fillers come back under their own names wherever no
# cell stands, read from the frozen start: new cells and cells that the
# repair made wider take some of their sites. New fillers close the
# gaps that are left.
set site_width [[lindex [$block getRows] 0] getSpacing]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        set taken([$box yMin],$x) 1
    }
}

array set odb_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set restored 0
set dropped  0
set source [open build/vigor/vigor.def]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*-\s+(FILLER_\S+)\s+(\S+)\s.*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master_name x y orient]} {
        continue
    }
    set master [[ord::get_db] findMaster $master_name]
    set free 1
    for {set step $x} {$step < $x + [$master getWidth]} {incr step $site_width} {
        if {[info exists taken($y,$step)]} {
            set free 0
            break
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set filler [odb::dbInst_create $block $master $name]
    $filler setOrient $odb_orient($orient)
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr restored
}
close $source
puts "Fillers             $restored of the release restored, $dropped under new cells"

filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement

# ================================================================
# Files
# ================================================================
# Written ahead of extraction, which drops the router's patches.
write_def $eco_dir/$design_name.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $eco_dir/$design_name.v

# ================================================================
# Parasitics
# ================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/$design_name.spef
foreach corner $stage_corners {
    read_spef -corner $corner $eco_dir/$design_name.spef
}

# ================================================================
# Reports
# ================================================================
foreach corner $stage_corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 3 > $eco_dir/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 > $eco_dir/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_electrical.rpt
report_clock_skew > $eco_dir/final_clock.rpt
report_clock_latency >> $eco_dir/final_clock.rpt
report_design_area
foreach corner $stage_corners {
    puts [format "Final %-4s          setup %.3f, hold %.3f ns" $corner \
              [worst_slack max -corner $corner] [worst_slack min -corner $corner]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
