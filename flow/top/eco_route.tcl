# Functional ECO: route the touched nets alone, every other wire held as
# special wiring (scripts/hold_nets_def.py hold)

source flow/top/settings.tcl
source flow/top/eco_settings.tcl
source flow/common.tcl
set build_dir $::env(ECO_DIR)
set report_dir $build_dir/reports

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(ECO_HOLD_DEF)
set_routing_layers -signal $min_routing_layer-$eco_top_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the open nets; the held wires are fixed metal to the router. A pin
# beside a held pin wire may stay in violation here, and the next try frees
# the nets of the cells around it (tools/eco_route.sh).
global_route -congestion_report_file $report_dir/2_route_congestion.rpt
detailed_route -output_drc $report_dir/2_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $eco_top_layer -droute_end_iter $eco_route_passes -no_timing -verbose 1
write_def $::env(ECO_ROUTED_DEF)
