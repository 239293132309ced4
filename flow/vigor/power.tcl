# ------------------------------------------------------------------
# power.tcl  Top-level supply grid on the thick metals
# ------------------------------------------------------------------

# ================================================================
# Supply nets
# ================================================================
add_global_connection -net $power_net  -pin_pattern {^VDD$}       -power
add_global_connection -net $power_net  -pin_pattern {^VDD!$}      -power
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS!?$}     -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# ================================================================
# Core grid
# ================================================================
# Cells reach TopMetal1 through via stacks from their rails, which leaves Metal2 to
# Metal5 to the signals outside the banks.
define_pdn_grid -name core_grid -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $grid_tm1_width -pitch $grid_tm1_pitch \
    -offset [expr {$grid_tm1_pitch / 4}]
# Half a pitch keeps the lowest strap 5 um clear of the short TopMetal2
# lines that the grid lays along the partitions' south edge.
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $grid_tm2_width -pitch $grid_tm2_pitch \
    -offset [expr {$grid_tm2_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ================================================================
# Partitions
# ================================================================
# The partitions bring their own grid up to TopMetal1 pins; the top only drops vias
# onto them from its TopMetal2 straps.
define_pdn_grid -macro -name lane_grid -cells $lane_master -grid_over_boundary
add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}

# ================================================================
# Banks
# ================================================================
define_pdn_grid -macro -name bank_grid -cells $bank_master -grid_over_pg_pins
add_pdn_stripe -grid bank_grid -layer Metal5 -width $bank_m5_width -pitch $bank_m5_pitch \
    -offset [expr {$bank_m5_pitch / 4}]
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

pdngen
