#!/usr/bin/env python3
"""Prove a module of the working tree equal to its version at a commit."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Clock gates and cells stay boxes, so that registers are matched by name
# behind each gate.
BOXES = """(* blackbox *)
module divrx_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gclk);
endmodule
"""


class CheckError(Exception):
    pass


def without_assertions(text, path):
    """The module's text up to its assertions, which synthesis cannot read."""
    start = text.find("  // assertions")
    end = text.rfind("endmodule")
    if end < 0:
        raise CheckError(f"{path} has no endmodule")
    return text[:start] + text[end:] if start >= 0 else text


def write_sources(work, commit, path, module):
    try:
        old = subprocess.run(["git", "-C", ROOT, "show", f"{commit}:{path}"], check=True,
                             capture_output=True, text=True).stdout
    except subprocess.CalledProcessError as error:
        raise CheckError(f"cannot read {path} at {commit}: {error.stderr.strip()}")
    with open(os.path.join(ROOT, path)) as stream:
        new = stream.read()
    pattern = re.compile(rf"^module {re.escape(module)}\b", re.MULTILINE)
    if not pattern.search(old) or not pattern.search(new):
        raise CheckError(f"module {module} is not in both versions of {path}")
    old = pattern.sub(f"module {module}_old", without_assertions(old, path), count=1)
    files = {"boxes.sv": BOXES, "old.sv": old, "new.sv": without_assertions(new, path)}
    for name, text in files.items():
        with open(os.path.join(work, name), "w") as stream:
            stream.write(text)


def prove(work, module):
    script = f"""read_slang boxes.sv old.sv --top {module}_old
delete divrx_clock_gate
read_slang boxes.sv new.sv --top {module}
setattr -mod -unset top {module} {module}_old
proc
opt_clean
async2sync
equiv_make {module}_old {module} equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
"""
    with open(os.path.join(work, "equiv.ys"), "w") as stream:
        stream.write(script)
    log = os.path.join(work, "equiv.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "equiv.ys"], cwd=work, capture_output=True,
                                text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        raise CheckError("the proof did not end within 1200 s")
    if result.returncode != 0:
        raise CheckError(f"yosys exited with {result.returncode}; see {log}")
    with open(log) as stream:
        text = stream.read()
    found = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not found:
        raise CheckError(f"no equivalence status in {log}")
    proven, unproven = (int(value) for value in found[-1])
    if proven == 0:
        raise CheckError(f"no register or output was matched; see {log}")
    return proven, unproven


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", required=True, help="commit of the earlier version")
    parser.add_argument("--file", required=True, help="source file, relative to the repository")
    parser.add_argument("--module", required=True)
    parser.add_argument("--work", required=True, help="folder for the proof")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    print(f"rtl equiv: {arguments.module} in {arguments.file} against {arguments.commit}", flush=True)
    try:
        write_sources(arguments.work, arguments.commit, arguments.file, arguments.module)
        proven, unproven = prove(arguments.work, arguments.module)
    except CheckError as error:
        print(f"rtl equiv: FAIL: {error}")
        return 1
    if unproven > 0:
        print(f"rtl equiv: FAIL: {unproven} of {proven + unproven} equivalence points unproven")
        return 1
    print(f"rtl equiv: PASS, {proven} equivalence points proven (registers and outputs, two cycles of induction)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
