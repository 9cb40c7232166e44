# Endpoints that the top's timing exceptions cover

source scripts/layout_checks.tcl

set name "exception endpoints"
set level divrx
set corner slow_1p08V_125C_aged
set folder $check_root/$level/exceptions
file mkdir $folder
require_files $name [concat [level_lefs $level] [corner_libraries $level $corner] [list [level_netlist $level]]]

foreach lef [level_lefs $level] {
  read_lef $lef
}
foreach liberty [corner_libraries $level $corner] {
  read_liberty $liberty
}
read_verilog [level_netlist $level]
link_design $level

# the exceptions of the constraints, by what they start from and end at
set exceptions {
  core_to_fec {-from [get_clocks core_clk] -to [get_clocks fec_clk]}
  fec_to_core {-from [get_clocks fec_clk] -to [get_clocks core_clk]}
  core_rst_n {-from [get_ports core_rst_n]}
  fec_rst_n {-from [get_ports fec_rst_n]}
}

# Count the endpoints of each exception's paths in each mode, listed by the
# register or port behind them, with bus bits and word indices folded.
proc endpoint_groups {spec} {
  set groups [dict create]
  foreach path [find_timing_paths {*}[subst $spec] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    regsub -all {\[[0-9]+\]} $pin {[*]} group
    regsub {/[A-Z_0-9]+$} $group "" group
    dict incr groups $group
  }
  return $groups
}

set report [open $folder/exception_endpoints.txt w]
puts $report "Endpoints of the timing exceptions of $level, corner $corner"
puts $report "Written by scripts/exception_endpoints.tcl (make exception-endpoints)"
set total 0
foreach mode $modes {
  read_mode $level $mode
  foreach {exception spec} $exceptions {
    set groups [endpoint_groups $spec]
    set count 0
    dict for {group endpoints} $groups {
      incr count $endpoints
    }
    puts "$name: $mode $exception, $count endpoints in [dict size $groups] groups"
    puts $report "\n$mode $exception: $count endpoints"
    foreach group [lsort [dict keys $groups]] {
      puts $report [format "  %5d  %s" [dict get $groups $group] $group]
    }
    incr total $count
  }
}
puts $report "\n$total endpoints in all"
close $report
puts "$name: $total endpoints over both modes, listed in $folder/exception_endpoints.txt"
