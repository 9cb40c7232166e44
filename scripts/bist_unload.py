#!/usr/bin/env python3
# Memory test fail flags through a scan unload

import argparse
import os
import re
import sys
import time

from gate_netlist import NetlistError, read_liberty, read_verilog, top_modules
from scan_flush import MEMORY_NUMBER, PARTITION, ChainError, Design
from simulation import CELL_LIBERTY, ROOT, SimulationError, core_period_ns, model_files, simulate

INJECTOR = os.path.join(ROOT, "tb", "divrx_sram_fault.sv")
TOP = "bist_unload_tb"
CHAIN = 0
FLAG = ".u_bist.fail_flag"
FLAGS_PER_LEVEL = 4
FEC_PERIOD_NS = 10.0
SHIFT_PERIOD_NS = 40
WATCHDOG_CYCLES = 30000


class Case:
    def __init__(self, memory=None, expect="same", **fault):
        self.memory = memory
        self.fault = fault
        self.expect = memory if expect == "same" else expect

    @property
    def name(self):
        if self.memory is None:
            return "fault_free"
        return "stuck_at_" + re.sub(r"\W+", "_", self.memory.replace(".u_rmw.u_bank", "")).strip("_")

    def describe(self):
        if self.memory is None:
            return "no fault"
        return f"{self.memory} bit {self.fault['bit']} stuck at {self.fault['value']} (word {self.fault['word']})"

    def plusargs(self):
        if self.memory is None:
            return ["fault=none"]
        return ["fault=stuck_at", f"fault_memory={self.memory}"] + \
            [f"fault_{key}={value}" for key, value in self.fault.items()]


# A buffer bit with an added capture flop (design review, row B4), a bank in
# the middle of the chain and the bank at its far end.
CASES = [
    Case(),
    Case("u_readout3", word=129, bit=13, value=0),
    Case("u_comb1.g_bank[2].u_rmw.u_bank", word=77, bit=21, value=1),
    Case("u_comb0.g_bank[0].u_rmw.u_bank", word=255, bit=31, value=0),
]


class ChainDesign(Design):
    """Design that also keeps every stop the trace looked at, with its inversion."""

    def __init__(self, modules, cells):
        super().__init__(modules, cells)
        self.looked_at = []

    def next_stops(self, module_name, net, parity):
        stops = super().next_stops(module_name, net, parity)
        self.looked_at.append(stops)
        return stops

    def trace_with_inversion(self, top, scan_in, scan_out):
        """Flops of a chain in shift order: name, cell, and inversion from its state to scan_out."""
        self.looked_at = []
        flops, total = self.trace(top, scan_in, scan_out)

        # A traced chain has at most one flop among the stops of each step.
        reached = [stop for stops in self.looked_at for stop in stops if stop[0] == "flop"]
        if [stop[2].name for stop in reached] != [name for _, name in flops]:
            raise ChainError(f"{scan_in}: the inversions along the chain cannot be followed")
        return [(prefix + name, stop[2].cell, total ^ stop[3]) for (prefix, name), stop in zip(flops, reached)]


