# Combining partition

include = "signoff/divrx_comb.limits.toml"
design = "designs/divrx_comb.json"
patience = 2

[files]
synth = "build/divrx_comb/synth.v"
def = "build/divrx_comb/final.def"
gds = "build/divrx_comb/final.gds"

# Fresh corners from the kit's own Liberty, the revision that the flow times
# against and that scripts/age_liberty.py ages, so that fresh and aged
# corners differ by the derate alone
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# Aged corners, from the views that scripts/age_liberty.py writes
[[corner]]
name = "slow_1p08V_125C_aged"
lib = ["build/lib/sg13g2_stdcell_slow_1p08V_125C_aged.lib"]

[[corner]]
name = "fast_1p32V_m40C_aged"
lib = ["build/lib/sg13g2_stdcell_fast_1p32V_m40C_aged.lib"]

# Sum banks. The kit has no SRAM view at -40 C, so both fast corners take the
# one at -55 C.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", slow_1p08V_125C_aged = "build/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib", fast_1p32V_m40C_aged = "build/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C_aged.lib" }

[[mode]]
name = "func"
sdc = ["constraints/divrx_comb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/divrx_comb.shift.sdc"]

# Pins toward the top: 60% of the period outside, 40% inside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement"

# Test mode at the partition
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; the port is kept so that every placement receives the same test controls as the top"
