# Top placement

source flow/top/settings.tcl
source flow/common.tcl
source flow/top/scan.tcl

load_stage 2_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Hold the port B halves of the memory-test data nets (flow/top/floorplan.tcl)
# with their buffers, or the repairs' buffering joins the two halves again.
set held_halves 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match bist_din_b_split_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    incr held_halves
  }
}
puts "place: $held_halves memory-test data net halves held"

# first placement, by which the chains are stitched
global_placement -density $place_density -random_seed $place_seed
stitch_scan_chains

# a buffer at every port that switches, the chain ends included
buffer_ports

# A buffer beside each partition output, which repair may not take out. The
# partitions' own output buffers are small, and the nets from them run along
# the column for up to 3 mm.
set block [ord::get_db_block]
set outputs 0
foreach inst [partitions_in_order] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {[$pin yMax] >= [$box yMax]} {
      set y [expr {$y + $output_buffer_offset}]
    } elseif {[$pin xMax] >= [$box xMax]} {
      set x [expr {$x + $output_buffer_offset}]
    } elseif {[$pin xMin] <= [$box xMin]} {
      set x [expr {$x - $output_buffer_offset}]
    } else {
      set y [expr {$y - $output_buffer_offset}]
    }
    set name [string map {[ _ ] {}} [$inst getName]_[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell $output_buffer -net [get_nets [[$iterm getNet] getName]] \
      -location [list $x $y] -buffer_name output_$name -net_name output_$name]
    set_dont_touch $buffer
    incr outputs
  }
}
puts "place: $outputs partition outputs buffered beside their pins"

# Give the registers that take an input straight from its port buffer a
# buffer of their own where the input also feeds logic. Hold repair then
# pads the registers' branch alone, and the logic keeps its time, as on the
# path from eq_valid, eq_cfg and eq_last to eq_ready.
set db [ord::get_db]
set split 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || [$port getName] in [list $clock_port $fec_clock_port]} {
    continue
  }
  foreach input [[$port getNet] getITerms] {
    if {![$input isInputSignal] || ![regexp {^sg13g2_buf_[0-9]+$} [[[$input getInst] getMaster] getName]]} {
      continue
    }
    set net [[[$input getInst] findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set data_pins {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in [dict values $scan_masters]} {
        lappend data_pins $iterm
      } else {
        incr others
      }
    }
    if {[llength $data_pins] == 0 || $others == 0} {
      continue
    }
    set branch [odb::dbNet_create $block input_branch_$split]
    set buffer [odb::dbInst_create $block [$db findMaster $branch_buffer] input_branch_buffer_$split]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $data_pins {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation {*}[[$input getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "place: $split inputs give their registers a branch of their own"

# timed placement with the chains in
global_placement -incremental -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed
check_constrained
check_macros

# spare clusters on the global placement, legalized with the rest
insert_spares

# put the enable drivers at their macros' pins
place_enable_drivers

# The memory test ports' registers beside their pins, with the port buffers
# between. The placer draws the output registers toward the partitions,
# while the column run must fall before them to get a whole cycle.
proc port_path {port} {
  set input [expr {[$port getIoType] eq "INPUT"}]
  set net [$port getNet]
  set path {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master]} {
        return [concat $path [list $inst]]
      }
      if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
        lappend path $inst
        set next [[$inst findITerm [expr {$input ? "X" : "A"}]] getNet]
      }
    }
    set net $next
  }
  error "no register behind port [$port getName]"
}
set die [$block getDieArea]
set offset [dbu $pin_register_offset]
foreach name $pin_register_ports {
  set port [$block findBTerm $name]
  set pin [$port getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$die xMin] + $offset), [$die xMax] - $offset)}]
  set y [expr {min(max($y, [$die yMin] + $offset), [$die yMax] - $offset)}]
  set path [port_path $port]
  foreach inst $path {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "place: [[lindex $path end] getName] beside $name, [expr {[llength $path] - 1}] port buffers"
}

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
