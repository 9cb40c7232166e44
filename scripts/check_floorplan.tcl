# Floorplan and scan check

# level and layout to check, from the environment
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set flow_dir [dict get {divrx_comb flow/comb divrx flow/top} $level]
source $flow_dir/settings.tcl

# Targets. The partition core is sized for 52% on the final layout, from the
# placed cells and the growth measured up to the final layout, so half a
# point either way is allowed; a wider band would pass a core sized from the
# wrong area. A placed layout is judged by its expected final figure.
set targets {
  divrx_comb {
    utilization 52.0 utilization_tolerance 0.5
    aspect 2.0 aspect_tolerance 0.01
    column {0 R0 1 MX 2 R0 3 MX}
    strip {20.0 40.0} bank_gap_max 10.0 middle_span 200.0
    chains 8 max_signal_layer Metal5 supply_pin_layer TopMetal1 enable_driver_reach 40.0
    trunk_layers {Metal4 Metal5} trunk_width_factor 2.0 trunk_stub 3.0
  }
  divrx {
    aspect 1.0 aspect_tolerance 0.05
    partitions 4 channel_max 30.0 buffer_orientation R90
    middle_span 400.0
    chains 9 max_signal_layer TopMetal2 supply_pin_layer TopMetal2 enable_driver_reach 40.0
    wide_line 5.0 wide_run 50.0 wide_spacing 5.0
  }
}
set target [dict get $targets $level]

set failures 0
proc item {name pass text} {
  if {$pass} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

# read the layout
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# settings against the targets
if {$level eq "divrx_comb"} {
  item settings_utilization [expr {$target_utilization == [dict get $target utilization]}] \
    "flow sizes the core for $target_utilization%, target [dict get $target utilization]%"
  item settings_aspect [expr {$core_aspect == [dict get $target aspect]}] \
    "flow aspect $core_aspect, target [dict get $target aspect]"
  item settings_column [expr {$bank_column eq [dict get $target column]}] \
    "flow stacks banks and orientations {$bank_column}, target {[dict get $target column]}"
  lassign [dict get $target strip] strip_low strip_high
  item settings_strip [expr {$east_strip >= $strip_low && $east_strip <= $strip_high}] \
    "flow leaves a $east_strip um strip east of the banks, target $strip_low to $strip_high um"
  item settings_chains [expr {$scan_chain_count == [dict get $target chains]}] \
    "flow stitches $scan_chain_count chains, target [dict get $target chains]"
  item settings_halos [expr {$bank_halo_x > 0 && $bank_halo_y > 0}] \
    "bank halos $bank_halo_x um across and $bank_halo_y um along the pin edge"
} else {
  item settings_chains [expr {$core_chain_count + 1 == [dict get $target chains]}] \
    "flow stitches $core_chain_count core chains and one FEC chain, target [dict get $target chains]"
  item settings_channels [expr {$channel_max <= [dict get $target channel_max]}] \
    "flow channels up to $channel_max um, target at most [dict get $target channel_max] um"
}
item settings_layers [expr {$max_routing_layer eq [dict get $target max_signal_layer]}] \
  "flow routes signals up to $max_routing_layer, target [dict get $target max_signal_layer]"

# Wire shapes of a net, without vias: layer name, width and length in
# database units.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      lappend shapes [list [[$shape getTechLayer] getName] \
        [expr {min([$shape getDX], [$shape getDY])}] [expr {max([$shape getDX], [$shape getDY])}]]
    }
  }
  return $shapes
}

