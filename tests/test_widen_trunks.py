"""Tests of scripts/widen_trunks.py on the hand-written cases in tests/cases."""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "widen_trunks.py"
CASES = ROOT / "tests" / "cases"


def run(*keep, rule="clock_trunk"):
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "out.def"
        result = subprocess.run(
            [sys.executable, str(SCRIPT), "--def", str(CASES / "widen_trunks.def"), "--out", str(out),
             "--rule", rule, "--layers", "Metal5", "TopMetal1", "--keep", *map(str, keep)],
            capture_output=True, text=True,
        )
        return result, (out.read_text() if out.exists() else "")


def test_widens_every_tapered_trunk_segment():
    result, text = run()
    assert result.returncode == 0, result.stdout
    assert "4 tapered segments widened, 0 kept" in result.stdout
    assert "TAPER ( 10000 20000 ) ( * 21000 )" in text  # Metal4 is no trunk layer
    assert "TAPER ( 30000 20000 ) TopVia1EWNS" in text  # vias stay as they are
    assert "TAPER ( 70000 10000 )" in text  # a net without the rule stays


def test_keeps_segments_at_violations_and_patches_notches():
    result, text = run(CASES / "widen_trunks.drc.rpt")
    assert result.returncode == 0, result.stdout
    assert "3 tapered segments widened, 1 kept" in result.stdout
    assert "1 notches patched" in result.stdout
    assert "ROUTED TopMetal1 TAPER ( 50000 10000 ) ( * 40000 )" in text
    assert "NEW TopMetal1 ( 31680 60000 ) RECT ( -40 -1640 40 1640 )" in text


def test_fails_on_a_report_that_it_cannot_read():
    result, _ = run(CASES / "widen_trunks_bad.drc.rpt")
    assert result.returncode == 1
    assert "2 violations but 1 boxes read" in result.stdout


def test_fails_on_a_rule_without_widths():
    result, _ = run(rule="no_such_rule")
    assert result.returncode == 1
    assert "gives no width" in result.stdout


if __name__ == "__main__":
    import pytest
    sys.exit(pytest.main([__file__, "-q"]))
