# Top timing repair on the routed layout

source flow/top/settings.tcl
source flow/common.tcl
source flow/top/scan.tcl
source flow/top/clock.tcl
source flow/top/routing.tcl

load_stage_corners 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set trunk_nets [hold_trunk_layers]

# Time the routed layout on its extraction at each corner, as sign-off does.
# The repairs before routing worked on estimates, whose vias and clock wires
# differ from the extracted ones.
remove_fillers
read_extracted_corners $build_dir/6_eco_before
report_corner_timing 6_eco_before

# Repair setup, then hold, with the clock tree left as it is. The new and
# resized cells are placed with the others held.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Set the partitions' branch once more on the extracted wires. The global
# routes foretold its arrival to within a stage.
set change [branch_stage_change $balance_corner]
if {$change != 0} {
  change_branch_stages $change
  detailed_placement
}

# Repair slew and capacitance on the extracted wires as well. A partition's
# small output driver runs its wire along the channel to the first buffer
# beside the column, and the estimates before routing left 1.24 ns there.
repair_limits
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $held] cells held"

# route the changes
set trunk_nets [hold_trunk_layers]
set keepouts [add_turn_keepouts]
global_route -end_incremental
route_in_detail $trunk_nets
repair_trunk_routes 6_eco $trunk_rounds $trunk_nets
remove_keepouts $keepouts
check_antennas -report_file $report_dir/6_eco_antennas.rpt

# plain fill, no decap
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

tee -file $report_dir/6_eco_area.txt -quiet {report_design_area}
save_stage 6_eco
write_verilog $build_dir/final.v

# timing on extracted wires, after the database is written; the widening
# step (flow/top/widen.tcl) then writes the final layout
read_extracted_corners $build_dir/6_eco
report_corner_timing 6_eco
report_top_clock_slew 6_eco
report_partition_clock 6_eco
