# Top clock arrivals, estimate against extraction

source flow/top/settings.tcl
source flow/common.tcl
source flow/top/scan.tcl
source flow/top/clock.tcl
source flow/top/routing.tcl

# The balance's view of the tree: the global routes of the routing stage
# with the technology LEF's vias. The extracted view: the final layout's
# parasitics at each corner's capacitance, or nominal with TRACE_NOMINAL.
set source $::env(TRACE_SOURCE)
if {$source eq "global"} {
  load_stage_corners 5_global
} else {
  load_stage_corners final
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$source eq "global"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  hold_trunk_layers
  hold_sram_edge_nets
  global_route
  estimate_with_lef_vias
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast fast_aged} {
    read_spef -corner $corner [expr {$::env(TRACE_NOMINAL) ? "$build_dir/final.spef" : "$build_dir/final.$corner.spef"}]
  }
}

# mean arrival at the top's registers and at each partition's clock pin
set out [open $::env(TRACE_OUT) w]
foreach corner {slow fast} {
  puts $out "mean $corner [mean_clock_arrival $clock_port $corner]"
  foreach inst [partitions_in_order] {
    puts $out "pin $corner [$inst getName] [clock_arrival [get_pins [$inst getName]/$clock_port] $corner]"
  }
}

# each net of the tree: its driver's input and output, and its loads' mean
set block [ord::get_db_block]
dict for {name kind} [top_clock_network $clock_port] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$driver getITerms] {
    if {$iterm ne "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set input [[$iterm getMTerm] getName]
    }
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  set input_arrival [expr {$input eq "" ? 0.0 : [clock_arrival [get_pins [$driver getName]/$input] slow]}]
  set output_arrival [clock_arrival [get_pins [$driver getName]/$output] slow]
  set arrivals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match $antenna_cell [[$inst getMaster] getName]]} {
      continue
    }
    if {![catch {clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slow} arrival]} {
      lappend arrivals $arrival
    }
  }
  set load_mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
  puts $out [format "net %s %s driver %s %s in %.4f out %.4f loads %d loadmean %.4f" $name $kind \
    [$driver getName] [[$driver getMaster] getName] $input_arrival $output_arrival [llength $arrivals] $load_mean]
}
close $out
puts "clock trace: $source written to $::env(TRACE_OUT)"
