# Top routing steps

# Hold the trunk nets to the trunk layers where the router takes a layer
# range for single nets: the range of set_routing_layers binds its global
# routes only, and the detailed router takes short trunk nets down. A net
# whose pins lie in one row keeps to the lower trunk layer, which runs along
# the rows. On the upper one such a net ran a few microns up and down, at the
# default width near its pins.
proc hold_trunk_layers {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set row_base [lindex [$row getOrigin] 1]
  set row_height [[$row getSite] getHeight]
  set flat {}
  set upright {}
  foreach name [trunk_nets] {
    set rows {}
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      dict set rows [expr {([lindex [pin_centre [$iterm getBBox]] 1] - $row_base) / $row_height}] 1
    }
    if {[dict size $rows] == 1} {
      lappend flat $name
    } else {
      lappend upright $name
    }
  }
  if {[llength [info commands hold_net_layers]] > 0} {
    hold_net_layers $flat [lindex $::trunk_layers 0] [lindex $::trunk_layers 0]
    hold_net_layers $upright [lindex $::trunk_layers 0] [lindex $::trunk_layers end]
  }
  return [concat $flat $upright]
}

proc route_violations {} {
  set file [open $::report_dir/5_route_drc.rpt]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Detailed routes, the trunk nets first. A call that leaves violations, as
# at the turned SRAMs' pins, goes on from its wires when called again. The
# router routes without timing: with it, it narrowed 650 um of trunk wire to
# the default width where the slack allowed, mostly near the pins.
proc route_in_detail {trunk_nets} {
  for {set call 1} {$call <= $::route_calls} {incr call} {
    detailed_route -output_drc $::report_dir/5_route_drc.rpt -bottom_routing_layer Metal1 \
      -top_routing_layer $::max_routing_layer -first_nets $trunk_nets -no_timing -verbose 1
    set violations [route_violations]
    puts "route: call $call leaves $violations violations"
    if {$violations == 0} {
      return
    }
  }
  puts "route: $violations violations left after $::route_calls calls"
}

# Extract the routed layout as the sign-off timing does and read each
# corner's parasitics: the cut layers at the resistance of the technology
# LEF, which the database holds at the wire estimates' far lower values, and
# the capacitance scaled to the corner.
proc read_extracted_corners {stem} {
  set lef [open $::env(TECH_LEF)]
  set layer ""
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - layer]} {
      set cut 0
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    } elseif {[regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    }
  }
  close $lef
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $stem.spef
  set input [open $stem.spef]
  set text [read $input]
  close $input
  dict for {corner scale} $::corner_capacitance {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in $stem.spef"
    }
    set output [open $stem.$corner.spef w]
    puts -nonewline $output $scaled
    close $output
    read_spef -corner $corner $stem.$corner.spef
  }
}

# Keep the lower trunk layer off the places where a turn up to the upper
# one could not take the trunk rule: along the north and south edges of the
# partitions, whose abstract blocks the upper layer, and beyond the ends of
# the straps on the upper layer. The router puts the via as close to such a
# shape as the default rule allows, and then writes the wire between the via
# and the point where the wide wire keeps its spacing at the default width,
# 2.1 to 2.4 um of it. The keepouts are taken off again before the layout is
# saved.
proc add_turn_keepouts {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign $::trunk_layers lower upper
  set lower_layer [$tech findLayer $lower]
  set reach [dbu [expr {[dict get $::trunk_spacings $upper] + [dict get $::trunk_widths $upper] / 2.0}]]
  set core [$block getCoreArea]
  set boxes {}

  # along the partitions' north and south edges
  foreach inst [partitions_in_order] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
    lappend boxes [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
  }

  # beyond the ends of the straps on the upper layer
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $upper} {
          continue
        }
        set x_min [$wire xMin]
        set x_max [$wire xMax]
        set y_min [$wire yMin]
        set y_max [$wire yMax]
        if {$y_max - $y_min >= $x_max - $x_min} {
          lappend boxes [list [expr {$x_min - $reach}] $y_max [expr {$x_max + $reach}] [expr {$y_max + $reach}]]
          lappend boxes [list [expr {$x_min - $reach}] [expr {$y_min - $reach}] [expr {$x_max + $reach}] $y_min]
        } else {
          lappend boxes [list $x_max [expr {$y_min - $reach}] [expr {$x_max + $reach}] [expr {$y_max + $reach}]]
          lappend boxes [list [expr {$x_min - $reach}] [expr {$y_min - $reach}] $x_min [expr {$y_max + $reach}]]
        }
      }
    }
  }

  # clipped to the core
  set keepouts {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
      lappend keepouts [odb::dbObstruction_create $block $lower_layer $x1 $y1 $x2 $y2]
    }
  }
  puts "route: [llength $keepouts] keepouts on $lower for the turns up to $upper"
  return $keepouts
}

