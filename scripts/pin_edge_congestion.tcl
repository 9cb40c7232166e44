# Pin-edge congestion of a global-route stage: usage over capacity of the
# gcells along each SRAM pin edge, and the overflow of the whole block

# read the stage database named by CONG_ODB
set odb_file $::env(CONG_ODB)
set out_file $::env(CONG_OUT)
set dump_file [expr {[info exists ::env(CONG_DUMP)] ? $::env(CONG_DUMP) : ""}]
set band_depth 2
set layers {Metal2 Metal3 Metal4 Metal5}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$odb_file has no gcell grid"
}

# gcell boundaries, closed by the die edge
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
puts "grid: $columns x $rows gcells of [expr {([lindex $xs 1] - [lindex $xs 0]) / 1000.0}] um"

# refuse a stage without global routes: no usage on any layer
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
set used 0.0
foreach layer $routing_layers {
  for {set i 0} {$i < $columns} {incr i 7} {
    for {set j 0} {$j < $rows} {incr j 7} {
      set used [expr {$used + [$grid getUsage $layer $i $j]}]
    }
  }
}
if {$used == 0.0} {
  error "$odb_file holds no global-route usage"
}

# SRAMs and the edge that holds their signal pins
set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "$odb_file has no SRAM"
}

proc pin_edge {inst} {
  set box [$inst getBBox]
  set count [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edge [lindex [lsort -integer -stride 2 -index 1 [list \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]] 0]
    dict incr count $edge
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
}

# gcells whose centre lies within [low, high], or the band_depth nearest
# outside the line at edge, on the side given by sign
proc span {bounds low high} {
  set cells {}
  for {set k 0} {$k < [llength $bounds] - 1} {incr k} {
    set centre [expr {([lindex $bounds $k] + [lindex $bounds $k+1]) / 2.0}]
    if {$centre >= $low && $centre <= $high} {
      lappend cells $k
    }
  }
  return $cells
}

proc band {bounds edge sign depth} {
  set outside {}
  for {set k 0} {$k < [llength $bounds] - 1} {incr k} {
    set centre [expr {([lindex $bounds $k] + [lindex $bounds $k+1]) / 2.0}]
    if {($centre - $edge) * $sign > 0} {
      lappend outside [list $k [expr {abs($centre - $edge)}]]
    }
  }
  return [lmap pair [lrange [lsort -real -index 1 $outside] 0 $depth-1] {lindex $pair 0}]
}

# ratio of usage to capacity in each band, per layer
set report [open $out_file w]
puts $report "layout $odb_file"
puts $report "grid $columns $rows"
foreach layer_name $layers {
  dict set ratios $layer_name {}
  dict set band_overflow $layer_name 0
}
foreach inst $macros {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  switch $edge {
    west  {set cells_i [band $xs [$box xMin] -1 $band_depth]; set cells_j [span $ys [$box yMin] [$box yMax]]}
    east  {set cells_i [band $xs [$box xMax] 1 $band_depth]; set cells_j [span $ys [$box yMin] [$box yMax]]}
    south {set cells_j [band $ys [$box yMin] -1 $band_depth]; set cells_i [span $xs [$box xMin] [$box xMax]]}
    north {set cells_j [band $ys [$box yMax] 1 $band_depth]; set cells_i [span $xs [$box xMin] [$box xMax]]}
  }
  set line "macro [$inst getName] $edge columns [lindex $cells_i 0]-[lindex $cells_i end] rows [lindex $cells_j 0]-[lindex $cells_j end]"
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set worst 0.0
    foreach i $cells_i {
      foreach j $cells_j {
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        if {$capacity > 0} {
          set ratio [expr {$usage / $capacity}]
          dict lappend ratios $layer_name $ratio
          set worst [expr {max($worst, $ratio)}]
        }
        dict set band_overflow $layer_name [expr {[dict get $band_overflow $layer_name] + max(0, $usage - $capacity)}]
      }
    }
    append line [format " %s_max %.3f" $layer_name $worst]
  }
  puts $report $line
  puts $line
}
foreach layer_name $layers {
  set values [dict get $ratios $layer_name]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "band %s gcells %d mean %.3f max %.3f overflow %d" $layer_name [llength $values] \
    $mean [tcl::mathfunc::max {*}$values] [expr {int([dict get $band_overflow $layer_name])}]]
  puts $report $line
  puts $line
}

# overflow of the whole block, every routing layer
set total 0
set cells 0
set dump [expr {$dump_file ne "" ? [open $dump_file w] : ""}]
foreach layer $routing_layers {
  set layer_total 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if {$usage > $capacity} {
        incr layer_total [expr {int($usage - $capacity)}]
        incr cells
      }
      if {$dump ne "" && [$layer getName] in $layers} {
        puts $dump "[$layer getName] $i $j [expr {int($capacity)}] [expr {int($usage)}]"
      }
    }
  }
  puts $report "overflow [$layer getName] $layer_total"
  incr total $layer_total
}
if {$dump ne ""} {
  close $dump
}
puts $report "overflow total $total gcells $cells"
puts "overflow: $total tracks in $cells gcell layers"
close $report
