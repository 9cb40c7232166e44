# Top clock trunks routed alone (scripts/trunk_wiring.py), in the copy of
# the technology whose trunk layers have the trunk rule's width and spacing
# as their own. The trunks carry no rule here, so no piece of them is
# written at a narrower width, and no signal net crowds them off the wide
# tracks.

source flow/top/settings.tcl
source flow/common.tcl
source flow/top/clock.tcl

set trunk_dir $::env(TRUNK_DIR)
read_lef $::env(TRUNK_TECH_LEF)
foreach lef [lrange $lef_files 1 end] {
  read_lef $lef
}
read_def $trunk_dir/alone.def

# Nets whose pins lie in one row stay on the lower trunk layer, the others
# take both, as in the route of the whole top.
set stream [open $trunk_dir/trunk_nets.txt]
set names [split [string trim [read $stream]]]
close $stream
set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set row_base [lindex [$row getOrigin] 1]
set row_height [[$row getSite] getHeight]
set flat {}
set upright {}
foreach name $names {
  set rows {}
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    dict set rows [expr {(([$box yMin] + [$box yMax]) / 2 - $row_base) / $row_height}] 1
  }
  if {[dict size $rows] == 1} {
    lappend flat $name
  } else {
    lappend upright $name
  }
}
# No keepout along the buffer SRAMs' pin edges here. The keepout that
# stood here found each SRAM's pin edge by its joined pins, and this layout
# holds the trunk nets alone, so it fell on the side away from the pins:
# the released layouts had none at the pin edges and routed clean, and the
# misplaced one kept a trunk from a tree buffer's pin. At the pin edges on
# both trunk layers the trunk route overflowed in the read-out gap, and on
# TopMetal1 alone a gated tree's trunk took an 852 um detour on Metal5
# (runs/trunks.rst, release 2.1).

set_routing_layers -signal [lindex $trunk_layers 0]-[lindex $trunk_layers end]
if {[llength [info commands hold_net_layers]] > 0} {
  hold_net_layers $flat [lindex $trunk_layers 0] [lindex $trunk_layers 0]
  hold_net_layers $upright [lindex $trunk_layers 0] [lindex $trunk_layers end]
}
puts "trunks: [llength $flat] nets in one row on [lindex $trunk_layers 0], [llength $upright] on both trunk layers"

global_route -congestion_report_file $trunk_dir/congestion.rpt
detailed_route -output_drc $trunk_dir/route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex $trunk_layers end] -no_timing -verbose 1
# The copy's rule also applies to the power grid and the partitions' pins,
# which the kit's rule lets stand closer: only violations of a trunk count.
set violations [report_violations $trunk_dir/route_drc.rpt $names 1]
puts "trunks: the trunk route leaves $violations violations on trunk nets"
write_def $trunk_dir/routed.def
if {$violations > 0} {
  error "trunks: $violations violations on trunk nets, see $trunk_dir/route_drc.rpt"
}
