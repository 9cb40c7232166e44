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

# A signal net that joins several pins of one SRAM runs along its pin edge,
# on the pins' own layer where it can. The memory test's pattern, mask and
# address nets do so at every buffer SRAM and took the Metal2 that the pins
# beside them need, so these nets are held above the pin layer.
proc hold_sram_edge_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        dict incr pins [$net getName]
      }
    }
    dict for {name count} $pins {
      if {$count > 1} {
        dict set nets $name 1
      }
    }
  }
  set names [dict keys $nets]
  if {[llength $names] == 0 || [llength [info commands hold_net_layers]] == 0} {
    puts "routing: [llength $names] nets join several pins of one SRAM, none held"
    return {}
  }
  hold_net_layers $names $::sram_edge_net_layer $::max_routing_layer
  puts "routing: [llength $names] nets that join several pins of one SRAM held to $::sram_edge_net_layer and above"
  return $names
}

# global-route overflow of the whole block, every routing layer
proc report_global_overflow {name} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set total 0
  set cells 0
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_total 0
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
        if {$excess > 0} {
          incr layer_total [expr {int($excess)}]
          incr cells
        }
      }
    }
    if {$layer_total > 0} {
      lappend layers "[$layer getName] $layer_total"
    }
    incr total $layer_total
  }
  puts "$name: global-route overflow $total tracks in $cells gcells[expr {$total > 0 ? " ([join $layers {, }])" : ""}]"
  return $total
}

# Extract the routed layout as the sign-off timing does and read each
# corner's parasitics: the cut layers at the resistance of the technology
# LEF, which the database holds at the wire estimates' far lower values, and
# the capacitance scaled to the corner.
# the cut layers' resistance per cut in the technology LEF, in ohms
proc lef_cut_resistances {} {
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set cuts [dict create]
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - layer]} {
      set cut 0
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    }
  }
  close $lef
  if {[dict size $cuts] == 0} {
    error "no cut resistance in $::env(TECH_LEF)"
  }
  return $cuts
}

# Wire estimates with the LEF's via resistance, ten times the platform's,
# where the tree's arrivals are compared with the partitions' views: the
# platform's vias left the partitions' registers 0.13 ns ahead of the top's
# once extracted (design review row V2, runs/clock_v2.rst). The contact
# layer keeps the platform's value, as the balance probe was run that way.
proc estimate_with_lef_vias {} {
  dict for {layer ohms} [lef_cut_resistances] {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}

proc read_extracted_corners {stem {options {}}} {
  dict for {layer ohms} [lef_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) {*}$options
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

# Slew of the routed signal nets, fixed in place (a scripted ECO on the routed
# layout): the extracted routes are timed, and the driver of every net over
# limit_ns takes the next size of its cell where that size fits on the same
# sites. A detour of the detailed router in the crowded read-out gap left a
# sg13g2_nor4_1 driving 153 um at 0.93 ns against the limit of 0.9 ns, where
# the global route had given 0.39 ns (runs/release.rst, release 2.0).
# Returns the nets whose wires were taken off for the router. A layout that
# cannot be extracted, or a report line that cannot be read, stops the stage.
proc repair_routed_slew {stem skip limit_ns {extraction_options {}}} {
  set block [ord::get_db_block]
  read_extracted_corners $stem $extraction_options
  set_max_transition $limit_ns [current_design]

  # the pin nearest its slew limit on the extracted routes
  set report $stem.slew_worst.rpt
  tee -file $report -quiet {report_check_types -max_slew}
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)( \((VIOLATED|MET)\))?\s*$} $text \
      - worst_pin worst_limit worst_slew worst_slack]} {
    error "slew repair: no slew check in $report"
  }
  puts [format "slew repair: nearest its limit %s, %.2f ns against %.2f ns" $worst_pin $worst_slew $worst_limit]

  # pins over the limit, every line of the report read
  set report $stem.slew.rpt
  tee -file $report -quiet {report_check_types -max_slew -violators}
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set skipped [dict create]
  foreach name $skip {
    dict set skipped $name 1
  }
  set drivers [dict create]
  set over 0
  foreach line $lines {
    if {[regexp {^\s*$|^max slew$|^\s*Pin\s+Limit\s+Slew\s+Slack\s*$|^-+$} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)\s*$} $line - inst_name pin_name]} {
      error "slew repair: cannot read the line '$line' of $report"
    }
    incr over
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "slew repair: no instance $inst_name in the report line '$line'"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[dict exists $skipped [$net getName]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        set driven 1
      }
    }
    if {!$driven} {
      puts "slew repair: net [$net getName] has no cell driver, left as it is"
    }
  }
  puts [format "slew repair: %d pins over their limit, at most %.2f ns, %d drivers to resize" \
    $over $limit_ns [dict size $drivers]]
  set touched [dict create]
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || ![regexp {^(.*)_(\d+)$} [$master getName] - family size]} {
      puts "slew repair: $name ([$master getName]) left as it is"
      continue
    }
    set larger ""
    foreach library [[ord::get_db] getLibs] {
      foreach candidate [$library getMasters] {
        if {[regexp "^${family}_(\\d+)\$" [$candidate getName] - other] && $other > $size
            && [lsearch -exact $::dont_use_cells [$candidate getName]] < 0
            && ($larger eq "" || $other < [lindex $larger 1])} {
          set larger [list $candidate $other]
        }
      }
    }
    if {$larger eq ""} {
      error "slew repair: no larger size of [$master getName] for $name"
    }
    set candidate [lindex $larger 0]
    set box [$inst getBBox]
    set room [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + [$candidate getWidth]}] [$box yMax]]
    foreach other [$block getInsts] {
      if {$other ne $inst && [[[$other getBBox] getBox] overlaps $room]
          && ![string match *Filler* [[$other getMaster] getName]]} {
        error "slew repair: [$candidate getName] for $name does not fit beside [$other getName]"
      }
    }
    $inst swapMaster $candidate
    puts "slew repair: $name [$master getName] -> [$candidate getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $touched]
}
