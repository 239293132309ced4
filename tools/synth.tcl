# ------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ------------------------------------------------------------------

# Sources come as a list file, one path a line
lassign $argv top sources sdc out threads macros block_libs

# Cells from the flow's platform, whose views the sign-off reads
set cells  $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams  $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C

file mkdir $out
set_thread_count $threads

# ==================================================================
# Libraries
# ==================================================================

read_liberty $cells/lib/sg13g2_stdcell_${corner}.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_${corner}.lib
}
foreach view $block_libs {
    read_liberty $view
}

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $srams/lef/${macro}.lef
}

# Clock gates only through their wrappers, scan flops only from the
# scan swap after floorplan
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dfrbp_2
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*
              sg13g2_ebufn_* sg13g2_einvn_*}

# ==================================================================
# Sources
# ==================================================================

set files {}
set list [open $sources]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend files $line
    }
}
close $list

# Registers pair by name with the RTL for the netlist checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$files

# ==================================================================
# Constraints and build
# ==================================================================

read_sdc -read_dir /opt/signoff $sdc

# Aim a tenth under the period and count the timer's 5% derate, so
# that placement starts with the margin that the tree and wires take.
set_layout_estimate -figures {derate 0.05 aim 0.9}

synthesize -effort high -stages $out/stages

# ==================================================================
# Results
# ==================================================================

report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt

# Enable of every clock gate, one line each, worst first
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set enables [open $out/enables.rpt w]
puts $enables "clock gates [llength $gates]"
close $enables
if {[llength $gates] > 0} {
    set pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
    report_checks -path_count [llength $pins] -format end -to $pins >> $out/enables.rpt
}
write_netlist $out/synth.v
