#!/usr/bin/env python3
# Scan chain flush

import argparse
import os
import random
import re
import sys
from collections import Counter, defaultdict

from gate_netlist import NetlistError, pass_through, read_liberty, read_verilog, top_modules
from simulation import CELL_LIBERTY, ROOT, SimulationError, model_files, simulate

FLUSH = "0011"
PERIOD_NS = 40
FLAGS_PER_LEVEL = 4
FAIL_FLAG = re.compile(r"u_bist\..*fail_flag")
PARTITION = re.compile(r"^(u_comb\d+)\.")
MEMORY_NUMBER = re.compile(r"(?:^|\.)g_bank\[(\d+)\]\.|^u_readout(\d+)\.")


class ChainError(Exception):
    pass


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.alias = {}
        self.sinks = {}
        self.outputs = {}
        for name, module in modules.items():
            self.index(name, module)

    def index(self, name, module):
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{name}: assign of {len(right)} bits to {len(left)}")
            for (left_kind, left_bit), (right_kind, right_bit) in zip(left, right):
                if left_kind == "net":
                    target = right_bit if right_kind == "net" else "'" + right_bit
                    parent[find(left_bit)] = find(target)

        sinks = defaultdict(list)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for pin_bit, (kind, bit) in zip(self.pin_bits(instance, pin, len(bits)), bits):
                    if kind == "net":
                        sinks[find(bit)].append((instance, pin_bit))

        outputs = defaultdict(list)
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.bits(port):
                    outputs[find(bit)].append(bit)

        self.alias[name] = find
        self.sinks[name] = sinks
        self.outputs[name] = outputs

    def pin_bits(self, instance, pin, width):
        module = self.modules.get(instance.cell)
        if module is not None:
            bits = module.bits(pin)
            if len(bits) != width:
                raise NetlistError(f"{instance.name}: pin {pin} has {width} bits, {instance.cell} declares {len(bits)}")
            return bits
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def net_of(self, module_name, instance, pin_bit):
        for pin, bits in instance.pins.items():
            for name, (kind, bit) in zip(self.pin_bits(instance, pin, len(bits)), bits):
                if name == pin_bit:
                    return self.alias[module_name](bit) if kind == "net" else None
        return None

    def next_stops(self, module_name, net, parity):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        stops = []
        seen = set()
        pending = [(net, parity)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port_bit in self.outputs[module_name].get(net, []):
                stops.append(("up", port_bit, None, parity))
            for instance, pin in self.sinks[module_name].get(net, []):
                if instance.cell in self.modules:
                    stops.append(("down", pin, instance, parity))
                    continue
                cell = self.cells.get(instance.cell)
                if cell is None:
                    continue
                if cell.scan_in and pin == cell.scan_in:
                    stops.append(("flop", pin, instance, parity))
                    continue
                through = pass_through(cell)
                if through and pin == through[0]:
                    output = self.net_of(module_name, instance, through[1])
                    if output is not None:
                        pending.append((output, parity ^ through[2]))
                elif cell.latch_data and pin == cell.latch_data:
                    output = self.net_of(module_name, instance, cell.latch_output)
                    if output is not None:
                        pending.append((output, parity))
        return stops

    def trace(self, top, scan_in, scan_out):
        """Flip-flops of one chain, in shift order, and its inversion."""
        stack = [(top, "", None)]
        net = self.alias[top](scan_in)
        parity = 0
        flops = []
        seen = set()
        where = f"port {scan_in}"
        while True:
            module_name, prefix, _ = stack[-1]
            stops = [stop for stop in self.next_stops(module_name, net, parity)
                     if stop[0] == "flop" or stop[1].startswith("scan_in" if stop[0] == "down" else "scan_out")]
            if not stops:
                raise ChainError(f"broken after {where}: it reaches no scan input and no scan output")
            if len(stops) > 1:
                names = ", ".join(prefix + (stop[2].name + "." if stop[2] else "") + stop[1] for stop in stops[:4])
                raise ChainError(f"forks after {where}: it reaches {names}")
            kind, pin, instance, parity = stops[0]

            if kind == "flop":
                name = prefix + instance.name
                if name in seen:
                    raise ChainError(f"loops back to {name}")
                seen.add(name)
                flops.append((prefix, instance.name))
                where = name
                cell = self.cells[instance.cell]
                outputs = [(output, inverted) for output, inverted in cell.scan_outputs.items()
                           if self.net_of(module_name, instance, output) is not None]
                if len(outputs) != 1:
                    raise ChainError(f"broken after {name}: {len(outputs)} scan outputs are connected")
                net = self.net_of(module_name, instance, outputs[0][0])
                parity ^= outputs[0][1]
            elif kind == "down":
                where = f"{prefix}{instance.name}.{pin}"
                stack.append((instance.cell, f"{prefix}{instance.name}.", instance))
                net = self.alias[instance.cell](pin)
            elif len(stack) > 1:
                _, _, instance = stack.pop()
                where = f"{prefix}{pin}"
                net = self.net_of(stack[-1][0], instance, pin)
                if net is None:
                    raise ChainError(f"broken at {where}: the port is not connected")
            else:
                if pin != scan_out:
                    raise ChainError(f"ends at {pin}, not at {scan_out}")
                return flops, parity

    def flops(self, module_name, prefix=""):
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                yield from self.flops(instance.cell, f"{prefix}{instance.name}.")
            elif instance.cell in self.cells and self.cells[instance.cell].sequential:
                yield prefix + instance.name


def segments(flops):
    counts = Counter()
    order = []
    for prefix, _ in flops:
        level = prefix.rstrip(".") or "own"
        if level not in counts:
            order.append(level)
        counts[level] += 1
    return ", ".join(f"{level} {counts[level]}" for level in order)


def check_fail_flags(top, chain0, all_flops):
    """Memory test fail flags against their places on chain 0.

    Each partition's chain 0 carries the flag of bank k at its position k,
    and the top's segment starts with the flags of u_readout0 to u_readout3,
    so partition n's bank k is at n * L0 + k and read-out k at 4 * L0 + k,
    where L0 is the length of a partition's chain 0.
    """
    failures = []
    names = [prefix + name for prefix, name in chain0]
    position = {name: index for index, name in enumerate(names)}
    partition_lengths = Counter(prefix.split(".")[0] for prefix, _ in chain0 if prefix)
    if len(set(partition_lengths.values())) > 1:
        failures.append(f"partition segments of chain 0 differ in length: {dict(partition_lengths)}")
    partition_length = max(partition_lengths.values(), default=0)
    partition_order = [int(re.search(r"\d+$", level).group()) for level in partition_lengths]
    if partition_order != list(range(len(partition_order))):
        failures.append(f"chain 0 crosses the partitions out of order: {', '.join(partition_lengths)}")
    own_start = sum(partition_lengths.values())

    levels = {}
    for name in all_flops:
        if not FAIL_FLAG.search(name):
            continue
        match = PARTITION.match(name)
        level = match.group(1) if match else top
        local = name[len(match.group(0)):] if match else name
        number = MEMORY_NUMBER.search(local)
        if number is None:
            failures.append(f"fail flag {name} has no bank or read-out number")
            continue
        levels.setdefault(level, {})[int(number.group(1) or number.group(2))] = name
    if not levels:
        failures.append("no fail flag found")

    print(f"fail flags: chain 0 of length {len(names)}, partition chain 0 of length {partition_length}")
    for level, flags in sorted(levels.items(), key=lambda item: (item[0] == top, item[0])):
        if sorted(flags) != list(range(FLAGS_PER_LEVEL)):
            failures.append(f"{level} has fail flags {sorted(flags)}, not 0 to {FLAGS_PER_LEVEL - 1}")
        start = own_start if level == top else int(re.search(r"\d+$", level).group()) * partition_length
        for number, name in sorted(flags.items()):
            expected = start + number
            found = position.get(name)
            where = "on no place of chain 0" if found is None else f"at {found}"
            verdict = "ok" if found == expected else "WRONG"
            unload = f", out after {len(names) - 1 - found} shift clocks" if found is not None else ""
            print(f"  {level} memory {number}: {name} {where}, expected {expected}{unload} {verdict}")
            if found != expected:
                failures.append(f"fail flag {name} {where} of chain 0, expected {expected}")
    return failures


def write_bench(path, module, cycles, width):
    ports = []
    declarations = []
    clocks = []
    for port in module.ports:
        direction = module.directions[port]
        span = module.ranges.get(port)
        size = f"[{span[0]}:{span[1]}] " if span else ""
        if port == "scan_in":
            ports.append(f".{port}(scan_in)")
        elif port == "scan_out":
            ports.append(f".{port}(scan_out)")
        elif direction == "output":
            declarations.append(f"  wire {size}{port};")
            ports.append(f".{port}({port})")
        elif port.endswith("clk"):
            clocks.append(port)
            declarations.append(f"  logic {port} = 1'b0;")
            ports.append(f".{port}({port})")
        else:
            value = "'1" if port.endswith("rst_n") or port in ("scan_en", "test_mode") else "'0"
            declarations.append(f"  logic {size}{port} = {value};")
            ports.append(f".{port}({port})")
    if not clocks:
        raise NetlistError(f"{module.name} has no clock port")
    clock = clocks[0]
    toggles = "\n".join(f"  always #{PERIOD_NS / 2} {name} = !{name};" for name in clocks)
    port_list = ",\n      ".join(ports)
    text = f"""// Generated by scripts/scan_flush.py
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};

{chr(10).join(declarations)}
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [4*CHAINS-1:0] table_row [1:CYCLES];
  int mismatches [CHAINS];
  int early [CHAINS];
  int first_bad [CHAINS];
  int compared [CHAINS];

  {module.name} dut (
      {port_list}
  );

  // shift clocks, all in phase
{toggles}

  // shift in at the falling edge, compare just before it
  initial begin
    $readmemh("shift.hex", table_row);
    if ($isunknown(table_row[1]) || $isunknown(table_row[CYCLES])) $fatal(1, "shift.hex did not load");
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      mismatches[c] = 0;
      early[c] = 0;
      first_bad[c] = 0;
    end
    scan_in = table_row[1][CHAINS-1:0];
    for (int i = 1; i <= CYCLES; i++) begin
      @(negedge {clock});
      for (int c = 0; c < CHAINS; c++) begin
        if (table_row[i][3*CHAINS+c]) begin
          if (!$isunknown(scan_out[c])) begin
            early[c]++;
            if (first_bad[c] == 0) first_bad[c] = i;
          end
        end else if (table_row[i][2*CHAINS+c]) begin
          compared[c]++;
          if (scan_out[c] !== table_row[i][CHAINS+c]) begin
            if (mismatches[c] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, i, scan_out[c], table_row[i][CHAINS+c]);
            mismatches[c]++;
            if (first_bad[c] == 0) first_bad[c] = i;
          end
        end
      end
      if (i < CYCLES) scan_in = table_row[i+1][CHAINS-1:0];
      if (i % 500 == 0) $display("shift cycle %0d of %0d", i, CYCLES);
    end
    for (int c = 0; c < CHAINS; c++)
      $display("result chain %0d compared %0d mismatches %0d early %0d first %0d",
               c, compared[c], mismatches[c], early[c], first_bad[c]);
    $display("shift done");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)
    return clock


def shift_table(lengths, parities, seed, width):
    longest = max(lengths.values())
    flush_bits = (longest + 8 + 3) // 4 * 4
    random_bits = longest + 8
    cycles = flush_bits + random_bits + longest
    generator = random.Random(seed)
    streams = {}
    for chain in range(width):
        bits = [int(FLUSH[index % len(FLUSH)]) for index in range(flush_bits)]
        bits += [generator.randint(0, 1) for _ in range(random_bits)]
        streams[chain] = bits + [0] * (cycles - len(bits))
    rows = []
    for cycle in range(1, cycles + 1):
        stimulus = expected = checked = unknown = 0
        for chain in range(width):
            stimulus |= streams[chain][cycle - 1] << chain
            if chain not in lengths:
                continue
            length = lengths[chain]
            if cycle < length:
                unknown |= 1 << chain
            else:
                checked |= 1 << chain
                expected |= (streams[chain][cycle - length] ^ parities[chain]) << chain
        rows.append((unknown << 3 * width) | (checked << 2 * width) | (expected << width) | stimulus)
    return rows, cycles, flush_bits, random_bits


def run(arguments):
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise NetlistError(f"no netlist {path}")
    print(f"scan_flush: reading {', '.join(arguments.netlist)}", flush=True)
    modules = read_verilog(arguments.netlist)
    cells = read_liberty([arguments.liberty])
    tops = [arguments.top] if arguments.top else top_modules(modules)
    if len(tops) != 1 or tops[0] not in modules:
        raise NetlistError(f"cannot choose the top module among {tops}")
    top = tops[0]
    module = modules[top]
    missing = sorted({instance.cell for item in modules.values() for instance in item.instances
                      if instance.cell not in modules and instance.cell not in cells})
    print(f"scan_flush: top {top}, {len(modules)} modules, cells without Liberty: {', '.join(missing) or 'none'}")
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        raise NetlistError(f"{top} has no scan_in or scan_out port")
    design = Design(modules, cells)

    # trace each chain from its scan input
    chain_ins = module.bits("scan_in")
    failures = []
    lengths = {}
    traced = {}
    parities = {}
    on_chain = set()
    for scan_in in sorted(chain_ins, key=lambda bit: int(re.search(r"(\d+)\]$", bit).group(1)) if "[" in bit else 0):
        chain = int(re.search(r"(\d+)\]$", scan_in).group(1)) if "[" in scan_in else 0
        scan_out = scan_in.replace("scan_in", "scan_out")
        try:
            flops, parity = design.trace(top, scan_in, scan_out)
        except ChainError as error:
            print(f"chain {chain}: {error}")
            failures.append(f"chain {chain} {error}")
            continue
        if not flops:
            print(f"chain {chain}: {scan_in} reaches {scan_out} through no flip-flop")
            failures.append(f"chain {chain} is empty")
            continue
        lengths[chain] = len(flops)
        traced[chain] = flops
        parities[chain] = parity
        on_chain.update(prefix + name for prefix, name in flops)
        inverted = ", inverted" if parity else ""
        print(f"chain {chain}: length {len(flops)} ({segments(flops)}{inverted})", flush=True)

    # find flip-flops that no chain reaches
    # spare flops (instances named spare_*) stay off the chains by design
    # (the specification, Spare cells) and are counted apart
    all_flops = list(design.flops(top))
    spares = [name for name in all_flops if name.split(".")[-1].startswith("spare_")]
    all_flops = [name for name in all_flops if name not in spares]
    off_chain = [name for name in all_flops if name not in on_chain]
    print(f"scan_flush: {len(all_flops)} flip-flops, {len(on_chain)} on chains, {len(off_chain)} on none; "
          f"{len(spares)} spare flops left out")
    for name in off_chain[:10]:
        print(f"  not on a chain: {name}")
    if off_chain:
        failures.append(f"{len(off_chain)} flip-flops on no chain")

    # fail flags at their places on chain 0
    if 0 in traced:
        failures += check_fail_flags(top, traced[0], all_flops)
    else:
        failures.append("chain 0 was not traced, so the fail flags are unchecked")
    if not lengths:
        return failures

    # write the shift table and the bench
    os.makedirs(arguments.work, exist_ok=True)
    width = len(chain_ins)
    rows, cycles, flush_bits, random_bits = shift_table(lengths, parities, arguments.seed, width)
    digits = (4 * width + 3) // 4
    with open(os.path.join(arguments.work, "shift.hex"), "w") as handle:
        handle.write("".join(f"{row:0{digits}x}\n" for row in rows))
    bench = os.path.join(arguments.work, "scan_flush_tb.sv")
    clock = write_bench(bench, module, cycles, width)
    print(f"scan_flush: {flush_bits} flush bits ({FLUSH} repeated) and {random_bits} random bits (seed {arguments.seed}), "
          f"{cycles} shift cycles of {PERIOD_NS} ns on {clock}", flush=True)

    # shift in the simulator
    log_path = os.path.join(arguments.work, "simulation.log")
    print(f"scan_flush: simulating, log in {log_path}", flush=True)
    files = [bench] + arguments.netlist + model_files()
    status, lines = simulate(arguments.work, "scan_flush_tb", files, log_path, seed=arguments.seed,
                     timeout=arguments.timeout, show=r"shift cycle|chain ")
    results = {}
    for line in lines:
        match = re.match(r"result chain (\d+) compared (\d+) mismatches (\d+) early (\d+) first (\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if status != 0 or "shift done" not in lines:
        failures.append(f"the simulation failed or did not finish the shift (see {log_path})")
        return failures

    # compare each chain with its traced length
    for chain in sorted(lengths):
        if chain not in results:
            failures.append(f"chain {chain} has no result")
            continue
        compared, mismatches, early, first = results[chain]
        if compared != cycles - lengths[chain] + 1:
            print(f"chain {chain}: {compared} bits compared, {cycles - lengths[chain] + 1} expected")
            failures.append(f"chain {chain} was not compared in full")
        elif early or mismatches:
            if early:
                print(f"chain {chain}: scan_out known at cycle {first}, before its length {lengths[chain]} was shifted")
            print(f"chain {chain}: {mismatches} of {compared} bits wrong")
            failures.append(f"chain {chain} is short or does not shift")
        else:
            print(f"chain {chain}: length {lengths[chain]}, {compared} bits out intact")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a flush and a random pattern through every scan chain of a netlist")
    parser.add_argument("netlist", nargs="+", help="netlist files, the top first")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_flush"))
    parser.add_argument("--liberty", default=CELL_LIBERTY)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    try:
        failures = run(arguments)
    except (NetlistError, SimulationError, OSError) as error:
        failures = [str(error)]
    if failures:
        print("FAIL scan_flush: " + "; ".join(failures))
        return 1
    print("PASS scan_flush: every chain shifts intact, the fail flags at their places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
