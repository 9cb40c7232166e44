#!/usr/bin/env python3
# Buffer ports against eq_ready in the accumulation read

import argparse
import os
import sys

from simulation import ROOT, SimulationError, core_period_ns, model_files, rtl_files, simulate

BENCH = [os.path.join(ROOT, "tb", "divrx_tb_pkg.sv"), os.path.join(ROOT, "tb", "divrx_tb.sv")]
PROBE = os.path.join(ROOT, "tests", "latency", "buffer_window_probe.sv")


def run(arguments):
    log_path = os.path.join(arguments.work, "simulation.log")
    period = core_period_ns("divrx")
    print(f"buffer_window_check: top bench run buffer_window (seed {arguments.seed}, core period {period} ns) with a "
          f"probe on the buffer ports", flush=True)

    # The probe binds into the bench and reads the SRAM pins, which the
    # bench itself may not reach.
    status, lines = simulate(arguments.work, "divrx_tb", rtl_files("divrx", arguments.rtl) + model_files() + BENCH + [PROBE],
                             log_path, plusargs=["test=buffer_window", f"seed={arguments.seed}", f"period_ns={period}"],
                             seed=arguments.seed, timeout=arguments.timeout,
                             show=r".*(offsets reached|probe|PROBE|BENCH|LANES)")
    failures = []
    if status != 0:
        failures.append(f"the simulation ended with status {status}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        failures.append("the bench did not pass")
    if "PROBE PASS" not in lines or "PROBE FAIL" in lines:
        failures.append("the probe found eq_ready at 1 on a port B read, or a port B read beside a write")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check eq_ready against the buffer's port B reads in the top bench")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "buffer_window"))
    parser.add_argument("--seed", type=int, default=13)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    try:
        failures = run(arguments)
    except (SimulationError, OSError) as error:
        failures = [str(error)]
    if failures:
        print("FAIL buffer_window_check: " + "; ".join(failures))
        return 1
    print("PASS buffer_window_check: eq_ready is 0 on every port B read, and no write meets one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
