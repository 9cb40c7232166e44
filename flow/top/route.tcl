# Top global routing, with the repairs on the global routes

source flow/top/settings.tcl
source flow/common.tcl
source flow/top/scan.tcl
source flow/top/clock.tcl
source flow/top/routing.tcl

load_stage_corners 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

# Cut Metal2 and Metal3 capacity at global routing, so that detailed routing
# finds room beside the pins on the lower layers.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set trunk_nets [hold_trunk_layers]
hold_sram_edge_nets

# global routes, then timing on them
file delete -force $report_dir/5_global_congestion.rpt
global_route -congestion_report_file $report_dir/5_global_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing 5_0_global_route

# Balance the partitions' branch again on the global routes, which time the
# tree's long wires far closer to the extracted ones than placement did.
proc estimate_on_global_routes {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
# The estimate times the tree unlike sign-off's extraction, by an amount
# that follows the depth of each side of the tree and the corner. The top is
# therefore routed twice from its clock tree: the probe with the settings'
# aim, and the final route with the aim that the probe's window, timed flat
# on sign-off's extraction, gives (scripts/window_aim.py).
if {[info exists ::env(BALANCE_AIM)]} {
  source $::env(BALANCE_AIM)
}
global_route -start_incremental
estimate_with_lef_vias
balance_partition_branch $balance_corner estimate_on_global_routes $balance_tolerance
report_balance 5_global
source $platform_dir/setRC.tcl
set trunk_nets [hold_trunk_layers]
global_route -end_incremental
estimate_parasitics -global_routing
report_partition_clock 5_0_global_route

# Limits and hold again on the routed wires, which moved the tree's
# arrivals. The slew margin covers the step from these estimates to the
# extracted wires.
global_route -start_incremental
estimate_parasitics -global_routing
repair_limits -slew_margin $route_slew_margin
estimate_parasitics -global_routing
# Setup with a margin on the global routes: no repair follows on the
# extracted wires, since the trunks and the signal nets are routed once.
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route every net again with the repairs in. The incremental route keeps the
# routes in memory and fits the new cells' nets around them: on the release
# 2.0 placement it left 20 tracks of overflow in the read-out gap, where a
# whole route of the same netlist left 13.
hold_sram_edge_nets
file delete -force $report_dir/5_global_congestion.rpt
global_route -congestion_report_file $report_dir/5_global_congestion.rpt
report_global_overflow route
estimate_parasitics -global_routing
report_corner_timing 5_1_global_route
save_stage 5_1_global_route

# Antenna diodes on the global routes, and no metal bridges. The router
# draws a bridge at the default width, and bridges took the trunk rule off
# 300 um of trunk wire near the buffers' inputs.
repair_antennas $antenna_cell -ratio_margin $antenna_margin -diode_only
check_placement -verbose
global_connect

# The detailed routes follow in tools/trunk_route.sh: the trunk nets alone
# first, then the signal nets with the trunks held.
set trunk_nets [trunk_nets]
set stream [open $build_dir/trunk_nets.txt w]
puts $stream [join [lsort $trunk_nets] "\n"]
close $stream
puts "route: [llength $trunk_nets] trunk nets written to $build_dir/trunk_nets.txt"
tee -file $report_dir/5_global_area.txt -quiet {report_design_area}
save_stage 5_global