class Chain:
    """Chain 0 of the top, its fail flags and where they come out."""

    def __init__(self, netlists, liberty, top=None):
        for path in netlists:
            if not os.path.isfile(path):
                raise NetlistError(f"no netlist {path}")
        modules = read_verilog(netlists)
        self.cells = read_liberty([liberty])
        tops = [top] if top else top_modules(modules)
        if len(tops) != 1 or tops[0] not in modules:
            raise NetlistError(f"cannot choose the top module among {tops}")
        self.top = tops[0]
        partition_cells = {instance.cell for instance in modules[self.top].instances
                           if PARTITION.match(instance.name + ".")}
        if len(partition_cells) != 1:
            raise NetlistError(f"{self.top}: partitions of cells {sorted(partition_cells)}, one cell expected")
        self.partition = partition_cells.pop()
        self.partitions = sum(instance.cell == self.partition for instance in modules[self.top].instances)
        design = ChainDesign(modules, self.cells)

        # trace the top chain and the partition's own chain
        self.flops = design.trace_with_inversion(self.top, f"scan_in[{CHAIN}]", f"scan_out[{CHAIN}]")
        self.length = len(self.flops)
        self.partition_length = len(design.trace(self.partition, f"scan_in[{CHAIN}]", f"scan_out[{CHAIN}]")[0])
        print(f"bist_unload: {self.top} chain {CHAIN} of length {self.length}, "
              f"{self.partition} chain {CHAIN} of length {self.partition_length}, {self.partitions} partitions",
              flush=True)

    def flags(self):
        """Memory, flop, cell, traced position, rule position and inversion of every fail flag."""
        found = []
        for position, (name, cell, inversion) in enumerate(self.flops):
            memory, separator, rest = name.partition(FLAG)
            if not separator or "." in rest:
                continue
            partition = PARTITION.match(memory + ".")
            local = memory[len(partition.group(0)):] if partition else memory
            number = MEMORY_NUMBER.search(local + ".")
            if number is None:
                raise ChainError(f"fail flag {name} has no bank or read-out number")
            number = int(number.group(1) or number.group(2))
            start = int(partition.group(1)[len("u_comb"):]) if partition else self.partitions
            found.append((memory, name, cell, position, start * self.partition_length + number, inversion))
        return found

    def check_positions(self, show=True):
        failures = []
        flags = self.flags()
        expected = FLAGS_PER_LEVEL * (self.partitions + 1)
        if len(flags) != expected:
            failures.append(f"{len(flags)} fail flags on chain {CHAIN}, {expected} expected")
        for memory, name, _, position, rule, inversion in flags:
            verdict = "ok" if position == rule else "DIFFERENT"
            inverted = ", inverted" if inversion else ""
            if show:
                print(f"  {memory}: traced at {position}, rule {rule}, "
                      f"out after {self.length - 1 - position} shift clocks{inverted} {verdict}")
            if position != rule:
                failures.append(f"fail flag of {memory} traced at {position}, the rule gives {rule}")
        return failures


def flop_reference(name, cell, cells):
    """Hierarchical reference to the true output of a netlist flop."""
    outputs = [pin for pin, inverted in cells[cell].scan_outputs.items() if not inverted]
    if len(outputs) != 1:
        raise NetlistError(f"{cell} has no single true scan output")
    partition = PARTITION.match(name)
    if partition:
        return f"dut.{partition.group(1)}.\\{name[len(partition.group(0)):]} .{outputs[0]}"
    return f"dut.\\{name} .{outputs[0]}"


