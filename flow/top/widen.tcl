# Top trunk widening: check a layout whose tapered trunk wires were widened
# (scripts/widen_trunks.py), and save it as the final layout once it holds
# no violation.

source flow/top/settings.tcl
source flow/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(WIDEN_DEF)
set report $::env(WIDEN_DRC)
check_routing_rules $report
if {![file exists $report]} {
  error "widen: no violation report $report"
}
set stream [open $report]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "widen: $violations violations in $::env(WIDEN_DEF)"
if {$violations == 0} {
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  puts "widen: final layout saved in $build_dir"
}
