#!/usr/bin/env python3
# Reset check from an unknown state

import argparse
import os
import re
import sys

from gate_netlist import NetlistError, read_liberty, read_verilog
from simulation import CELL_LIBERTY, ROOT, SimulationError, core_period_ns, model_files, rtl_files, simulate

BENCH = os.path.join(ROOT, "tests", "reset", "reset_xcheck_tb.sv")
PARTITIONS = 4
BANKS = 4
BANK_WORDS = 256
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MEMORY = "i_SRAM_2P_behavioral_bm_bist.mem_arr"

# Ports are known from the release on. State must be known once the pointer
# clear handshake has had its time, about eight edges of each clock.
CORE_PORTS = [("eq_ready", 1), ("scan_out", None), ("bist_done", 0), ("bist_fail", 0)] + \
    [(f"u_comb{j}.psum_valid", 0) for j in range(PARTITIONS)]
FEC_PORTS = [("llr_valid", 0)]
CORE_STATE = [
    ("u_resets.clear_flag", 0), ("u_resets.flag_meta", 0), ("u_resets.flag_seen", 0),
    ("u_resets.ack_meta", 0), ("u_resets.ack_seen", 0), ("u_resets.clear_req", 0),
    ("u_resets.u_core_reset.stage1", 1), ("u_resets.u_core_reset.stage2", 1),
    ("u_resets.u_core_write_reset.stage1", 1), ("u_resets.u_core_write_reset.stage2", 1),
    ("u_llr_fifo.wr_ptr", 0), ("u_llr_fifo.wr_gray", 0),
    ("u_llr_fifo.u_rd_sync.stage1", 0), ("u_llr_fifo.u_rd_sync.stage2", 0),
    ("u_llr.claim_ptr", 0), ("u_llr.column_valid", 0), ("u_llr.sum_valid", 0), ("u_llr.llr_valid", 0),
    ("u_llr.field", 0), ("u_llr.pair", 0),
    ("u_sequencer.state", 0), ("u_sequencer.rd_en", 0), ("u_sequencer.psum_rd", 0), ("u_sequencer.cfg_valid", 0),
] + [(f"u_comb{j}.u_sweep.sweep_en", 0) for j in range(PARTITIONS)]
FEC_STATE = [
    ("u_resets.req_meta", 0), ("u_resets.req_seen", 0), ("u_resets.clear_ack", 0),
    ("u_resets.fec_flag_meta", 0), ("u_resets.fec_flag_seen", 0),
    ("u_resets.u_fec_reset.stage1", 1), ("u_resets.u_fec_reset.stage2", 1),
    ("u_resets.u_fec_read_reset.stage1", 1), ("u_resets.u_fec_read_reset.stage2", 1),
    ("u_llr_fifo.rd_ptr", 0), ("u_llr_fifo.rd_gray", 0),
    ("u_llr_fifo.u_wr_sync.stage1", 0), ("u_llr_fifo.u_wr_sync.stage2", 0),
]


def rtl_reference(name):
    return "dut." + name


def rtl_banks():
    return [f"dut.u_comb{j}.g_bank[{k}].u_rmw.u_bank.u_sram.u_macro.{MEMORY}"
            for j in range(PARTITIONS) for k in range(BANKS)]


