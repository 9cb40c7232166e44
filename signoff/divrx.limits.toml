# Receiver top, with four divrx_comb partitions

kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Grade corners: the aged views carry the 7% aging derate on every delay
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "slow_1p08V_125C_aged"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[corner]]
name = "fast_1p32V_m40C_aged"
role = "fast"
rc = "min"

[timing]
max_slew_ns = 0.9

# Core clock, 150 MHz speed grade (release 3.0; release 2.1 closed at 7.518 ns)
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["fec_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Equalizer interface
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10.0

# FEC interface, against fec_clk
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Memory test control and result, on core_clk (release 2.0)
[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Drive and load of every other port
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: worst symbol spacing over all bench runs
[[goal]]
figure = "bench_max_symbol_cycles"
max = 1089

# Outline: a near-square top around the column of four partitions, at most
# 3,250 um on a side (release 2.0: partitions grown by the memory test)
[[goal]]
figure = "die_area_um2"
max = 10560000
