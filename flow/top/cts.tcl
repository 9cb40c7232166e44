# Top clock tree

source flow/top/settings.tcl
source flow/common.tcl
source flow/top/scan.tcl
source flow/top/clock.tcl

load_stage_corners 3_place
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
estimate_parasitics -placement

# Take the partitions' clock pins off the clock before the tree is built.
# The tree builder balanced them by the view's latest register and on
# placement estimates, with detours up and down the column, and left their
# registers' mean 0.13 ns late at the slow aged corner once extracted. They
# get a branch of their own below.
foreach inst [partitions_in_order] {
  [$inst findITerm $clock_port] disconnect
}

# The memory test's enable drivers stay beside their macros' pins, locked
# from here on: the setup repair moves a gate toward its loads and takes no
# notice of their hold from sizing, and on one top it moved three of them
# 42 to 60 um from the pins (runs/clock_v2.rst).
place_gates_by_registers [enable_drivers]
foreach inst [enable_drivers] {
  $inst setPlacementStatus LOCKED
}

# Build both trees with no rule of their own: the trunk rule follows below.
clock_tree_synthesis -sink_clustering_size $clock_sink_cluster -apply_ndr none
report_cts -out_file $report_dir/4_cts_tree.txt
hold_spare_flops

# Move each root buffer beside its clock pin, so that the port's net stays
# short and the trunk rule holds from the pin onward.
set core [$block getCoreArea]
foreach port_name [list $clock_port $fec_clock_port] {
  set port [$block findBTerm $port_name]
  set root ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp $clock_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "no root buffer on $port_name"
  }
  lassign [pin_centre [$port getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
  $root setLocation $x $y
  puts "cts: root buffer [$root getName] moved beside $port_name"
}

# partitions' branch from the core clock's root buffer
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp $clock_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
    build_partition_branch [output_net [$iterm getInst]] $branch_stages
  }
}

# Collapse each small gated tree into one buffer beside its gate. The tree
# builder gives a gate with a handful of registers up to two levels of
# buffers or inverter pairs, and the nets between them would each be a short
# trunk. In the same row as its gate, the buffer's input net needs no
# upright wire, which the trunk layers give only on TopMetal1.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    lappend gates $inst
  }
}
set collapsed 0
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set cells {}
  set sinks {}
  set odd 0
  set queue [list [list $gate_net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $clock_buffer_pattern $master]} {
        set step [string match *_inv_* $master]
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      } else {
        lappend sinks $iterm
        set odd [expr {$odd || $inversions % 2}]
      }
    }
  }
  if {[llength $cells] == 0 || [llength $sinks] > $clock_sink_cluster || $odd} {
    continue
  }
  lassign [$gate getLocation] x y
  set beside [expr {$x + [[$gate getMaster] getWidth]}]
  if {[llength $cells] == 1} {
    [lindex $cells 0] setLocation $beside $y
    continue
  }
  foreach inst $cells {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        odb::dbNet_destroy [$output getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  set leaf_net [odb::dbNet_create $block clkgate_leaf_$collapsed]
  $leaf_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster $gated_leaf_buffer] clkgate_leaf_buffer_$collapsed]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $leaf_net
  foreach iterm $sinks {
    $iterm connect $leaf_net
  }
  $buffer setLocation $beside $y
  $buffer setPlacementStatus PLACED
  incr collapsed
}
puts "cts: $collapsed gated trees collapsed into one buffer each"

