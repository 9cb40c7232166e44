# Top clock network

# Nets of a clock network from a port, each with the kind of its loads:
# trunk where every load is a tree buffer, an inverter or a partition's
# clock pin, leaf where one is a register, SRAM or clock gate. Antenna
# diodes are no load.
proc top_clock_network {port} {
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
      if {[$master getName] eq $::partition_master} {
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

proc trunk_nets {} {
  set nets {}
  foreach port [list $::clock_port $::fec_clock_port] {
    dict for {name kind} [top_clock_network $port] {
      if {$kind eq "trunk"} {
        lappend nets $name
      }
    }
  }
  return $nets
}

# tree buffers that drive or load a trunk net
proc trunk_buffer_names {} {
  set block [ord::get_db_block]
  set names {}
  foreach name [trunk_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[regexp $::clock_buffer_pattern [[$inst getMaster] getName]]} {
        dict set names [$inst getName] 1
      }
    }
  }
  return [dict keys $names]
}

# Widest x span between the input and the output pin of a buffer master
proc pin_reach {master} {
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getBBox]
    } else {
      set input [$mterm getBBox]
    }
  }
  return [microns [expr {max([$input xMax] - [$output xMin], [$output xMax] - [$input xMin])}]]
}

# Resize each tree buffer that a trunk drives and that drives a trunk itself
# to the smallest size of its family, no weaker than its own, whose input and
# output pins lie at least reach apart. Both pins take a via stack up to the
# trunk layers, and on buf_1 and buf_2 the two stacks stand too close for the
# trunk rule's spacing, so the router stepped one of them aside on Metal2 or
# Metal4.
# The SRAMs' clock pins have a slew limit of 0.25 ns of their own (the
# specification, Clocks), which the tree's 0.35 ns target does not give: on
# one top an sg13g2_inv_1 drove a buffer SRAM's clock net, 0.272 ns once
# extracted. Each tree cell that drives an SRAM clock pin takes at least
# the given size in its own family. Returns the cells resized.
proc size_sram_clock_drivers {size} {
  set db [ord::get_db]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $::sram_clock_pins || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver eq ""} {
        error "no driver of [[$iterm getNet] getName], the clock of [$inst getName]"
      }
      set name [[$driver getMaster] getName]
      if {![regexp $::clock_buffer_pattern $name] || ![regexp {^(.*_)(\d+)$} $name - family current]} {
        error "[$inst getName] is clocked by [$driver getName], a $name, not a tree buffer"
      }
      if {$current < $size} {
        set master [$db findMaster $family$size]
        if {$master eq "NULL"} {
          error "no $family$size for [$driver getName]"
        }
        $driver swapMaster $master
        incr resized
      }
    }
  }
  return $resized
}

proc widen_trunk_buffers {reach} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set trunks [trunk_nets]
  set resized 0
  foreach name $trunks {
    set driver [net_driver [$block findNet $name]]
    if {$driver eq "" || ![regexp $::clock_buffer_pattern [[$driver getMaster] getName]]
        || ![regexp {^(.*_)(\d+)$} [[$driver getMaster] getName] - family size]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [lsearch -exact $trunks [$input getName]] < 0} {
      continue
    }
    if {[pin_reach [$driver getMaster]] >= $reach} {
      continue
    }
    set best ""
    set best_size 0
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        set master_name [$master getName]
        if {![regexp "^${family}(\\d+)$" $master_name - other] || $other < $size
            || ![regexp $::clock_buffer_pattern $master_name]
            || [lsearch -exact $::dont_use_cells $master_name] >= 0
            || [pin_reach $master] < $reach} {
          continue
        }
        if {$best eq "" || $other < $best_size} {
          set best $master
          set best_size $other
        }
      }
    }
    if {$best ne ""} {
      $driver swapMaster $best
      incr resized
    }
  }
  return $resized
}

# Upright straps on the upper trunk layer, as {x_min x_max y_min y_max}
proc upper_straps {} {
  set upper [lindex $::trunk_layers end]
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $upper
            && [$wire yMax] - [$wire yMin] > [$wire xMax] - [$wire xMin]} {
          lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  return $straps
}

