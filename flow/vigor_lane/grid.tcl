# ------------------------------------------------------------------
# grid.tcl  Partition power grid on Metal5 and TopMetal1
# ------------------------------------------------------------------

# ================================================================
# Supply nets
# ================================================================
add_global_connection -net $power_net  -pin_pattern {^VDD$}        -power
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$}        -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ================================================================
# Standard cells
# ================================================================
# Cell rails join the TopMetal1 straps, which are the partition's
# supply pins for the top's TopMetal2 grid.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe  -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ================================================================
# Elastic buffer
# ================================================================
# The macro's supply pins run upright on Metal4; Metal5 straps cross
# them and reach the TopMetal1 straps above.
define_pdn_grid -macro -name buffer_grid -cells $buffer_master -halo [list $buffer_halo $buffer_halo] \
    -voltage_domains CORE -starts_with POWER
add_pdn_stripe  -grid buffer_grid -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid buffer_grid -layers {Metal4 Metal5}
add_pdn_connect -grid buffer_grid -layers {Metal5 TopMetal1}

pdngen
