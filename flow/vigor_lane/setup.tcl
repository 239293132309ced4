# ------------------------------------------------------------------
# setup.tcl  Settings of the lane partition vigor_lane
# ------------------------------------------------------------------

# ================================================================
# Design and views
# ================================================================
set design_name       vigor_lane
set buffer_master     RM_IHPSG13_2P_256x16_c2_bm_bist
# Standard cells come from the flow's platform, whose views the
# sign-off reads; the SRAM comes from the kit.
set platform_dir      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set rcx_rules         $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set tech_lef          $platform_dir/lef/sg13g2_tech.lef
set cell_lef          $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs        [list $sram_dir/lef/$buffer_master.lef]

set corner_lib(slow)  [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${buffer_master}_slow_1p08V_125C.lib]
set corner_lib(fast)  [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${buffer_master}_fast_1p32V_m55C.lib]
set corner_lib(typ)   [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib  $sram_dir/lib/${buffer_master}_typ_1p20V_25C.lib]

set func_sdc          constraints/vigor_lane.func.sdc

# ================================================================
# Floorplan
# ================================================================
# Width of the partition row slot, in sites of 0.48 um; the height
# follows from the area.
set partition_width   624.00
set utilization       0.63
# Placed over synthesized cell area (199,453 / 188,621 um2), measured on
# the placed partition of the last outline. The tree and repair come
# later and count only in the final figure.
set layout_growth     1.0575
set edge_margin_x     4.80
set edge_margin_y     3.78
set buffer_halo       8.0
set row_min_width     20.0

# Registers of the core-domain datapath, which sits between the buffer
# and the north edge
set datapath_pattern  {^u_(finder|mapper)\.}

# ================================================================
# Pins
# ================================================================
set pin_layers        {Metal2 Metal4}
set south_pins        {lane_clk lane_data* lane_rst_n scan_in* scan_out*}
set north_span        0.45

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
set scan_in_ports     {scan_in[0] scan_in[1]}
set scan_out_ports    {scan_out[0] scan_out[1]}
set scan_report       build/vigor_lane/scan_chains.rpt

# ================================================================
# Routing
# ================================================================
set signal_layers     Metal2-Metal5
set clock_layers      Metal3-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ================================================================
# Power grid
# ================================================================
set power_net         VDD
set ground_net        VSS
set tm1_width         2.20
set tm1_pitch         50.0
set tm1_offset        12.0
set m5_width          2.0
set m5_pitch          20.0
set m5_offset         6.0

# ================================================================
# Placement and timing
# ================================================================
set place_density     0.70
set dont_use          {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
                       sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set setup_margin      0.05
set hold_margin       0.10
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
set spare_report      build/vigor_lane/spares_placed.txt

# ================================================================
# Clock trees
# ================================================================
set lane_clock_mux    u_lane_clock_mux.u_mux
set crossing_delays   {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
set crossing_stages   {\.u_\w*sync\.stage}
# Strong trunk buffers 200 um apart keep the core tree near 1.1 ns from
# its pin. With buf_8 every 100 um it took 1.59 ns, over its share.
set clock_buffers     {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set clock_root_buffer sg13g2_buf_16
set cluster_size      8
set cluster_diameter  60
set buffer_distance   200
