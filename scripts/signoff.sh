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
step bist_unload make bist-unload SCAN_STAGE=final
step reset_xcheck make reset-xcheck
step reset_test_mode make reset-test-mode
step latency make latency-check

# hand-off views from the signed-off layouts
step handoff make handoff

finish