# the layout is final once it holds fill cells or signal wires
set filled 0
foreach inst [$block getInsts] {
  if {[string match *fill* [[$inst getMaster] getName]]} {
    set filled 1
    break
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
set final [expr {$filled || $wired}]

# utilization: cells and macros over the core, without fill, taps or decap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {[dict exists $target utilization]} {
  if {!$final} {
    set utilization [expr {100.0 * ($cell_area * $placed_to_final_growth + $macro_area) / $core_area}]
    set text [format "%.2f%% expected on the final layout from the placed cells grown by %.3f, %s now" \
      $utilization $placed_to_final_growth $text]
  }
  item utilization [expr {abs($utilization - [dict get $target utilization]) <= [dict get $target utilization_tolerance]}] \
    [format "%s, target %.1f +- %.1f" $text [dict get $target utilization] [dict get $target utilization_tolerance]]
} else {
  puts "INFO utilization: $text"
}

# outline: the partition's core and die are 2:1, the top's die square
set outlines [expr {$level eq "divrx_comb" ? [list core $core die $die] : [list die $die]}]
foreach {name outline} $outlines {
  set aspect [expr {double([$outline dx]) / [$outline dy]}]
  item ${name}_aspect [expr {abs($aspect / [dict get $target aspect] - 1.0) <= [dict get $target aspect_tolerance]}] \
    [format "%s %.2f x %.2f um, %.4f:1, target %.1f:1" $name [um [$outline dx]] [um [$outline dy]] $aspect [dict get $target aspect]]
}

proc numbered {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] - number]} {
      dict set found $number $inst
    }
  }
  return $found
}

# a box against x0 y0 x1 y1
proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# pin side, and place along the edge
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $side
    }
  }
  return [list $best $x $y]
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc expected_side {name} {
  set expected ""
  foreach {side patterns} [list west $::west_ports east $::east_ports north $::north_ports west [list $::clock_port]] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  return $expected
}

# Check each signal pin's side; the command gives the stretch of each edge
# that is allowed, or an empty text where it is.
proc check_pin_sides {stretch} {
  set sides {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected [expected_side $name]
    lassign [side_of $bterm] side x y
    set where $side
    set outside [{*}$stretch $side $x $y]
    if {$outside ne ""} {
      set where "$side, $outside"
    }
    if {$expected eq "" || $where ne $expected} {
      item pin_$name 0 "on the $where edge, expected [expr {$expected eq {} ? {no pin} : $expected}]"
    } else {
      dict incr sides $side
    }
  }
  item pin_sides 1 "pins in place: [join [lmap {side count} $sides {string cat "$count $side"}] {, }]"
}