def write_bench(path, chain, period):
    references = ",\n      ".join(flop_reference(name, cell, chain.cells) for name, cell, _ in reversed(chain.flops))
    text = f"""// Generated by scripts/bist_unload.py
`timescale 1ns/1ps
module {TOP};

  localparam int LENGTH = {chain.length};
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 300;
  localparam int HOLD_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = {WATCHDOG_CYCLES};

  realtime core_half = {period / 2};
  realtime fec_half = {FEC_PERIOD_NS / 2};
  logic core_clk = 1'b0;
  logic fec_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fec_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic bist_start = 1'b0;
  logic eq_valid = 1'b0;
  logic eq_cfg = 1'b0;
  logic eq_last = 1'b0;
  logic [47:0] eq_data = '0;
  logic llr_ready = 1'b1;
  logic [8:0] scan_in = '0;
  wire eq_ready;
  wire llr_valid;
  wire [31:0] llr_data;
  wire [8:0] scan_out;
  wire bist_done;
  wire bist_fail;

  // state of chain {CHAIN}, the last flop in the highest bit
  wire [LENGTH-1:0] in_place = {{
      {references}}};

  {chain.top} dut (
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .eq_valid  (eq_valid),
      .eq_ready  (eq_ready),
      .eq_data   (eq_data),
      .eq_cfg    (eq_cfg),
      .eq_last   (eq_last),
      .fec_clk   (fec_clk),
      .fec_rst_n (fec_rst_n),
      .llr_valid (llr_valid),
      .llr_ready (llr_ready),
      .llr_data  (llr_data),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in),
      .scan_out  (scan_out),
      .bist_start(bist_start),
      .bist_done (bist_done),
      .bist_fail (bist_fail)
  );

  always #(core_half) core_clk = !core_clk;
  always #(fec_half) fec_clk = !fec_clk;

  int cycles;
  int effects_before;
  logic fail_seen;
  string bits;

  initial begin
    // reset both domains together, as at power-up
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    fec_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("before the start: bist_done %b bist_fail %b", bist_done, bist_fail);

    // run the memory test in function mode
    effects_before = divrx_sram_fault_pkg::effects;
    bist_start = 1'b1;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
      @(negedge core_clk);
    end while (bist_done !== 1'b1 && cycles < WATCHDOG_CYCLES);
    if (bist_done !== 1'b1) $display("watchdog: no bist_done within %0d cycles", WATCHDOG_CYCLES);
    else $display("FIGURE bist_cycles %0d", cycles);
    fail_seen = bist_fail;
    repeat (HOLD_CYCLES) @(negedge core_clk);
    $display("after the hold: bist_done %b bist_fail %b", bist_done, bist_fail);
    $display("fault: %0d armed, %0d bits changed during the test", divrx_sram_fault_pkg::armed,
             divrx_sram_fault_pkg::effects - effects_before);
    $display("bist_fail %b", fail_seen);

    // Slow both clocks at a rising edge, so the falling edge keeps its time
    // and every later half period is the shift's.
    @(posedge core_clk);
    core_half = {SHIFT_PERIOD_NS / 2};
    fec_half = {SHIFT_PERIOD_NS / 2};
    @(negedge core_clk);
    scan_en = 1'b1;
    test_mode = 1'b1;
    $display("in place %b", in_place);

    // unload chain {CHAIN}, the last flop first
    bits = "";
    for (int i = 0; i < LENGTH; i++) begin
      bits = {{bits, $sformatf("%b", scan_out[{CHAIN}])}};
      @(posedge core_clk);
      @(negedge core_clk);
      if ((i + 1) % 250 == 0) $display("shift clock %0d of %0d", i + 1, LENGTH);
    end
    $display("unload %s", bits);
    $display("bench done");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def read_lines(lines, pattern):
    return [found for found in (re.match(pattern + "$", line) for line in lines) if found]


def judge(case, status, lines, chain, offset=0):
    """Reasons why a run does not give the case's flags, and a summary of what it gave."""
    failures = []
    summary = {}
    if status != 0:
        failures.append(f"the simulation ended with status {status}")
    if "bench done" not in lines:
        failures.append("the bench did not finish")

    # memory test result
    figures = read_lines(lines, r"FIGURE bist_cycles (\d+)")
    if len(figures) != 1:
        failures.append("no bist_done before the watchdog" if not figures else "several bist_cycles lines")
    else:
        summary["cycles"] = int(figures[0].group(1))
    before = read_lines(lines, r"before the start: bist_done (\S) bist_fail (\S)")
    if len(before) != 1 or before[0].groups() != ("0", "0"):
        failures.append("bist_done and bist_fail not 0 before the start")
    fail_lines = read_lines(lines, r"bist_fail (\S)")
    want = "1" if case.expect else "0"
    if len(fail_lines) != 1:
        failures.append(f"{len(fail_lines)} bist_fail lines, one expected")
    else:
        summary["bist_fail"] = fail_lines[0].group(1)
        if fail_lines[0].group(1) != want:
            failures.append(f"bist_fail {fail_lines[0].group(1)}, {want} expected")
    held = read_lines(lines, r"after the hold: bist_done (\S) bist_fail (\S)")
    if len(held) != 1 or held[0].groups() != ("1", summary.get("bist_fail")):
        failures.append("bist_done and bist_fail not held after the end")

    # fault in exactly one macro, with an effect
    armed = read_lines(lines, r"fault: (\d+) armed, (\d+) bits changed during the test")
    if len(armed) != 1:
        failures.append("no report of the armed fault")
    elif case.memory is None and armed[0].group(1) != "0":
        failures.append(f"a fault is armed in {armed[0].group(1)} memories of a fault-free run")
    elif case.memory is not None and (armed[0].group(1) != "1" or armed[0].group(2) == "0"):
        failures.append(f"the fault is armed in {armed[0].group(1)} memories and changed {armed[0].group(2)} bits")

    # read the unload and the state it must give
    unloads = read_lines(lines, r"unload ([01xz]*)")
    states = read_lines(lines, r"in place ([01xz]*)")
    if len(unloads) != 1 or len(states) != 1:
        failures.append("no unload of the chain" if len(unloads) != 1 else "no state of the chain in place")
        return failures, summary
    bits = unloads[0].group(1)
    state = states[0].group(1)
    if len(bits) != chain.length or len(state) != chain.length:
        failures.append(f"unload of {len(bits)} bits and state of {len(state)}, the chain has {chain.length}")
        return failures, summary

    # Decode every flop from the shift clock that the traced position gives,
    # so a shifted decoding shows on the whole chain, not only on the flags.
    decoded = []
    for position, (_, _, inversion) in enumerate(chain.flops):
        index = chain.length - 1 - (position + offset)
        value = bits[index] if 0 <= index < chain.length else "-"
        decoded.append("10"[int(value)] if value in "01" and inversion else value)
    wrong = [position for position in range(chain.length) if decoded[position] != state[chain.length - 1 - position]]
    if wrong:
        first = wrong[0]
        failures.append(f"{len(wrong)} of {chain.length} flops unloaded unlike their state in place (first at "
                        f"position {first}: {decoded[first]} unloaded, {state[chain.length - 1 - first]} in place)")

    # flags up in the unload
    raised = []
    for memory, _, _, position, _, _ in chain.flags():
        if decoded[position] not in "01":
            failures.append(f"fail flag of {memory} unloaded as {decoded[position]}")
        elif decoded[position] == "1":
            raised.append(memory)
    summary["raised"] = raised
    if raised != ([case.expect] if case.expect else []):
        failures.append(f"flags up in the unload: {', '.join(raised) or 'none'}; expected {case.expect or 'none'}")
    return failures, summary


