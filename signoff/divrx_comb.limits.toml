# Combining partition, placed four times in divrx

kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Outline: the partition's core sized for 52% utilization (standard cells and
# sum banks over the core) at LANES = 3, with the edge margins of the layout,
# and room for up to 38,000 um2 of memory test cells (release 2.0)
[[goal]]
figure = "die_area_um2"
max = 1120000
