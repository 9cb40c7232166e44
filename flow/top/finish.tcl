# Top final layout: the spliced route of tools/trunk_route.sh checked for
# antennas, filled, and timed on its extraction at each corner

source flow/top/settings.tcl
source flow/common.tcl
source flow/top/scan.tcl
source flow/top/clock.tcl
source flow/top/routing.tcl

define_corners slow fast fast_aged
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/5_spliced.def
foreach {corner files} [list slow $liberty_files fast $fast_liberty_files fast_aged $fast_aged_liberty_files] {
  foreach liberty $files {
    read_liberty -corner $corner $liberty
  }
}
set ::clock_tree_built 1
read_constraints
set_corner
set_propagated_clock [all_clocks]

check_antennas -report_file $report_dir/final_antennas.rpt

# The supply connections of the grid stage, which a DEF does not carry
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# plain fill, no decap
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

tee -file $report_dir/final_area.txt -quiet {report_design_area}
save_stage final
write_verilog $build_dir/final.v

# timing on extracted wires, after the database is written
read_extracted_corners $build_dir/final
report_corner_timing final
report_top_clock_slew final
report_partition_clock final
