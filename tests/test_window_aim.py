"""Tests of scripts/window_aim.py on the cases in tests/cases/window_aim.

The good cases hold the probe window and balance of the top's run 31
(runs/clock_v2.rst, Release 3.2 top); the others are written to fail."""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "window_aim.py"
CASES = ROOT / "tests" / "cases" / "window_aim"


def run(slow="slow.txt", balance="balance.txt", aim=True, corners=None):
    corners = corners or [("slow", slow), ("fast", "fast.txt"), ("fast_aged", "fast_aged.txt")]
    with tempfile.TemporaryDirectory() as folder:
        report = Path(folder) / "window.txt"
        aim_file = Path(folder) / "aim.tcl"
        command = [sys.executable, str(SCRIPT), "--report", str(report)]
        for name, case in corners:
            command += ["--corner", f"{name}={CASES / case}"]
        if aim:
            command += ["--balance", str(CASES / balance), "--aim", str(aim_file)]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout)
        return (result, report.read_text() if report.exists() else "",
                aim_file.read_text() if aim_file.exists() else "")


def test_probe_window_gives_the_aim():
    result, report, aim = run()
    assert result.returncode == 0
    lines = report.splitlines()
    assert lines[2] == "slow          3.025       2.931   -0.094   1.020"
    assert lines[3] == "fast          1.164       1.156   -0.008   0.382"
    assert "largest offset 0.094 ns, within the 0.10 ns window" in lines
    assert "shift +0.0745 ns at slow leaves 0.020 ns at most; final aim -0.0178 ns" in lines
    assert aim.splitlines()[-1] == "set balance_aim -0.0178"


def test_report_alone_writes_no_aim():
    result, report, aim = run(aim=False)
    assert result.returncode == 0
    assert "largest offset 0.094 ns, within the 0.10 ns window" in report
    assert aim == ""


def test_window_outside_is_reported():
    result, report, _ = run(slow="slow_outside.txt", aim=False)
    assert result.returncode == 0
    assert "largest offset 0.224 ns, outside the 0.10 ns window" in report


def test_unreadable_window_fails():
    result, report, aim = run(slow="slow_unread.txt")
    assert result.returncode == 1
    assert "cannot read the line" in result.stdout
    assert report == "" and aim == ""


def test_window_without_registers_fails():
    result, _, _ = run(slow="slow_empty.txt")
    assert result.returncode == 1
    assert "no registers" in result.stdout


def test_unreadable_balance_fails():
    result, _, aim = run(balance="balance_unread.txt")
    assert result.returncode == 1
    assert "cannot read the line 'u_comb1 pin 0.9246'" in result.stdout
    assert aim == ""


def test_missing_window_fails():
    result, _, _ = run(slow="none.txt")
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_corner_other_than_named_fails():
    result, _, _ = run(corners=[("slow", "fast.txt"), ("fast", "fast.txt")])
    assert result.returncode == 1
    assert "is of corner fast, not slow" in result.stdout


def test_balance_at_another_corner_fails():
    result, _, _ = run(corners=[("fast", "fast.txt"), ("slow", "slow.txt")])
    assert result.returncode == 1
    assert "the balance is at corner slow" in result.stdout
