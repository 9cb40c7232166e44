#!/usr/bin/env python3
# Memory test against faults in the SRAM models

import argparse
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from simulation import ROOT, SimulationError, model_files, rtl_files, simulate

BENCH = [os.path.join(ROOT, "tb", "divrx_sram_fault.sv"), os.path.join(ROOT, "tb", "divrx_bist_fault_tb.sv")]
TOP = "divrx_bist_fault_tb"
LEVELS = ("divrx_comb", "divrx")


def bank(k):
    return f"g_bank[{k}].u_rmw.u_bank"


def memories(level):
    if level == "divrx_comb":
        return [bank(k) for k in range(4)]
    return [f"u_comb{n}.{bank(k)}" for n in range(4) for k in range(4)] + [f"u_readout{n}" for n in range(4)]


class Case:
    """One run: a fault (or none) in one memory and the memory whose flag must rise."""

    def __init__(self, level, kind, memory=None, expect="same", **fault):
        self.level = level
        self.kind = kind
        self.memory = memory
        self.fault = fault
        self.expect = memory if expect == "same" else expect

    @property
    def name(self):
        if self.kind == "none":
            return "fault_free"
        place = re.sub(r"\W+", "_", self.memory.replace(".u_rmw.u_bank", "")).strip("_")
        return f"{self.kind}_{place}"

    def describe(self):
        if self.kind == "none":
            return "no fault"
        details = ", ".join(f"{key} {value}" for key, value in self.fault.items())
        return f"{self.kind} in {self.memory} ({details})"

    def plusargs(self):
        arguments = [f"fault={self.kind}", f"expect_memory={self.expect or 'none'}"]
        if self.kind != "none":
            arguments.append(f"fault_memory={self.memory}")
            arguments += [f"fault_{key}={value}" for key, value in self.fault.items()]
        return arguments


# Partition faults go round the four banks. At the top, every kind sits in a
# buffer SRAM, and a few sit in bank 1 of u_comb2.
CASES = [
    Case("divrx_comb", "none"),
    Case("divrx_comb", "stuck_at", bank(0), word=17, bit=3, value=0),
    Case("divrx_comb", "stuck_at", bank(1), word=200, bit=30, value=1),
    Case("divrx_comb", "no_rise", bank(2), word=5, bit=16),
    Case("divrx_comb", "no_fall", bank(3), word=255, bit=31),
    Case("divrx_comb", "coupling_invert", bank(0), word=90, bit=12, other_word=33, other_bit=4),
    Case("divrx_comb", "coupling_set", bank(1), word=10, bit=0, other_word=250, other_bit=9),
    Case("divrx_comb", "address_alias", bank(2), word=64, other_word=96),
    Case("divrx_comb", "mask_ignored", bank(3), bit=20, port="b"),
    Case("divrx_comb", "write_twice", bank(1), word=12, other_word=140, port="b"),
    Case("divrx", "none"),
    Case("divrx", "stuck_at", "u_readout0", word=3, bit=0, value=1),
    Case("divrx", "stuck_at", "u_readout3", word=129, bit=13, value=0),
    Case("divrx", "no_rise", "u_readout1", word=250, bit=27),
    Case("divrx", "no_fall", "u_readout2", word=0, bit=31),
    Case("divrx", "coupling_invert", "u_readout2", word=7, bit=28, other_word=6, other_bit=28),
    Case("divrx", "coupling_set", "u_readout1", word=180, bit=1, other_word=20, other_bit=2),
    Case("divrx", "address_alias", "u_readout3", word=1, other_word=129),
    Case("divrx", "mask_ignored", "u_readout0", bit=5, port="b"),
    Case("divrx", "read_stuck", "u_readout1", bit=29, value=1, port="b"),
    Case("divrx", "read_stuck", "u_readout3", bit=2, value=1, port="a"),
    Case("divrx", "stuck_at", f"u_comb2.{bank(1)}", word=44, bit=9, value=1),
    Case("divrx", "coupling_set", f"u_comb2.{bank(1)}", word=3, bit=15, other_word=201, other_bit=15),
    Case("divrx", "write_twice", f"u_comb2.{bank(1)}", word=100, other_word=37, port="b"),
]

