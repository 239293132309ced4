# ------------------------------------------------------------------
# setup.tcl  Settings of the top level vigor
# ------------------------------------------------------------------

# ================================================================
# Design and views
# ================================================================
set design_name       vigor
set lane_master       vigor_lane
set bank_master       RM_IHPSG13_1P_512x64_c2_bm_bist
# Standard cells come from the flow's platform, whose views the
# sign-off reads; the banks come from the kit.
set platform_dir      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set rcx_rules         $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The routed partition's abstract and timing views
if {[info exists ::env(LANE_VIEWS)]} {
    set lane_views    $::env(LANE_VIEWS)
} else {
    set lane_views    build/vigor_lane
}

set tech_lef          $platform_dir/lef/sg13g2_tech.lef
set cell_lef          $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs        [list $sram_dir/lef/$bank_master.lef $lane_views/$lane_master.lef]

set corner_lib(slow)  [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib \
                           $lane_views/${lane_master}_slow.lib]
set corner_lib(fast)  [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib \
                           $lane_views/${lane_master}_fast.lib]
set corner_lib(typ)   [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib  $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib \
                           $lane_views/${lane_master}_typ.lib]

set func_sdc          constraints/vigor.func.sdc
set shift_sdc         constraints/vigor.shift.sdc

# ================================================================
# Floorplan
# ================================================================
set utilization       0.62
# The die is sized half a point over the target, which keeps it inside
# its area goal: the top's cells have grown 0.1% since RTL freeze.
set die_utilization   0.625
# Placed over synthesized cell area (1,028,571 / 963,356 um2), measured
# on the placed top of the last outline
set layout_growth     1.068
set aspect_ratio      1.1
set edge_margin_x     10.08
set edge_margin_y     11.34
set pin_clearance     26.46
set corridor_width    150.0
set lane_channel      20.0
set lane_band         100.0
set pair_channel      100.0
set pair_gap          15.0
set column_channel    170.0
set macro_halo        5.0
set row_min_width     25.0

# Bank number as it appears in the instance name of each bank macro
set bank_index_regexp {bank\D*(\d+)}

# ================================================================
# Routing
# ================================================================
set signal_layers     Metal2-Metal5
set clock_layers      Metal3-Metal5
set pin_layers        {Metal2 Metal4}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ================================================================
# Power grid
# ================================================================
set power_net         VDD
set ground_net        VSS
set grid_tm1_width    4.0
set grid_tm1_pitch    60.0
set grid_tm2_width    6.0
set grid_tm2_pitch    60.0
set bank_m5_width     2.0
set bank_m5_pitch     24.0

# ================================================================
# Placement and timing
# ================================================================
set place_density     0.68
set dont_use          {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
                       sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}
set port_buffer       sg13g2_buf_4
set antenna_diode     sg13g2_antennanp
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set setup_margin      0.05
# Routing took up to 95 ps from the hold margin on the banks' address
# pins at the fast corner, where sign-off's extraction takes 0.88 of the
# nominal capacitance, so the top repairs hold to 0.15 ns.
set hold_margin       0.15
set threads           [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ================================================================
# Spare cells
# ================================================================
# Groups of about 1% of the cells, each with one scan flop of every
# clock's kind. A tie cell drives at most 8 inputs, the kit's fanout
# limit.
set spare_share       0.01
set spare_cells       {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
                       sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_1}
set spare_tie         sg13g2_tielo
set spare_tie_loads   8
set spare_rows        2
set spare_report      build/vigor/spares_placed.txt

# ================================================================
# Scan
# ================================================================
set scan_pairs        {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
                       sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                       sg13g2_dfrbp_1  sg13g2_sdfrbp_1
                       sg13g2_dfrbp_2  sg13g2_sdfrbp_2}
# Reset synchronizers stay out of the chains, since their outputs
# clear the whole domain.
set scan_exclude      {(^|\.)u_\w*reset_sync\.}
set scan_chains       2
set scan_in_ports     {scan_in[8] scan_in[9]}
set scan_out_ports    {scan_out[8] scan_out[9]}
set scan_report       build/vigor/scan_chains.rpt

# ================================================================
# Clock trees
# ================================================================
set clock_buffers     {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_root_buffer sg13g2_buf_16
set bank_leaf_buffer  sg13g2_buf_16
set bank_group_buffer sg13g2_buf_8
set group_size        8
set cluster_size      8
set cluster_diameter  80

# The tree builder puts a cell at least every buffer_distance along a
# branch. At 200 um the trunk to the banks took 20 to 34 levels and the
# tree balanced every sink to 4.8 ns. Eight hundred um of clock wire on
# Metal3 to Metal5 adds about 30 ps behind a buf_16, so the longer reach
# costs little on its own and takes the tree to about 2.6 ns.
set buffer_distance   800
