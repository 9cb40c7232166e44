# Receiver top clocks and interfaces

# Core and FEC clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fec_clk -period $fec_period [get_ports fec_clk]
set_clock_uncertainty -setup 0.23 [get_clocks {core_clk fec_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fec_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limits
set_max_transition 0.9 [current_design]
set_max_transition 0.5 -clock_path [get_clocks {core_clk fec_clk}]

# Drive and load at every pin
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Crossings between the core and FEC clocks
set crossing_bound [expr {min($core_period, $fec_period)}]

# Core to FEC: the Gray write pointer and the pointer clear request and flag
# pass two-stage synchronizers, and a FIFO word is read only once the
# synchronized pointer shows it written. The clocks have no fixed phase, so
# these paths are bounded to the shorter period instead of timed, which keeps
# the bits of a pointer within one write cycle of each other.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fec_clk]
# Hold has no meaning between clocks of free phase, and a synchronizer takes
# a capture in either cycle.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fec_clk]

# FEC to core: the Gray read pointer and the clear acknowledgment pass
# two-stage synchronizers, and are bounded for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fec_clk] -to [get_clocks core_clk]
# Hold has no meaning between clocks of free phase.
set_false_path -hold -from [get_clocks fec_clk] -to [get_clocks core_clk]

# Raw resets
# core_rst_n is asynchronous. In func it clears the reset synchronizers and
# the clear handshake at once and is released through them. In shift
# test_mode bypasses the synchronizers, so the pin reaches every core-domain
# register with a reset, and the tester changes it only while both clocks are
# stopped, 40 ns or more from any edge of either (specification, Resets). Its
# paths are therefore bounded rather than timed against a clock, and in shift
# the bound of 40 ns brings every change to its registers before the next edge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is not checked, because in func the release is synchronized and in
# shift no clock edge comes within 40 ns before a change.
set_false_path -hold -from [get_ports core_rst_n]
# fec_rst_n is asynchronous, and is bounded like core_rst_n.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports fec_rst_n]
# Removal is not checked, for the reason given for core_rst_n.
set_false_path -hold -from [get_ports fec_rst_n]

# Pin budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fec_outside [at_mean_arrival fec_clk]

# Equalizer interface
set equalizer_inputs [get_ports {eq_valid eq_data[*] eq_cfg eq_last}]
set_input_delay {*}$core_outside -max $core_budget $equalizer_inputs
set_input_delay {*}$core_outside -min 0.0 $equalizer_inputs
set_output_delay {*}$core_outside -max $core_budget [get_ports eq_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports eq_ready]

# Memory test
# The test ports get the equalizer's budget, since each has a register
# beside its pin.
set_input_delay {*}$core_outside -max $core_budget [get_ports bist_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports bist_start]
set memory_test_outputs [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -max $core_budget $memory_test_outputs
set_output_delay {*}$core_outside -min 0.0 $memory_test_outputs

# FEC interface
set_input_delay {*}$fec_outside -max $fec_budget [get_ports llr_ready]
set_input_delay {*}$fec_outside -min 0.0 [get_ports llr_ready]
set fec_outputs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$fec_outside -max $fec_budget $fec_outputs
set_output_delay {*}$fec_outside -min 0.0 $fec_outputs

# Scan chains, 0 to 7 in the core domain and 8 in the FEC domain
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_budget $core_chains_in
set_input_delay {*}$core_outside -min 0.0 $core_chains_in
set_output_delay {*}$core_outside -max $scan_budget $core_chains_out
set_output_delay {*}$core_outside -min 0.0 $core_chains_out
set_input_delay {*}$fec_outside -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fec_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fec_outside -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fec_outside -min 0.0 [get_ports {scan_out[8]}]
