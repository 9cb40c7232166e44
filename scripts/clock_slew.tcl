# Clock tree transition check

source scripts/layout_checks.tcl

set name "clock slew"
set limit 0.5
# The SRAMs' clock to output grows with the slew at their clock pins, which
# the read budget allows for up to this value.
set macro_limit 0.25
set max_loads 64
set shown 10
if {![info exists ::env(CHECK_LEVEL)] || ![info exists ::env(CHECK_DEF)]} {
  fail_run $name "give CHECK_LEVEL and CHECK_DEF"
}
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set folder $check_root/$level/clock_slew
set spef_folder $check_root/$level/parasitics

# one corner and mode: every pin of the clock network
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  foreach liberty [corner_libraries $level $corner] {
    read_liberty $liberty
  }
  read_layout $level $def_file

  # parasitics ahead of the constraints, which measure the clock arrival,
  # and again after them for the ports' drivers and loads
  set source [read_parasitics $spef_folder $corner]
  read_mode $level $mode
  read_parasitics $spef_folder $corner

  # A clock has no tree where its network holds no buffer or inverter, or
  # where one of its nets drives more loads than a tree would give it.
  set pins [clock_pins]
  set buffered {}
  set crowded {}
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [pin_net $pin] -filter "direction == input"]
    if {[llength $loads] > $max_loads} {
      lappend crowded "[get_full_name $pin] drives [llength $loads]"
    }
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach clock [get_property $pin clocks] {
        dict set buffered [get_name $clock] 1
      }
    }
  }
  set treeless {}
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] > 0 && ![dict exists $buffered [get_name $clock]]} {
      lappend treeless "[get_name $clock] has no buffer or inverter"
    }
  }
  lappend treeless {*}$crowded

  # slews against the limit, worst first
  set slews {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      lappend slews [list $slew [get_full_name $pin]]
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  lassign [concat [lindex $slews 0] {0.0 none}] worst worst_pin

  # the SRAMs' clock pins against their own limit
  set macro_slews {}
  foreach pin $pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set slew [get_property $pin slew_max]
    if {$master eq $sram_master && [get_property $pin direction] eq "input" && [string is double -strict $slew]} {
      lappend macro_slews [list $slew [get_full_name $pin]]
    }
  }
  set macro_slews [lsort -real -decreasing -index 0 $macro_slews]
  lassign [concat [lindex $macro_slews 0] {0.0 none}] macro_worst macro_worst_pin
  puts [format "%s %s: %d clock pins, worst %.3f ns at %s, %d over %.2f ns, parasitics %s" \
    $corner $mode [llength $slews] $worst $worst_pin $over $limit $source]
  puts [format "%s %s: %d SRAM clock pins, worst %.3f ns at %s" $corner $mode [llength $macro_slews] \
    $macro_worst $macro_worst_pin]
  foreach entry [lrange $slews 0 [expr {$shown - 1}]] {
    puts [format "  %.3f %s" {*}$entry]
  }
  write_result $folder/$corner.$mode.result [dict create pins [llength $slews] worst $worst \
    worst_pin $worst_pin over $over treeless $treeless source $source \
    macro_pins [llength $macro_slews] macro_worst $macro_worst macro_worst_pin $macro_worst_pin \
    highest [lrange $slews 0 [expr {$shown - 1}]]]
  exit 0
}

# every corner and mode, one session each
puts "$name: $level, $def_file, limit $limit ns"
require_files $name [list $def_file {*}[level_lefs $level] [level_sdc $level func] [level_sdc $level shift]]
foreach corner $corners {
  require_files $name [corner_libraries $level $corner]
}
file delete -force $folder
file mkdir $folder
read_layout $level $def_file
if {[is_routed]} {
  extract_corners $level $def_file $spef_folder
} else {
  puts "$def_file is not routed: slews from placement estimates"
}
set sessions {}
foreach corner $corners {
  foreach mode $modes {
    lappend sessions [list $corner $mode]
  }
}
set lost [run_sessions scripts/clock_slew.tcl $folder $sessions]

# worst slew of each corner and mode
set failures {}
puts [format "%-22s %-6s %-9s %6s %8s %5s  %-34s %5s %8s  %s" corner mode parasitics pins worst over "worst pin" \
  srams worst "worst SRAM pin"]
foreach session $sessions {
  lassign $session corner mode
  if {$session in $lost} {
    lappend failures "$corner $mode did not run"
    continue
  }
  set result [read_result $folder/$corner.$mode.result]
  puts [format "%-22s %-6s %-9s %6d %8.3f %5d  %-34s %5d %8.3f  %s" $corner $mode [dict get $result source] \
    [dict get $result pins] [dict get $result worst] [dict get $result over] [dict get $result worst_pin] \
    [dict get $result macro_pins] [dict get $result macro_worst] [dict get $result macro_worst_pin]]
  if {[dict get $result macro_pins] == 0} {
    lappend failures "$corner $mode found no SRAM clock pin"
  } elseif {[dict get $result macro_worst] > $macro_limit} {
    lappend failures [format "%s %s: SRAM clock pin %s at %.3f ns, over %.2f ns" $corner $mode \
      [dict get $result macro_worst_pin] [dict get $result macro_worst] $macro_limit]
  }
  if {[dict get $result pins] == 0} {
    lappend failures "$corner $mode found no clock pin"
  }
  if {[llength [dict get $result treeless]] > 0} {
    lappend failures "$corner $mode: no clock tree, [join [lrange [dict get $result treeless] 0 3] {; }]"
  }
  if {[dict get $result over] > 0} {
    lappend failures "$corner $mode: [dict get $result over] pins over $limit ns"
    foreach entry [dict get $result highest] {
      if {[lindex $entry 0] > $limit} {
        puts [format "  %.3f %s" {*}$entry]
      }
    }
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "$name: FAIL"
  exit 1
}
puts "$name: PASS, every clock pin within $limit ns and every SRAM clock pin within $macro_limit ns at [llength $corners] corners and [llength $modes] modes"
