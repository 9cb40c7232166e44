# Shared layout steps

# procedures that the layout tool adds to its own commands
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc read_liberties {} {
  foreach liberty $::liberty_files {
    read_liberty $liberty
  }
}

# start from the synthesized netlist
proc load_netlist {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  read_liberties
  read_verilog $::netlist
  link_design $::design
  read_constraints
  set_corner
}

# start from the database of an earlier stage
proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_liberties
  read_constraints
  set_corner
}

# Start from an earlier stage with the slow aged corner for setup and both
# fast corners for hold. Corners must be named before any library is read.
proc load_stage_corners {name} {
  define_corners slow fast fast_aged
  read_db $::build_dir/$name.odb
  foreach {corner files} [list slow $::liberty_files fast $::fast_liberty_files fast_aged $::fast_aged_liberty_files] {
    foreach liberty $files {
      read_liberty -corner $corner $liberty
    }
  }
  read_constraints
  set_corner
}

proc save_stage {name} {
  file mkdir $::build_dir
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "stage $name saved in $::build_dir"
}

# Read the constraints with the object queries watched, and stop on one that
# matches nothing: such a line is only a warning, and its constraint is lost.
proc read_constraints {} {
  set ::constraint_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::original_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::original_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::constraint_misses "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $::sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::original_$query ::$query
  }
  if {$status} {
    error $message
  }
  foreach miss $::constraint_misses {
    puts "constraint matches nothing: $miss"
  }
  if {[llength $::constraint_misses] > 0} {
    error "[llength $::constraint_misses] constraint queries in $::sdc_file match nothing"
  }

  # Build and repair the clock trees to the flow's own slew target, which
  # leaves a margin below the constraints' limit for the step from the
  # flow's estimates to the extracted wires.
  set_max_transition $::clock_slew_target -clock_path [all_clocks]
}

# slow aged corner with on-chip variation
proc set_corner {} {
  source $::platform_dir/setRC.tcl
  set_timing_derate -late [expr {1.0 + $::ocv_derate}]
  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  foreach pattern $::dont_use_cells {
    if {[llength [get_lib_cells -quiet */$pattern]] > 0} {
      set_dont_use [get_lib_cells */$pattern]
    }
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# setup timing summary and worst paths of a stage
proc report_stage_timing {name} {
  file mkdir $::report_dir
  set worst [worst_slack -max]
  set total [total_negative_slack -max]
  set file [open $::report_dir/${name}_slack.txt w]
  puts $file [format "wns %.3f" [expr {min(0.0, $worst)}]]
  puts $file [format "tns %.3f" $total]
  puts $file [format "worst_slack %.3f" $worst]
  close $file
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} \
    -digits 3 > $::report_dir/${name}_paths.rpt
  puts [format "timing after %s: worst setup slack %.3f ns, tns %.3f ns" $name $worst $total]
}

# setup at the slow corner and hold at every corner, for the run table
proc report_corner_timing {name} {
  file mkdir $::report_dir
  set figures [dict create \
    setup_wns [expr {min(0.0, [worst_slack -max -corner slow])}] \
    setup_tns [total_negative_slack -max -corner slow] \
    setup_worst [worst_slack -max -corner slow] \
    hold_slow [worst_slack -min -corner slow] \
    hold_fast [worst_slack -min -corner fast] \
    hold_fast_aged [worst_slack -min -corner fast_aged]]
  set hold_tns 0.0
  foreach corner {slow fast fast_aged} {
    set hold_tns [expr {$hold_tns + [total_negative_slack -min -corner $corner]}]
  }
  dict set figures hold_tns $hold_tns
  set file [open $::report_dir/${name}_slack.txt w]
  dict for {key value} $figures {
    puts $file [format "%s %.3f" $key $value]
  }
  close $file
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} \
    -digits 3 > $::report_dir/${name}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} \
    -digits 3 > $::report_dir/${name}_hold_paths.rpt
  puts [format "timing after %s: setup worst %.3f ns, tns %.3f ns; hold worst %.3f ns slow, %.3f ns fast, %.3f ns fast aged" \
    $name [dict get $figures setup_worst] [dict get $figures setup_tns] \
    [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures hold_fast_aged]]
}

# Nets of the clock network from a port, each with the kind of its loads:
# trunk where every load is a tree buffer or inverter, leaf where one is a
# register, macro or clock gate. Antenna diodes are no load.
proc clock_network {port} {
  set block [ord::get_db_block]
  set kinds {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $kinds [$net getName]]} {
      continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match $::antenna_cell [$master getName]]} {
        continue
      }
      set tree_cell [regexp $::clock_buffer_pattern [$master getName]]
      if {$tree_cell || [$master getName] eq $::clock_gate_master} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
      if {!$tree_cell} {
        set kind leaf
      }
    }
    dict set kinds [$net getName] $kind
  }
  return $kinds
}