def report(case, failures, summary, chain, seconds=None):
    verdict = "FAIL" if failures else "PASS"
    cycles = summary.get("cycles", "-")
    raised = summary.get("raised")
    if raised is None:
        flags = "no flags decoded"
    elif raised:
        where = {memory: position for memory, _, _, position, _, _ in chain.flags()}
        flags = "flag up: " + ", ".join(f"{memory} (position {where[memory]}, out after "
                                        f"{chain.length - 1 - where[memory]} shift clocks)" for memory in raised)
    else:
        flags = "no flag up"
    timing = f", {seconds:.0f} s" if seconds is not None else ""
    print(f"{verdict} {case.describe()}: bist_fail {summary.get('bist_fail', '-')} after {cycles} cycles, "
          f"{flags}{timing}", flush=True)
    for failure in failures:
        print(f"    {failure}")


def run_case(case, chain, arguments, bench):
    log_path = os.path.join(arguments.work, case.name, "simulation.log")
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    print(f"bist_unload: {case.name}, log in {log_path}", flush=True)
    files = [INJECTOR, bench] + arguments.netlist + model_files()
    start = time.time()
    try:
        status, lines = simulate(arguments.work, TOP, files, log_path, plusargs=case.plusargs(),
                                 timeout=arguments.timeout, show=r"shift clock|watchdog|FIGURE")
    except SimulationError as error:
        return 1, [f"ERROR {error}"], time.time() - start
    return status, lines, time.time() - start