# Expectations that are wrong on purpose, so the check must fail them.
SELF_TEST_CASES = [
    Case("divrx_comb", "none", expect=bank(0)),
    Case("divrx_comb", "stuck_at", bank(2), expect=bank(1), word=17, bit=3, value=1),
]


def judge(case, status, lines):
    """Reasons why a run does not give the case's expected result, and the measured cycles."""
    failures = []
    if status != 0:
        failures.append(f"the simulation ended with status {status}")
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        failures.append("the bench did not pass")

    figures = [int(found.group(1)) for found in (re.match(r"FIGURE bist_cycles (\d+)$", line) for line in lines)
               if found]
    cycles = figures[0] if len(figures) == 1 else None
    if cycles is None:
        failures.append(f"{len(figures)} FIGURE bist_cycles lines, one expected")

    # read the results as the bench printed them
    fail_lines = [found.group(1) for found in (re.match(r"bist_fail (\S+)$", line) for line in lines) if found]
    flags = {}
    for line in lines:
        found = re.match(r"fail_flag (\S+) (\S+)$", line)
        if found:
            flags[found.group(1)] = found.group(2)
    if len(fail_lines) != 1:
        failures.append(f"{len(fail_lines)} bist_fail lines, one expected")
    elif fail_lines[0] != ("1" if case.expect else "0"):
        failures.append(f"bist_fail {fail_lines[0]}, {'1' if case.expect else '0'} expected")
    names = memories(case.level)
    if sorted(flags) != sorted(names):
        failures.append(f"fail flags of {len(flags)} memories reported, {len(names)} expected")
    else:
        raised = [name for name in names if flags[name] != "0"]
        if raised != ([case.expect] if case.expect else []) or any(flags[name] != "1" for name in raised):
            shown = ", ".join(f"{name} {flags[name]}" for name in raised) or "none"
            failures.append(f"fail flags up: {shown}; expected {case.expect or 'none'}")

    # check that the fault sits in one macro and takes effect
    armed = [re.match(r"fault: (\d+) armed, (\d+) bits changed", line) for line in lines]
    armed = [found for found in armed if found]
    if len(armed) != 1:
        failures.append("no report of the armed fault")
    elif case.kind == "none" and armed[0].group(1) != "0":
        failures.append(f"a fault is armed in {armed[0].group(1)} memories of a fault-free run")
    elif case.kind != "none" and (armed[0].group(1) != "1" or armed[0].group(2) == "0"):
        failures.append(f"the fault is armed in {armed[0].group(1)} memories and changed {armed[0].group(2)} bits")
    return failures, cycles


def run_case(case, arguments):
    work = os.path.join(arguments.work, case.level, case.name)
    log_path = os.path.join(work, "simulation.log")
    os.makedirs(work, exist_ok=True)
    start = time.time()
    try:
        status, lines = simulate(work, TOP, rtl_files(case.level, arguments.rtl) + model_files() + BENCH, log_path,
                                 plusargs=case.plusargs(), timeout=arguments.timeout,
                                 defines=["DIVRX_BIST_COMB"] if case.level == "divrx_comb" else [])
        failures, cycles = judge(case, status, lines)
    except (SimulationError, OSError) as error:
        failures, cycles = [str(error)], None
    return failures, cycles, time.time() - start


def run_all(cases, arguments):
    """Run the cases side by side and print a line for each; return each case's failures."""
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, arguments), cases))
    found = []
    for case, (failures, cycles, seconds) in zip(cases, results):
        verdict = "FAIL" if failures else "PASS"
        expected = f"fail flag of {case.expect}" if case.expect else "no fail"
        print(f"{verdict} {case.level} {case.describe()}: {expected} expected, "
              f"bist_cycles {cycles if cycles is not None else '-'}, {seconds:.0f} s", flush=True)
        for failure in failures:
            print(f"    {failure}")
        found.append(failures)

    # The March runs a fixed sequence, so a level's cycle count depends on no
    # fault.
    for level in LEVELS:
        counts = sorted({cycles for case, (_, cycles, _) in zip(cases, results)
                         if case.level == level and cycles is not None})
        if len(counts) > 1:
            print(f"FAIL {level}: bist_cycles differ between runs ({', '.join(map(str, counts))})")
            found.append([f"{level} bist_cycles differ"])
        elif counts:
            print(f"bist_faults: {level} bist_cycles {counts[0]}")
    return found