if {$level eq "divrx_comb"} {
  # banks: one column, north to south, at the east side
  set banks [numbered $sram_master $bank_pattern]
  item bank_count [expr {[dict size $banks] == 4}] "[dict size $banks] banks found"
  set reach [expr {round(1.0 * $units)}]
  set expected_order {}
  foreach {number orientation} [dict get $target column] {
    lappend expected_order $number
  }
  set heights {}
  dict for {number inst} $banks {
    lappend heights [list [[$inst getBBox] yMax] $number]
  }
  set order [lmap entry [lsort -integer -decreasing -index 0 $heights] {lindex $entry 1}]
  set lefts [lsort -unique [lmap number [dict keys $banks] {[[dict get $banks $number] getBBox] xMin}]]
  item column_order [expr {$order eq $expected_order && [llength $lefts] == 1}] \
    "banks north to south: [join $order { }], [llength $lefts] column edge(s), expected [join $expected_order { }] in one column"

  if {[dict size $banks] == 4 && $order eq $expected_order} {
    set boxes [lmap number $order {[dict get $banks $number] getBBox}]
    lassign $boxes box0 box1 box2 box3

    # orientation and fixed place
    foreach {number orientation} [dict get $target column] {
      set inst [dict get $banks $number]
      item bank$number [expr {[$inst getOrient] eq $orientation && [$inst isFixed]}] \
        [format "%s %s at %.2f %.2f, %s, expected %s" [$inst getName] [$inst getOrient] \
          [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [$inst getPlacementStatus] $orientation]
    }

    # the column spans the core height, banks 1 and 2 back to back
    set top_gap [expr {[$core yMax] - [$box0 yMax]}]
    set bottom_gap [expr {[$box3 yMin] - [$core yMin]}]
    item column_height [expr {abs($top_gap) <= $reach && abs($bottom_gap) <= $reach}] \
      [format "bank 0 %.2f um below the core top, bank 3 %.2f um above the core bottom" [um $top_gap] [um $bottom_gap]]
    set middle_gap [expr {[$box1 yMin] - [$box2 yMax]}]
    item back_to_back [expr {$middle_gap > 0 && [um $middle_gap] <= [dict get $target bank_gap_max]}] \
      [format "banks 1 and 2 %.2f um apart, at most %.1f" [um $middle_gap] [dict get $target bank_gap_max]]
    set channel_a [expr {[$box0 yMin] - [$box1 yMax]}]
    set channel_b [expr {[$box2 yMin] - [$box3 yMax]}]
    item channels [expr {$channel_a > 0 && $channel_b > 0}] \
      [format "channel A %.2f um, channel B %.2f um" [um $channel_a] [um $channel_b]]

    # Pins face the channels: the mean height of each bank's signal pins lies
    # on the edge toward its channel.
    set facing [list [$box0 yMin] [$box1 yMax] [$box2 yMin] [$box3 yMax]]
    foreach number $order edge $facing {
      set inst [dict get $banks $number]
      set sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
      set mean [expr {$count ? $sum / $count : 0}]
      item pins_bank$number [expr {$count > 0 && abs($mean - $edge) <= $reach}] \
        [format "%d signal pins at a mean height of %.2f um, channel edge at %.2f um" $count [um $mean] [um $edge]]
    }

    # strip between the column and the east core edge
    set strip [um [expr {[$core xMax] - [$box0 xMax]}]]
    lassign [dict get $target strip] strip_low strip_high
    item strip [expr {$strip >= $strip_low && $strip <= $strip_high}] \
      [format "%.2f um east of the column, target %.1f to %.1f" $strip $strip_low $strip_high]
  }

  # keep-outs: no row and no cell within a bank's halo
  set halo_x [expr {round($bank_halo_x * $units)}]
  set halo_y [expr {round($bank_halo_y * $units)}]
  set intruders 0
  dict for {number inst} $banks {
    set box [$inst getBBox]
    set halo [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    foreach row [$block getRows] {
      incr intruders [overlaps [$row getBBox] $halo]
    }
    foreach other [$block getInsts] {
      if {![[$other getMaster] isBlock] && [$other isPlaced] && ![string match *fill* [[$other getMaster] getName]]} {
        incr intruders [overlaps [$other getBBox] $halo]
      }
    }
  }
  item keep_outs [expr {$intruders == 0}] \
    "$intruders rows or cells inside the $bank_halo_x x $bank_halo_y um bank halos"

  # pins: sym_* and psum_* at the middle of the west and east edges, the
  # north pins over the west block
  proc partition_stretch {side x y} {
    set die [[ord::get_db_block] getDieArea]
    set half [expr {[dict get $::target middle_span] / 2.0 * $::units}]
    set column [expr {[tcl::mathfunc::min {*}[lmap inst [dict values $::banks] {[$inst getBBox] xMin}]] - $::bank_halo_x * $::units}]
    if {$side eq "north" && $x >= $column} {
      return "over the bank column"
    }
    if {$side in {west east} && abs($y - ([$die yMin] + [$die yMax]) / 2.0) > $half} {
      return "away from the middle"
    }
    return ""
  }
  if {[dict size $banks] == 4} {
    check_pin_sides partition_stretch
  }
} else {
  # partitions: a column at the centre in R0, u_comb0 on top, narrow channels
  set partitions [numbered $partition_master $partition_pattern]
  item partition_count [expr {[dict size $partitions] == [dict get $target partitions]}] \
    "[dict size $partitions] partitions found"
  set faults {}
  set channels {}
  set previous ""
  foreach number [lsort -integer [dict keys $partitions]] {
    set inst [dict get $partitions $number]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
      lappend faults "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
    if {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) > 10 * $units} {
      lappend faults "[$inst getName] off the centre line"
    }
    if {$previous ne ""} {
      set channel [expr {[$previous yMin] - [$box yMax]}]
      lappend channels [format %.2f [um $channel]]
      if {$channel < 0 || [um $channel] > [dict get $target channel_max]} {
        lappend faults "channel of [format %.2f [um $channel]] um above [$inst getName]"
      }
    }
    set previous $box
  }
  item column [expr {[llength $faults] == 0}] \
    "channels [join $channels {, }] um[expr {[llength $faults] ? "; [join $faults {; }]" : {}}]"

  # buffer SRAMs: west of their partition, turned with pins east
  set buffers [numbered $sram_master $sram_pattern]
  item buffer_count [expr {[dict size $buffers] == [dict get $target partitions]}] "[dict size $buffers] buffer SRAMs found"
  dict for {number inst} $buffers {
    set box [$inst getBBox]
    set beside [expr {[dict exists $partitions $number] ? [[dict get $partitions $number] getBBox] : ""}]
    set west [expr {$beside ne "" && [$box xMax] <= [$beside xMin] && [$box yMin] >= [$beside yMin] && [$box yMax] <= [$beside yMax]}]
    item buffer$number [expr {[$inst getOrient] eq [dict get $target buffer_orientation] && $west && [$inst isFixed]}] \
      [format "%s %s at %.2f %.2f, %s" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
        [expr {$west ? "west of its partition" : "not west of its partition"}]]
  }

  # pins: eq_* and llr_* at the middle of their edges, scan and test pins north
  proc top_stretch {side x y} {
    set die [[ord::get_db_block] getDieArea]
    set half [expr {[dict get $::target middle_span] / 2.0 * $::units}]
    set along [expr {$side in {west east} ? $y - ([$die yMin] + [$die yMax]) / 2.0 : $x - ([$die xMin] + [$die xMax]) / 2.0}]
    if {abs($along) > $half} {
      return "away from the middle"
    }
    return ""
  }
  check_pin_sides top_stretch

  # wide TopMetal2 lines that run side by side
  set lines {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
          lappend lines [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  set wide [expr {[dict get $target wide_line] * $units}]
  set run [expr {[dict get $target wide_run] * $units}]
  set spacing [expr {[dict get $target wide_spacing] * $units}]
  set close 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    lassign [lindex $lines $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
      lassign [lindex $lines $j] bx0 by0 bx1 by1
      if {min($ay1 - $ay0, $ax1 - $ax0) <= $wide && min($by1 - $by0, $bx1 - $bx0) <= $wide} {
        continue
      }
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {($gap_y > 0 && $gap_y < $spacing && -$gap_x > $run) || ($gap_x > 0 && $gap_x < $spacing && -$gap_y > $run)} {
        incr close
      }
    }
  }
  item top_metal2_spacing [expr {$close == 0}] \
    "$close pairs of TopMetal2 lines over [dict get $target wide_line] um wide closer than [dict get $target wide_spacing] um for over [dict get $target wide_run] um, of [llength $lines] lines"
}

set clock [$block findBTerm $clock_port]
lassign [side_of $clock] side x y
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
item clock_pin [expr {$side eq "west" && [pin_layers $clock] eq $clock_pin_layer && abs($y - $middle) <= 20 * $units}] \
  [format "%s on %s, %s edge, %.1f um from the middle" $clock_port [pin_layers $clock] $side [um [expr {abs($y - $middle)}]]]

# layers: signal pins and wires up to the top signal layer, supply pins on their layer
set top_signal [[$tech findLayer [dict get $target max_signal_layer]] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach layer [pin_layers $bterm] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal} {
      incr high
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [wire_shapes $net] {
    if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $top_signal} {
      incr high
    }
  }
}
item signal_layers [expr {$high == 0}] "$high signal pins or wires above [dict get $target max_signal_layer]"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}[pin_layers $bterm]
  }
}
set supply_layers [lsort -unique $supply_layers]
item supply_pins [expr {$supply_layers eq [dict get $target supply_pin_layer]}] \
  "supply pins on [expr {$supply_layers eq {} ? {no layer} : $supply_layers}]"