def self_test(runs, chain):
    """Judge the runs against wrong expectations and decodings; pass only if each fails."""
    missed = []
    by_name = {case.name: (case, status, lines) for case, status, lines in runs}
    for case, status, lines in runs:
        if judge(case, status, lines, chain)[0]:
            missed.append(f"{case.name} fails with its own expectation, so the self-test proves nothing")

    # wrong inputs of a fault run and the fault-free run
    memories = [memory for memory, *_ in chain.flags()]
    bad = []
    for name in ("stuck_at_u_readout3", "fault_free"):
        if name not in by_name:
            missed.append(f"no run {name}")
            continue
        case, status, lines = by_name[name]
        wrong = Case(case.memory, memories[memories.index(case.memory) - 1] if case.memory else memories[0],
                     **case.fault)
        bad.append((f"{name} expecting the flag of {wrong.expect}", wrong, status, lines, 0))
        for offset in (1, -1):
            bad.append((f"{name} decoded with positions off by {offset:+d}", case, status, lines, offset))
        bad.append((f"{name} without its unload line", case, status,
                    [line for line in lines if not line.startswith("unload ")], 0))
        bad.append((f"{name} with one bit of the unload lost", case, status,
                    [line[:-1] if line.startswith("unload ") else line for line in lines], 0))
        bad.append((f"{name} without bist_done", case, status,
                    [line for line in lines if not line.startswith("FIGURE")], 0))
        bad.append((f"{name} ended with status 1", case, 1, lines, 0))

    # the rule with a partition chain one flop longer
    chain.partition_length += 1
    disagree = chain.check_positions(show=False)
    chain.partition_length -= 1
    print(f"self-test: rule with a partition chain 0 of {chain.partition_length + 1} flops: "
          f"{'FAIL' if disagree else 'PASS'}, {len(disagree)} flags away from the trace", flush=True)
    if not disagree:
        missed.append("the rule with a wrong partition length agreed with the trace")

    for what, case, status, lines, offset in bad:
        failures, summary = judge(case, status, lines, chain, offset)
        print(f"self-test: {what}:", flush=True)
        report(case, failures, summary, chain)
        if not failures:
            missed.append(f"{what} passed")
    if missed:
        for text in missed:
            print(f"  {text}")
        print(f"FAIL bist_unload self-test: {len(missed)} problems")
        return 1
    print(f"PASS bist_unload self-test: {len(bad) + 1} bad inputs rejected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run the memory test on the stitched top netlist with SRAM faults "
                                     "and read the fail flags through a scan unload of chain 0")
    parser.add_argument("netlist", nargs="+", help="netlist files, the top first")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "bist_unload"))
    parser.add_argument("--liberty", default=CELL_LIBERTY)
    parser.add_argument("--case", action="append", default=[], metavar="TEXT", help="run only cases whose name has TEXT")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a simulation")
    parser.add_argument("--self-test", action="store_true",
                        help="also judge the runs against wrong expectations and decodings, and pass only if each fails")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    start = time.time()

    # trace chain 0 and place the flags
    try:
        print(f"bist_unload: reading {', '.join(arguments.netlist)}", flush=True)
        chain = Chain(arguments.netlist, arguments.liberty, arguments.top)
        failures = chain.check_positions()
    except (NetlistError, ChainError, OSError) as error:
        print(f"FAIL bist_unload: {error}")
        return 1
    if failures:
        print("FAIL bist_unload: " + "; ".join(failures))
        return 1

    cases = [case for case in CASES if not arguments.case or any(text in case.name for text in arguments.case)]
    if arguments.self_test:
        cases = [case for case in CASES if case.name in ("fault_free", "stuck_at_u_readout3")]
    if not cases:
        print("FAIL bist_unload: no case selected")
        return 1

    # one bench for every case; the plusargs choose the fault
    bench = os.path.join(arguments.work, f"{TOP}.sv")
    try:
        period = core_period_ns("divrx")
        os.makedirs(arguments.work, exist_ok=True)
        write_bench(bench, chain, period)
    except (NetlistError, SimulationError, OSError) as error:
        print(f"FAIL bist_unload: {error}")
        return 1
    print(f"bist_unload: {len(cases)} runs, memory test at {period} ns, unload of {chain.length} bits "
          f"at {SHIFT_PERIOD_NS} ns", flush=True)
    runs = []
    failed = 0
    for case in cases:
        status, lines, seconds = run_case(case, chain, arguments, bench)
        runs.append((case, status, lines))
        failures, summary = judge(case, status, lines, chain)
        failures += [line for line in lines if line.startswith("ERROR ")]
        report(case, failures, summary, chain, seconds)
        failed += bool(failures)

    if arguments.self_test:
        return self_test(runs, chain)
    if failed:
        print(f"FAIL bist_unload: {failed} of {len(cases)} runs ({time.time() - start:.0f} s)")
        return 1
    print(f"PASS bist_unload: {len(cases)} runs, each faulty memory's flag and no other unloaded from chain {CHAIN} "
          f"({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