# Move each trunk buffer along its row, by whole sites and as little as
# possible, until every pin of it on a trunk lies far enough from the straps
# on the upper trunk layer for the wide wire to go straight up from it. Under
# a strap the via stack from the pin turned aside, and the net ran across
# the buffer's other pin on the lower layer, stepping aside on Metal4 to pass
# that pin's stack.
proc clear_trunk_pins {} {
  set block [ord::get_db_block]
  set upper [lindex $::trunk_layers end]
  set reach [dbu [expr {[dict get $::trunk_spacings $upper] + [dict get $::trunk_widths $upper] / 2.0}]]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set limit [dbu $::trunk_pin_shift]
  set straps [upper_straps]
  set trunks {}
  foreach name [trunk_nets] {
    dict set trunks $name 1
  }
  set moved 0
  foreach name [trunk_buffer_names] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set near {}
    foreach strap $straps {
      lassign $strap x_min x_max y_min y_max
      if {$y_min < [$box yMax] && $y_max > [$box yMin]} {
        lappend near [list [expr {$x_min - $reach}] [expr {$x_max + $reach}]]
      }
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $trunks [$net getName]]} {
        lappend pins [lindex [pin_centre [$iterm getBBox]] 0]
      }
    }
    foreach shift [list 0 {*}[lmap step [lsearch -all [lrepeat [expr {$limit / $site}] 0] 0] {
        expr {($step / 2 + 1) * $site * ($step % 2 ? -1 : 1)}
      }]] {
      set clear 1
      foreach pin $pins {
        foreach band $near {
          if {$pin + $shift > [lindex $band 0] && $pin + $shift < [lindex $band 1]} {
            set clear 0
          }
        }
      }
      if {$clear && [$box xMin] + $shift >= [$core xMin] && [$box xMax] + $shift <= [$core xMax]
          && ($shift == 0 || ![in_spine_corridor $name [expr {[$box xMin] + $shift}] [expr {[$box xMax] + $shift}]])} {
        break
      }
    }
    if {$clear && $shift != 0} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift}] $y
      incr moved
    }
  }
  return $moved
}