# Clock trunks of a routed partition: each net of the clock tree whose loads
# are all tree buffers or inverters carries the double rule and runs on the
# trunk layers, apart from stubs of up to trunk_stub um a pin.
if {[dict exists $target trunk_layers] && $wired} {
  set tree_cell {^sg13g2_(buf|inv)_[0-9]+$}
  set gate_cell {lgcp}
  set trunk_layers [dict get $target trunk_layers]
  set factor [dict get $target trunk_width_factor]
  set trunks {}
  set seen {}
  set queue [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match *antenna* $master]} {
        continue
      }
      if {[regexp $tree_cell $master] || [regexp $gate_cell $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
      if {![regexp $tree_cell $master]} {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  set faults {}
  set trunk_length 0.0
  set worst_off 0.0
  set worst_narrow 0.0
  foreach net $trunks {
    set rule [$net getNonDefaultRule]
    foreach layer $trunk_layers {
      set least [expr {$factor * [[$tech findLayer $layer] getWidth]}]
      set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule [$tech findLayer $layer]]}]
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] < $least} {
        lappend faults "[$net getName] has no rule of $factor times the width on $layer"
      }
    }
    set off 0.0
    foreach shape [wire_shapes $net] {
      lassign $shape layer width length
      if {$layer ni $trunk_layers} {
        set off [expr {$off + [um $length]}]
        continue
      }
      set trunk_length [expr {$trunk_length + [um $length]}]
      if {$width < $factor * [[$tech findLayer $layer] getWidth]} {
        set worst_narrow [expr {max($worst_narrow, [um $length])}]
      }
    }
    set pins [llength [$net getITerms]]
    set worst_off [expr {max($worst_off, $off / $pins)}]
    if {$off > $pins * [dict get $target trunk_stub]} {
      lappend faults [format "%s has %.1f um off %s" [$net getName] $off [join $trunk_layers /]]
    }
  }
  if {$worst_narrow > 2.0} {
    lappend faults [format "a trunk segment of %.1f um on the trunk layers is below %s times the width" $worst_narrow $factor]
  }
  item clock_trunks [expr {[llength $trunks] > 0 && [llength $faults] == 0}] \
    [format "%d trunk nets, %.0f um on %s, at most %.1f um a pin off them, narrow segments up to %.1f um%s" \
      [llength $trunks] $trunk_length [join $trunk_layers /] $worst_off $worst_narrow \
      [expr {[llength $faults] ? "; [join [lrange $faults 0 4] {; }]" : {}}]]
}

