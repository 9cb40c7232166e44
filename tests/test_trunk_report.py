"""Tests of scripts/trunk_report.py on the hand-written cases in tests/cases."""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "trunk_report.py"
CASES = ROOT / "tests" / "cases"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
LEFS = [LEF_DIR / "sg13g2_tech.lef", LEF_DIR / "sg13g2_stdcell.lef"]


def run(case, lefs=LEFS):
    with tempfile.TemporaryDirectory() as folder:
        out, faulty = Path(folder) / "trunks.txt", Path(folder) / "faulty.txt"
        result = subprocess.run(
            [sys.executable, str(SCRIPT), "--level", "divrx", "--def", str(CASES / f"trunk_report_{case}.def"),
             "--lef", *map(str, lefs), "--out", str(out), "--faulty", str(faulty)],
            capture_output=True, text=True,
        )
        print(result.stdout)
        report = out.read_text() if out.exists() else ""
        return result, report, (faulty.read_text() if faulty.exists() else "")


def verdict(result):
    return result.stdout.strip().splitlines()[-1]


def test_clean_trunks_pass():
    result, report, faulty = run("clean")
    assert result.returncode == 0
    assert verdict(result) == "trunk report: PASS, 4 trunk nets on Metal5 and TopMetal1 at double width"
    access = "Pin access 9.8 um in all, longest piece 1.500 um on Metal5 of core_clk"
    assert access in result.stdout
    assert access in report.splitlines()
    assert "4 trunk nets, 1 leaf nets, 0 faults" in report
    assert "core_leaf" not in report  # a leaf net may stay at the default width
    assert faulty == ""


def test_fails_on_wire_off_the_trunk_layers():
    result, report, faulty = run("off_layer")
    assert result.returncode == 1
    assert verdict(result) == "trunk report: FAIL"
    assert "core_trunk: 2.1 um on Metal3" in result.stdout
    assert "core_trunk: 2.1 um on Metal3" in report
    assert faulty == "core_trunk off\n"


def test_fails_on_narrow_wire_on_a_trunk_layer():
    result, report, faulty = run("narrow")
    assert result.returncode == 1
    assert verdict(result) == "trunk report: FAIL"
    assert "core_clk: 2.1 um on Metal5 below 0.40 um" in result.stdout
    assert "core_clk: 2.1 um on Metal5 below 0.40 um" in report
    assert faulty == "core_clk narrow\n"


def test_counts_pieces_of_the_access_length_as_access():
    # Both 2.0 um pieces start at points (30.02 and 62.01 um) whose micron values do not add up exactly.
    result, report, faulty = run("access_limit")
    assert result.returncode == 0, result.stdout
    assert verdict(result).startswith("trunk report: PASS")
    assert "Pin access 11.3 um in all, longest piece 2.000 um on Metal5 of core_clk" in report
    assert faulty == ""


def test_fails_without_its_lef():
    result, _, _ = run("clean", lefs=[LEF_DIR / "no_such.lef"])
    assert result.returncode == 1
    assert verdict(result).startswith("trunk report: FAIL, cannot run")


if __name__ == "__main__":
    import pytest
    sys.exit(pytest.main([__file__, "-q"]))
