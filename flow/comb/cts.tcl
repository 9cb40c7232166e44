# Partition clock tree

source flow/comb/settings.tcl
source flow/common.tcl

load_stage_corners 3_place
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
estimate_parasitics -placement

place_gates_by_registers

# Build the tree with no rule of its own: the trunk rule follows below, and
# the tree's own rules have stopped repair after the tree.
clock_tree_synthesis -sink_clustering_size $clock_sink_cluster -apply_ndr none
report_cts -out_file $report_dir/4_cts_tree.txt
hold_spare_flops

# Move the root buffer beside the clock pin, so that the port's net stays
# short and the trunk rule holds from the pin onward. The router narrows a
# long port net to the default width along the die edge.
set port [$block findBTerm $clock_port]
set root ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp $clock_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq ""} {
  error "no root buffer on $clock_port"
}
set pin_box [$port getBBox]
set core [$block getCoreArea]
$root setLocation [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
puts "cts: root buffer [$root getName] moved beside $clock_port"

# Give the clock gates on a net of the tree a buffer of their own. The
# router keeps a clock net on the trunk layers only while it reaches no
# clock pin of a register or gate, and these nets also feed the next level.
set db [ord::get_db]
set isolated 0
dict for {name kind} [clock_network $clock_port] {
  set net [$block findNet $name]
  set gates {}
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq $clock_gate_master} {
      lappend gates $iterm
    } elseif {[regexp $clock_buffer_pattern $master]} {
      set feeds_tree 1
    }
  }
  if {!$feeds_tree || [llength $gates] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set buffer [odb::dbInst_create $block [$db findMaster $clock_gate_buffer] clkgate_buffer_$isolated]
  set gate_net [odb::dbNet_create $block clkgate_net_$isolated]
  $gate_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $gate_net
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $gate_net
  }
  $buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
  $buffer setPlacementStatus PLACED
  incr isolated
}
detailed_placement
puts "cts: $isolated clock gate groups behind buffers of their own"

# double width and spacing on the trunk, from the root to the nets that
# feed the leaf buffers
set widths {}
set spacings {}
foreach layer $trunk_layers {
  lappend widths $layer $trunk_width
  lappend spacings $layer $trunk_spacing
}
create_ndr -name $trunk_rule -width $widths -spacing $spacings
set trunks 0
set leaves 0
dict for {name kind} [clock_network $clock_port] {
  if {$kind eq "trunk"} {
    assign_ndr -ndr $trunk_rule -net $name
    incr trunks
  } else {
    incr leaves
  }
}
puts "cts: $trunks trunk nets under $trunk_rule, $leaves leaf nets"

# Time the ports against the built tree: the constraints take the mean
# arrival at the registers once the tree is marked built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_cts_tree

# setup, then hold with a margin into the banks' long hold times
repair_limits
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_corner_timing 4_cts
report_clock_slew 4_cts
report_clock_skew -setup > $report_dir/4_cts_skew.txt
report_clock_skew -hold >> $report_dir/4_cts_skew.txt
tee -file $report_dir/4_cts_area.txt -quiet {report_design_area}
save_stage 4_cts