# Move each clock gate to the middle of the registers that it clocks, and
# legalize with the cells in held kept where they stand, so that its gated
# tree starts beside its registers and no gated trunk runs across the block
# from where placement left the gate.
proc place_gates_by_registers {{held {}}} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_master || [$inst isFixed]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    incr moved
  }

  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "clock gates: $moved moved to the middle of their registers"
  return $moved
}

# worst transition at the pins of the clock network, over the loaded corners
proc report_clock_slew {name} {
  set worst 0.0
  set where ""
  dict for {net_name kind} [clock_network $::clock_port] {
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  set file [open $::report_dir/${name}_clock_slew.txt w]
  puts $file [format "clock_slew %.3f %s" $worst $where]
  close $file
  puts [format "clock slew after %s: worst %.3f ns at %s" $name $worst $where]
}

# Repair slew, capacitance and fanout on every net. The repair leaves the
# nets of inputs under case analysis alone, yet the scan enable switches in
# test and fans out to every flop, so its case is lifted for the repair and
# the constraints are read again after it.
proc repair_limits {args} {
  foreach port $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# every timing endpoint constrained
proc check_constrained {} {
  tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints}
  set count 0
  regexp {(\d+) unconstrained endpoints} $text - count
  if {$count > 0} {
    puts $text
    error "$count unconstrained endpoints"
  }
  puts "every endpoint is constrained"
}

# macros placed, fixed, inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
          && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults macro faults"
  }
  puts "[llength $macros] macros are fixed inside the core, on grid and apart"
}

# every supply pin on its net, and each supply net one connected grid
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr faults
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      puts "supply net $net: $message"
      incr faults
    }
  }
  if {$faults > 0} {
    error "$faults supply faults"
  }
  puts "every supply pin is connected, and [join $nets { and }] are connected grids"
}

# Spare cells (the specification, Spare cells). The core is cut into a grid
# of spare_grid tiles (columns and rows), and each tile gets one cluster of the masters in
# spare_cluster at its centre, or at the free point nearest it where the
# centre lies on a macro or partition; a tile that macros cover whole gets
# none. Every input is tied low by the cluster's own tie cells, at most
# spare_tie_fanout loads each, and every output stays open. The spares are
# named spare_cNNN_MASTER_K, their tie cells sparetie_cNNN_K and the tie
# nets sparetie_cNNN_K_lo (a netlist cannot give a cell and a net one name), so that 'get_cells spare_*' finds every spare. Logic spares
# and tie cells are held from sizing and removal here; the flops only after
# the clock tree, since a held flop stops the tree builder.
proc spare_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set halo [dbu $::spare_macro_halo]
  set search [dbu $::spare_search_step]
  set margin [dbu [expr {2 * $::spare_row_height}]]
  # macros and partitions, with a halo and room for the cluster's rows
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo - $margin}] [expr {[$box yMin] - $halo - $margin}] \
        [expr {[$box xMax] + $halo + $margin}] [expr {[$box yMax] + $halo + $margin}]]
    }
  }
  lassign $::spare_grid columns rows
  set tile_x [expr {[$core dx] / $columns}]
  set tile_y [expr {[$core dy] / $rows}]
  set tie_master [$db findMaster $::spare_tie_master]
  set tie_pin $::spare_tie_pin
  set cluster 0
  set spares 0
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x1 [expr {[$core xMin] + $i * $tile_x}]
      set y1 [expr {[$core yMin] + $j * $tile_y}]
      set x2 [expr {$i == $columns - 1 ? [$core xMax] : $x1 + $tile_x}]
      set y2 [expr {$j == $rows - 1 ? [$core yMax] : $y1 + $tile_y}]
      set cx [expr {($x1 + $x2) / 2}]
      set cy [expr {($y1 + $y2) / 2}]
      # the free point of the tile nearest its centre, away from the core's edge
      set best ""
      set best_distance inf
      for {set y [expr {$y1 + $search / 2}]} {$y < $y2} {incr y $search} {
        for {set x [expr {$x1 + $search / 2}]} {$x < $x2} {incr x $search} {
          if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin \
              || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin || [spare_blocked $x $y $boxes]} {
            continue
          }
          set distance [expr {hypot($x - $cx, $y - $cy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y]
          }
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best ax ay
      set tag [format c%03d $cluster]
      # the cluster's cells in a block of rows around the anchor
      set insts {}
      set index 0
      foreach master_name $::spare_cluster {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "spare master $master_name not found"
        }
        set count [llength [lsearch -all -exact [lrange $::spare_cluster 0 $index] $master_name]]
        set short [string map {sg13g2_ ""} $master_name]
        set inst [odb::dbInst_create $block $master spare_${tag}_${short}_[expr {$count - 1}]]
        lappend insts $inst
        incr index
      }
      # inputs, tied in groups of spare_tie_fanout
      set inputs {}
      foreach inst $insts {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
      set ties {}
      for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set k [llength $ties]
        set tie [odb::dbInst_create $block $tie_master sparetie_${tag}_$k]
        set net [odb::dbNet_create $block sparetie_${tag}_${k}_lo]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
          $iterm connect $net
        }
        lappend ties $tie
      }
      set row_height [dbu $::spare_row_height]
      set column_step [dbu $::spare_column_step]
      set k 0
      foreach inst [concat $ties $insts] {
        set x [expr {$ax + ($k % $::spare_columns) * $column_step - $::spare_columns * $column_step / 2}]
        set y [expr {$ay + ($k / $::spare_columns) * $row_height - $row_height}]
        $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}] \
          [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
        $inst setPlacementStatus PLACED
        incr k
      }
      foreach inst [concat $ties $insts] {
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
          set_dont_touch [get_cells [$inst getName]]
        }
      }
      foreach tie $ties {
        set_dont_touch [get_nets [$tie getName]_lo]
      }
      incr cluster
      incr spares [llength $insts]
    }
  }
  puts "spares: $spares spare cells in $cluster clusters of [llength $::spare_cluster], on a grid of $columns x $rows tiles"
  return $cluster
}