# worst transition at the pins of both clock networks, over the loaded corners
proc report_top_clock_slew {name} {
  set worst 0.0
  set where ""
  foreach port [list $::clock_port $::fec_clock_port] {
    dict for {net_name kind} [top_clock_network $port] {
      foreach pin [get_pins -of_objects [get_nets $net_name]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
    }
  }
  set file [open $::report_dir/${name}_clock_slew.txt w]
  puts $file [format "clock_slew %.3f %s" $worst $where]
  close $file
  puts [format "clock slew after %s: worst %.3f ns at %s" $name $worst $where]
}

# Mean clock latency of the partition's registers from its clock pin, from
# the view of the corner that the tree is balanced at
proc partition_mean_latency {} {
  set file [open $::partition_clock_view]
  set text [read $file]
  close $file
  if {![regexp {mean_register_latency\s+([-0-9.eE+]+)} $text - latency]} {
    error "no mean_register_latency in $::partition_clock_view"
  }
  return $latency
}

# rising clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp "\\($::clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
    error "no rising $::clock_port arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Each partition's registers against the top's: the arrival at its clock
# pin plus its mean register latency, less the mean arrival at the top's
# registers, at one corner
proc partition_clock_offsets {corner} {
  set mean [mean_clock_arrival $::clock_port $corner]
  set inside [partition_mean_latency]
  set offsets {}
  foreach inst [partitions_in_order] {
    set arrival [clock_arrival [get_pins [$inst getName]/$::clock_port] $corner]
    dict set offsets [$inst getName] [expr {$arrival + $inside - $mean}]
  }
  return [list $mean $inside $offsets]
}

proc report_partition_clock {name} {
  lassign [partition_clock_offsets $::balance_corner] mean inside offsets
  set file [open $::report_dir/${name}_partition_clock.txt w]
  puts $file [format "corner %s registers mean %.3f partition mean latency %.3f" $::balance_corner $mean $inside]
  dict for {inst offset} $offsets {
    set arrival [clock_arrival [get_pins $inst/$::clock_port] $::balance_corner]
    puts $file [format "%s pin %.3f registers %.3f off %+.3f" $inst $arrival [expr {$arrival + $inside}] $offset]
  }
  close $file
  set file [open $::report_dir/${name}_partition_clock.txt]
  puts "partition clock after $name:\n[string trimright [read $file]]"
  close $file
}

# the branch's aim and the offsets that the balance reached on its estimate
proc report_balance {name} {
  lassign [partition_clock_offsets $::balance_corner] mean inside offsets
  set file [open $::report_dir/${name}_balance.txt w]
  puts $file [format "corner %s aim %+.4f registers %.4f" $::balance_corner $::balance_aim $mean]
  dict for {inst offset} $offsets {
    puts $file [format "%s pin %.4f off %+.4f" $inst [clock_arrival [get_pins $inst/$::clock_port] $::balance_corner] $offset]
  }
  close $file
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# lower edge of the row that holds a height
proc row_of {y} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set base [lindex [$row getOrigin] 1]
  set height [[$row getSite] getHeight]
  return [expr {$base + ($y - $base) / $height * $height}]
}

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new buffer of the tree. Its new output net takes the input net's rule.
proc new_clock_buffer {name master input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$output eq ""} {
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    if {[$input getNonDefaultRule] ne "NULL"} {
      $output setNonDefaultRule [$input getNonDefaultRule]
    }
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $buffer
}

# Stages of the partitions' branch from its head at the tap to the spine
# buffer, found backwards from the spine
proc branch_stages {} {
  set block [ord::get_db_block]
  set spine [$block findInst $::branch_spine_name]
  set stages {}
  set inst [net_driver [[$spine findITerm A] getNet]]
  while {$inst ne "" && [string match $::branch_stage_prefix* [$inst getName]]} {
    set stages [linsert $stages 0 $inst]
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  return $stages
}

# Place a branch stage beside another one, in the same row
proc place_beside {inst other side} {
  lassign [$other getLocation] x y
  set step [expr {[[$other getMaster] getWidth] + [dbu $::branch_stage_gap]}]
  $inst setLocation [expr {$side eq "west" ? $x - $step : $x + $step}] $y
  $inst setPlacementStatus PLACED
  $inst setOrient [$other getOrient]
}

# Build the partitions' clock branch: a row of stages from the tap net,
# a spine buffer at the middle of the column's west side that drives one
# spine net along the column, and a driver west of each partition's pin.
proc build_partition_branch {tap_net stages} {
  set block [ord::get_db_block]
  set partitions [partitions_in_order]
  set tap_driver [net_driver $tap_net]
  lassign [$tap_driver getLocation] x y

  # stages in a row beside the tap's driver
  set input $tap_net
  set previous $tap_driver
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [new_clock_buffer $::branch_stage_prefix$stage $::branch_stage_buffer $input ""]
    place_beside $buffer $previous east
    set input [output_net $buffer]
    set previous $buffer
  }

  # spine buffer west of the column, at the middle of the partitions' pins
  set xs {}
  set ys {}
  foreach inst $partitions {
    lassign [pin_centre [[$inst findITerm $::clock_port] getBBox]] pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  set spine [new_clock_buffer $::branch_spine_name $::branch_spine_buffer $input ""]
  set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $spine setLocation [expr {[tcl::mathfunc::min {*}$xs] - [dbu $::branch_spine_offset]}] $spine_y
  $spine setPlacementStatus PLACED

  # one driver west of each partition's clock pin, which the trunk enters from the west
  foreach inst $partitions {
    set pin [$inst findITerm $::clock_port]
    set net [odb::dbNet_create $block ${::clock_port}_[$inst getName]]
    $net setSigType CLOCK
    $pin connect $net
    set driver [new_clock_buffer clock_drive_[$inst getName] $::pin_driver [output_net $spine] $net]
    lassign [pin_centre [$pin getBBox]] pin_x pin_y
    $driver setLocation [expr {$pin_x - [dbu $::pin_driver_offset]}] [row_of $pin_y]
    $driver setPlacementStatus PLACED
  }
  puts "branch: $stages stages from [$tap_net getName], spine [$spine getName], [llength $partitions] pin drivers"
}

# Add stages at the head of the branch, or take them off
proc change_branch_stages {count} {
  set block [ord::get_db_block]
  set stages [branch_stages]
  set head [lindex $stages 0]
  set tap_net [[$head findITerm A] getNet]
  if {$count > 0} {
    set names [lmap inst [$block getInsts] {
      if {![regexp "^$::branch_stage_prefix\\d+$" [$inst getName]]} continue
      string range [$inst getName] [string length $::branch_stage_prefix] end
    }]
    set next [expr {[tcl::mathfunc::max {*}$names] + 1}]
    for {set added 0} {$added < $count} {incr added} {
      set buffer [new_clock_buffer $::branch_stage_prefix$next $::branch_stage_buffer $tap_net ""]
      [$head findITerm A] disconnect
      [$head findITerm A] connect [output_net $buffer]
      place_beside $buffer $head west
      set head $buffer
      incr next
    }
  } else {
    for {set removed 0} {$removed < -$count && $removed < [llength $stages] - 1} {incr removed} {
      set head [lindex $stages $removed]
      set net [output_net $head]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $tap_net
        }
      }
      odb::dbInst_destroy $head
      odb::dbNet_destroy $net
    }
  }
}

