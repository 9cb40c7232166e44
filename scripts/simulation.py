# Simulator runs for the checks

import json
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name)
               for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
WRAPPER = os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh"))
DESIGNS = os.path.join(ROOT, "designs")
CORE_CLOCK = "core_clk"


class SimulationError(Exception):
    pass


def core_period_ns(level, designs=DESIGNS):
    """Period of core_clk in ns, the first clock of the level's design description."""
    path = os.path.join(designs, f"{level}.json")

    # read the first clock
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise SimulationError(f"cannot read the design description {path}: {error}") from None
    clocks = design.get("clocks") if isinstance(design, dict) else None
    first = clocks[0] if isinstance(clocks, list) and clocks else None
    if not isinstance(first, dict) or "period_ns" not in first:
        raise SimulationError(f"{path} gives no period_ns for its first clock, so the core period is unknown")

    # Refuse a first clock other than core_clk, since a reordered list would
    # hand the FEC period to every core bench.
    if first.get("port") != CORE_CLOCK:
        raise SimulationError(f"the first clock of {path} is {first.get('port')!r}, not {CORE_CLOCK}")
    period = first["period_ns"]
    if isinstance(period, bool) or not isinstance(period, (int, float)) or not period > 0:
        raise SimulationError(f"{path} gives the core period as {period!r}, not a positive number of ns")
    return float(period)


def rtl_files(level, rtl=os.path.join(ROOT, "rtl")):
    """RTL sources of a level, packages first."""
    folders = ["lib", "comb"] + (["top"] if level == "divrx" else [])
    files = []
    for folder in folders:
        path = os.path.join(rtl, folder)
        if not os.path.isdir(path):
            raise SimulationError(f"no RTL folder {path}")
        files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".sv"))
    return [name for name in files if name.endswith("_pkg.sv")] + [name for name in files if not name.endswith("_pkg.sv")]


def model_files():
    for path in CELL_MODELS + SRAM_MODELS:
        if not os.path.isfile(path):
            raise SimulationError(f"no cell model {path}")
    return CELL_MODELS + SRAM_MODELS


def simulate(work, top, files, log_path, plusargs=(), include=None, seed=1, timeout=1800, show=None, defines=(),
             activity=None):
    """Run a bench, copy its output to a log, print the lines that match show.

    activity (file, scope, start in ps) writes the switching activity of the
    scope from the start to the end of the run as SAIF. A fourth item, an end
    in ps, stops the run there instead, and status 0 then means a clean stop
    at that time.
    Returns the exit status and the lines. Only a timeout or a failed start raises."""
    for path in files:
        if not os.path.isfile(path):
            raise SimulationError(f"no source {path}")
    os.makedirs(work, exist_ok=True)
    command = [WRAPPER, "--work", work, "--top", top, "--no-specify", "--define", "FUNCTIONAL",
               "--seed", str(seed), "--timeout", str(timeout)]
    for define in defines:
        command += ["--define", define]
    if include:
        command += ["--include", include]
    for plusarg in plusargs:
        command += ["--plusarg", plusarg]
    if activity:
        saif, scope, start_ps, *end = activity
        command += ["--activity", os.path.abspath(saif), "--activity-scope", scope, "--activity-start", str(start_ps)]
        if end:
            command += ["--activity-end", str(end[0])]
    command += [os.path.abspath(path) for path in files]
    lines = []
    shown_errors = 0
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise SimulationError(f"cannot start the simulator: {error}") from error
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if re.search(r"\berror\b|fatal|assert", line, re.I):
                shown_errors += 1
                if shown_errors <= 10:
                    print("  " + line.rstrip(), flush=True)
            elif line.startswith("simulate:") or (show and re.match(show, line)):
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    if status == 124:
        raise SimulationError(f"the simulation timed out after {timeout} s (see {log_path})")
    if status != 0:
        print(f"  the simulation ended with status {status}, {shown_errors} error lines (see {log_path})")
    return status, lines
