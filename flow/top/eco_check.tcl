# Functional ECO: the routing rules on a spliced layout

source flow/top/settings.tcl
source flow/top/eco_settings.tcl
source flow/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(ECO_CHECK_DEF)
set report $::env(ECO_CHECK_DRC)
file delete -force $report
check_routing_rules $report
if {![file exists $report]} {
  error "eco: no violation report $report"
}
set stream [open $report]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "eco: $violations routing violations in $::env(ECO_CHECK_DEF)"
