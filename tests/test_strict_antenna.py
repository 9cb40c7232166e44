"""Tests of scripts/strict_antenna.py on hand-written reports in tests/cases."""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "strict_antenna.py"
CASES = ROOT / "tests" / "cases"


def judge(case):
    with tempfile.TemporaryDirectory() as folder:
        if case:
            shutil.copy(CASES / case, Path(folder) / "case.lyrdb")
        return subprocess.run([sys.executable, str(SCRIPT), "--gds", "unused.gds", "--top", "case",
                               "--work", folder, "--report-only"], capture_output=True, text=True)


def test_passes_a_report_without_markers():
    result = judge("strict_antenna_clean.lyrdb")
    assert result.returncode == 0, result.stdout
    assert "0 markers over 2 rules" in result.stdout


def test_fails_on_a_marker():
    result = judge("strict_antenna_marker.lyrdb")
    assert result.returncode == 1
    assert "1 markers on case: Ant.b_Metal2 1" in result.stdout


def test_fails_without_a_report():
    result = judge(None)
    assert result.returncode == 1
    assert "no report" in result.stdout


if __name__ == "__main__":
    import pytest
    sys.exit(pytest.main([__file__, "-q"]))
