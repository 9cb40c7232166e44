#!/usr/bin/env bash
# Every level from the committed files to GDS, sign-off and the project's own checks

set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
OUT=build/signoff_steps
STEP_PREFIX=signoff
mkdir -p "$OUT"
source scripts/steps.sh

# partition: layout, views, whole sign-off
step layout_divrx_comb make layout-comb check-comb
signoff_step signoff_divrx_comb signoff/divrx_comb.toml -j "$JOBS" --out build/signoff/divrx_comb

# top on the partition's views
step layout_divrx make layout-top check-top
signoff_step signoff_divrx signoff/divrx.toml -j "$JOBS" --out build/signoff/divrx

# own checks on the final layouts and netlists
step scripts make signoff-scripts
step scan_flush_comb make scan-flush-comb SCAN_STAGE=final
step scan_flush_top make scan-flush-top SCAN_STAGE=final
step reset_xcheck make reset-xcheck
step latency make latency-check

# release 1.2: the functional ECO on the released top, its sign-off, the own
# checks on its layout and the simulations on its sources
step layout_divrx_eco make layout-eco eco-frozen-check
signoff_step signoff_divrx_eco signoff/divrx_eco.toml -j "$JOBS" --out build/signoff/divrx_eco
step scripts_eco make signoff-scripts-eco
step scan_flush_eco make scan-flush-eco
step reset_xcheck_eco make reset-xcheck-eco
step latency_eco make latency-check-eco

# hand-off views from the signed-off layouts of release 1.2
step handoff make handoff-eco

finish
