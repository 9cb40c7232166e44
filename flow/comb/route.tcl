# Partition routing and fill

source flow/comb/settings.tcl
source flow/common.tcl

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

# Hold the trunk nets to the trunk layers where the router takes a layer
# range for single nets: the range of set_routing_layers binds its global
# routes only, and the detailed router takes short trunk nets down.
set trunk_nets {}
dict for {name kind} [clock_network $clock_port] {
  if {$kind eq "trunk"} {
    lappend trunk_nets $name
  }
}
if {[llength [info commands hold_net_layers]] > 0} {
  hold_net_layers $trunk_nets [lindex $trunk_layers 0] [lindex $trunk_layers end]
}

# global routes, then timing on them
file delete -force $report_dir/5_global_congestion.rpt
global_route -congestion_report_file $report_dir/5_global_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing 5_0_global_route

# Limits and hold again on the routed wires, which moved the tree's
# arrivals. The slew margin covers the step from these estimates to the
# extracted wires. A scan enable branch along the east strip passed here
# and read 0.93 ns extracted, so long wires are also split by length.
global_route -start_incremental
estimate_parasitics -global_routing
repair_limits -slew_margin $route_slew_margin -max_wire_length $route_max_wire_length
estimate_parasitics -global_routing

# Setup with a margin on the global routes. The buffers that split long
# wires come in at the smallest size and took the output paths 0.4 ns
# below their slack at 6.666 ns.
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route every net again with the repairs in, since the incremental route
# keeps the routes in memory and leaves their overflow where it was.
file delete -force $report_dir/5_global_congestion.rpt
global_route -congestion_report_file $report_dir/5_global_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing 5_1_global_route
save_stage 5_1_global_route

# antenna diodes on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# detailed routes
detailed_route -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/5_route_antennas.rpt

# plain fill, no decap
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

tee -file $report_dir/5_route_area.txt -quiet {report_design_area}
save_stage final
write_verilog $build_dir/final.v

# timing on extracted wires, after the database is written
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corner_timing 5_route
report_clock_slew 5_route
