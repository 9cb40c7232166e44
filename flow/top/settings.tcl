# Top layout settings

# design
set design divrx
# Make passes its build folder on when BUILD is given on its command line.
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
# A layout run in another folder, the probe's of flow/top/route.tcl, names it.
set build_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "$build_root/divrx"}]
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set netlist $build_dir/synth.v
set sdc_file $::env(SDC_FILE)
set partition_dir $build_root/divrx_comb/views
set lef_files [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF) $partition_dir/divrx_comb.lef]
set liberty_files [concat $::env(SLOW_LIBS) [list $partition_dir/divrx_comb_slow_1p08V_125C_aged.lib]]
set fast_liberty_files [concat [expr {[info exists ::env(FAST_LIBS)] ? $::env(FAST_LIBS) : {}}] \
  [list $partition_dir/divrx_comb_fast_1p32V_m40C.lib]]
set fast_aged_liberty_files [concat [expr {[info exists ::env(FAST_AGED_LIBS)] ? $::env(FAST_AGED_LIBS) : {}}] \
  [list $partition_dir/divrx_comb_fast_1p32V_m40C_aged.lib]]
set dont_use_cells $::env(DONT_USE)
set site CoreSite

# timing
set ocv_derate 0.05

# floorplan
set core_space 10.0
set partition_master divrx_comb
set partition_pattern {^u_comb([0-3])$}
set channel_max 30.0
set column_margin 75.0
set west_band_min 450.0
set east_band_min 300.0
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_pattern {^u_readout([0-3])\.}
# buffer of the port B half of each memory-test data net at a buffer SRAM
set bist_split_buffer sg13g2_buf_4
# pins that each of them drives, the specification's fanout limit
set bist_split_fanout 8
set sram_orientation R90
# Gap between a buffer SRAM's pin edge and its partition. It holds the
# 20 um strip that the trunks keep clear, the read-out and memory-test
# registers beside the pins with their leaf buffers, the tree's trunks down
# the column, and the spine's corridor. At 80 um the memory test's registers
# crowded the trunks' buffers there and the trunk route alone overflowed
# (runs/trunks.rst, release 2.0).
set readout_gap 100.0
# The SRAMs stand half a Metal3 pitch above a row boundary. On the boundary,
# the router reached two neighbouring address pins of one SRAM only with a
# Metal2 spacing fault, in every call.
set sram_shift 0.21
set macro_halo 10.0
set tie_pattern sg13g2_tie*
set tie_pins {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# Tracks (x pitch, y pitch, x offset, y offset). TopMetal1 runs upright at
# three times its pitch, the pitch of the trunk rule's wide wires, so that a
# trunk that steps to another track leaves no notch between its own wires;
# at 2.28 um such steps were written at the default width.
set track_grid {
  Metal1    {0.48 0.42 0.0 0.0}
  Metal2    {0.48 0.42 0.0 0.0}
  Metal3    {0.48 0.42 0.0 0.0}
  Metal4    {0.48 0.42 0.0 0.0}
  Metal5    {0.48 0.42 0.0 0.0}
  TopMetal1 {6.84 2.28 1.46 1.46}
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
set west_ports {core_rst_n eq_*}
set east_ports {fec_clk fec_rst_n llr_*}
set north_ports {scan_en test_mode scan_in* scan_out* bist_*}
set pin_span 400.0

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set top_strap_layer TopMetal2
set top_strap_width 4.0
set top_strap_pitch 75.6
set top_strap_offset 20.0
# Metal5 straps of the buffer SRAMs lie along the Metal4 supply pins, which
# the turn lays east and west. The pins stand at a pitch of 17.68 um for a
# VDD and VSS pair in two runs of 16 pairs, whose phases differ: each run is
# the offset of its first VDD strap's centre from the macro's south edge and
# the count of straps a net.
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 17.68
set sram_strap_runs {8.355 16 429.275 16}
set sram_upper_strap_width 2.2
set sram_upper_strap_pitch 20.0
set sram_upper_strap_offset 5.0

# scan
set core_chain_count 8
set fec_chain 8
set core_clock_port core_clk
set fec_clock_port fec_clk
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
set scan_column_width 150.0
set scan_last_excluded {*.stage1* *_meta*}

# memory test fail flags, which lead chain 0 in read-out order
set fail_flag_pattern {*u_bist*fail_flag*}
set fail_flag_number $sram_pattern
set fail_flag_count 4
set partition_netlist $build_root/divrx_comb/final.v

# Memory test enable drivers, one for each macro, held through layout and
# placed a little beyond the macro halo out from the pin edge
set enable_driver_pattern {*u_bist.u_en_driver}
set enable_driver_master sg13g2_buf_8
set enable_driver_count 4
set enable_driver_offset 12.0
# farthest that a clock gate's output may run to the first buffer of its
# tree, Manhattan, before the gate moves beside that buffer
set gate_buffer_reach 50.0

# placement
set min_routing_layer Metal2
set max_routing_layer TopMetal2
set place_density 0.60
set place_seed 1
set output_buffer sg13g2_buf_4
set output_buffer_offset 12.0
# memory test ports, each with a register beside its pin
set pin_register_ports {bist_start bist_done bist_fail}
set pin_register_offset 15.0
set branch_buffer sg13g2_buf_1

# clock tree
set clock_buffer_pattern {^sg13g2_(buf|inv)_[0-9]+$}
set clock_gate_master sg13g2_slgcp_1
set clock_gate_buffer sg13g2_buf_4
set gated_leaf_buffer sg13g2_buf_4
set clock_sink_cluster 8
set pin_driver sg13g2_buf_8
set pin_driver_offset 15.0
# A buf_16 pin driver did not fit beside its partition's clock pin
# (DPL-0004 on clock_drive_u_combN once the balance chose it).
set pin_driver_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Partitions' clock branch: stages in a row beside the root buffer, and a
# spine buffer west of the column that drives the pin drivers. The branch is
# balanced at the slow aged corner on the mean latency of the partition's
# registers, which its view of that corner gives.
set branch_stage_prefix partition_clock_stage_
set branch_stage_buffer sg13g2_buf_4
set branch_stage_gap 2.0
set branch_stages 6
set branch_spine_name partition_clock_spine
set branch_spine_buffer sg13g2_buf_16
set branch_spine_offset 40.0
# x span west of the column left to the spine and the pin drivers
set spine_corridor 30.0
set balance_corner slow
set balance_tolerance 0.02
# Aim of the clock tree stage and of the top's probe route. The estimates
# time the top's tree and the branch unlike sign-off's extraction, by an
# amount that changed from layout to layout (+0.097 ns at slow aged on the
# first release 3.0 top, -0.074 ns on release 3.1's), so the final route
# takes its aim from the probe's flat window instead (flow/top/route.tcl).
set balance_aim -0.08
set partition_clock_view $partition_dir/divrx_comb_slow_1p08V_125C_aged.clock
set trunk_rule clock_trunk
set trunk_layers {Metal5 TopMetal1}
set trunk_widths {Metal5 0.40 TopMetal1 3.28}
set trunk_spacings {Metal5 0.42 TopMetal1 3.28}
# the kit's spacing beside a wire of the rule's width, to which the trunk
# route's hold adds the rest of the rule's spacing
set trunk_kit_spacings {Metal5 0.24 TopMetal1 1.64}
# distance that the trunks keep from a buffer SRAM's pin edge
set trunk_macro_clearance 20.0
# room that the trunks' buffers keep from that strip, the width and spacing
# of the rule's TopMetal1 wire
set trunk_strip_margin 6.6
# longest wire off the trunk layers that counts as pin access (the
# specification, Clocks)
set trunk_access 2.0
# rounds of the trunk route that mirror the tree buffers at the pieces off
# the trunk layers (tools/trunk_route.sh): the own buffer at a piece first,
# then one buffer of a crowding trunk a round, each about 45 s at four threads
set trunk_mirror_rounds 8
# A tree buffer whose input still leaves the trunk layers once mirrored
# moves this far along its row toward its output's loads, clear of the
# trunks that come down to the row beside it (runs/speed.rst).
set trunk_shift 10.0
set trunk_align_span 40.0
set trunk_pin_reach 2.0
set trunk_pin_shift 20.0
set hold_margin 0.15

# routing
set antenna_cell sg13g2_antennanp
set antenna_margin 50
set route_slew_margin 20
# slew at which the clock trees are built, 0.15 ns below the 0.5 ns limit
set clock_slew_target 0.35
# the SRAMs' clock pins, and the least size of a tree cell that drives one
# (flow/top/clock.tcl)
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_driver_size 8
# data slew that the repair on the routed signal nets holds, below the
# specification's 0.9 ns for the step from its extraction to sign-off's
set routed_slew_limit 0.85
set route_setup_margin 0.3
set route_calls 5
# Calls after the last that go on from its wires, with the same solver,
# while violations of signal nets remain. The last call can leave a few at an
# SRAM's pin row, and the next one routes the nets around them afresh.
set route_extra_calls 2
# Each signal route call is bounded by its iterations, not by wall time, so
# that a loaded machine gives the same layout.
set route_call_iterations 20
# nets within this many um of a violation that the next call routes afresh
set free_margin 2.0
# Global-route capacity cuts, which leave the detailed router room beside
# the pins. In the read-out gap the wiring runs north and south on Metal2 and
# Metal4 alone. At 0.65 and 0.15 the nets that cross the middle of each
# SRAM took 95% of the gap's tracks there, and the cut on Metal2 allowed
# fewer tracks than the detailed route of release 2.0 used
# (runs/read_out_gap.rst).
set layer_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.1 Metal5 0.15}
# lowest layer of the signal nets that join several pins of one SRAM
set sram_edge_net_layer Metal3
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Capacitance of each flow corner's parasitics against the kit's extraction
# rules, as the sign-off timing scales its maximum and minimum parasitics
set corner_capacitance {slow 1.12 fast 0.88 fast_aged 0.88}


# Spare cells (the specification, Spare cells): one cluster in each tile of
# the core that macros do not cover whole, every input tied low, outputs
# open, and every logic cell within spare_distance of a cluster
set spare_cluster {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_nand3_1
  sg13g2_a22oi_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xnor2_1 sg13g2_buf_8 sg13g2_sdfrbpq_1}
set spare_grid {5 5}
set spare_macro_halo 10.0
set spare_search_step 10.0
set spare_tie_master sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_distance 500.0
set spare_columns 5
set spare_column_step 6.0
set spare_row_height 3.78