def self_test(arguments):
    """Pass only if the check rejects bad bench output and wrong expectations."""
    missed = []

    # judge printed output of a run with one fault
    case = Case("divrx_comb", "stuck_at", bank(1), word=0, bit=0, value=0)
    good = ["FIGURE bist_cycles 100", "fault: 1 armed, 3 bits changed", "bist_fail 1"] + \
           [f"fail_flag {name} {int(name == bank(1))}" for name in memories("divrx_comb")] + ["BENCH PASS"]
    bad_outputs = {
        "no FIGURE line": [line for line in good if not line.startswith("FIGURE")],
        "a flag line missing": [line for line in good if not line.startswith(f"fail_flag {bank(3)}")],
        "wrong memory flagged": [line.replace(f"{bank(1)} 1", f"{bank(1)} 0").replace(f"{bank(2)} 0", f"{bank(2)} 1")
                                 for line in good],
        "unknown flag": [line.replace(f"{bank(1)} 1", f"{bank(1)} x") for line in good],
        "bist_fail low": [line.replace("bist_fail 1", "bist_fail 0") for line in good],
        "fault without effect": [line.replace("3 bits", "0 bits") for line in good],
        "no bench verdict": good[:-1],
    }
    if judge(case, 0, good)[0]:
        missed.append(f"good output rejected: {judge(case, 0, good)[0]}")
    if not judge(case, 1, good)[0]:
        missed.append("a failed simulation was accepted")
    for what, lines in bad_outputs.items():
        failures, _ = judge(case, 0, lines)
        print(f"self-test: output with {what}: {'rejected' if failures else 'ACCEPTED'}")
        if not failures:
            missed.append(f"output with {what} accepted")

    # run simulations against wrong expectations
    print("self-test: runs with wrong expectations, each must report FAIL", flush=True)
    # Each run must be sound and fail on its result alone, or the self-test
    # would pass on a bench that does not run.
    for case, failures in zip(SELF_TEST_CASES, run_all(SELF_TEST_CASES, arguments)):
        mismatch = [text for text in failures if text.startswith(("bist_fail ", "fail flags up"))]
        other = [text for text in failures if text not in mismatch and text != "the bench did not pass"]
        if not mismatch or other:
            missed.append(f"{case.describe()} against the wrong expectation {case.expect}: "
                          f"{'; '.join(other) if other else 'no result mismatch reported'}")
    if missed:
        for text in missed:
            print(f"  {text}")
        print(f"FAIL bist_faults self-test: {len(missed)} bad inputs accepted")
        return 1
    print(f"PASS bist_faults self-test: {len(bad_outputs)} bad outputs and {len(SELF_TEST_CASES)} wrong expectations "
          "rejected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run the memory test against SRAM faults at both levels")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "bist_faults"))
    parser.add_argument("--level", choices=LEVELS, action="append", help="run only this level")
    parser.add_argument("--case", action="append", default=[], metavar="TEXT", help="run only cases whose name has TEXT")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation")
    parser.add_argument("--self-test", action="store_true",
                        help="judge bad bench output and runs with wrong expectations, and pass only if all fail")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    if arguments.self_test:
        arguments.work = os.path.join(arguments.work, "self_test")
        return self_test(arguments)

    cases = [case for case in CASES if (not arguments.level or case.level in arguments.level)
             and (not arguments.case or any(text in case.name for text in arguments.case))]
    if not cases:
        print("FAIL bist_faults: no case selected")
        return 1
    start = time.time()
    print(f"bist_faults: {len(cases)} runs, {arguments.jobs} side by side, in {arguments.work}", flush=True)
    failed = [failures for failures in run_all(cases, arguments) if failures]
    if failed:
        print(f"FAIL bist_faults: {len(failed)} failures in {len(cases)} runs "
              f"({time.time() - start:.0f} s)")
        return 1
    print(f"PASS bist_faults: {len(cases)} runs, each memory test result and flag as expected "
          f"({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
