# Top signal nets routed with the clock trunks held as fixed metal, widened
# by the trunk rule's extra spacing on the trunk layers
# (scripts/trunk_wiring.py hold)

source flow/top/settings.tcl
source flow/common.tcl
source flow/top/routing.tcl

set trunk_dir $::env(TRUNK_DIR)
foreach lef $lef_files {
  read_lef $lef
}
read_def $trunk_dir/held.def
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The held trunks, widened by the margin, stand closer to each other than
# the kit's rule allows; those violations go once the trunks are written
# back at their own width, so only violations of a signal net count here.
# The spliced layout is checked whole (flow/top/route_check.tcl).
# The nets that a violation of a signal net names, those of every standard
# cell within margin um of it and those of the macro pins within margin um of
# it lose their wires; held nets and supplies are never freed.
proc free_violation_nets {report held margin} {
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set skip [dict create]
  foreach name $held {
    dict set skip $name 1
  }
  set names [dict create]
  set reach [dbu $margin]
  foreach {- srcs x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(\s*([-\d.]+), ([-\d.]+)\s*\) - \(\s*([-\d.]+), ([-\d.]+)\s*\)} $text] {
    # a violation between held nets goes with the splice
    set named {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $srcs] {
      lappend named $name
    }
    set counts [expr {[llength $named] == 0}]
    foreach name $named {
      if {![dict exists $skip $name]} {
        set counts 1
      }
    }
    if {!$counts} {
      continue
    }
    foreach name $named {
      dict set names $name 1
    }
    set box [odb::new_Rect [expr {[dbu $x1] - $reach}] [expr {[dbu $y1] - $reach}] \
      [expr {[dbu $x2] + $reach}] [expr {[dbu $y2] + $reach}]]
    foreach inst [$block getInsts] {
      if {![[[$inst getBBox] getBox] overlaps $box]} {
        continue
      }
      # At a macro's pin row only the pins near the violation count, since
      # their nets crowd it and the macro has hundreds.
      set whole [expr {![[$inst getMaster] isBlock]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ($whole || [[$iterm getBBox] overlaps $box])} {
          dict set names [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set freed 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $skip $name] || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  return $freed
}

set stream [open $trunk_dir/held_nets.txt]
set held [split [string trim [read $stream]]]
close $stream

# Trunks that the trunk route took off the trunk layers are routed here under
# their rule, held to the trunk layers as in the route of the whole top.
set stream [open $trunk_dir/rule_nets.txt]
set rule_nets [split [string trim [read $stream]]]
close $stream
if {[llength $rule_nets] > 0 && [llength [info commands hold_net_layers]] > 0} {
  hold_net_layers $rule_nets [lindex $trunk_layers 0] [lindex $trunk_layers end]
}
puts "trunks: [llength $held] trunk nets held, [llength $rule_nets] routed here under their rule"
hold_sram_edge_nets
global_route -congestion_report_file $trunk_dir/signal_congestion.rpt
report_global_overflow trunks
# Each call is bounded by its iterations and draws its own seed: calls
# circled round a few violations at an SRAM's pin edge for over ten and
# seventeen minutes, and the next one starts on other choices. The calls
# ahead of the last leave their last violations to the next call.
proc route_signal_calls {first} {
  global trunk_dir max_routing_layer held route_calls route_extra_calls route_call_iterations free_margin
  for {set call $first} {$call <= $route_calls + $route_extra_calls} {incr call} {
    set options {}
    if {[llength [info commands signal_route_options]] > 0} {
      set options [signal_route_options $call $route_calls]
    }
    detailed_route -output_drc $trunk_dir/signal_drc.rpt -bottom_routing_layer Metal1 \
      -top_routing_layer $max_routing_layer -no_timing -verbose 1 \
      -droute_end_iter $route_call_iterations -or_seed [expr {$call - 1}] {*}$options
    set violations [report_violations $trunk_dir/signal_drc.rpt [concat $held VDD VSS] 0]
    puts "trunks: signal route call $call leaves $violations violations on signal nets"
    if {$violations == 0} {
      return $call
    }
    # The next call starts again on the nets at and beside each violation:
    # their wires go, and the router takes their pins afresh.
    puts "trunks: [free_violation_nets $trunk_dir/signal_drc.rpt [concat $held VDD VSS] $free_margin] nets freed beside the violations"
  }
  error "trunks: signal route calls $first to [expr {$call - 1}] leave violations on signal nets"
}
set last_call [route_signal_calls 1]

# Slew on the extracted signal routes, with the trunks still held, and the
# nets of the resized drivers routed again (flow/top/routing.tcl). Two held
# trunks at the rule's spacing touch, since each is widened by the rule's
# extra spacing, so this extraction keeps its result despite faults: every
# signal net is clean by the calls above, and the spliced layout is checked
# whole.
define_corners slow fast fast_aged
foreach {corner files} [list slow $liberty_files fast $fast_liberty_files fast_aged $fast_aged_liberty_files] {
  foreach liberty $files {
    read_liberty -corner $corner $liberty
  }
}
set ::clock_tree_built 1
read_constraints
set_corner
set_propagated_clock [all_clocks]
global_route -start_incremental
set extraction_options {}
if {[llength [info commands held_extraction_options]] > 0} {
  set extraction_options [held_extraction_options]
}
set touched [repair_routed_slew $trunk_dir/eco [concat $held VDD VSS] $routed_slew_limit $extraction_options]
global_route -end_incremental
puts "trunks: slew repair routes [llength $touched] nets again"
if {[llength $touched] > 0} {
  route_signal_calls [expr {$last_call + 1}]
}
write_def $trunk_dir/signals.def
