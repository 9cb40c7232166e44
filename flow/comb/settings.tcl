# Partition layout settings

# design
set design divrx_comb
# Make passes its build folder on when BUILD is given on its command line.
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build_dir $build_root/divrx_comb
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set netlist $build_dir/synth.v
set sdc_file $::env(SDC_FILE)
set lef_files [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)]
set liberty_files $::env(SLOW_LIBS)
set fast_liberty_files [expr {[info exists ::env(FAST_LIBS)] ? $::env(FAST_LIBS) : {}}]
set fast_aged_liberty_files [expr {[info exists ::env(FAST_AGED_LIBS)] ? $::env(FAST_AGED_LIBS) : {}}]
set dont_use_cells $::env(DONT_USE)
set site CoreSite

# timing
set ocv_derate 0.05

# floorplan
set target_utilization 52.0
set core_aspect 2.0
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_pattern {^g_bank\\?\[([0-3])\\?\]}
set bank_halo_x 5.0
set bank_halo_y 10.0
set tie_pattern sg13g2_tie*
set tie_pins {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# Cell area growth, measured on the netlist at 6.666 ns: placement's repair
# over the netlist after the scan swap (137,649 to 145,291 um2), then the
# tree, repair and hold buffers over the placed cells (to 153,656 um2). The
# core is sized for the final area. Release 2.1's figures (1.019 and 1.047)
# left the first 6.666 ns layout at 52.77%.
set place_growth 1.056
set final_growth 1.058

# growth from the placed cells to the final layout, by which the placement
# check foresees the final utilization
set placed_to_final_growth 1.058

# Die margin beyond the core, twice as wide east and west as north and
# south so that the die keeps the core's aspect.
set core_space_x 15.36
set core_space_y 7.56

# Bank column along the east side, north to south: bank and orientation.
# Banks 1 and 2 stand back to back at the middle, their pinless edges a
# little over bank_gap_min apart, and each channel takes a pair's pins.
set bank_column {0 R0 1 MX 2 R0 3 MX}
set bank_gap_min 2.0
set east_strip 30.0

# tracks (x pitch, y pitch, x offset, y offset)
set track_grid {
  Metal1    {0.48 0.42 0.0 0.0}
  Metal2    {0.48 0.42 0.0 0.0}
  Metal3    {0.48 0.42 0.0 0.0}
  Metal4    {0.48 0.42 0.0 0.0}
  Metal5    {0.48 0.42 0.0 0.0}
  TopMetal1 {2.28 2.28 1.46 1.46}
  TopMetal2 {4.0 4.0 2.0 2.0}
}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set clock_port core_clk
set clock_pin_layer Metal5
# The clock pin is as wide as the trunk rule's Metal5 wire, so that the
# trunk keeps the rule into the pin: a wire of the rule's width into a pin of
# the default width overlapped the partition's blockage around it.
set clock_pin_size {0.72 0.40}
set west_ports {sym_valid sym_first sym_data* sym_erase*}
set east_ports {psum_rd psum_valid psum_data*}
set north_ports {core_rst_n part_id* cfg_valid cfg_addr* cfg_data* scan_en test_mode scan_in* scan_out* bist_*}
set west_span 160.0
set east_span 160.0
set pin_edge_margin 5.0

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set bank_strap_layer Metal5
set bank_strap_width 2.0
set bank_strap_pitch 30.0
set bank_strap_offset 5.0

# scan
set scan_chain_count 8
set scan_masters {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set plain_flop_pattern sg13g2_df*
set scan_enable_port scan_en
set case_ports {scan_en}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_column_width 100.0
set scan_last_excluded {*.stage1*}

# memory test fail flags, which lead chain 0 in bank order
set fail_flag_pattern {*u_bist*fail_flag*}
set fail_flag_number $bank_pattern
set fail_flag_count 4

# Memory test enable drivers, one for each macro, held through layout and
# placed a little beyond the bank halo out from the pin edge
set enable_driver_pattern {*u_bist.u_en_driver}
set enable_driver_master sg13g2_buf_8
set enable_driver_count 4
set enable_driver_offset 12.0

# placement
set output_port_buffer sg13g2_buf_4
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density 0.60

# west ends of the channels between the banks, kept free of global
# placement: reach west and east of the banks' west edge
set mouth_min_channel 20.0
set mouth_west 5.0
set mouth_east 40.0
set place_seed 1

# clock tree
set clock_buffer_pattern {^sg13g2_(buf|inv)_[0-9]+$}
set clock_gate_master sg13g2_slgcp_1
set clock_gate_buffer sg13g2_buf_4
set clock_sink_cluster 8
set trunk_rule clock_trunk
set trunk_layers {Metal4 Metal5}
set trunk_width 0.40
set trunk_spacing 0.42
set hold_margin 0.1

# routing
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set route_slew_margin 20
# setup margin of the repair on the global routes
set route_setup_margin 0.2
# slew at which the clock trees are built, 0.15 ns below the 0.5 ns limit
set clock_slew_target 0.35
set route_max_wire_length 500
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Spare cells (the specification, Spare cells): one cluster in each tile of
# the core that macros do not cover whole, every input tied low, outputs
# open, and every logic cell within spare_distance of a cluster
set spare_cluster {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_nand3_1
  sg13g2_a22oi_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xnor2_1 sg13g2_buf_8 sg13g2_sdfrbpq_1}
set spare_grid {5 2}
set spare_macro_halo 10.0
set spare_search_step 10.0
set spare_tie_master sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_distance 250.0
set spare_columns 5
set spare_column_step 6.0
set spare_row_height 3.78