# Stages to add to the branch, or to take off with a negative count, for the
# partitions' registers to meet the top's on average at one corner. The pin
# drivers stand at their fastest size here and can then only slow the
# branch, so the count leaves the partitions at the aim or early by less
# than a stage, never late by more than the tolerance. Rounded to the
# nearest count instead, a final route of the top kept two stages at
# +0.065 ns from the aim, which no driver could take back (runs/clock_v2.rst).
proc branch_stage_change {corner tolerance} {
  set offsets [lindex [partition_clock_offsets $corner] 2]
  set offset [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [dict size $offsets] - $::balance_aim}]
  set stages [branch_stages]
  set first [clock_arrival [get_pins [[lindex $stages 0] getName]/A] $corner]
  set last [clock_arrival [get_pins $::branch_spine_name/A] $corner]
  set step [expr {($last - $first) / [llength $stages]}]
  set change [expr {int(floor(($tolerance - $offset) / $step))}]
  if {$change < 1 - [llength $stages]} {
    set change [expr {1 - [llength $stages]}]
  }
  puts [format "balance: %d stages of %.3f ns, partitions %+.3f ns from the aim, %+d stages" \
    [llength $stages] $step $offset $change]
  return $change
}

# Set the branch's stage count so that the partitions' registers meet the
# top's on average at one corner, with the parasitics that estimate gives.
# The stage count moves the arrival in steps of a stage's delay, and the pin
# drivers' size in the tree's buffer family then takes up the rest.
proc balance_partition_branch {corner estimate tolerance} {
  set db [ord::get_db]
  foreach inst [partitions_in_order] {
    [net_driver [[$inst findITerm $::clock_port] getNet]] swapMaster [$db findMaster [lindex $::pin_driver_sizes end]]
  }
  for {set round 1} {$round <= 3} {incr round} {
    detailed_placement
    {*}$estimate
    set change [branch_stage_change $corner $tolerance]
    if {$change == 0} {
      break
    }
    change_branch_stages $change
  }

  # size the pin drivers, each for its own partition
  set block [ord::get_db_block]
  foreach inst [partitions_in_order] {
    set driver [net_driver [[$inst findITerm $::clock_port] getNet]]
    set best [[$driver getMaster] getName]
    set best_offset [dict get [lindex [partition_clock_offsets $corner] 2] [$inst getName]]
    if {abs($best_offset - $::balance_aim) > $tolerance} {
      foreach master $::pin_driver_sizes {
        $driver swapMaster [$db findMaster $master]
        {*}$estimate
        set offset [dict get [lindex [partition_clock_offsets $corner] 2] [$inst getName]]
        if {abs($offset - $::balance_aim) < abs($best_offset - $::balance_aim)} {
          set best $master
          set best_offset $offset
        }
      }
      $driver swapMaster [$db findMaster $best]
    }
    puts [format "balance: %s driven by %s, %+.3f ns off" [$inst getName] $best $best_offset]
  }
  detailed_placement
  {*}$estimate
}

# Move each tree buffer that a trunk net drives into its driver's row where
# the rows lie within span of each other, from the roots down, so that the
# net runs along the row
proc align_trunk_loads {span} {
  set moved 0
  foreach port [list $::clock_port $::fec_clock_port] {
    dict for {name kind} [top_clock_network $port] {
      if {$kind ne "trunk"} {
        continue
      }
      set net [[ord::get_db_block] findNet $name]
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getLocation] - row
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp $::clock_buffer_pattern [[$inst getMaster] getName]]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$y != $row && abs([microns [expr {$y - $row}]]) <= $span} {
          $inst setLocation $x $row
          $inst setOrient [$driver getOrient]
          incr moved
        }
      }
    }
  }
  return $moved
}

