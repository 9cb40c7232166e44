# Functional ECO: the spliced layout, checked, filled and timed

source flow/top/settings.tcl
source flow/top/eco_settings.tcl
source flow/common.tcl
source flow/top/routing.tcl
set build_dir $::env(ECO_DIR)
set report_dir $build_dir/reports

# the layout with the new wiring spliced in, at the three flow corners
define_corners slow fast fast_aged
foreach lef $lef_files {
  read_lef $lef
}
foreach {corner files} [list slow $liberty_files fast $fast_liberty_files fast_aged $fast_aged_liberty_files] {
  foreach liberty $files {
    read_liberty -corner $corner $liberty
  }
}
read_def $::env(ECO_SPLICED_DEF)
set ::clock_tree_built 1
read_constraints
set_corner
set_propagated_clock [all_clocks]

# the routing rules over the whole layout
set report $report_dir/3_finish_drc.rpt
file delete -force $report
check_routing_rules $report
set stream [open $report]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "eco: $violations routing violations on the spliced layout"
if {$violations > 0} {
  error "eco: the spliced layout breaks the routing rules, see $report"
}
check_antennas -report_file $report_dir/3_finish_antennas.rpt

# plain fill, no decap, on the grid's supply rules, which a DEF does not hold
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement -verbose
check_supplies {VDD VSS}
tee -file $report_dir/3_finish_area.txt -quiet {report_design_area}
save_stage final
write_verilog $build_dir/final.v

# timing on the extracted layout
read_extracted_corners $build_dir/final
report_corner_timing final
