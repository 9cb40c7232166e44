# Synthesis of one level

set options(-rtl) {}
set options(-lib) {}
set options(-lef) {}
set options(-blackbox) {}
set options(-parameter) {}
set options(-define) {}
set options(-dont_use) {}
set options(-threads) 4
foreach {name value} $argv {
  lappend options($name) $value
}
set top $options(-top)
set out $options(-out)
set reports $out/reports
file mkdir $reports

set_thread_count [lindex $options(-threads) end]

# libraries and layout estimate
read_liberty -dont_use $options(-dont_use) $options(-lib)
read_lef $options(-lef)

# registers as written, same polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set read_args [list -top $top]
foreach parameter $options(-parameter) {
  lappend read_args -parameter $parameter
}
foreach define $options(-define) {
  lappend read_args -define $define
}
foreach module $options(-blackbox) {
  lappend read_args -blackbox $module
}
read_rtl {*}$read_args $options(-rtl)
link_design $top
read_sdc -read_dir [lindex $options(-sdc_dir) end] [lindex $options(-sdc) end]

# keep the memory test enable drivers, one beside each macro
set enable_drivers [get_cells -hierarchical -quiet *u_en_driver]
if {[llength $enable_drivers] > 0} {
  set_dont_touch $enable_drivers
}
puts "memory test enable drivers kept: [llength $enable_drivers]"

synthesize -stages $out/synth_stages
write_netlist $out/synth.v

# reports
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 5 > $reports/synth_timing.rpt
report_wns > $reports/synth_wns.rpt

# count cells, and logic cells without buffers, ties and macros
set counts(total) 0
set counts(buffer) 0
set counts(tie) 0
set counts(macro) 0
set counts(register) 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  incr counts(total)
  if {[string match sg13g2_buf_* $master]} {
    incr counts(buffer)
  } elseif {[string match sg13g2_tie* $master]} {
    incr counts(tie)
  } elseif {![string match sg13g2_* $master]} {
    incr counts(macro)
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    incr counts(register)
  }
}
set counts(logic) [expr {$counts(total) - $counts(buffer) - $counts(tie) - $counts(macro)}]
set file [open $reports/synth_counts.txt w]
foreach key {total logic register buffer tie macro} {
  puts $file [format "%-9s %d" $key $counts($key)]
}
close $file
puts "cells $counts(total), logic $counts(logic), registers $counts(register), buffers $counts(buffer), ties $counts(tie), macros $counts(macro)"
