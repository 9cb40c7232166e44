# Clock references of the port budgets

source scripts/layout_checks.tcl

set name "clock reference"
foreach variable {CHECK_LEVEL CHECK_MODE HANDOFF_REFERENCE} {
  if {![info exists ::env($variable)]} {
    fail_run $name "give $variable"
  }
}
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set out $::env(HANDOFF_REFERENCE)
set clocks [expr {$level eq "divrx" ? {core_clk fec_clk} : {core_clk}}]

# The constraints pick the register nearest the mean clock arrival at every
# corner that the session holds, so all five are loaded together. Sign-off
# times one corner a session and may pick another register at each.
require_files $name [list {*}[level_lefs $level] [level_sdc $level $mode] [level_netlist $level]]
foreach corner $corners {
  require_files $name [list {*}[corner_libraries $level $corner] [level_spef $level $corner]]
}
define_corners {*}$corners
foreach lef [level_lefs $level] {
  read_lef $lef
}
foreach corner $corners {
  foreach liberty [corner_libraries $level $corner] {
    read_liberty -corner $corner $liberty
  }
}
read_verilog [level_netlist $level]
link_design $level
foreach corner $corners {
  read_spef -corner $corner [level_spef $level $corner]
  check_annotation [level_spef $level $corner]
}
read_mode $level $mode

# reference pin, mean arrival and the pin's own arrival at each corner
set result [dict create level $level mode $mode netlist [level_netlist $level] source [signoff_folder $level]]
foreach clock $clocks {
  lassign [at_mean_arrival $clock] - - option pin
  if {$option ne "-reference_pin"} {
    fail_run $name "$clock has no propagated tree in [level_netlist $level]"
  }
  set pin_name [get_full_name $pin]
  lassign [::clock_arrival::measure $clock] - pins
  set means {}
  set at_pin {}
  foreach corner $corners {
    dict set means $corner [format %.4f [mean_clock_arrival $clock $corner]]
  }
  dict for {corner seconds} [dict get $pins $pin] {
    dict set at_pin $corner [format %.4f [sta::time_sta_ui $seconds]]
  }
  dict set result clock $clock [dict create pin $pin_name mean $means at_pin $at_pin]
  puts "$level $mode: $clock budgets count from $pin_name"
}
file mkdir [file dirname $out]
write_result $out $result
puts "references written to $out"
