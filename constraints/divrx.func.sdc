# Receiver top constraints, functional mode

set core_period 6.666
set fec_period 10.0
set core_budget 3.4
set fec_budget 4.0

# The scan ports carry no data in function mode, where scan_en holds every
# chain off, so they get a budget of 1.0 ns in place of the interfaces'. The
# chains are timed with the tester's budget in shift mode.
set scan_budget 1.0

# Scan and test controls
# Functional operation holds scan_en at 0, so the scan flops take their data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds test_mode at 0, so every register takes its reset from a synchronizer and the raw resets stop there.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] divrx.common.sdc]