# hold the spare flops from sizing and removal, once the clock tree is built
proc hold_spare_flops {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr held
    }
  }
  puts "spares: $held spare flops held"
}

# memory test enable drivers, one for each macro, found by name
proc enable_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::enable_driver_pattern [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] ne $::enable_driver_master} {
      error "enable driver [$inst getName] is a [[$inst getMaster] getName], not $::enable_driver_master"
    }
    lappend drivers $inst
  }
  if {[llength $drivers] != $::enable_driver_count} {
    error "found [llength $drivers] enable drivers, not $::enable_driver_count"
  }
  return $drivers
}

# the macro pins that a driver's output reaches, all on one macro
proc driven_macro_pins {inst} {
  set pins {}
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        lappend pins $load
      }
    }
  }
  set macros [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]
  if {[llength $macros] != 1} {
    error "enable driver [$inst getName] reaches [llength $macros] macros, not one"
  }
  return $pins
}

# Hold each enable driver and its output net from sizing, removal and
# buffering. The Liberty gives the BIST_EN pins a few fF while the LEF shows
# a large gate, so repair would shrink the driver.
proc hold_enable_drivers {} {
  foreach inst [enable_drivers] {
    driven_macro_pins $inst
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
  }
  puts "enable drivers: $::enable_driver_count held with their output nets"
}

# Move each enable driver out from its macro's pin edge, opposite the middle
# of the pins it drives, to be legalized with the rest.
proc place_enable_drivers {} {
  set offset [dbu $::enable_driver_offset]
  foreach inst [enable_drivers] {
    set pins [driven_macro_pins $inst]
    set box [[[lindex $pins 0] getInst] getBBox]
    set x 0
    set y 0
    foreach pin $pins {
      set pin_box [$pin getBBox]
      incr x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $pins]}]
      incr y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $pins]}]
    }
    set edges [list \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    switch $edge {
      west {set x [expr {[$box xMin] - $offset}]}
      east {set x [expr {[$box xMax] + $offset}]}
      south {set y [expr {[$box yMin] - $offset}]}
      north {set y [expr {[$box yMax] + $offset}]}
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  puts "enable drivers: $::enable_driver_count placed $::enable_driver_offset um out from their macros' pin edges"
}

# distance from each enable driver's output to the farthest pin it drives
proc report_enable_drivers {name} {
  file mkdir $::report_dir
  set file [open $::report_dir/${name}_enable_drivers.txt w]
  set worst 0.0
  foreach inst [enable_drivers] {
    set output [[$inst findITerm X] getBBox]
    set far 0.0
    set names {}
    foreach pin [driven_macro_pins $inst] {
      set pin_box [$pin getBBox]
      set distance [microns [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$output xMin] - [$output xMax]) / 2) \
        + abs(([$pin_box yMin] + [$pin_box yMax] - [$output yMin] - [$output yMax]) / 2)}]]
      set far [expr {max($far, $distance)}]
      lappend names [[$pin getMTerm] getName]
    }
    set macro [[[lindex [driven_macro_pins $inst] 0] getInst] getName]
    puts $file [format "%s %s %.1f um to %s of %s" [$inst getName] [[$inst getMaster] getName] $far [join $names {, }] $macro]
    set worst [expr {max($worst, $far)}]
  }
  puts $file [format "worst %.1f um" $worst]
  close $file
  puts [format "enable drivers after %s: farthest pin %.1f um away" $name $worst]
}

# Violations of a router's report that involve a net of the given list
# (inside 1) or a net outside it (inside 0). A violation that names no net
# counts in both.
proc report_violations {report names inside} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set listed [dict create]
  foreach name $names {
    dict set listed $name 1
  }
  set count 0
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set nets [regexp -all -inline {net:(\S+)} $block]
    if {[llength $nets] == 0} {
      incr count
      continue
    }
    foreach {- net} $nets {
      if {[dict exists $listed $net] == $inside} {
        incr count
        break
      }
    }
  }
  return $count
}