# Give the clock gates on a net of the tree a buffer of their own. The
# router keeps a clock net on the trunk layers only while it reaches no
# clock pin of a register or gate, and these nets also feed the next level.
set isolated 0
foreach port_name [list $clock_port $fec_clock_port] {
  dict for {name kind} [top_clock_network $port_name] {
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
      } elseif {[regexp $clock_buffer_pattern $master] || $master eq $partition_master} {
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
}
detailed_placement
puts "cts: $isolated clock gate groups behind buffers of their own"

# Drive the SRAMs' clock pins strongly enough for their own slew limit.
puts "cts: [size_sram_clock_drivers $sram_clock_driver_size] SRAM clock drivers resized"

# Resize the buffers inside the trunks whose pins stand close together.
puts "cts: [widen_trunk_buffers $trunk_pin_reach] trunk buffers resized for room between their pins"

# Place the tree's buffers under their trunks: a buffer that a trunk net
# drives from a row nearby moves into the driver's row, where the router
# keeps the net on the lower trunk layer at full width.
puts "cts: [align_trunk_loads $trunk_align_span] tree buffers moved into their drivers' rows"

# Leave the corridor beside the column to the partitions' spine.
puts "cts: [clear_spine_corridor] tree buffers moved out of the spine's corridor"
puts "cts: [clear_sram_strips] trunk buffers moved out of the SRAM pin-edge strips"

# Move the trunks' buffers off the straps, once more after legalizing.
puts "cts: [clear_trunk_pins] trunk buffers moved off the straps"
detailed_placement
puts "cts: [clear_trunk_pins] trunk buffers moved off the straps after legalizing"
detailed_placement

# Legalizing put some loads back into a row beside their driver's, where the
# trunk would need an upright jog of a few microns that the trunk layers
# cannot give (runs/trunks.rst). The trunks' buffers are put into their
# drivers' rows once more and stay locked from here on, so that no later
# legalization moves them out again.
set locked [lock_trunk_rows $trunk_align_span]
detailed_placement
puts "cts: [llength $locked] trunk buffers locked in their drivers' rows"

# Put a clock gate beside the first buffer of its gated tree where the moves
# above took that buffer farther than gate_buffer_reach from it. A locked
# buffer found room in its gate's row only 190 um away, beside a read-out
# SRAM, and the gate drove it with a transition of 2.3 ns.
set beside_buffer 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![regexp $clock_buffer_pattern [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  lassign [[lindex $loads 0] getLocation] x y
  lassign [$inst getLocation] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) <= [dbu $gate_buffer_reach]} {
    continue
  }
  $inst setLocation [expr {max([[$block getCoreArea] xMin], $x - [[$inst getMaster] getWidth])}] $y
  $inst setPlacementStatus PLACED
  incr beside_buffer
}
detailed_placement
puts "cts: $beside_buffer clock gates moved beside the far first buffer of their trees"

# double width and spacing on the trunks, from each root to the nets that
# feed the leaf buffers, and the nets into the partitions' clock pins
create_ndr -name $trunk_rule -width $trunk_widths -spacing $trunk_spacings
set trunks [trunk_nets]
foreach name $trunks {
  assign_ndr -ndr $trunk_rule -net $name
}
puts "cts: [llength $trunks] trunk nets under $trunk_rule"

# Time the ports against the built tree: the constraints take the mean
# arrival at the registers once the tree is marked built. The estimates
# take the trunk rule's width, so the branch is balanced after it is set.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_partition_branch $balance_corner {estimate_parasitics -placement} $balance_tolerance
report_stage_timing 4_cts_tree
report_partition_clock 4_cts_tree

# setup, then hold with a margin into the SRAMs' long hold times
repair_limits
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Protect the partitions' pins, whose abstract carries no antenna values
# that a repair could act on: a diode beside each partition input, and
# beside each gate that a partition drives.
set diodes 0
set diode_master [$db findMaster $antenna_cell]
foreach inst [partitions_in_order] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      lappend places [pin_centre [$iterm getBBox]]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend places [[$load getInst] getLocation]
        }
      }
    }
    foreach place $places {
      set diode [odb::dbInst_create $block $diode_master pin_diode_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation [lindex $place 0] [row_of [lindex $place 1]]
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "cts: $diodes antenna diodes at the partitions' pins"

detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_corner_timing 4_cts
report_top_clock_slew 4_cts
report_partition_clock 4_cts
report_clock_skew -setup > $report_dir/4_cts_skew.txt
report_clock_skew -hold >> $report_dir/4_cts_skew.txt
tee -file $report_dir/4_cts_area.txt -quiet {report_design_area}
save_stage 4_cts
