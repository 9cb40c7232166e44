#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-/usr/bin/python3}
JOBS=${JOBS:-4}
OUT=build/ci
STEP_PREFIX=ci
mkdir -p "$OUT"
source scripts/steps.sh

# aged Liberty, which every sign-off configuration names
step libs make libs

# model, interleaver and Liberty scripts
step model "$PYTHON" -m pytest -q model/test_model.py
step age_liberty "$PYTHON" tests/test_age_liberty.py
step interleaver "$PYTHON" scripts/check_interleaver.py
step interleaver_self_test "$PYTHON" scripts/check_interleaver.py --self-test
step trunk_report "$PYTHON" -m pytest -q tests/test_trunk_report.py
step trunk_wiring "$PYTHON" -m pytest -q tests/test_trunk_wiring.py
step spare_map "$PYTHON" -m pytest -q tests/test_spare_map.py
step strict_antenna "$PYTHON" -m pytest -q tests/test_strict_antenna.py
step flat_power_period "$PYTHON" -m pytest -q tests/test_flat_power.py
step window_aim "$PYTHON" -m pytest -q tests/test_window_aim.py

# partition unit tests
step unit env UNIT_BUILD_DIR=build/ci/unit tests/unit/run.sh

# bench, coverage and mutants on both levels
signoff_step signoff_divrx_comb signoff/divrx_comb.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out build/ci/signoff_divrx_comb
signoff_step signoff_divrx signoff/divrx.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out build/ci/signoff_divrx

# partition through global placement, with its floorplan and scan check
step flow_comb make place-comb check-comb-place
step equiv_comb make equiv-comb

# top synthesis for its early check
step synth_top make synth-top

# constraints at every level before routing
signoff_step early_divrx_comb signoff/divrx_comb.toml --early build/divrx_comb/3_place.def -j "$JOBS" --out build/ci/early_divrx_comb
signoff_step early_divrx signoff/divrx.toml --early build/divrx/synth.v -j "$JOBS" --out build/ci/early_divrx

# own simulation checks on the RTL
step reset_xcheck make reset-xcheck
step reset_test_mode make reset-test-mode
step latency make latency-check
step buffer_window "$PYTHON" scripts/buffer_window_check.py --work build/ci/buffer_window
step bist_faults "$PYTHON" scripts/bist_faults.py --work build/ci/bist_faults

# short workload runs of the top at the lane counts that are not built
step workload_lanes1 "$PYTHON" scripts/lanes_workload.py --lanes 1 --work build/ci/lanes_workload
step workload_lanes2 "$PYTHON" scripts/lanes_workload.py --lanes 2 --work build/ci/lanes_workload

finish
