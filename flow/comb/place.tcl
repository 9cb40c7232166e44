# Partition placement

source flow/comb/settings.tcl
source flow/common.tcl
source flow/comb/scan.tcl

load_stage 2_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# first placement, by which the chains are stitched
global_placement -density $place_density -random_seed $place_seed
stitch_scan_chains

# A buffer at every port that switches, the chain ends included. The
# outputs get a strong one, held against downsizing, because the top's wire
# from a north pin runs along the channel to the first buffer beside the
# column, and a small driver missed the slew limit there.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_port_buffer
set held_outputs 0
foreach port [get_ports -filter "direction == output"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $output_port_buffer} {
      set_dont_touch $cell
      incr held_outputs
    }
  }
}
puts "place: $held_outputs output ports driven by $output_port_buffer"

# timed placement with the chains in
global_placement -incremental -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed
check_constrained
check_macros

# spare clusters on the global placement, legalized with the rest
insert_spares

# put the enable drivers at their macros' pins
place_enable_drivers

# limits, then legal rows
estimate_parasitics -placement
repair_limits
detailed_placement
check_placement -verbose
report_enable_drivers 3_place
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_stage_timing 3_place
tee -file $report_dir/3_place_area.txt -quiet {report_design_area}
save_stage 3_place
write_verilog $build_dir/3_place.v
