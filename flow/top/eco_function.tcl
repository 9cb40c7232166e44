# Functional ECO of the released top: netlist edits, scan and placement

source flow/top/settings.tcl
source flow/top/eco_settings.tcl
source flow/common.tcl
source flow/top/scan.tcl

# the released routed top, with the slow aged corner and both fast corners
load_stage_corners final
set build_dir $::env(ECO_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Nets whose pins change lose their wires and are routed again. A net that
# only loses a pin of a removed cell is routed again too, since its wire
# still runs to that pin.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# apply the change list of scripts/eco_netlist.py
set stream [open $::env(ECO_CHANGES)]
set lines [split [read $stream] "\n"]
close $stream
set added {}
set removed 0
set moved 0
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    net {
      odb::dbNet_create $block [lindex $line 1]
      touch [find_net [lindex $line 1]]
    }
    cell {
      set master_name [lindex $line 2]
      if {[dict exists $scan_masters $master_name]} {
        set master_name [dict get $scan_masters $master_name]
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell type $master_name"
      }
      lappend added [odb::dbInst_create $block $master [lindex $line 1]]
    }
    connect {
      set iterm [[find_inst [lindex $line 1]] findITerm [lindex $line 2]]
      $iterm connect [find_net [lindex $line 3]]
      touch [$iterm getNet]
    }
    move {
      lassign $line - name pin from to
      if {$name eq "-"} {
        error "eco: a changed output port is not handled"
      }
      set iterm [[find_inst $name] findITerm $pin]
      if {[[$iterm getNet] getName] ne $from} {
        error "eco: $name/$pin is on [[$iterm getNet] getName], not $from"
      }
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect [find_net $to]
      touch [$iterm getNet]
      incr moved
    }
    remove {
      set inst [find_inst [lindex $line 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "eco: cannot read '$line'"
    }
  }
}
puts "eco: [llength $added] cells added, $removed removed, $moved pins moved"

# nets left without any pin
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
puts "eco: $dropped nets without pins removed"

# Place each new cell at the middle of the placed pins that it joins, then
# legalize the new cells alone, every released cell held in place.
proc pin_middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set waiting $added
for {set round 0} {$round < 10 && [llength $waiting] > 0} {incr round} {
  set next {}
  foreach inst $waiting {
    set place [pin_middle $inst]
    if {$place eq {}} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells join no placed cell"
}

# New flops take the scan enable and clock of the nearest core scan flop
# whose nets still have room under the fanout limit, and join its chain
# right after it.
proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
proc sinks {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
# a clock net that reaches its port through buffers and inverters alone
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp $::clock_buffer_pattern [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set scan_cells [dict values $scan_masters]
set core_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_cells && $inst ni $added && [clock_port_of $inst] eq $core_clock_port} {
    lappend core_flops $inst
  }
}
foreach inst $added {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  set candidates [lsort -integer -index 0 [lmap flop $core_flops {list [distance $inst $flop] $flop}]]
  set clock ""
  set enable ""
  set before_flop ""
  foreach candidate $candidates {
    set flop [lindex $candidate 1]
    set clock_net [[$flop findITerm CLK] getNet]
    set enable_net [[$flop findITerm SCE] getNet]
    if {$clock eq "" && [sinks $clock_net] < $eco_fanout_limit && [ungated $clock_net]} {
      set clock $clock_net
    }
    if {$enable eq "" && [sinks $enable_net] < $eco_fanout_limit} {
      set enable $enable_net
    }
    set output [[$flop findITerm Q] getNet]
    if {$before_flop eq "" && [llength [$output getBTerms]] == 0} {
      foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set before_flop $flop
          set after_pin $iterm
        }
      }
    }
    if {$clock ne "" && $enable ne "" && $before_flop ne ""} {
      break
    }
  }
  set clock_pin [$inst findITerm CLK]
  touch [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $clock
  touch $clock
  [$inst findITerm SCE] connect $enable
  touch $enable
  set chain_net [[$before_flop findITerm Q] getNet]
  [$inst findITerm SCD] connect $chain_net
  touch $chain_net
  $after_pin disconnect
  $after_pin connect [[$inst findITerm Q] getNet]
  puts "eco: [$inst getName] on clock [$clock getName], scan enable [$enable getName], in the chain after [$before_flop getName]"
}

# legalize the new cells alone
remove_fillers
set held {}
set new_cells [dict create]
foreach inst $added {
  dict set new_cells $inst 1
}
set fixed_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    dict set fixed_cells $inst 1
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Repair slew, load and setup on placement estimates. The released cells
# are held in size and place, since the repair's own legalization would
# otherwise shift them beside a new buffer, so only new cells and buffers
# change. Hold is
# left to the finish step's extracted wires: on these estimates the whole
# released layout shows hold misses that its extraction does not.
set released {}
set new_cells [dict create]
foreach inst $added {
  dict set new_cells $inst 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells $inst]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    lappend released $inst
  }
}
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
estimate_parasitics -placement
set added_names [lmap inst $added {$inst getName}]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
foreach inst $released {
  $inst setDoNotTouch 0
}
detailed_placement
foreach inst $released {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![dict exists $fixed_cells $inst]} {
    $inst setPlacementStatus PLACED
  }
}
# the new cells now: those of the change list that the repair kept, and its own
set added {}
foreach name $added_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend added $inst
  }
}
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend added $inst
    incr repaired
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "eco: $repaired cells added by the repair, [llength $added] new cells in all"
report_corner_timing 1_edit

# the wires of the touched nets go
# A net that the repair removed is gone from the list.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set stream [open $build_dir/touched_nets.txt w]
puts $stream [join $rerouted "\n"]
close $stream

# the new cells, for the report of the paths through them
set stream [open $build_dir/new_cells.txt w]
puts $stream [join [lsort [lmap inst $added {$inst getName}]] "\n"]
close $stream

# the cells that the new wires reach, whose neighbouring wire may have to move
set reached [dict create]
foreach inst $added {
  dict set reached [$inst getName] 1
}
foreach name $rerouted {
  foreach iterm [[find_net $name] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      dict set reached [$inst getName] 1
    }
  }
}
set stream [open $build_dir/reached_cells.txt w]
puts $stream [join [lsort [dict keys $reached]] "\n"]
close $stream
puts "eco: [llength $rerouted] nets to route again, listed in $build_dir/touched_nets.txt"
save_stage 1_edit