class NetlistNames:
    """References to the flip-flops and SRAMs of a netlist, from their RTL names."""

    def __init__(self, paths):
        self.modules = read_verilog(paths)
        self.cells = read_liberty([CELL_LIBERTY])
        if "divrx" not in self.modules or "divrx_comb" not in self.modules:
            raise NetlistError("the netlists must hold both divrx and divrx_comb")

    @staticmethod
    def net_reference(module, prefix, net):
        base = net.split("[", 1)[0]
        if re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", net) and base in module.ranges:
            return prefix + net
        return f"{prefix}\\{net} "

    def reference(self, name):
        module = self.modules["divrx"]
        prefix = "dut."
        match = re.match(r"(u_comb\d)\.(.*)", name)
        if match:
            module = self.modules["divrx_comb"]
            prefix = f"dut.{match.group(1)}."
            name = match.group(2)
        if name in module.directions:
            return prefix + name
        bits = []
        for instance in module.instances:
            cell = self.cells.get(instance.cell)
            if cell is None or not cell.sequential:
                continue
            register, _, kind = instance.name.partition("$")
            found = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", register)
            if not found or "Q" not in instance.pins or instance.pins["Q"][0][0] != "net":
                continue
            # A register that presets to 1 is kept inverted in a flip-flop
            # that has only a reset.
            inverted = re.match(r"_DFFE?_[PN][PN]1", kind) and "SET_B" not in cell.pins
            bit = self.net_reference(module, prefix, instance.pins["Q"][0][1])
            bits.append((int(found.group(1) or 0), ("~" if inverted else "") + bit))
        if not bits:
            raise NetlistError(f"no flip-flop of {name} in the netlist")
        bits.sort(reverse=True)
        if len(bits) == 1 and not bits[0][1].startswith("~"):
            return bits[0][1]
        return "{" + ", ".join(reference for _, reference in bits) + "}"

    def banks(self):
        banks = []
        for instance in self.modules["divrx_comb"].instances:
            if instance.cell == SRAM and "g_bank" in instance.name:
                banks.append(instance.name)
        if len(banks) != BANKS:
            raise NetlistError(f"{len(banks)} sum banks in divrx_comb, {BANKS} expected")
        return [f"dut.u_comb{j}.\\{name} .{MEMORY}" for j in range(PARTITIONS) for name in sorted(banks)]