proc remove_keepouts {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}

# Trunk nets with faults, from the trunk report (scripts/trunk_report.py) on
# a DEF of the session, as a dictionary of net and fault kinds: narrow for
# wire at the default width, off for wire off the trunk layers.
proc trunk_faults {stem} {
  set def $::build_dir/${stem}_trunks.def
  set report $::report_dir/${stem}_trunks.txt
  set list $::report_dir/${stem}_trunks.nets
  write_def $def
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  if {[catch {exec $python scripts/trunk_report.py --level $::design --def $def --lef {*}$::lef_files \
      --out $report --faulty $list} output]} {
    if {![string match "*trunk report: FAIL*" $output] || [string match "*cannot run*" $output]} {
      error "trunk report did not run: $output"
    }
  }
  file delete $def
  set faults {}
  set stream [open $list]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] == 2} {
      dict set faults [lindex $line 0] [split [lindex $line 1] ,]
    } elseif {$line ne ""} {
      error "unread line in $list: $line"
    }
  }
  close $stream
  return $faults
}

# trunk nets and the trunk nets on the other side of their tree buffers
proc trunk_neighbours {names trunk_nets} {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    dict set found $name 1
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![regexp $::clock_buffer_pattern [[$inst getMaster] getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] in $trunk_nets} {
          dict set found [$net getName] 1
        }
      }
    }
  }
  return [dict keys $found]
}

proc off_layer_nets {faults} {
  return [dict keys [dict filter $faults script {name kinds} {expr {"off" in $kinds}}]]
}

# Route every trunk net again, first and on its own, with the rest of the
# layout in place. The router's first pass over the whole top leaves
# thousands of violations on Metal2 and then starts again on tracks at a
# finer pitch, TopMetal1 at 3.36 um instead of the trunk rule's 6.84. Trunk
# wires one fine track apart cannot keep the rule's spacing, and the router
# writes them at the default width (TAPER) and steps them aside on Metal4.
# Routed again as the only open nets of a routed layout, the trunks meet far
# fewer such conflicts, though they stay on the finer grid: on the route of
# top run 8, 22 faults on 12 nets became 7 on 5.
proc reroute_trunks {trunk_nets} {
  set block [ord::get_db_block]
  foreach name $trunk_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_in_detail $trunk_nets
}

# Route the trunk nets whose wire leaves the trunk layers once more, each
# round kept only where it leaves fewer such nets and no violation. Wire at
# the default width is left to the widening step after the repair stage
# (scripts/widen_trunks.py), which restores the rule's width wherever the
# rule's spacing holds. Such a step onto Metal4 lies where the via stacks of
# a tree buffer's input and output meet, so once a round is taken back, the
# next one routes each such net together with the trunk nets of its driver's
# input and its loads' outputs.
proc repair_trunk_routes {stem rounds trunk_nets} {
  set block [ord::get_db_block]
  set faults [trunk_faults $stem]
  puts "route: [dict size $faults] trunk nets with faults, [llength [off_layer_nets $faults]] of them off the trunk layers"
  set neighbours 0
  for {set round 1} {$round <= $rounds && [llength [off_layer_nets $faults]] > 0} {incr round} {
    set names [off_layer_nets $faults]
    if {$neighbours} {
      set names [trunk_neighbours $names $trunk_nets]
    }
    open_trial
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    route_in_detail $trunk_nets
    set after [trunk_faults $stem]
    if {[llength [off_layer_nets $after]] < [llength [off_layer_nets $faults]] && [route_violations] == 0} {
      keep_trial
      set faults $after
      puts "route: round $round kept, [dict size $faults] trunk nets with faults, [llength [off_layer_nets $faults]] off the trunk layers"
    } else {
      undo_trial
      puts "route: round $round taken back, it left [dict size $after] trunk nets with faults, [llength [off_layer_nets $after]] off the trunk layers"
      if {$neighbours} {
        break
      }
      set neighbours 1
    }
  }
  return $faults
}
