# Flat timing across the hierarchy

source scripts/layout_checks.tcl

set name "flat timing"
set top divrx
set folder $check_root/$top/flat_timing
# window between the mean clock arrivals at the levels' registers
set level_window 0.10

# parasitics of the top, and the partition's on each of its copies
proc read_flat_parasitics {corner} {
  read_spef [level_spef $::top $corner]
  foreach instance $::partition_instances {
    read_spef -path $instance [level_spef $::partition_master $corner]
  }
}

# The constraints count the port budgets from the mean clock arrival at the
# level's registers. While they are read, the partitions' registers are
# hidden from the register queries, so that the top's ports keep the
# reference of the top's own timing.
proc read_top_mode {mode} {
  set pattern "^([join $::partition_instances |])/"
  set wrapped {}
  foreach command {::all_registers ::sta::all_registers} {
    if {[info commands $command] eq ""} {
      continue
    }
    rename $command ${command}_flat
    proc $command {args} [string map [list COMMAND ${command}_flat PATTERN $pattern] {
      lmap object [COMMAND {*}$args] {
        if {[regexp {PATTERN} [get_full_name $object]]} {
          continue
        }
        set object
      }
    }]
    lappend wrapped $command
  }
  catch {read_mode $::top $mode} message options
  foreach command $wrapped {
    rename $command {}
    rename ${command}_flat $command
  }
  return -options $options $message
}

# one corner and mode: both netlists linked, with the hierarchy kept
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  foreach lef [level_lefs $partition_master] {
    read_lef $lef
  }
  foreach liberty [corner_libraries $partition_master $corner] {
    read_liberty $liberty
  }
  read_verilog [level_netlist $top]
  read_verilog [level_netlist $partition_master]
  link_design -hier $top
  foreach instance $partition_instances {
    if {[llength [get_cells -quiet $instance]] == 0} {
      fail_run $name "no instance $instance in the linked top"
    }
  }

  # Read the parasitics ahead of the constraints, which measure the clock
  # arrival, and again after them, since the timer keeps each net's model
  # from the first arrival and a later set_load would not reach it.
  read_flat_parasitics $corner
  check_annotation "parasitics of $top and [llength $partition_instances] partitions"
  read_top_mode $mode
  read_flat_parasitics $corner

  set result [measure_slack]
  write_worst_paths $folder/$corner.$mode
  if {[info exists ::env(CHECK_ENDPOINTS)]} {
    write_endpoint_slacks $folder/$corner.$mode.endpoints.tsv $::env(CHECK_ENDPOINTS)
  }

  # mean clock arrival at the top's own registers and at the partitions'
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set group [expr {[lsearch -exact $partition_instances [lindex [split [get_full_name $pin] /] 0]] >= 0 ? "partitions" : "top"}]
      dict lappend arrivals $group $arrival
    }
  }
  dict for {group values} $arrivals {
    dict set result arrival $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  # mean arrival at the partitions' clock pins, which splits the offset
  # between the top's branch and the partition's own tree
  set values {}
  foreach instance $partition_instances {
    set loads [get_pins -quiet -of_objects [get_nets $instance/core_clk] -filter "direction == input"]
    set arrival ""
    foreach load $loads {
      if {[get_property $load is_hierarchical]} {
        continue
      }
      set value [get_property $load arrival_max_rise]
      if {[string is double -strict $value] && $value > -1e9 && ($arrival eq "" || $value > $arrival)} {
        set arrival $value
      }
    }
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == [llength $partition_instances]} {
    dict set result arrival pins [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  puts [format "%s %s: setup %s ns at %s, hold %s ns at %s" $corner $mode \
    [dict get $result setup slack] [dict get $result setup endpoint] \
    [dict get $result hold slack] [dict get $result hold endpoint]]
  write_result $folder/$corner.$mode.result $result
  exit 0
}

# every corner and mode, one session each
puts "$name: $top with $partition_master as [join $partition_instances {, }], from $timing_source"
require_files $name [list {*}[level_lefs $partition_master] [level_sdc $top func] [level_sdc $top shift]]
foreach corner $corners {
  require_files $name [corner_libraries $partition_master $corner]
}
prepare_timing $name $partition_master $corners
prepare_timing $name $top $corners
puts "netlists [level_netlist $top] and [level_netlist $partition_master]"
file delete -force $folder
file mkdir $folder
set sessions {}
foreach corner $corners {
  foreach mode $modes {
    lappend sessions [list $corner $mode]
  }
}
set lost [run_sessions scripts/flat_timing.tcl $folder $sessions]

# worst setup and hold of each corner and mode
set failures {}
set arrivals {}
puts [format "%-22s %-6s %8s %9s  %-44s %8s %9s  %s" corner mode setup "tns" "setup endpoint" hold "tns" "hold endpoint"]
foreach session $sessions {
  lassign $session corner mode
  if {$session in $lost} {
    lappend failures "$corner $mode did not run"
    continue
  }
  set result [read_result $folder/$corner.$mode.result]
  set row [list $corner $mode]
  foreach side {setup hold} {
    set slack [dict get $result $side slack]
    if {![string is double -strict $slack]} {
      lappend failures "$corner $mode: no $side path"
      lappend row - - -
      continue
    }
    if {$slack < 0} {
      lappend failures [format "%s %s: %s slack %.3f ns at %s" $corner $mode $side $slack [dict get $result $side endpoint]]
    }
    lappend row [format %.3f $slack] [format %.3f [dict get $result $side tns]] [dict get $result $side endpoint]
  }
  puts [format "%-22s %-6s %8s %9s  %-44s %8s %9s  %s" {*}$row]
  if {![dict exists $result arrival top] || ![dict exists $result arrival partitions]} {
    lappend failures "$corner $mode: no clock arrival at the registers of both levels"
    continue
  }
  set top_mean [dict get $result arrival top]
  set partition_mean [dict get $result arrival partitions]
  set offset [expr {$partition_mean - $top_mean}]
  set pins -
  if {[dict exists $result arrival pins]} {
    set pins [format %.3f [dict get $result arrival pins]]
  }
  lappend arrivals [format "%-22s %-6s %8.3f %10.3f %+8.3f %8s" $corner $mode $top_mean $partition_mean $offset $pins]
  if {abs($offset) > $level_window} {
    lappend failures [format "%s %s: the partitions' registers are clocked %+.3f ns from the top's, outside %.2f ns" \
      $corner $mode $offset $level_window]
  }
}
puts "mean core_clk arrival in ns at the registers of"
puts [format "%-22s %-6s %8s %10s %8s %8s" corner mode top partitions offset pins]
puts [join $arrivals "\n"]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "$name: FAIL"
  exit 1
}
puts "$name: PASS, no negative setup or hold slack and the levels' clocks within $level_window ns at [llength $corners] corners and [llength $modes] modes"