def write_probes(path, reference, banks, window, generator):
    probes = [(name, "core", 0, value) for name, value in CORE_PORTS] + \
             [(name, "fec", 0, value) for name, value in FEC_PORTS] + \
             [(name, "core", window, value) for name, value in CORE_STATE] + \
             [(name, "fec", window, value) for name, value in FEC_STATE]
    references = [reference(name) for name, _, _, _ in probes]
    lines = [f"// Generated by {generator}", f"localparam int PROBES = {len(probes)};",
             "string probe_name [PROBES] = '{" + ", ".join(f'"{name}"' for name, _, _, _ in probes) + "};",
             "int probe_limit [PROBES] = '{" + ", ".join(str(limit) for _, _, limit, _ in probes) + "};", ""]
    for domain in ("core", "fec"):
        lines.append(f"always @(negedge {domain}_clk) begin")
        for index, (probe, target) in enumerate(zip(probes, references)):
            if probe[1] == domain:
                lines.append(f"  if ($isunknown({target})) note({index}, {domain}_edges);")
        lines += ["end", ""]
    lines.append("function automatic void check_end();")
    for index, (probe, target) in enumerate(zip(probes, references)):
        if probe[3] is not None:
            lines.append(f"  expect_end({index}, 64'({target}), 64'd{probe[3]});")
    lines += ["endfunction", "", "function automatic void show_values();"]
    for index, target in enumerate(references):
        lines.append(f'  $display("value %s %b", probe_name[{index}], {target});')
    lines += ["endfunction", ""]
    for memory in banks:
        lines += [
            "always @(fill_banks)",
            f"  for (int w = 0; w < {BANK_WORDS}; w++) {memory}[w] = random_start ? $urandom : 'x;",
            "always @(check_banks)",
            f"  for (int w = 0; w < {BANK_WORDS}; w++) begin",
            "    bank_words++;",
            f"    if ($isunknown({memory}[w])) bank_unknown++;",
            f"    else if ({memory}[w] != 0) bank_nonzero++;",
            "  end",
        ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [domain for _, domain, _, _ in probes]


def judge(lines, domains):
    failures = []
    probe_count = len(domains)
    probes = [re.match(r"probe (\S+) limit (\d+) last_unknown (-?\d+) unknown_before (\d)", line) for line in lines]
    probes = [match for match in probes if match]
    if len(probes) != probe_count or "reset check done" not in lines:
        return [f"the bench reported {len(probes)} of {probe_count} probes"]
    unknown_start = 0
    last_unknown = {"core": -1, "fec": -1}
    for match, domain in zip(probes, domains):
        name, limit, last, before = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        unknown_start += before
        if limit > 0:
            last_unknown[domain] = max(last_unknown[domain], last)
        if last >= limit:
            when = "after the release" if limit == 0 else f"at edge {last} after the release (limit {limit})"
            value = next((line.split()[-1] for line in lines if line.startswith(f"value {name} ")), "?")
            print(f"  {name}: still unknown {when}, {value} at the end")
            failures.append(f"{name} unknown after reset")
    print(f"  state last unknown at core edge {last_unknown['core']} and FEC edge {last_unknown['fec']} after the release")
    if unknown_start == 0:
        failures.append("no probe was unknown before the reset, so the start was not unknown")
    for line in lines:
        if line.startswith("end ") and "expected" in line:
            print("  " + line)
    errors = next((int(line.split()[-1]) for line in lines if line.startswith("end errors")), -1)
    if errors:
        failures.append(f"{errors} values wrong at the end" if errors > 0 else "no end values reported")
    banks = next((re.match(r"banks words (\d+) unknown (\d+) nonzero (\d+)", line) for line in lines
                  if line.startswith("banks words")), None)
    if not banks:
        failures.append("no bank result")
    else:
        words, unknown, nonzero = (int(value) for value in banks.groups())
        print(f"  bank words {words}, unknown {unknown}, not zero {nonzero}, "
              f"{unknown_start} of {probe_count} probes unknown before the reset")
        if words != PARTITIONS * BANKS * BANK_WORDS or unknown or nonzero:
            failures.append(f"banks not swept to zero ({unknown} unknown, {nonzero} not zero of {words} words)")
    return failures


def run(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    if arguments.netlist:
        print(f"reset_xcheck: netlists {', '.join(arguments.netlist)}", flush=True)
        names = NetlistNames(arguments.netlist)
        reference, banks = names.reference, names.banks()
        design = arguments.netlist
    else:
        print(f"reset_xcheck: top RTL in {arguments.rtl}", flush=True)
        reference, banks = rtl_reference, rtl_banks()
        design = rtl_files("divrx", arguments.rtl)
    domains = write_probes(os.path.join(arguments.work, "reset_probes.svh"), reference, banks,
                               arguments.window, os.path.relpath(__file__, ROOT))
    print(f"reset_xcheck: {len(domains)} probes, {len(banks)} sum banks, state known within {arguments.window} edges")

    period = core_period_ns("divrx")
    failures = []
    for start in ("x", "random"):
        print(f"reset_xcheck: bank contents start {start}, both resets {arguments.reset_ns} ns, "
              f"{arguments.cycles} idle cycles at {period} ns", flush=True)
        log_path = os.path.join(arguments.work, f"simulation_{start}.log")
        status, lines = simulate(arguments.work, "reset_xcheck_tb", [BENCH] + design + model_files(), log_path,
                         plusargs=[f"reset_ns={arguments.reset_ns}", f"cycles={arguments.cycles}",
                                   f"memory_start={start}", f"period_ns={period}"],
                         include=arguments.work, seed=arguments.seed, timeout=arguments.timeout,
                         show=r"start:|reset:")
        found = judge(lines, domains)
        if status != 0:
            found.append(f"the simulation reported errors (status {status}, see {log_path})")
        failures += [f"{start} start: {failure}" for failure in found]
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that resets leave no control state unknown")
    parser.add_argument("--netlist", nargs="+", help="top and partition netlists instead of the RTL")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "reset_xcheck"))
    parser.add_argument("--reset-ns", type=float, default=80.0, help="length of both resets (8 FEC clock cycles)")
    parser.add_argument("--cycles", type=int, default=600, help="idle core cycles after the release")
    parser.add_argument("--window", type=int, default=16, help="edges after the release for the state to be known")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a simulation")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    try:
        failures = run(arguments)
    except (NetlistError, SimulationError, OSError) as error:
        failures = [str(error)]
    if failures:
        print("FAIL reset_xcheck: " + "; ".join(failures))
        return 1
    print("PASS reset_xcheck: outputs, pointers and handshake known after reset, banks swept to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
