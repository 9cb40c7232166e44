# Clock window between the levels on a routed top, timed flat: the top's
# netlist and the partition's linked with the hierarchy kept, each level on
# its own extraction at the corner's capacitance scale, one corner a session.
# It gives the mean rising core_clk arrival (late, as the constraints'
# derates leave it) at the top's own registers, at the partitions'
# registers and at the partitions' clock pins, the figures that flat timing
# judges the window by (the specification, Clocks).
#
# The parasitics are those of flow/top/window_extract.tcl, at nominal
# capacitance, which this session scales to the corner's.
#
# Environment: WINDOW_CORNER (slow, fast or fast_aged, the flow's corners),
# WINDOW_TOP (the routed top's netlist), WINDOW_TOP_SPEF and
# WINDOW_PARTITION_SPEF (each level's nominal parasitics) and WINDOW_OUT (the
# result file).

source flow/top/settings.tcl

foreach name {WINDOW_CORNER WINDOW_TOP WINDOW_TOP_SPEF WINDOW_PARTITION_SPEF WINDOW_OUT TECH_LEF CELL_LEF SRAM_LEF SLOW_LIBS FAST_LIBS FAST_AGED_LIBS} {
  if {![info exists ::env($name)]} {
    error "window: no $name in the environment"
  }
}
set corner $::env(WINDOW_CORNER)
set top_netlist $::env(WINDOW_TOP)
set out $::env(WINDOW_OUT)
set libraries [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) fast_aged $::env(FAST_AGED_LIBS)]
if {![dict exists $libraries $corner] || ![dict exists $corner_capacitance $corner]} {
  error "window: no corner $corner"
}
set scale [dict get $corner_capacitance $corner]
set partition_netlist $build_root/$partition_master/final.v
foreach file [list $top_netlist $::env(WINDOW_TOP_SPEF) $partition_netlist $::env(WINDOW_PARTITION_SPEF)] {
  if {![file readable $file]} {
    error "window: missing $file"
  }
}

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
foreach liberty [dict get $libraries $corner] {
  read_liberty $liberty
}
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier $design

# each level's extraction at the corner's capacitance scale
proc scaled_copy {spef copy} {
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::scale PF" scaled]} {
    error "window: no capacitance unit of 1 PF in $spef"
  }
  set stream [open $copy w]
  puts -nonewline $stream $scaled
  close $stream
}
set top_spef [file rootname $out].$design.spef
set partition_spef [file rootname $out].$partition_master.spef
scaled_copy $::env(WINDOW_TOP_SPEF) $top_spef
scaled_copy $::env(WINDOW_PARTITION_SPEF) $partition_spef

set instances {}
foreach cell [get_cells *] {
  if {[regexp $partition_pattern [get_name $cell]]} {
    lappend instances [get_name $cell]
  }
}
if {[llength $instances] == 0} {
  error "window: no partition instance in the linked top"
}
proc read_parasitics {} {
  read_spef $::top_spef
  foreach instance $::instances {
    read_spef -path $instance $::partition_spef
  }
}
# Parasitics before the constraints, which measure the clock arrival, and
# again after them, as the timer keeps a net's first model.
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics
file delete $top_spef $partition_spef

set arrivals [dict create top {} partitions {}]
foreach pin [all_registers -clock $clock_port -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  set group [expr {[lsearch -exact $instances [lindex [split [get_full_name $pin] /] 0]] >= 0 ? "partitions" : "top"}]
  dict lappend arrivals $group $arrival
}
set pins {}
foreach instance $instances {
  set arrival ""
  foreach load [get_pins -quiet -of_objects [get_nets $instance/$clock_port] -filter "direction == input"] {
    if {[get_property $load is_hierarchical]} {
      continue
    }
    set value [get_property $load arrival_max_rise]
    if {[string is double -strict $value] && $value > -1e9 && ($arrival eq "" || $value > $arrival)} {
      set arrival $value
    }
  }
  if {$arrival eq ""} {
    error "window: no clock arrival at the pin of $instance"
  }
  lappend pins $arrival
}
set result [list corner $corner]
foreach group {top partitions} {
  set values [dict get $arrivals $group]
  if {[llength $values] == 0} {
    error "window: no clock arrival at the $group registers"
  }
  lappend result $group [format %.4f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] ${group}_count [llength $values]
}
lappend result pins [format %.4f [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]]
set stream [open $out w]
puts $stream $result
close $stream
puts "window at $corner: $result"
