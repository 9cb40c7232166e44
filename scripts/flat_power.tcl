# Flat power of both levels from a bench run

source scripts/layout_checks.tcl

set name "flat power"
set top divrx
foreach variable {POWER_TOP_NETLIST POWER_PARTITION_NETLIST POWER_TOP_SPEF POWER_PARTITION_SPEF POWER_ACTIVITY
                  POWER_SCOPE POWER_CORNER POWER_RESULT POWER_INSTANCES} {
  if {![info exists ::env($variable)]} {
    fail_run $name "$variable is not set; run the check through scripts/flat_power.py"
  }
}
set corner $::env(POWER_CORNER)
if {![dict exists $corner_views $corner]} {
  fail_run $name "no corner $corner"
}
set netlists [list $::env(POWER_TOP_NETLIST) $::env(POWER_PARTITION_NETLIST)]
set top_spef $::env(POWER_TOP_SPEF)
set partition_spef $::env(POWER_PARTITION_SPEF)
set activity $::env(POWER_ACTIVITY)
require_files $name [list {*}$netlists $top_spef $partition_spef $activity [level_sdc $top func] \
  {*}[level_lefs $partition_master] {*}[corner_libraries $partition_master $corner]]

# link both netlists with the hierarchy kept
puts "$name: linking $top with $partition_master as [join $partition_instances {, }] at $corner"
foreach lef [level_lefs $partition_master] {
  read_lef $lef
}
foreach liberty [corner_libraries $partition_master $corner] {
  read_liberty $liberty
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $top
foreach instance $partition_instances {
  if {[llength [get_cells -quiet $instance]] == 0} {
    fail_run $name "no instance $instance in the linked top"
  }
}

# name the level of a hierarchical path, a partition copy or the top
proc level_of {path} {
  set head [lindex [split $path /] 0]
  if {$head in $::partition_instances && [string first / $path] > 0} {
    return $head
  }
  return $::top
}
set levels [list $top {*}$partition_instances]

# The mode is read on the flat design as it stands. Its port budgets follow
# the registers' mean clock arrival, which power does not use.
read_mode $top func

# read the top's parasitics, and the partition's on each copy
puts "$name: parasitics $top_spef, and $partition_spef on each copy"
if {[catch {read_spef $top_spef} message]} {
  fail_run $name "$top_spef: $message"
}
foreach instance $partition_instances {
  if {[catch {read_spef -path $instance $partition_spef} message]} {
    fail_run $name "$partition_spef on $instance: $message"
  }
}

# Count the loaded nets without parasitics in each level, so that a copy
# whose file was not read shows by name. The top's nets that run into a
# copy lack the pins inside it, so the top's own are judged by the block's
# share, as flat timing judges them.
set leaf_pins {}
foreach pin [get_pins -hierarchical *] {
  set pin_of([get_full_name $pin]) $pin
  if {![get_property $pin is_hierarchical] && ![$pin is_pwr_gnd]} {
    lappend leaf_pins $pin
  }
}
foreach level $levels {
  dict set bare $level 0
  dict set nets $level 0
}
foreach net [get_nets -hierarchical *] {
  dict incr nets [level_of [get_full_name $net]]
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line - item]} {
    continue
  }
  if {[info exists pin_of($item)]} {
    set net [get_nets -quiet -of_objects $pin_of($item)]
  } else {
    set net [get_nets -quiet $item]
  }
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    dict incr bare [level_of $item]
  }
}
set failures {}
set all_nets 0
set all_bare 0
foreach level $levels {
  set count [dict get $bare $level]
  set total [dict get $nets $level]
  incr all_nets $total
  incr all_bare $count
  puts [format "%s: %-8s %6d nets, %5d loaded nets without parasitics" $name $level $total $count]
  if {$level ne $top && $count > 0.01 * $total} {
    lappend failures "$level: $count of $total loaded nets without parasitics"
  }
}
if {$all_bare > 0.01 * $all_nets} {
  lappend failures "$all_bare of $all_nets loaded nets without parasitics"
}
if {[llength $failures] > 0} {
  fail_run $name "parasitics not read ([join $failures {; }])"
}

