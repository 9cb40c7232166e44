# Worst paths through the cells that the functional ECO added

source scripts/layout_checks.tcl

set name "eco paths"
set level divrx
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set cells_file $::env(ECO_NEW_CELLS)
set folder $check_root/divrx_eco/paths
file mkdir $folder
require_files $name [concat [level_lefs $level] [corner_libraries $level $corner] \
  [list [level_netlist $level] [level_spef $level $corner] $cells_file]]

foreach lef [level_lefs $level] {
  read_lef $lef
}
foreach liberty [corner_libraries $level $corner] {
  read_liberty $liberty
}
read_verilog [level_netlist $level]
link_design $level
read_spef [level_spef $level $corner]
read_mode $level func
read_spef [level_spef $level $corner]

# the new cells' pins, found by name in the final netlist
set stream [open $cells_file]
set names [split [string trim [read $stream]] "\n"]
close $stream
set pins {}
foreach cell_name $names {
  set cell [get_cells -quiet $cell_name]
  if {[llength $cell] == 0} {
    fail_run $name "no cell $cell_name in the final netlist"
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend pins $pin
  }
}

# the worst path through any of them, and its report
set delay [expr {$side eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  fail_run $name "no path through the [llength $names] new cells"
}
# Read the path's figures before any report, which frees the path ends that
# find_timing_paths returned.
set path [lindex $paths 0]
set slack [get_property $path slack]
set endpoint [get_full_name [get_property $path endpoint]]
set report $folder/$corner.$side.rpt
report_checks -path_delay $delay -through $pins -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $report
puts [format "%s: %s %s through %d new cells, worst slack %.3f ns at %s, in %s" $name $corner $side \
  [llength $names] $slack $endpoint $report]
if {$slack < 0} {
  puts "$name: FAIL"
  exit 1
}
puts "$name: PASS"
