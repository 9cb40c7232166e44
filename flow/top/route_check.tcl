# The routing rules on a layout read from DEF, nothing routed: the trunk
# route's spliced layout (tools/trunk_route.sh)

source flow/top/settings.tcl
source flow/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CHECK_ROUTE_DEF)
set report $::env(CHECK_ROUTE_DRC)
file delete -force $report
check_routing_rules $report
if {![file exists $report]} {
  error "route check: no violation report $report"
}
set stream [open $report]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "route check: $violations routing violations in $::env(CHECK_ROUTE_DEF)"