# Read the activity records. The simulator writes one record for each net
# of every module and none for the pins of the cells, where read_saif looks,
# so each leaf pin takes the record of the net that it is on.
set stream [open $activity]
set wanted [split $::env(POWER_SCOPE) /]
set scope {}
set records 0
set outside 0
set duration 0
set tick 0
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)( \(IG \d+\))?\)$} $line - net high toggles]} {
    set path [lrange $scope 0 end-1]
    if {[lrange $path 0 [llength $wanted]-1] ne $wanted} {
      incr outside
      continue
    }
    set key [string map {\\ {}} [join [list {*}[lrange $path [llength $wanted] end] $net] /]]
    set record($key) [list $high $toggles]
    incr records
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line - instance]} {
    lappend scope [string map {\\ {}} $instance]
  } elseif {$line eq "(NET"} {
    lappend scope {}
  } elseif {$line eq ")"} {
    set scope [lrange $scope 0 end-1]
  } elseif {[regexp {^\(DURATION (\d+)\)$} $line - duration]} {
  } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line - multiple unit]} {
    set tick [expr {$multiple * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
  } elseif {$line ne "" && ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
    fail_run $name "$activity line $line_number cannot be read: [string range $line 0 80]"
  }
}
close $stream
if {$duration == 0 || $tick == 0 || $records == 0} {
  fail_run $name "$activity has no duration, time scale or net record under $::env(POWER_SCOPE)"
}
set seconds [expr {$duration * $tick}]
puts [format "%s: %d net records under %s over %.3f ns, %d outside it" $name $records $::env(POWER_SCOPE) \
  [expr {$seconds * 1e9}] $outside]

# annotate every leaf pin, supply pins left out
foreach level $levels {
  foreach count {pins annotated unconnected clock clock_apart unused} {
    dict set pin_counts $level $count 0
  }
  dict set unused_load $level 0.0
}
set used {}
foreach pin $leaf_pins {
  set path [get_full_name $pin]
  set level [level_of $path]
  dict update pin_counts $level counts {
    dict incr counts pins
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || $net eq "NULL"} {
    dict update pin_counts $level counts {
      dict incr counts unconnected
    }
    continue
  }

  # The nets of a partition's ports take the module's name, the same in
  # every copy, so the copy comes from the pin's own path.
  set key [string map {\\ {}} [join [list {*}[lrange [split $path /] 0 end-2] [lindex [split [get_full_name $net] /] end]] /]]
  if {![info exists record($key)]} {
    continue
  }
  lassign $record($key) high toggles
  set density [expr {$toggles / $seconds}]
  sta::set_power_pin_activity $pin $density [expr {double($high) / $duration}]
  set density_of($path) $density
  dict update pin_counts $level counts {
    dict incr counts annotated
  }
  dict set used $key 1
}
puts "$name: [dict size $used] of $records net records reach a leaf pin"

# Power of each leaf instance, written to the instance table and summed by
# level and group, grouped as the tool's design report groups them. Cells
# without signal pins (fill) fall in the clock group there, and are kept
# apart here.
set scene [sta::cmd_scene]
set registers {}
foreach instance [all_registers -cells] {
  dict set registers [get_full_name $instance] 1
}
set sums {}
set table [open $::env(POWER_INSTANCES) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance liberty_cell]
  if {$cell eq ""} {
    fail_run $name "[get_full_name $instance] has no Liberty cell"
  }
  set full [get_full_name $instance]
  set instance_pins [get_pins -quiet -of_objects $instance]
  if {[get_property $cell is_memory]} {
    set group macro
  } elseif {[llength $instance_pins] == 0} {
    set group fill
  } else {
    set group clock
    foreach pin $instance_pins {
      if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
        set group [expr {[dict exists $registers $full] ? "sequential" : "combinational"}]
        break
      }
    }
  }
  set key [list [level_of $full] $group]
  lassign [sta::instance_power $instance $scene] internal switching leakage
  puts $table [join [list [string map {\\ {}} $full] [get_property $instance ref_name] $internal $switching $leakage \
    [expr {$internal + $switching + $leakage}]] \t]
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0}
  }
  lassign [dict get $sums $key] count internal_sum switching_sum leakage_sum
  dict set sums $key [list [incr count] [expr {$internal_sum + $internal}] [expr {$switching_sum + $switching}] \
    [expr {$leakage_sum + $leakage}]]
}
close $table
puts "$name: instance power in $::env(POWER_INSTANCES)"

# Activity that the power took on each annotated pin. Clock pins that the
# tool's propagation does not reach take the clock's own activity; other
# pins that it does not reach, behind the SRAMs' read ports, count as idle.
set origins {}
foreach pin $leaf_pins {
  lassign [get_property $pin activity] density duty origin
  dict incr origins $origin
  set path [get_full_name $pin]
  if {$origin eq "user" || ![info exists density_of($path)]} {
    continue
  }
  set simulated $density_of($path)
  set level [level_of $path]
  if {$origin eq "clock"} {
    dict update pin_counts $level counts {
      dict incr counts clock
      if {abs($density - $simulated) > 0.01 * $simulated} {
        dict incr counts clock_apart
      }
    }
  } elseif {$simulated > 0} {
    dict update pin_counts $level counts {
      dict incr counts unused
    }
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -of_objects $pin]
      dict set unused_load $level [expr {[dict get $unused_load $level] + [$net capacitance $scene max] * $simulated}]
    }
  }
}
puts "$name: activity origins of the leaf pins: $origins"

# write the results for the driver
set stream [open $::env(POWER_RESULT) w]
puts $stream [join [list window $duration $tick $records $outside [dict size $used]] \t]
puts $stream [join [list libraries {*}[corner_libraries $partition_master $corner]] \t]
foreach level $levels {
  set counts [dict get $pin_counts $level]
  puts $stream [join [list pins $level [dict get $counts pins] [dict get $counts annotated] [dict get $counts unconnected] \
    [dict get $counts clock] [dict get $counts clock_apart] [dict get $counts unused] [dict get $unused_load $level]] \t]
  puts $stream [join [list parasitics $level [dict get $nets $level] [dict get $bare $level]] \t]
}
dict for {key values} $sums {
  puts $stream [join [list power {*}$key {*}$values] \t]
}
set design [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} start {0 4 8 12 16 20} {
  puts $stream [join [list tool $group {*}[lrange $design $start $start+3]] \t]
}
close $stream
puts "$name: results in $::env(POWER_RESULT)"
