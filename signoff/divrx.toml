# Receiver top, with four divrx_comb partitions

include = "signoff/divrx.limits.toml"
design = "designs/divrx.json"
patience = 3

[files]
synth = "build/divrx/synth.v"
def = "build/divrx/final.def"
gds = "build/divrx/final.gds"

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

# Symbol buffers. The kit has no SRAM view at -40 C, so both fast corners
# take the one at -55 C.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", slow_1p08V_125C_aged = "build/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib", fast_1p32V_m40C_aged = "build/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C_aged.lib" }

# Combining partition, one timing view a corner. Its drc and lvs stand on
# the partition's own whole sign-off run of the same GDS.
[[macro]]
name = "divrx_comb"
report = "build/signoff/divrx_comb/report.json"
lef = "build/divrx_comb/views/divrx_comb.lef"
gds = "build/divrx_comb/final.gds"
lib = { slow_1p08V_125C = "build/divrx_comb/views/divrx_comb_slow_1p08V_125C.lib", slow_1p08V_125C_aged = "build/divrx_comb/views/divrx_comb_slow_1p08V_125C_aged.lib", typ_1p20V_25C = "build/divrx_comb/views/divrx_comb_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/divrx_comb/views/divrx_comb_fast_1p32V_m40C.lib", fast_1p32V_m40C_aged = "build/divrx_comb/views/divrx_comb_fast_1p32V_m40C_aged.lib" }

[[mode]]
name = "func"
sdc = ["constraints/divrx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/divrx.shift.sdc"]

# Scan pins in functional mode. They carry no data there, since scan_en
# holds every chain off, so their budget is 1.0 ns. Shift mode times the
# chains with the tester's budget.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# LLR FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_llr_fifo.wr_gray*", "u_llr_fifo.rd_gray*"]
reason = "Gray-coded pointers, of which one bit changes a word"

# FIFO words, read by the FEC side
[[crossing]]
scheme = "qualified"
from = ["u_llr_fifo.g_word*"]
reason = "a word is read only once the synchronized write pointer shows it complete"

# Pointer clear handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_resets.clear_req", "u_resets.clear_ack", "u_resets.clear_flag"]
reason = "request, acknowledgment and request flag of the pointer clear, each a level held until the other side answers"

# Overlap of both resets. The pointer clear handshake is cleared, and its
# flag preset, while both resets are asserted. At the release every one of
# these flip-flops holds its reset value but flag_meta, which takes the flag
# and is followed by flag_seen.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fec_rst_n"]
to = ["u_resets.clear_flag", "u_resets.flag_meta", "u_resets.flag_seen", "u_resets.ack_meta", "u_resets.ack_seen", "u_resets.clear_req", "u_resets.req_meta", "u_resets.req_seen", "u_resets.clear_ack", "u_resets.fec_flag_meta", "u_resets.fec_flag_seen"]
modes = ["func"]
reason = "the overlap of the two resets clears the handshake, and only flag_meta, the first of two stages, changes on the first edge after the release"

# Raw resets. The handshake holds each domain in reset through the release
# stage until the pointers are cleared.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fec_rst_n"]
modes = ["func"]
gated_by = ["u_resets.clear_flag", "u_resets.clear_req", "u_resets.ack_seen", "u_resets.fec_flag_seen", "u_resets.req_seen", "u_resets.clear_ack"]
reason = "asserted asynchronously and released through two-stage synchronizers in their own domains"

# Test controls
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "set by the tester before a test starts and held by case analysis in every mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement"

# Each partition counts at the power of its own sign-off run, the default
# for a hardened block.

# The kit's extra DRC rules run on one core and take over an hour on this
# die; a release over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
