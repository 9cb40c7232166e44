"""Core period and energy per symbol of scripts/flat_power.py"""

import importlib.util
import json
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))

import simulation  # noqa: E402

spec = importlib.util.spec_from_file_location("flat_power", SCRIPTS / "flat_power.py")
flat_power = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flat_power)

# The locked top bench runs at this period when no +period_ns reaches it.
BENCH_DEFAULT_NS = 7.518
CLOSING = ["   12480.3 ns  2718 beats, 22 data symbols (0 discarded, 0 of the wrong length), 0 values erased",
           "   12480.3 ns  0 core resets, 30 groups, 6150 words and 0 closing words received, 0 errors",
           "BENCH PASS"]


def period_line(period):
    return f"       0.0 ns  test workload, seed 1, core period {period:.3f} ns, FEC phase 4.12 ns, LANES 3"


def first_clock(level):
    return json.loads((ROOT / "designs" / f"{level}.json").read_text())["clocks"][0]


def write_design(folder, clocks):
    (folder / "divrx.json").write_text(json.dumps({"top": "divrx", "clocks": clocks}))
    return folder


def test_period_comes_from_each_design_description():
    for level in ("divrx", "divrx_comb"):
        period = simulation.core_period_ns(level)
        print(f"{level}: core period {period} ns")
        assert first_clock(level)["port"] == "core_clk"
        assert period == first_clock(level)["period_ns"]


def test_wrong_period_in_the_bench_log_fails():
    period = simulation.core_period_ns("divrx")
    assert period != BENCH_DEFAULT_NS, ("the design description gives the bench's default period, so the check "
                                        "cannot be shown failing")
    lines = [period_line(BENCH_DEFAULT_NS)] + CLOSING
    with pytest.raises(flat_power.CheckError) as failure:
        flat_power.check_period(lines, period)
    print(f"FAIL flat_power: {failure.value}")
    assert str(failure.value) == (f"the bench log gives the core period as {BENCH_DEFAULT_NS} ns, designs/divrx.json "
                                  f"gives {period} ns")


def test_design_period_in_the_bench_log_passes():
    period = simulation.core_period_ns("divrx")
    lines = [period_line(period)] + CLOSING
    flat_power.check_period(lines, period)
    print(f"check passed on '{lines[0].strip()}'")


def test_no_period_or_two_periods_fail():
    period = simulation.core_period_ns("divrx")
    with pytest.raises(flat_power.CheckError, match="core period as nothing,"):
        flat_power.check_period(CLOSING, period)
    with pytest.raises(flat_power.CheckError, match=re.escape(f"as {period} ns, {period} ns,")):
        flat_power.check_period([period_line(period), period_line(period)], period)


def test_description_without_a_core_period_fails(tmp_path):
    cases = {
        "no clocks": [],
        "no period_ns": [{"port": "core_clk", "target_ns": 6.0}],
        "FEC clock first": [{"port": "fec_clk", "period_ns": 10.0}, {"port": "core_clk", "period_ns": 6.0}],
        "period of zero": [{"port": "core_clk", "period_ns": 0}],
    }
    for name, clocks in cases.items():
        with pytest.raises(simulation.SimulationError) as failure:
            simulation.core_period_ns("divrx", str(write_design(tmp_path, clocks)))
        print(f"{name}: {failure.value}")
    with pytest.raises(simulation.SimulationError, match="gives no period_ns for its first clock"):
        simulation.core_period_ns("divrx", str(write_design(tmp_path, [{"port": "core_clk"}])))


def test_bench_run_takes_the_period_from_the_description():
    _, _, _, _, name, plusargs, seed = flat_power.bench_run(6.5)
    print(f"{name} run: {' '.join(plusargs)}")
    assert (name, seed) == ("workload", 1)
    assert plusargs[-1] == "period_ns=6.5"
    with pytest.raises(flat_power.CheckError, match="the core period comes from designs/divrx.json"):
        flat_power.bench_run(6.5, "+test=vectors +seed=4 +period_ns=7.518")


def test_energy_per_symbol():
    symbols = flat_power.symbol_count(CLOSING)
    energy = flat_power.energy_per_symbol_nj(41.93, 12311.145, symbols)
    print(f"{symbols} data symbols, {energy:.4f} nJ a symbol")
    assert symbols == 22
    assert energy == pytest.approx(41.93 * 12311.145 / 22 / 1000)
    assert flat_power.energy_per_symbol_nj(41.93, 12311.145, 0) is None
    with pytest.raises(flat_power.CheckError, match="0 counts of data symbols"):
        flat_power.symbol_count(CLOSING[1:])