# Keep the top tree's own buffers out of a corridor along the column's west
# side, which the partitions' spine and pin drivers take. A tree buffer in
# the corridor set its input and output trunks on the spine's tracks there:
# the spine crossed the tree's chain of inverters at one of them, and the
# via stacks of the three nets met beside its pins, one stepping onto Metal4.
proc spine_corridor {} {
  set column [tcl::mathfunc::min {*}[lmap inst [partitions_in_order] {[$inst getBBox] xMin}]]
  return [list [expr {$column - [dbu $::spine_corridor]}] $column]
}

# the partitions' branch: spine, stages and pin drivers, which stand in the
# corridor
proc branch_buffer {name} {
  return [expr {[string match clock_drive_* $name] || $name eq $::branch_spine_name
    || [string match $::branch_stage_prefix* $name]}]
}

proc in_spine_corridor {name x_min x_max} {
  if {[branch_buffer $name]} {
    return 0
  }
  lassign [spine_corridor] edge column
  return [expr {$x_max > $edge && $x_min < $column}]
}

proc clear_spine_corridor {} {
  set block [ord::get_db_block]
  lassign [spine_corridor] edge column
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  foreach name [trunk_buffer_names] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[in_spine_corridor $name [$box xMin] [$box xMax]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x - ([$box xMax] - $edge) - $site}] $y
      incr moved
    }
  }
  return $moved
}

# Strip beside each buffer SRAM's pin edge, trunk_macro_clearance wide, that
# the trunk layers keep clear (see flow/top/trunk_route.tcl). Returns the
# strips as {x1 y1 x2 y2} in database units and the side of each.
proc sram_pin_strips {} {
  set block [ord::get_db_block]
  set clear [dbu $::trunk_macro_clearance]
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set box [$inst getBBox]
    set edges [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [pin_centre [$iterm getBBox]] x y
      set near [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
      dict incr edges [lindex [lsort -stride 2 -index 1 -integer $near] 0]
    }
    set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $edges] 0]
    switch $side {
      west {set rect [list [expr {[$box xMin] - $clear}] [$box yMin] [$box xMin] [$box yMax]]}
      east {set rect [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clear}] [$box yMax]]}
      south {set rect [list [$box xMin] [expr {[$box yMin] - $clear}] [$box xMax] [$box yMin]]}
      north {set rect [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clear}]]}
    }
    lappend strips [list $rect $side]
  }
  return $strips
}

# Move the trunks' buffers out of the SRAM pin-edge strips, away from the
# macro, and trunk_strip_margin beyond. A buffer in a strip has its pins
# under the trunk layers' keepout, and one right at its edge has them within
# the trunk rule's spacing of it: the trunk route alone reached neither
# (runs/trunks.rst, release 2.0).
proc clear_sram_strips {} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set margin [dbu $::trunk_strip_margin]
  set moved 0
  foreach name [trunk_buffer_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach strip [sram_pin_strips] {
      lassign $strip rect side
      lassign $rect x1 y1 x2 y2
      set x1 [expr {$x1 - $margin}]
      set x2 [expr {$x2 + $margin}]
      set box [$inst getBBox]
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
        continue
      }
      lassign [$inst getLocation] x y
      switch $side {
        east {$inst setLocation [expr {$x + ($x2 - [$box xMin]) + $site}] $y}
        west {$inst setLocation [expr {$x - ([$box xMax] - $x1) - $site}] $y}
        default {continue}
      }
      incr moved
      break
    }
  }
  return $moved
}

