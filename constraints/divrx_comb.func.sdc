# Partition constraints, functional mode

set core_period 6.666
set input_budget [expr {0.6 * $core_period}]
set output_budget [expr {0.6 * $core_period}]

# Scan and test controls
# Functional operation holds scan_en at 0, so the scan flops take their data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds test_mode at 0, so the reset comes from the top's synchronizer and is timed as data.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] divrx_comb.common.sdc]
