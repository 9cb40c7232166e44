# Partition clock and interfaces

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limits
set_max_transition 0.9 [current_design]
set_max_transition 0.5 -clock_path [get_clocks core_clk]

# Drive and load at every pin
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Pin budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# West edge, symbol bus
set west_inputs [get_ports {sym_valid sym_first sym_data[*] sym_erase[*]}]
set_input_delay {*}$core_outside -max $input_budget $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs

# East edge, partial-sum read-out
set_input_delay {*}$core_outside -max $input_budget [get_ports psum_rd]
set_input_delay {*}$core_outside -min 0.0 [get_ports psum_rd]
set east_outputs [get_ports {psum_valid psum_data[*]}]
set_output_delay {*}$core_outside -max $output_budget $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# North edge, reset, configuration and scan chains
set north_inputs [get_ports {core_rst_n part_id[*] cfg_valid cfg_addr[*] cfg_data[*] scan_in[*]}]
set_input_delay {*}$core_outside -max $input_budget $north_inputs
set_input_delay {*}$core_outside -min 0.0 $north_inputs
set_output_delay {*}$core_outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# North edge, memory test
# At the top, bist_start leaves a register beside the top's own pin and runs
# down the column to every partition, which registers it again at its input.
# The column run takes the outside share, and the partition needs only the
# wire to that register inside.
set_input_delay {*}$core_outside -max $input_budget [get_ports bist_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports bist_start]
# bist_done and bist_fail leave registers here and meet the top's own result
# in an AND and an OR ahead of the top's output registers, so the outside
# share carries the column run and the gate, and the inside share only
# clock to output and the wire to the pin.
set memory_test_outputs [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -max $output_budget $memory_test_outputs
set_output_delay {*}$core_outside -min 0.0 $memory_test_outputs