# Put every tree buffer that a trunk net drives from a row within span into
# its driver's row, beside the driver or the nearest free place of that row,
# and lock the drivers and those loads, from the roots down, so that the
# legalizer moves the other cells instead. A trunk whose pins lie in one row
# runs on the lower trunk layer alone. Returns the locked cells.
proc lock_trunk_rows {span} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set taken [dict create]
  set locked [dict create]
  set segments [dict create]
  foreach block_row [$block getRows] {
    set box [$block_row getBBox]
    dict lappend segments [lindex [$block_row getOrigin] 1] [list [$box xMin] [$box xMax]]
  }
  # The bands around the straps on the upper trunk layer count as taken too:
  # clear_trunk_pins moved the buffers' pins out of them, and a buffer put
  # back under a strap here had its via stack turned aside onto the lower
  # layers (runs/trunks.rst, release 2.0).
  set upper [lindex $::trunk_layers end]
  set reach [dbu [expr {[dict get $::trunk_spacings $upper] + [dict get $::trunk_widths $upper] / 2.0}]]
  set rows_y [lsort -unique -integer [lmap block_row [$block getRows] {lindex [$block_row getOrigin] 1}]]
  set strap_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach strap [upper_straps] {
    lassign $strap x_min x_max y_min y_max
    foreach row $rows_y {
      if {$row + $strap_row_height > $y_min && $row < $y_max} {
        dict lappend taken $row [list [expr {$x_min - $reach}] [expr {$x_max + $reach}]]
      }
    }
  }
  # so does the spine's corridor beside the column, which clear_spine_corridor
  # emptied of the tree's own buffers
  set corridor_span [spine_corridor]
  set ignore_corridor 0
  # So do the margins beside each buffer SRAM's halo: a buffer there has
  # its pins in a routing cell that the macro's straps leave without a free
  # track on the lower trunk layer (runs/trunks.rst, release 2.0).
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set box [$inst getBBox]
    set reach [dbu [expr {$::macro_halo + $::trunk_strip_margin}]]
    foreach row $rows_y {
      if {$row + $strap_row_height > [$box yMin] - $reach && $row < [$box yMax] + $reach} {
        dict lappend taken $row [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
      }
    }
  }
  # the SRAM pin-edge strips count as taken in every row that they cross
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [dbu $::trunk_strip_margin]
  foreach strip [sram_pin_strips] {
    lassign [lindex $strip 0] x1 y1 x2 y2
    set x1 [expr {$x1 - $margin}]
    set x2 [expr {$x2 + $margin}]
    foreach block_row [$block getRows] {
      set row [lindex [$block_row getOrigin] 1]
      if {$row + $row_height > $y1 && $row < $y2} {
        dict lappend taken $row [list $x1 $x2]
      }
    }
  }
  # the free x nearest to x in a row for a cell of width w, on the sites
  proc free_x {taken row x w site core} {
    upvar segments segments corridor_span corridor_span ignore_corridor ignore_corridor
    set intervals [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
    set spans [expr {[dict exists $segments $row] ? [dict get $segments $row] : {}}]
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set candidate [expr {$x + $sign * $step * $site}]
        if {$candidate < [$core xMin] || $candidate + $w > [$core xMax]} {
          continue
        }
        # only inside a row segment: rows stop short of the macros' halos
        set inside 0
        foreach span $spans {
          lassign $span x1 x2
          if {$candidate >= $x1 && $candidate + $w <= $x2} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          continue
        }
        if {!$ignore_corridor && $candidate < [lindex $corridor_span 1]
            && $candidate + $w > [lindex $corridor_span 0]} {
          continue
        }
        set free 1
        foreach interval $intervals {
          lassign $interval x1 x2
          if {$candidate < $x2 && $x1 < $candidate + $w} {
            set free 0
            break
          }
        }
        if {$free} {
          return $candidate
        }
      }
    }
    return ""
  }
  proc lock_at {inst x row orient} {
    upvar taken taken locked locked
    # the orientation first: setting it moves the cell about its origin
    $inst setOrient $orient
    $inst setLocation $x $row
    $inst setPlacementStatus LOCKED
    dict lappend taken $row [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    dict set locked [$inst getName] $inst
  }
  foreach port [list $::clock_port $::fec_clock_port] {
    dict for {name kind} [top_clock_network $port] {
      if {$kind ne "trunk"} {
        continue
      }
      set net [$block findNet $name]
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp $::clock_buffer_pattern [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] dx row
      if {![dict exists $locked [$driver getName]]} {
        set ignore_corridor [branch_buffer [$driver getName]]
        set x [free_x $taken $row $dx [[$driver getMaster] getWidth] $site $core]
        if {$x eq ""} {
          continue
        }
        lock_at $driver $x $row [$driver getOrient]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp $::clock_buffer_pattern [[$inst getMaster] getName]] \
            || [dict exists $locked [$inst getName]]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {abs([microns [expr {$y - $row}]]) > $span} {
          continue
        }
        set ignore_corridor [branch_buffer [$inst getName]]
        set x [free_x $taken $row $x [[$inst getMaster] getWidth] $site $core]
        if {$x ne ""} {
          lock_at $inst $x $row [$driver getOrient]
        }
      }
    }
  }
  return [dict values $locked]
}