# scan: every flop a scan flop
# The spare flops (named spare_*) stay off the chains by design, with every
# input tied low (the specification, Spare cells); they are counted apart and
# must have no net on their clock and scan pins other than a spare tie.
set scan_cells [dict values $scan_masters]
set plain 0
set flops 0
set spare_flops 0
set spare_faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && $master in $scan_cells} {
    incr spare_flops
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match sparetie_* [[$iterm getNet] getName]])} {
        incr spare_faults
      }
    }
  } elseif {$master in $scan_cells} {
    incr flops
  } elseif {[string match $plain_flop_pattern $master]} {
    incr plain
  }
}
item scan_flops [expr {$plain == 0 && $flops > 0}] "$flops scan flops, $plain flops without scan"
item spare_flops [expr {$spare_faults == 0}] "$spare_flops spare flops off the chains, $spare_faults of their inputs not on a spare tie"

# Scan loads of a net: SCD pins, a partition's scan input and scan outputs,
# through the buffers and inverter pairs that repair puts on the way.
proc scan_loads {net} {
  set loads {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend loads [list flop $inst $inversions]
      } elseif {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock] && [string match "$::scan_in_port\\\[*" $pin]} {
        lappend loads [list partition [list $inst $pin] $inversions]
      } elseif {[string match *_buf_* $master] || [string match *_inv_* $master] || [string match *_dlygate* $master]} {
        set step [string match *_inv_* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $loads
}

# follow each chain from its scan input to its scan output
set chained 0
set complete 0
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set crossed 0
  set inverted 0
  set last ""
  set sequence {}
  set end "no net at $scan_in_port\[$chain\]"
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [expr {$last eq {} ? "$scan_in_port\[$chain\]" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object inversions
    if {$inversions % 2} {
      incr inverted
    }
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "partition"} {
      lassign $object inst pin
      incr crossed
      lappend sequence [list partition [$inst getName] $pin]
      set net [[$inst findITerm [string map [list $scan_in_port $scan_out_port] $pin]] getNet]
      continue
    }
    set last $object
    lappend sequence [list flop [$last getName]]
    incr length
    if {$length > $flops} {
      set end "a loop"
      break
    }
    set net [[$last findITerm Q] getNet]
  }
  set ends_well 1
  if {$last ne ""} {
    foreach pattern $scan_last_excluded {
      if {[string match $pattern [$last getName]]} {
        set ends_well 0
      }
    }
  }
  set pass [expr {$end eq "$scan_out_port\[$chain\]" && $length + $crossed > 0 && $ends_well}]
  set text "$length flops[expr {$crossed ? " and $crossed partitions" : {}}] to $end, $inverted inverting links"
  if {!$ends_well} {
    append text ", ending on a synchronizer's first stage"
  }
  item chain$chain $pass $text
  set chain_sequence($chain) $sequence
  incr chained $length
  incr complete $pass
}
item chains [expr {$complete == [dict get $target chains] && $chained == $flops}] \
  "$complete of [dict get $target chains] chains complete, $chained of $flops scan flops on them"

