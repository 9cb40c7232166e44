# Partition placement

source flow/comb/settings.tcl
source flow/common.tcl
source flow/comb/scan.tcl

load_stage 2_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Keep global placement out of the west end of each channel between the
# banks, where every net of the channel enters from the logic band. Cells
# packed there took the tracks that these nets need, and the global routes
# overflowed at the mouth. The blockages are soft, so that legalization
# and repair can still put a cell there.
set block [ord::get_db_block]
set banks [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  list $inst [[$inst getBBox] yMin]
}]]
foreach {lower upper} [lmap entry $banks {lindex $entry 0}] {
  set low_box [$lower getBBox]
  set high_box [$upper getBBox]
  if {[$high_box yMin] - [$low_box yMax] < [dbu $mouth_min_channel]} {
    continue
  }
  set x_low [expr {[$low_box xMin] - [dbu $mouth_west]}]
  set x_high [expr {[$low_box xMin] + [dbu $mouth_east]}]
  set mouth [odb::dbBlockage_create $block $x_low [$low_box yMax] $x_high [$high_box yMin]]
  $mouth setSoft
  puts [format "place: channel mouth kept free from %.2f to %.2f um, %.2f to %.2f um" [microns $x_low] [microns $x_high] \
    [microns [$low_box yMax]] [microns [$high_box yMin]]]
}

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

# Timed placement with the chains in. The routability pass judges the
# routes with the capacity that the global route will have, so that it
# makes room where the banks' channels open to the logic.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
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
