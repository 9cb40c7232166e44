#!/usr/bin/env python3
# Workload run of the top at another lane count

import argparse
import os
import re
import sys

from simulation import ROOT, SimulationError, core_period_ns, model_files, rtl_files, simulate

BENCH = [os.path.join(ROOT, "tb", "divrx_tb_pkg.sv"), os.path.join(ROOT, "tb", "divrx_tb.sv")]
SYMBOL_CYCLES_LIMIT = 1089
PATTERNS = 4


def run(arguments):
    work = os.path.join(arguments.work, f"lanes{arguments.lanes}")
    log_path = os.path.join(work, "simulation.log")
    period = core_period_ns("divrx")
    print(f"lanes_workload: workload run at LANES {arguments.lanes}, seed {arguments.seed}, core period {period} ns",
          flush=True)

    status, lines = simulate(work, "divrx_tb", rtl_files("divrx", arguments.rtl) + model_files() + BENCH, log_path,
                             plusargs=["test=workload", f"seed={arguments.seed}", f"period_ns={period}"],
                             seed=arguments.seed, timeout=arguments.timeout, defines=[f"DIVRX_LANES={arguments.lanes}"],
                             show=r".*(pattern \d: largest|FIGURE|BENCH|LANES)")
    failures = []
    if status != 0:
        failures.append(f"the simulation ended with status {status}")
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        failures.append("the bench did not pass")
    if not any(re.search(rf"LANES {arguments.lanes}$", line) for line in lines[:5]):
        failures.append(f"the bench did not report LANES {arguments.lanes}")

    # spacing under each pattern and over the run
    spacing = {}
    for line in lines:
        found = re.search(r"pattern (\d): largest symbol spacing (\d+) core cycles", line)
        if found:
            spacing[int(found.group(1))] = int(found.group(2))
    figure = [int(found.group(1)) for found in (re.match(r"FIGURE symbol_cycles (\d+)", line) for line in lines) if found]
    for pattern in range(PATTERNS):
        if spacing.get(pattern, 0) == 0:
            failures.append(f"no symbol spacing measured under pattern {pattern}")
        elif spacing[pattern] > SYMBOL_CYCLES_LIMIT:
            failures.append(f"pattern {pattern}: {spacing[pattern]} cycles between symbols, "
                            f"over the limit of {SYMBOL_CYCLES_LIMIT}")
    if len(figure) != 1:
        failures.append("no FIGURE symbol_cycles line")
    elif figure[0] > SYMBOL_CYCLES_LIMIT:
        failures.append(f"symbol_cycles {figure[0]} over the limit of {SYMBOL_CYCLES_LIMIT}")
    else:
        print(f"lanes_workload: LANES {arguments.lanes} symbol_cycles {figure[0]} (limit {SYMBOL_CYCLES_LIMIT}), "
              "by pattern " + ", ".join(f"{pattern}: {spacing.get(pattern, 0)}" for pattern in range(PATTERNS)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run the top bench's workload at a given LANES and check the spacing")
    parser.add_argument("--lanes", type=int, choices=(1, 2, 3), required=True)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "lanes_workload"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    try:
        failures = run(arguments)
    except (SimulationError, OSError) as error:
        failures = [str(error)]
    if failures:
        print(f"FAIL lanes_workload LANES {arguments.lanes}: " + "; ".join(failures))
        return 1
    print(f"PASS lanes_workload LANES {arguments.lanes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