# Memory test enable drivers, unsized and beside the macro pins they drive
set drivers 0
set faults {}
set reach 0.0
foreach inst [$block getInsts] {
  if {![string match $enable_driver_pattern [$inst getName]]} {
    continue
  }
  incr drivers
  if {[[$inst getMaster] getName] ne $enable_driver_master} {
    lappend faults "[$inst getName] is a [[$inst getMaster] getName]"
  }
  set output [$inst findITerm X]
  set macros {}
  if {[$output getNet] ne "NULL"} {
    set from [$output getBBox]
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal] || ![[[$load getInst] getMaster] isBlock]} {
        continue
      }
      lappend macros [[$load getInst] getName]
      set to [$load getBBox]
      set distance [um [expr {abs(([$to xMin] + [$to xMax] - [$from xMin] - [$from xMax]) / 2) \
        + abs(([$to yMin] + [$to yMax] - [$from yMin] - [$from yMax]) / 2)}]]
      set reach [expr {max($reach, $distance)}]
    }
  }
  if {[llength [lsort -unique $macros]] != 1} {
    lappend faults "[$inst getName] drives pins of [llength [lsort -unique $macros]] macros"
  }
}
set limit [dict get $target enable_driver_reach]
item enable_drivers [expr {$drivers == $enable_driver_count && [llength $faults] == 0 && $reach <= $limit}] \
  [format "%d of %d drivers, farthest macro pin %.1f um away, at most %.1f%s" $drivers $enable_driver_count $reach $limit \
    [expr {[llength $faults] ? "; [join $faults {; }]" : {}}]]

# Fail flags of the memory test at the head of chain 0: at the partition
# the flag of bank k at position k, at the top the flags of the read-out
# units first after the partitions' chain 0 in column order.
set flags {}
set flag_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_cells && [string match $fail_flag_pattern [$inst getName]]} {
    incr flag_count
    if {[regexp $fail_flag_number [$inst getName] - number]} {
      dict set flags $number [$inst getName]
    }
  }
}
set expected {}
if {$level eq "divrx"} {
  foreach number [lsort -integer [dict keys $partitions]] {
    lappend expected [list partition [[dict get $partitions $number] getName] "$scan_in_port\[0\]"]
  }
}
foreach number [lsort -integer [dict keys $flags]] {
  lappend expected [list flop [dict get $flags $number]]
}
set head [expr {[info exists chain_sequence(0)] ? [lrange $chain_sequence(0) 0 [expr {[llength $expected] - 1}]] : {}}]
proc stop_names {stops} {
  return [join [lmap stop $stops {lindex $stop 1}] {, }]
}
set pass [expr {$flag_count == $fail_flag_count && [dict size $flags] == $fail_flag_count && $head eq $expected}]
item fail_flags $pass [expr {$pass ? "chain 0 starts [stop_names $head]" \
  : "$flag_count flags, [dict size $flags] numbered, of $fail_flag_count; chain 0 starts [stop_names $head], expected [stop_names $expected]"}]

if {$failures > 0} {
  puts "floorplan check: $failures items missed"
  exit 1
}
puts "floorplan check: every item passed"
