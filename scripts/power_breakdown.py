#!/usr/bin/env python3
"""Power breakdown of a sign-off run or a flat power run"""

import argparse
import hashlib
import json
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_LIB = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/" + SRAM + "_typ_1p20V_25C.lib"
PORTS = ("A", "B", "A_BIST", "B_BIST")

# cells that hold no logic, and the spare clusters
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp|tap)")
SPARE = re.compile(r"^spare(tie)?_c\d+_")

# flip-flop pins by role
FLOP_PINS = {"D": "data", "SCD": "scan chain", "SCE": "scan enable", "RESET_B": "reset tree",
             "SET_B": "reset tree", "CLK": "clock"}

# lines of the table beside the units
CLOCK_TREE = "clock tree"
SPARES = "spares"
FILL = "fill, decap and antenna"
UNATTRIBUTED = "unattributed"
PSEUDO = ("scan chain", "scan enable", "reset tree", "output ports")

# A flop that holds its value toggles Q less than once in this many cycles.
IDLE_CYCLES = 1000

# Register groups that load on every edge but whose value is used only in
# the cycles that a valid marks: (name, unit, groups, valid, duty at the
# top). The valid is a register (its Q, the mean over its bits for a vector),
# a pin or a port. A partition's valids are not in the top's activity, so
# their duty there comes from the partition's pins (see workload_duties).
LOADED_UNDER_VALID = {
    "divrx_comb": [
        ("rmw read stage", r"g_bank\[\d\]", r"u_rmw\.read_(word|half|value)", "{unit}.u_rmw.read_valid", "update"),
        ("rmw merge stage", r"g_bank\[\d\]", r"u_rmw\.merge_(word|half|value|forward)", "{unit}.u_rmw.merge_valid",
         "update"),
        ("rmw write stage", r"g_bank\[\d\]", r"u_rmw\.write_(word|data|halves)", "{unit}.u_rmw.write_en", "write"),
        ("rmw written stage", r"g_bank\[\d\]", r"u_rmw\.written_(word|data)", "{unit}.u_rmw.written_valid", "write"),
        ("rmw older data", r"g_bank\[\d\]", r"u_rmw\.older_data", "{unit}.u_rmw.written_valid", "write"),
        ("bank read capture", r"g_bank\[\d\]", r"u_rmw\.u_bank\.rd_data", "{unit}.u_rmw.u_bank.u_sram.u_macro.A_MEN",
         "read"),
        ("memory test stages", r"g_bank\[\d\]", r"u_rmw\.u_bank\.u_bist\.(?!fail_flag$).*",
         "{unit}.u_rmw.u_bank.u_bist.run", "test"),
        ("memory test controller", r"u_bist_ctrl", r".*", "u_bist_ctrl.run", "test"),
        ("input symbol data", r"u_input", r"sym_(data|erase)_q", "sym_valid", "sym_valid"),
        ("input configuration", r"u_input", r"cfg_(addr|data)_q", "cfg_valid", "cfg_valid"),
        ("weighted values", r"u_weight", r"value", "u_input.sym_valid_q", "sym_valid"),
        ("lane addresses", r"u_address", r"lane_(word|half|bank)", "u_address.lane_valid", "lane"),
        ("read-out output", r"u_readout", r"psum_data", "u_readout.psum_valid", "psum_rd"),
    ],
    "divrx": [
        ("buffer read capture", r"u_readout\d", r"captured|g_three_lanes\.captured_b", "{unit}.read_valid", None),
        ("clip output", r"u_readout\d", r"sym_(data|erase)", "{unit}.captured_valid", None),
        ("memory test stages", r"u_readout\d", r"u_bist\.(?!fail_flag$).*", "{unit}.u_bist.run", None),
        ("memory test controller", r"u_bist_ctrl", r".*", "u_bist_ctrl.run", None),
        ("input beat", r"u_input", r"in_(data|cfg|last|discard|index)", "u_input.in_valid", None),
        ("energy squares", r"u_input", r"square(_first|_end|_wrong)?", "u_input.square_valid", None),
        ("energy sum", r"u_input", r"square_sum|sum_(first|end|wrong)", "u_input.sum_valid", None),
        ("configuration fields", r"u_input", r"next_(weights|clip|pattern|shift)", "u_input.in_cfg", None),
        ("buffer write gather", r"u_buffer_write", r"gather", "u_input.square_valid", None),
        ("LLR column", r"u_llr", r"column", "u_llr.column_valid", None),
        ("LLR sum", r"u_llr", r"sum|no_copy", "u_llr.sum_valid", None),
        ("LLR quantized", r"u_llr", r"llr", "u_llr.llr_valid", None),
    ],
}


def fail_run(message):
    print(f"power breakdown: FAIL, cannot run: {message}")
    sys.exit(1)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail_run(message)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail_run(f"cannot read the {what} {path}: {error.strerror}")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens, position = [], 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match[0]
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail_run(f"unparsed Liberty at line {line} of {path}")
    return tokens


def parse_liberty(path):
    """The library group of a Liberty file, as nested groups with their simple attributes."""
    tokens = liberty_tokens(read_text(path, "Liberty file"), path)
    root = Group("root", [])
    stack, index = [root], 0

    def take(expected):
        nonlocal index
        if index >= len(tokens) or tokens[index] != expected:
            fail_run(f"unparsed Liberty in {path}: expected '{expected}' near token {index}")
        index += 1

    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "}":
            if len(stack) == 1:
                fail_run(f"unparsed Liberty in {path}: unmatched '}}'")
            stack.pop()
            continue
        if index >= len(tokens):
            fail_run(f"unparsed Liberty in {path}: '{token}' at the end")
        if tokens[index] == ":":
            index += 1
            if index >= len(tokens):
                fail_run(f"unparsed Liberty in {path}: no value for '{token}'")
            stack[-1].attrs[token] = tokens[index].strip('"')
            index += 1
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif tokens[index] == "(":
            index += 1
            args = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            take(")")
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attrs.setdefault(token, args)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            fail_run(f"unparsed Liberty in {path}: '{token}' followed by '{tokens[index]}'")
    if len(stack) != 1 or len(root.groups) != 1:
        fail_run(f"unparsed Liberty in {path}: groups left open")
    return root.groups[0]


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        self.pins = {}
        for pin in group.find("pin") + group.find("bus"):
            self.pins[pin.args[0]] = pin.attrs
        self.sequential = bool(group.find("ff") or group.find("latch"))
        self.gate = "clock_gating_integrated_cell" in group.attrs

    def direction(self, pin):
        return self.pins[pin].get("direction")

    def is_clock(self, pin):
        attrs = self.pins[pin]
        return attrs.get("clock") == "true" or attrs.get("clock_gate_clock_pin") == "true"

    def gate_role(self, pin):
        attrs = self.pins[pin]
        for role in ("clock", "enable", "test", "out"):
            if attrs.get(f"clock_gate_{role}_pin") == "true":
                return role
        return None

    def capacitance(self, pin):
        return float(self.pins[pin].get("capacitance", 0.0))


def read_cells(paths):
    cells, volts = {}, None
    for path in paths:
        print(f"power breakdown: reading Liberty {path}")
        library = parse_liberty(path)
        if volts is None and "nom_voltage" in library.attrs:
            volts = float(library.attrs["nom_voltage"])
        for group in library.find("cell"):
            cells.setdefault(group.args[0], Cell(group))
    if volts is None:
        fail_run("no Liberty file gives nom_voltage")
    return cells, volts


# netlist

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{};,.:]", re.S)


class Netlist:
    def __init__(self):
        self.name = None
        self.inputs, self.outputs = [], []
        self.vectors = {}
        self.instances = {}


def parse_netlist(path):
    text = read_text(path, "netlist")
    tokens, position = [], 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match[0]
        if token[0].isspace() or token.startswith(("//", "/*")):
            continue
        tokens.append(token[1:] if token[0] == "\\" else token)
    if position != len(text):
        fail_run(f"unparsed netlist at line {text.count(chr(10), 0, position) + 1} of {path}")

    netlist = Netlist()
    index = 0

    def unparsed(what):
        fail_run(f"unparsed netlist in {path}: {what} near '{' '.join(tokens[index:index + 8])}'")

    def peek():
        if index >= len(tokens):
            unparsed("end of file")
        return tokens[index]

    def take(expected=None):
        nonlocal index
        token = peek()
        if expected is not None and token != expected:
            unparsed(f"expected '{expected}'")
        index += 1
        return token

    def bits(name):
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        if peek() == ")":
            return []
        token = take()
        if token == "{":
            nets = []
            while True:
                nets += expression()
                separator = take()
                if separator == "}":
                    return nets
                if separator != ",":
                    unparsed("concatenation")
        if "'" in token:
            return [None] * int(token.split("'")[0])
        if peek() == "[":
            take("[")
            bit = take()
            take("]")
            return [f"{token}[{bit}]"]
        return bits(token)

    # header, then declarations and instances
    take("module")
    netlist.name = take()
    take("(")
    while take() != ")":
        pass
    take(";")
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "wire", "inout"):
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = take()
                if width:
                    netlist.vectors[name] = width
                if keyword == "input":
                    netlist.inputs += bits(name)
                elif keyword == "output":
                    netlist.outputs += bits(name)
                elif keyword == "inout":
                    unparsed("inout port")
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    unparsed("declaration")
            continue
        if not re.match(r"[A-Za-z_]", keyword) or keyword in ("assign", "module"):
            index -= 1
            unparsed("statement")
        name = take()
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression()
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if name in netlist.instances:
            unparsed(f"instance {name} twice")
        netlist.instances[name] = (keyword, pins)
    if index != len(tokens):
        unparsed("text after endmodule")
    return netlist


# sign-off run

def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(read_text(path, "report"))
    except ValueError as error:
        fail_run(f"{path} is no JSON: {error}")
    if not isinstance(report.get("figures"), dict) or not isinstance(report.get("checks"), dict):
        fail_run(f"{path} has no figures or checks")
    return report


def power_libraries(run):
    path = run / "power" / "power.tcl"
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", read_text(path, "power script"))
    if not match:
        fail_run(f"{path} names no Liberty files")
    return [name.strip('"') for name in match[1].split()]


def read_instances(run):
    return read_table(run / "power" / "instances.tsv")


def read_table(path):
    lines = read_text(path, "power table").splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        fail_run(f"{path} lacks the header {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        row = line.split("\t")
        if len(row) != 6:
            fail_run(f"unparsed line {number} of {path}: {len(row)} columns")
        try:
            values = [float(value) for value in row[2:]]
        except ValueError:
            fail_run(f"unparsed line {number} of {path}: {line[:80]}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail_run(f"line {number} of {path}: the parts do not add up to the total")
        rows[row[0]] = (row[1], values[0], values[1], values[2])
    if not rows:
        fail_run(f"{path} has no instance")
    return rows, path


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(run):
    """{pin or port: (toggles per second, static probability)}"""
    path = run / "activity" / "activity.tcl"
    lines = read_text(path, "activity").splitlines()
    activity, tail = {}, 0
    for number, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.match(line)
        if match and not tail:
            try:
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                fail_run(f"unparsed line {number} of {path}")
        elif tail < len(ACTIVITY_TAIL) and line == ACTIVITY_TAIL[tail]:
            tail += 1
        else:
            fail_run(f"unparsed line {number} of {path}: {line[:80]}")
    if not activity:
        fail_run(f"{path} sets no activity")
    return activity, path


def read_run_log(run, report):
    """Test, seed, core cycles and the log's text."""
    path = run / "activity" / "run.log"
    text = read_text(path, "workload log")
    test = re.search(r"^\s*[\d.]+ ns\s+\d*\s*test (\w+), seed (\d+)", text, re.M)
    clock = re.search(r"^SIGNOFF clock core_clk ([\d.]+) (\d+)$", text, re.M)
    if not test or not clock:
        fail_run(f"{path} gives no test line or no 'SIGNOFF clock core_clk' line")
    period, cycles = float(clock[1]), int(clock[2])
    run_ns = report["figures"].get("workload_ns")
    if not isinstance(run_ns, (int, float)):
        fail_run("the report has no figure workload_ns")
    if abs(run_ns / period - cycles) > 2:
        fail_run(f"{path} counts {cycles} core cycles, the report's {run_ns} ns are {run_ns / period:.1f}")
    return {"test": test[1], "seed": int(test[2]), "period": period, "cycles": cycles, "ns": run_ns,
            "text": text, "path": path}


# names

def strip_index(part):
    return re.sub(r"\[\d+\]", "", part)


def rtl_group(name, level):
    """(unit, group) of an RTL name: the first scope, and the rest without bit or generate indices."""
    parts = name.split("$")[0].split(".")
    if len(parts) == 1:
        return f"({level})", strip_index(parts[0])
    return parts[0], ".".join(strip_index(part) for part in parts[1:])


def unit_kind(unit):
    return re.sub(r"\d+$", "*", re.sub(r"\[\d+\]$", "[*]", unit))


# design graph

class Design:
    def __init__(self, netlist, cells, level):
        self.netlist, self.cells, self.level = netlist, cells, level
        self.kind, self.cell = {}, {}
        self.driver, self.loads = {}, defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                fail_run(f"no Liberty cell {master} for instance {name}")
            cell = cells[master]
            self.cell[name] = cell
            if PHYSICAL.match(master):
                self.kind[name] = FILL
            elif SPARE.match(name):
                self.kind[name] = SPARES
            elif master == SRAM:
                self.kind[name] = "sram"
            elif cell.gate:
                self.kind[name] = "gate"
            elif cell.sequential:
                self.kind[name] = "register"
            elif not master.startswith("sg13g2_"):
                self.kind[name] = "partition"
            else:
                self.kind[name] = "comb"
            for pin, nets in pins.items():
                if pin not in cell.pins:
                    fail_run(f"cell {master} has no pin {pin} (instance {name})")
                direction = cell.direction(pin)
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        if net in self.driver:
                            fail_run(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    elif direction == "input":
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))
                    else:
                        fail_run(f"pin {pin} of {master} has direction {direction}")
            if self.kind[name] == "register":
                for pin in pins:
                    if pin not in FLOP_PINS and cell.direction(pin) == "input":
                        fail_run(f"flip-flop {master} has a pin {pin} of no known role")
        for port in netlist.inputs:
            if port in self.driver:
                fail_run(f"input port {port} is also driven inside")
            self.driver[port] = ("<port>", port)


def find_clock_tree(design):
    """Cells on the clock nets, cells there that are no buffer, and the gate or root behind every clock pin."""
    clock_nets, clock_cells, odd = set(), set(), []
    sinks = []
    for name, kind in design.kind.items():
        if kind in ("register", "sram", "partition", "gate"):
            cell = design.cell[name]
            for pin, net in design.inputs[name]:
                if cell.is_clock(pin):
                    sinks.append((name, pin, net))

    stack = [net for _, _, net in sinks]
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        source = design.driver.get(net, (None, None))[0]
        if source is None:
            continue
        if source == "<port>":
            continue
        kind = design.kind[source]
        if kind == "gate":
            clock_cells.add(source)
            stack += [net for gate_pin, net in design.inputs[source]
                      if design.cell[source].gate_role(gate_pin) == "clock"]
        elif kind == "comb":
            clock_cells.add(source)
            inputs = design.inputs[source]
            if len(inputs) != 1:
                odd.append(source)
            stack += [net for _, net in inputs]
        else:
            odd.append(source)

    # dummy loads of the tree builder
    for net in clock_nets:
        for load, _ in design.loads[net]:
            if design.kind[load] == "comb" and load not in clock_cells:
                clock_cells.add(load)

    # the gate or root behind every clock pin
    behind = {}
    for name, pin, net in sinks:
        if design.kind[name] == "gate":
            continue
        while True:
            source, source_pin = design.driver.get(net, (None, None))
            if source is None:
                behind[name] = ("open", None)
                break
            if source == "<port>":
                behind[name] = ("root", source_pin)
                break
            if design.kind[source] == "gate":
                behind[name] = ("gate", source)
                break
            if source in clock_cells and len(design.inputs[source]) == 1:
                net = design.inputs[source][0][1]
                continue
            behind[name] = ("other", source)
            break
    return clock_cells, odd, behind


# Partition pins at the top that belong to the test and reset networks
PARTITION_PINS = {"scan_en": "scan enable", "test_mode": "scan enable", "scan_in": "scan chain",
                  "core_rst_n": "reset tree"}
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|cts|clock_)")


def attribute(design, clock_cells, behind):
    """{instance: (unit or line, group, how)}"""
    level = design.level
    endpoints = sorted(name for name, kind in design.kind.items() if kind in ("register", "sram", "partition"))
    bit = {name: 1 << number for number, name in enumerate(endpoints)}
    pseudo_bit = {line: 1 << (len(endpoints) + number) for number, line in enumerate(PSEUDO)}
    owner = {name: ((name, "(partition)") if design.kind[name] == "partition" else rtl_group(name, level)) + ("name",)
             for name in endpoints}

    # registers behind each gate
    gated = defaultdict(int)
    for name, (where, source) in behind.items():
        if where == "gate" and name in bit:
            gated[source] |= bit[name]

    output_ports = set(design.netlist.outputs)
    forward, backward = {}, {}

    def reach_forward(net):
        if net in forward:
            if forward[net] is None:
                fail_run(f"combinational loop through net {net}")
            return forward[net]
        forward[net] = None
        mask = pseudo_bit["output ports"] if net in output_ports else 0
        for load, pin in design.loads[net]:
            kind = design.kind[load]
            if kind == "register":
                role = FLOP_PINS[pin]
                if role == "data":
                    mask |= bit[load]
                elif role != "clock":
                    mask |= pseudo_bit[role]
            elif kind == "sram" and not design.cell[load].is_clock(pin):
                mask |= bit[load]
            elif kind == "partition" and not design.cell[load].is_clock(pin):
                mask |= pseudo_bit[PARTITION_PINS[pin]] if pin in PARTITION_PINS else bit[load]
            elif kind == "gate":
                role = design.cell[load].gate_role(pin)
                if role == "enable":
                    mask |= gated[load]
                elif role == "test":
                    mask |= pseudo_bit["scan enable"]
            elif kind == "comb" and load not in clock_cells:
                for net_out in design.outputs[load]:
                    mask |= reach_forward(net_out)
        forward[net] = mask
        return mask

    def reach_backward(net):
        if net in backward:
            if backward[net] is None:
                fail_run(f"combinational loop through net {net}")
            return backward[net]
        backward[net] = None
        mask = 0
        source = design.driver.get(net, (None, None))[0]
        if source in bit:
            mask = bit[source]
        elif source not in (None, "<port>") and design.kind[source] == "comb" and source not in clock_cells:
            for _, net_in in design.inputs[source]:
                mask |= reach_backward(net_in)
        backward[net] = mask
        return mask

    # masks of every unit and group
    unit_masks, group_masks = defaultdict(int), defaultdict(lambda: defaultdict(int))
    for name in endpoints:
        unit, group, _ = owner[name]
        unit_masks[unit] |= bit[name]
        group_masks[unit][group] |= bit[name]

    def majority(mask):
        unit = max(sorted(unit_masks), key=lambda one: (mask & unit_masks[one]).bit_count())
        groups = group_masks[unit]
        group = max(sorted(groups), key=lambda one: (mask & groups[one]).bit_count())
        return unit, group

    data = (1 << len(endpoints)) - 1
    sys.setrecursionlimit(max(10000, 4 * len(design.kind)))
    for name, kind in design.kind.items():
        if name in owner:
            continue
        if kind in (FILL, SPARES):
            owner[name] = (kind, "", "name")
        elif kind == "gate":
            owner[name] = (CLOCK_TREE, "gates", "clock")
        elif name in clock_cells or CLOCK_NAMES.match(name):
            owner[name] = (CLOCK_TREE, "buffers", "clock" if name in clock_cells else "name")
        elif "." in name:
            base = re.sub(r"_\d+$", "", name)
            owner[name] = owner[base][:2] + ("name",) if base != name and base in owner else rtl_group(name, level) + ("name",)
        else:
            mask = 0
            for net in design.outputs[name]:
                mask |= reach_forward(net)
            if mask & data:
                owner[name] = majority(mask & data) + ("forward",)
                continue
            lines = [line for line in PSEUDO[:3] if mask & pseudo_bit[line]]
            if lines:
                owner[name] = (lines[0], "", "forward")
                continue
            mask = 0
            for _, net in design.inputs[name]:
                mask |= reach_backward(net)
            if mask & data:
                owner[name] = majority(mask & data) + ("backward",)
            elif mask & pseudo_bit["output ports"] or name in output_ports:
                owner[name] = ("output ports", "", "forward")
            else:
                owner[name] = (UNATTRIBUTED, "", "none")
    return owner


# activity

class Activity:
    def __init__(self, values, design, log):
        self.values = values
        self.period_s = log["period"] * 1e-9
        self.run_s = log["ns"] * 1e-9
        self.sram_names = sorted(name for name, kind in design.kind.items() if kind == "sram")
        self.base = defaultdict(list)
        for name, kind in design.kind.items():
            if kind == "register":
                self.base[name.split("$")[0]].append(name)

    def pin(self, name):
        if name not in self.values:
            fail_run(f"the activity has no pin or port {name}")
        return self.values[name]

    def duty(self, name):
        """Static probability of a pin or port, or of a register's output by its RTL name."""
        if name in self.values:
            return self.values[name][1]
        registers = self.base.get(name) or [register for base, found in self.base.items()
                                            if re.fullmatch(re.escape(name) + r"\[\d+\]", base) for register in found]
        if not registers:
            fail_run(f"no register, pin or port {name} in the activity")
        return statistics.mean(self.pin(f"{register}.Q")[1] for register in registers)


# report layout

def table(headers, rows):
    """Lines of a plain table, text columns left and numbers right."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[column]) for row in cells)) if cells else len(str(header))
              for column, header in enumerate(headers)]
    numeric = [all(re.fullmatch(r"[-+]?[\d.,]+%?|", row[column]) for row in cells) if cells else False
               for column in range(len(headers))]

    def line(values):
        return "  ".join(value.rjust(width) if right else value.ljust(width)
                         for value, width, right in zip(values, widths, numeric)).rstrip()

    return [line([str(header) for header in headers]), line(["-" * width for width in widths])] + [line(row) for row in cells]


def number(value, places=3):
    return f"{value:,.{places}f}"


# sections

FIGURES = [("power_mw", "total"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
           ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro"), ("pad_power_mw", "pad"),
           ("internal_power_mw", "internal"), ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage")]


def figures_section(report, run):
    figures = report["figures"]
    for name, _ in FIGURES + [("workload_ns", ""), ("workload_energy_nj", "")]:
        if not isinstance(figures.get(name), (int, float)):
            fail_run(f"{run / 'report.json'} has no figure {name}")
    total = next((item.get("text", "") for item in report["checks"].get("power", {}).get("items", [])
                  if item.get("name") == "total"), None)
    if not total:
        fail_run(f"{run / 'report.json'} has no item 'total' in its power check")
    lines = [f"Source: {run / 'report.json'}, figures, verdict {report.get('verdict', '?')}; power check: {total}", ""]
    rows = [[label, name, number(figures[name]), f"{100 * figures[name] / figures['power_mw']:.1f}%"]
            for name, label in FIGURES]
    lines += table(["group", "figure", "mW", "share"], rows)
    lines += ["", f"Workload {number(figures['workload_ns'], 1)} ns, {number(figures['workload_energy_nj'], 1)} nJ."]
    return lines


def power_rows(rows, names):
    internal = switching = leakage = 0.0
    for name in names:
        _, one, two, three = rows[name]
        internal, switching, leakage = internal + one, switching + two, leakage + three
    return internal, switching, leakage


def lines_section(design, rows, owner, report, level):
    """Units and the other lines, with the share that the attribution reached."""
    members = defaultdict(list)
    for name, (unit, _, _) in owner.items():
        members[unit].append(name)
    table_total = sum(sum(row[1:]) for row in rows.values())
    other_lines = {CLOCK_TREE, SPARES, FILL, UNATTRIBUTED, *PSEUDO}
    units = sorted((unit for unit in members if unit not in other_lines),
                   key=lambda unit: -sum(power_rows(rows, members[unit])))
    order = units + [line for line in (CLOCK_TREE, *PSEUDO, SPARES, FILL, UNATTRIBUTED) if line in members]
    body, results = [], {}
    for unit in order:
        internal, switching, leakage = power_rows(rows, members[unit])
        total = internal + switching + leakage
        registers = sum(design.kind[name] == "register" for name in members[unit])
        results[unit] = total
        body.append([unit, registers, len(members[unit]) - registers, number(internal * 1e3), number(switching * 1e3),
                     number(leakage * 1e6, 2), number(total * 1e3), f"{100 * total / table_total:.1f}%"])
    lines = table(["unit or line", "registers", "other cells", "internal mW", "switching mW", "leakage uW",
                   "total mW", "share"], body)
    counted = report["figures"]["power_mw"] - table_total * 1e3
    lines += ["", f"Table total {number(table_total * 1e3)} mW; the report's total is {number(report['figures']['power_mw'])} mW."]
    partitions = [name for name, kind in design.kind.items() if kind == "partition"]
    if partitions:
        lines.append(f"The difference, {number(counted)} mW, is the {len(partitions)} partitions, which sign-off counts "
                     f"at {number(counted / len(partitions))} mW each outside the instance table (their rows hold 0).")

    # how each cell was placed
    how = defaultdict(lambda: [0, 0.0])
    for name, (_, _, found) in owner.items():
        how[found][0] += 1
        how[found][1] += sum(rows[name][1:])
    labels = {"name": "by its RTL name", "forward": "forward to the registers it drives",
              "backward": "back to the registers that drive it (drives only ports or nothing)",
              "clock": "on a clock net", "none": "unattributed"}
    lines += [""] + table(["placed", "cells", "mW", "share"],
                          [[labels[key], count, number(power * 1e3), f"{100 * power / table_total:.2f}%"]
                           for key, (count, power) in sorted(how.items(), key=lambda item: -item[1][1])])
    unattributed = how["none"][1]
    lines += ["", f"Unattributed: {how['none'][0]} cells, {number(unattributed * 1e3, 4)} mW, "
                  f"{100 * unattributed / table_total:.3f}% of the table."]
    return lines, results, table_total


def groups_section(design, rows, owner, results, kinds_shown=3, groups_shown=14):
    """Register groups, with their logic, in the biggest kinds of unit."""
    kind_power = defaultdict(float)
    for unit, power in results.items():
        if unit not in (CLOCK_TREE, SPARES, FILL, UNATTRIBUTED, *PSEUDO):
            kind_power[unit_kind(unit)] += power
    lines = []
    for kind in sorted(kind_power, key=lambda one: -kind_power[one])[:kinds_shown]:
        groups = defaultdict(lambda: [set(), 0, 0, 0.0, 0.0])
        for name, (unit, group, _) in owner.items():
            if unit_kind(unit) != kind:
                continue
            entry = groups[group]
            entry[0].add(unit)
            power = sum(rows[name][1:])
            if design.kind[name] == "register":
                entry[1] += 1
                entry[3] += power
            else:
                entry[2] += 1
                entry[4] += power
        ranked = sorted(groups.items(), key=lambda item: -(item[1][3] + item[1][4]))
        body = [[group or "(unit)", len(units), registers, cells, number(own * 1e3), number(logic * 1e3),
                 number((own + logic) * 1e3)] for group, (units, registers, cells, own, logic) in ranked[:groups_shown]]
        rest = ranked[groups_shown:]
        if rest:
            body.append([f"{len(rest)} other groups", "", sum(item[1][1] for item in rest), sum(item[1][2] for item in rest),
                         number(sum(item[1][3] for item in rest) * 1e3), number(sum(item[1][4] for item in rest) * 1e3),
                         number(sum(item[1][3] + item[1][4] for item in rest) * 1e3)])
        count = len({unit for units, *_ in groups.values() for unit in units})
        lines += ["", f"{kind}: {count} unit{'s' if count > 1 else ''}, {number(kind_power[kind] * 1e3)} mW"] + \
            table(["group", "units", "registers", "logic cells", "registers mW", "logic mW", "total mW"], body)
    return lines[1:]


# SRAM

def when_function(text):
    """Variables of a Liberty when-condition and a function of an assignment."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|*+()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take() if peek() else None
        if token == "!":
            inner = factor()
            return lambda values: not inner(values)
        if token == "(":
            inner = expression()
            if take() != ")":
                fail_run(f"unparsed when-condition {text}")
            return inner
        if token and re.fullmatch(r"[A-Za-z_]\w*", token):
            return lambda values: values[token]
        fail_run(f"unparsed when-condition {text}")

    def term():
        parts = [factor()]
        while peek() in ("&", "*"):
            take()
            parts.append(factor())
        return lambda values: all(part(values) for part in parts)

    def expression():
        parts = [term()]
        while peek() in ("|", "+"):
            take()
            parts.append(term())
        return lambda values: any(part(values) for part in parts)

    function = expression()
    if position != len(tokens):
        fail_run(f"unparsed when-condition {text}")
    return sorted({token for token in tokens if re.fullmatch(r"[A-Za-z_]\w*", token)}), function


def scalar(group, kind, path):
    found = group.find(kind)
    if not found:
        return 0.0
    values = found[0].attrs.get("values")
    if not values or len(values) != 1:
        fail_run(f"{path}: a {kind} that is not a single value")
    return float(values[0])


def read_sram_energies(path):
    """Energy per clock edge (pJ) of each when-condition on each port's clock pin, and the leakage in W."""
    library = parse_liberty(path)
    if library.attrs.get("capacitive_load_unit") != ["1", "pf"] or library.attrs.get("voltage_unit") != "1V":
        fail_run(f"{path} is not in pF and V, so its energies are not in pJ")
    leakage_unit = re.fullmatch(r"1(n|u|p)W", library.attrs.get("leakage_power_unit", ""))
    cells = [cell for cell in library.find("cell") if cell.args[0] == SRAM]
    if not leakage_unit or not cells:
        fail_run(f"{path} has no leakage unit or no cell {SRAM}")
    cell = cells[0]
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    energies = {}
    for port in PORTS:
        pin = pins.get(f"{port}_CLK")
        if pin is None:
            fail_run(f"{path} has no pin {port}_CLK")
        energies[port] = [(power.attrs.get("when", ""), *when_function(power.attrs.get("when", "1") or "1"),
                           scalar(power, "rise_power", path), scalar(power, "fall_power", path))
                          for power in pin.find("internal_power")]
        if not energies[port]:
            fail_run(f"{path} gives {port}_CLK no internal power")
    leakage = float(cell.attrs["cell_leakage_power"]) * {"n": 1e-9, "u": 1e-6, "p": 1e-12}[leakage_unit[1]]
    return energies, leakage


def port_states(activity, macro, port):
    """Static probability of each state of a port's enables, as the SRAM wrapper drives them: a
    write or a read never without MEN, and never both."""
    men, wen, ren = (activity.duty(f"{macro}.{port}_{pin}") for pin in ("MEN", "WEN", "REN"))
    idle = men - wen - ren
    if idle < -0.002:
        fail_run(f"{macro} port {port}: WEN {wen:.4f} and REN {ren:.4f} exceed MEN {men:.4f}")
    return {"men": men, "wen": wen, "ren": ren,
            "states": [((1, 1, 0), wen), ((1, 0, 1), ren), ((1, 0, 0), max(idle, 0.0)), ((0, 0, 0), 1 - men)]}


def when_values(variables, port, state):
    values = {}
    for variable in variables:
        match = re.fullmatch(rf"{port}_(MEN|WEN|REN)", variable)
        if not match:
            fail_run(f"when-condition on {port}_CLK names {variable}")
        values[variable] = bool(state[("MEN", "WEN", "REN").index(match[1])])
    return values


def count_power(energies, port, states, period_ns):
    """Power (W) from the enables' states: the energy of the condition that each state meets."""
    total = 0.0
    for state, probability in states:
        for _, variables, function, rise, fall in energies[port]:
            if function(when_values(variables, port, state)):
                total += probability * (rise + fall) * 1e-12 / (period_ns * 1e-9)
    return total


def timer_power(energies, port, duties, density):
    """Power (W) as the timer weighs it: each condition by the product of the enables' own probabilities."""
    total = 0.0
    for _, variables, function, rise, fall in energies[port]:
        probability = 0.0
        for bits in range(1 << len(variables)):
            values = {variable: bool(bits >> index & 1) for index, variable in enumerate(variables)}
            if function(values):
                weight = 1.0
                for variable in variables:
                    duty = duties[variable.rsplit("_", 1)[1].lower()]
                    weight *= duty if values[variable] else 1 - duty
                probability += weight
        total += (rise + fall) / 2 * 1e-12 * probability * density
    return total


def run_counts(level, activity, log):
    """Symbols of the run and the accesses that the function needs in it, with the reasons."""
    cycles, seconds = log["cycles"], log["ns"] * 1e-9
    notes = [f"Cycles: {cycles} core_clk cycles of {log['period']} ns, the 'SIGNOFF clock core_clk' line of "
             f"{log['path']} (the report's workload_ns / period agrees)."]
    if level == "divrx_comb":
        beats = re.search(r"(\d+) beats a symbol", log["text"])
        if not beats:
            fail_run(f"{log['path']} gives no beats a symbol")
        beats_run = activity.duty("sym_valid") * cycles
        symbols = beats_run / int(beats[1])
        notes.append(f"Symbols: {number(beats_run, 0)} beats (static probability of sym_valid x cycles) / "
                     f"{beats[1]} beats a symbol = {number(symbols, 1)} symbol equivalents; the "
                     f"{log['test']} run sends mostly short symbols, so these are full symbols' worth of beats.")
        toggles = activity.pin("core_rst_n")[0] * seconds
        releases = math.ceil(round(toggles, 3) / 2)
        reads_out = activity.duty("psum_rd") * cycles
        notes += [
            "Least for bank k: each non-erased value is one update, a read of its word on port A and a write of "
            "its half on port B. The updates of bank k are the cycles with g_bank[k].u_rmw.read_valid at 1 "
            "(the pipeline's register of a non-erased lane routed to bank k).",
            f"Each psum_rd reads one word of one bank on port A and clears it on port B; the banks take the reads "
            f"in turn, so each gets a quarter of the {number(reads_out, 0)} read-out cycles (static probability of psum_rd).",
            f"Each core reset release is followed by the zero sweep, 256 port B writes to every bank: "
            f"{releases} releases ({number(toggles, 1)} toggles of core_rst_n, from a run that starts in reset).",
            "The memory test ports need no access: the run never starts the test."]
        least = {}
        for name in activity.sram_names:
            bank = re.match(r"g_bank\[(\d)\]", name)
            if not bank:
                fail_run(f"SRAM {name} is no bank of the partition")
            updates = activity.duty(f"g_bank[{bank[1]}].u_rmw.read_valid") * cycles
            least[name] = {"A": (updates + reads_out / 4, 0.0),
                           "B": (0.0, updates + reads_out / 4 + 256 * releases),
                           "A_BIST": (0.0, 0.0), "B_BIST": (0.0, 0.0)}
        found = re.search(r"(\d+) updates, (\d+) erased lanes", log["text"])
        if found:
            updates = sum(activity.duty(f"g_bank[{k}].u_rmw.read_valid") * cycles for k in range(4))
            notes.append(f"Check: the bench counts {found[1]} updates; read_valid gives {number(updates, 0)}.")
        return symbols, least, notes

    found = re.search(r"(\d+) data symbols \((\d+) discarded", log["text"])
    if not found:
        fail_run(f"{log['path']} gives no count of data symbols")
    symbols = int(found[1]) - int(found[2])
    notes += [
        f"Symbols: {symbols} data symbols accepted ({found[1]} sent, {found[2]} discarded), from the bench's summary in {log['path']}.",
        "Least for buffer SRAM j: a word holds two values of one path (subcarriers 8n+j and 8n+4+j) and is written "
        "once on port B when the second arrives, one write per beat pair, 256 a symbol.",
        "Each word is read once: a read gives both values, and a beat's third value can wait in a register for the "
        "next beat, so 256 reads a symbol. This is one read per beat at LANES 2; at LANES 3 a beat needs 1.5 words "
        "on average, and the design reads two words (ports A and B) on every beat but the short ones.",
        "The specification gives the reads to port A and the writes to port B, so the least is set against those ports.",
        "The memory test ports need no access: the run never starts the test."]
    least = {name: {"A": (256.0 * symbols, 0.0), "B": (0.0, 256.0 * symbols), "A_BIST": (0.0, 0.0),
                    "B_BIST": (0.0, 0.0)} for name in activity.sram_names}
    return symbols, least, notes


def sram_section(design, activity, rows, log, symbols, least, energies, leakage):
    cycles, period = log["cycles"], log["period"]
    access_rows, total_rows, energy_rows = [], [], []
    sums = [0.0] * 5
    for macro in activity.sram_names:
        reads_all = writes_all = least_reads = least_writes = 0.0
        by_count, by_timer = leakage, 0.0
        for port in PORTS:
            found = port_states(activity, macro, port)
            reads, writes = found["ren"] * cycles, found["wen"] * cycles
            need_reads, need_writes = least[macro][port]
            need = need_reads + need_writes
            access_rows.append([macro, port, number(found["men"] * cycles / symbols, 1), number(reads / symbols, 1),
                                number(writes / symbols, 1), number(need / symbols, 1),
                                f"{found['men'] * cycles / need:.2f}" if need else ("0" if found["men"] == 0 else "any")])
            reads_all, writes_all = reads_all + reads, writes_all + writes
            least_reads, least_writes = least_reads + need_reads, least_writes + need_writes
            by_count += count_power(energies, port, found["states"], period)
            by_timer += timer_power(energies, port, found, activity.pin(f"{macro}.{port}_CLK")[0])
        total_rows.append([macro, number(reads_all / symbols, 1), number(least_reads / symbols, 1),
                           number(writes_all / symbols, 1), number(least_writes / symbols, 1),
                           f"{(reads_all + writes_all) / (least_reads + least_writes):.2f}"])
        internal, switching, leak = rows[macro][1:]
        timer = internal + switching + leak
        energy_rows.append([macro, number(reads_all, 0), number(writes_all, 0), number(by_count * 1e3),
                            number(timer * 1e3), number(by_timer * 1e3), number((internal - by_timer) * 1e3),
                            number(switching * 1e3), f"{by_count / timer:.2f}"])
        for index, value in enumerate((by_count, timer, by_timer, internal - by_timer, switching)):
            sums[index] += value
    energy_rows.append(["all", "", "", *(number(value * 1e3) for value in sums), f"{sums[0] / sums[1]:.2f}"])
    lines = table(["macro", "port", "accesses/symbol", "reads/symbol", "writes/symbol", "least/symbol", "over least"],
                  access_rows)
    lines += [""] + table(["macro", "reads/symbol", "least reads", "writes/symbol", "least writes", "over least"],
                          total_rows)
    return lines, energy_rows, sums


def energy_lines(energies, leakage, energy_rows, sums, sram_lib):
    lines = [f"Liberty: {sram_lib}, internal power on the clock pins (energy per rising edge, pJ):"]
    seen = {}
    for port in PORTS:
        for when, _, _, rise, fall in energies[port]:
            key = re.sub(rf"\b{port}_", "", when)
            seen.setdefault(key, (rise, fall))
    lines += table(["when (each port's own enables)", "rise pJ", "fall pJ"],
                   [[when, f"{rise:.4f}", f"{fall:.4f}"] for when, (rise, fall) in seen.items()])
    lines += ["", f"Leakage {leakage * 1e9:.2f} nW a macro.", ""]
    lines += table(["macro", "reads", "writes", "by count mW", "timer mW", "timer clock pins mW",
                    "timer other pins mW", "timer switching mW", "count/timer"], energy_rows)
    lines += ["",
              "By count: every cycle of the run in each state of a port's enables (write: MEN and WEN; read: MEN "
              "and REN; idle) at the energy of the condition that the state meets, plus leakage.",
              "Timer clock pins: the same conditions weighted as the timer weighs them, each by the product of "
              "the enables' own static probabilities, as if MEN, WEN and REN were independent. The wrapper ties "
              "REN to MEN on a read port and WEN to MEN on a write port, so a port enabled a share p of the time "
              "is weighted p x p instead of p, and part of the rest falls on conditions such as !MEN & REN "
              "that never occur.",
              f"Timer other pins: the rest of the timer's internal power (address, data, mask and enable pins). "
              f"In all, counting gives {number(sums[0] * 1e3)} mW against the timer's {number(sums[1] * 1e3)} mW."]
    return lines


def gates_section(design, activity, behind):
    registers = [name for name, kind in design.kind.items() if kind == "register"]
    where = Counter(behind[name][0] for name in registers)
    per_gate = Counter(behind[name][1] for name in registers if behind[name][0] == "gate")
    roots = Counter(behind[name][1] for name in registers if behind[name][0] == "root")
    gated = where["gate"]
    lines = [f"{gated} of {len(registers)} flip-flops ({100 * gated / len(registers):.1f}%) are behind a clock gate; "
             + ", ".join(f"{count} on the {root} root" for root, count in sorted(roots.items()))
             + (f"; {where['other']} behind another cell, {where['open']} with an open clock" if where["other"] or where["open"] else "")
             + ". Spare flip-flops are not counted."]
    gates = sorted(name for name, kind in design.kind.items() if kind == "gate")
    body, kinds = [], defaultdict(list)
    for gate in gates:
        enable = next(pin for pin in design.cell[gate].pins if design.cell[gate].gate_role(pin) == "enable")
        toggles, duty = activity.pin(f"{gate}.{enable}")
        body.append([gate, per_gate[gate], f"{duty:.5f}", number(toggles * activity.run_s, 0)])
        kinds[re.sub(r"\[\d+\]", "[*]", gate)].append((per_gate[gate], duty))
    if len(gates) > 12:
        lines += [""] + table(["gates", "count", "registers", "enable duty, mean", "lowest", "highest"],
                              [[kind, len(found), sum(count for count, _ in found),
                                f"{statistics.mean(duty for _, duty in found):.5f}",
                                f"{min(duty for _, duty in found):.5f}", f"{max(duty for _, duty in found):.5f}"]
                               for kind, found in sorted(kinds.items())])
    lines += [""] + table(["gate", "registers", "enable duty", "enable toggles in run"], body)
    return lines, gated, len(registers)


def clock_section(design, rows, owner, volts, activity, report, table_total):
    """The tree's cells by kind, and the switching of its nets split into pin and wire capacitance."""
    clock = [name for name, (unit, _, _) in owner.items() if unit == CLOCK_TREE]
    sink_kinds = ("register", "sram", "partition")

    # sinks reached from each clock cell
    reach = {}

    def sinks(name):
        if name not in reach:
            reach[name] = set()
            for net in design.outputs[name]:
                for load, _ in design.loads[net]:
                    if design.kind[load] in sink_kinds:
                        reach[name].add(design.kind[load])
                    elif owner[load][0] == CLOCK_TREE and load != name:
                        reach[name] |= sinks(load)
        return reach[name]

    categories = defaultdict(list)
    net_kind = {}
    for name in clock:
        found = sinks(name)
        outputs = design.outputs[name]
        leaf = any(design.kind[load] in sink_kinds for net in outputs for load, _ in design.loads[net])
        if design.kind[name] == "gate":
            category = "clock gates"
        elif not found:
            category = "loads and cells with no sink"
        elif found == {"partition"}:
            category = "partition branch"
        elif leaf:
            category = "leaf buffers"
        else:
            category = "trunk buffers"
        categories[category].append(name)
        for net in outputs:
            net_kind[net] = "leaf" if leaf else "trunk"

    # pin capacitance of each clock net driven by a cell
    net_switching, pin_power = defaultdict(float), defaultdict(float)
    sinks_on_leaves = 0
    for name in clock:
        for net in design.outputs[name]:
            kind = net_kind[net]
            toggles = activity.pin(f"{name}.{design.driver[net][1]}")[0]
            capacitance = sum(design.cell[load].capacitance(load_pin) for load, load_pin in design.loads[net])
            pin_power[kind] += 0.5 * capacitance * 1e-12 * volts ** 2 * toggles
            net_switching[kind] += rows[name][2]
            sinks_on_leaves += sum(design.kind[load] in sink_kinds for load, _ in design.loads[net])

    body, total = [], 0.0
    for category in ("trunk buffers", "leaf buffers", "partition branch", "clock gates", "loads and cells with no sink"):
        if category not in categories:
            continue
        internal, switching, leakage = power_rows(rows, categories[category])
        total += internal + switching + leakage
        body.append([category, len(categories[category]), number(internal * 1e3), number(switching * 1e3),
                     number(leakage * 1e6, 2), number((internal + switching + leakage) * 1e3)])
    lines = table(["clock tree", "cells", "internal mW", "switching mW", "leakage uW", "total mW"], body)
    lines += ["", f"Clock tree {number(total * 1e3)} mW: {100 * total / table_total:.1f}% of the instance table, "
                  f"{100 * total * 1e3 / report['figures']['power_mw']:.1f}% of the report's total; the report's "
                  f"clock group is {number(report['figures']['clock_power_mw'])} mW."]
    nets = table(["clock nets", "switching mW", "sink and buffer pins mW", "wire mW"],
                 [[f"{kind} nets", number(net_switching[kind] * 1e3), number(pin_power[kind] * 1e3),
                   number((net_switching[kind] - pin_power[kind]) * 1e3)] for kind in ("trunk", "leaf")])
    lines += [""] + nets + [
        "",
        "A net's switching is the timer's switching power of the cell that drives it; the pins' share is "
        "0.5 C V^2 x toggles with the Liberty capacitance of every pin on the net, and the wire is the rest. "
        "Trunk nets drive only clock cells, leaf nets drive flip-flops or macro clock pins.",
        "Not separated: the net from each clock port to the first buffer (driven by the port, so in no row), "
        "and the clock-pin internal power of the flip-flops and macros, which the timer books to them "
        "(sequential and macro groups)."]
    leaf_cost = (net_switching["leaf"] + sum(rows[name][1] for name in categories["leaf buffers"])) \
        / max(sinks_on_leaves, 1)
    return lines, total, leaf_cost, categories


def partition_pins_section(design, activity, log, symbols):
    partitions = sorted(name for name, kind in design.kind.items() if kind == "partition")
    if not partitions:
        return []
    erased = re.search(r"(\d+) values erased", log["text"])
    if not erased:
        fail_run(f"{log['path']} gives no count of erased values")
    values = symbols * 2048
    share = 1 - int(erased[1]) / values
    body = []
    for partition in partitions:
        beats = activity.duty(f"{partition}.sym_valid")
        body.append([partition, f"{beats:.4f}", f"{activity.duty(f'{partition}.cfg_valid'):.4f}",
                     f"{activity.duty(f'{partition}.psum_rd'):.4f}",
                     f"{beats * 512 / 172 * share / 4:.4f}", f"{activity.duty(f'{partition}.psum_rd') / 4:.4f}"])
    return table(["partition", "sym_valid", "cfg_valid", "psum_rd", "bank update duty", "bank read-out duty"], body) + [
        "", f"Bank update duty: sym_valid x 512/172 values a beat x {share:.4f} not erased ({erased[1]} of "
            f"{values} values) / 4 banks, the duty of each bank's read_valid in this run. Read-out: psum_rd / 4."]


def workload_duties(top_run, log):
    """Duty of each partition valid in the top's run, from the partitions' pins there, and the reasons."""
    report = read_report(top_run)
    if report.get("top") != "divrx":
        fail_run(f"{top_run / 'report.json'} is of {report.get('top')}, not of the top")
    values, path = read_activity(top_run)
    top_log = read_run_log(top_run, report)
    beats = re.search(r"(\d+) beats a symbol", log["text"])
    lanes = re.search(r"LANES (\d)", log["text"])
    symbols = re.search(r"(\d+) data symbols", top_log["text"])
    erased = re.search(r"(\d+) values erased", top_log["text"])
    if not (beats and lanes and symbols and erased):
        fail_run(f"{log['path']} or {top_log['path']} lacks the beats, lanes, symbols or erased values")
    partitions = sorted({name.split(".")[0] for name in values if re.match(r"u_comb\d\.", name)})
    if not partitions:
        fail_run(f"{path} has no partition pins")

    def pin(name):
        found = [values.get(f"{partition}.{name}") for partition in partitions]
        if None in found:
            fail_run(f"{path} lacks {name} of a partition")
        return statistics.mean(value[1] for value in found)

    kept = 1 - int(erased[1]) / (int(symbols[1]) * 2048)
    per_beat = 512 / int(beats[1])
    toggles = values.get("core_rst_n", (None,))[0]
    if toggles is None:
        fail_run(f"{path} lacks core_rst_n")
    sweep = 256 * math.ceil(round(toggles * top_log["ns"] * 1e-9, 3) / 2) / top_log["cycles"]
    update = pin("sym_valid") * per_beat * kept / 4
    readout = pin("psum_rd") / 4
    if pin("bist_start") != 0:
        fail_run(f"the top's run {top_run} starts the memory test")
    duties = {"update": update, "read": update + readout, "write": update + readout + sweep, "test": 0.0,
              "sym_valid": pin("sym_valid"), "cfg_valid": pin("cfg_valid"), "psum_rd": pin("psum_rd"),
              "lane": pin("sym_valid") * per_beat / int(lanes[1]) * kept}
    notes = [f"Duty at the top: the {top_log['test']} run of {top_run}, from the mean over {', '.join(partitions)} "
             f"of their pins: sym_valid {pin('sym_valid'):.4f}, psum_rd {pin('psum_rd'):.4f}, cfg_valid "
             f"{pin('cfg_valid'):.4f}, bist_start 0. A bank updates sym_valid x {per_beat:.3f} values a beat x "
             f"{kept:.4f} not erased / 4 = {update:.4f} of the cycles, reads out psum_rd / 4 = {readout:.4f} and "
             f"sweeps {sweep:.4f}; read_valid and merge_valid take the updates, A_MEN the updates and reads, "
             f"write_en and written_valid all three, lane_valid sym_valid x {per_beat:.3f} / {lanes[1]} lanes x "
             f"not erased."]
    return duties, notes


def opportunities_section(design, rows, owner, activity, behind, level, clock_cost, categories, workload):
    registers = [name for name, kind in design.kind.items() if kind == "register"]
    idle_limit = 1 / (IDLE_CYCLES * activity.period_s)
    idle = [rows[name][1] for name in registers
            if behind[name][0] == "root" and activity.pin(f"{name}.Q")[0] < idle_limit]
    if not idle:
        fail_run("no idle flip-flop on the root to take the cost of a clock edge from")
    flop_cost = statistics.median(idle)
    gates = [sum(rows[name][1:]) for name in categories.get("clock gates", [])]
    gate_cost = statistics.median(gates) if gates else 0.0
    lines = [f"Cost of a clock edge on an ungated flip-flop: {number(flop_cost * 1e6, 2)} uW of internal power "
             f"(median of the {len(idle)} ungated flip-flops whose Q toggles less than once in {IDLE_CYCLES} cycles), "
             f"plus {number(clock_cost * 1e6, 2)} uW of leaf clock (leaf nets and leaf buffers over the sinks "
             f"on leaf nets); a gate costs {number(gate_cost * 1e6, 2)} uW (median of this run's gates).",
             "Saving = (1 - duty) x ungated flip-flops x (edge + leaf clock) - one gate a unit; the data "
             "toggles that a gated register no longer takes are not counted.", ""]
    body = []
    for label, unit_pattern, group_pattern, valid, at_top in LOADED_UNDER_VALID.get(level, []):
        units = sorted({unit for name, (unit, _, _) in owner.items() if re.fullmatch(unit_pattern, unit)})
        flops = ungated = 0
        power = saving = top_saving = 0.0
        duties = []
        for unit in units:
            members = [name for name, (found_unit, group, _) in owner.items()
                       if found_unit == unit and re.fullmatch(group_pattern, group)]
            unit_flops = [name for name in members if design.kind[name] == "register"]
            if not unit_flops:
                continue
            duty = activity.duty(valid.format(unit=unit))
            free = sum(behind[name][0] == "root" for name in unit_flops)
            duties.append(duty)
            flops += len(unit_flops)
            ungated += free
            power += sum(sum(rows[name][1:]) for name in members)
            saving += (1 - duty) * free * (flop_cost + clock_cost) - (gate_cost if free else 0.0)
            if workload:
                top_saving += (1 - workload[0][at_top]) * free * (flop_cost + clock_cost) - (gate_cost if free else 0.0)
        if not flops:
            fail_run(f"no register of {label} ({unit_pattern} {group_pattern})")
        shown = valid.replace("{unit}", re.sub(r"\\d", "N", unit_pattern.replace(r"\[\d\]", "[k]")))
        body.append([label, len(duties), flops, ungated, number(power * 1e3), shown,
                     f"{statistics.mean(duties):.4f}", number(saving * 1e3)])
        if workload:
            body[-1] += [f"{workload[0][at_top]:.4f}", number(top_saving * 1e3)]
    body.sort(key=lambda row: -float(row[7].replace(",", "")))
    headers = ["registers", "units", "flip-flops", "ungated", "with logic mW", "valid", "duty", "saving mW"]
    if workload:
        headers += ["duty at the top", "saving there, a partition mW"]
        lines = workload[1] + [""] + lines
    lines += table(headers, body)
    return lines


# flat power run

def read_flat_run(folder):
    """The flat run's figures, and its instance table by level with the copies' prefixes taken off."""
    path = folder / "flat_power.json"
    try:
        summary = json.loads(read_text(path, "flat power figures"))
    except ValueError as error:
        fail_run(f"{path} is no JSON: {error}")
    for key in ("top", "run", "seed", "corner", "window", "netlists", "netlist_sha256", "libraries", "power",
                "verdict"):
        if key not in summary:
            fail_run(f"{path} has no {key}; it is not from scripts/flat_power.py with the instance table")
    if not summary["verdict"].startswith("PASS"):
        fail_run(f"the flat run of {folder} did not pass: {summary['verdict'][:120]}")
    top = summary["top"]
    copies = sorted(level for level in summary["power"] if level not in (top, "block"))
    if not copies:
        fail_run(f"{path} gives no partition copy")
    rows, table_path = read_table(folder / "instances.tsv")
    levels = {level: {} for level in [top] + copies}
    for name, row in rows.items():
        head, _, rest = name.partition("/")
        levels[head if head in copies and rest else top][rest if head in copies and rest else name] = row

    # The table and the figures hold the same numbers, summed in another order.
    for level, level_rows in levels.items():
        figures = summary["power"][level]
        for part, column in (("internal", 1), ("switching", 2), ("leakage", 3)):
            summed = sum(row[column] for row in level_rows.values()) * 1e3
            if abs(summed - figures[part]) > 1e-6 * max(figures["total"], 1e-6):
                fail_run(f"{table_path} gives {level} {summed:.6f} mW of {part} power, {path} {figures[part]:.6f} mW")
    return summary, levels, table_path


def read_flat_netlist(path, digest, what):
    try:
        with open(path, "rb") as handle:
            found = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        fail_run(f"cannot read the netlist {path}: {error.strerror}")
    if found != digest:
        fail_run(f"{path} is not the {what} netlist of the flat run (SHA-256 {found[:12]}..., the run's {digest[:12]}...)")
    print(f"power breakdown: reading the netlist {path}")
    return parse_netlist(path)


def partition_cell(netlist, clock_ports):
    """A cell for the partition's instances at the top, with the partition netlist's ports as its pins."""
    group = Group("cell", [netlist.name])
    for direction, bits in (("input", netlist.inputs), ("output", netlist.outputs)):
        for port in dict.fromkeys(strip_index(bit) for bit in bits):
            pin = Group("pin", [port])
            pin.attrs["direction"] = direction
            if port in clock_ports:
                pin.attrs["clock"] = "true"
            group.groups.append(pin)
    return Cell(group)


def check_flat_level(design, rows, table_path, level):
    missing = sorted(set(design.kind) - set(rows))
    extra = sorted(set(rows) - set(design.kind))
    if missing or extra:
        fail_run(f"the netlist of {level} and {table_path} differ: {len(missing)} instances not in the table "
                 f"({', '.join(missing[:3])}), {len(extra)} not in the netlist ({', '.join(extra[:3])})")
    other = sorted(name for name, (master, _) in design.netlist.instances.items() if rows[name][0] != master)
    if other:
        fail_run(f"{len(other)} instances of {level} have another cell in {table_path} than in the netlist "
                 f"({', '.join(other[:3])})")


def line_sums(design, rows, owner):
    """Registers, other cells, internal, switching and leakage power (mW) of every unit and register group."""
    units, groups = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0]), defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, (unit, group, _) in owner.items():
        _, internal, switching, leakage = rows[name]
        for entry in (units[unit], groups[unit_kind(unit) + (f" {group}" if group else "")]):
            entry[0 if design.kind[name] == "register" else 1] += 1
            entry[2] += internal * 1e3
            entry[3] += switching * 1e3
            entry[4] += leakage * 1e3
    return {"units": units, "groups": groups}


def mean_sums(sums):
    keys = {kind: sums[0][kind].keys() for kind in ("units", "groups")}
    return {kind: {key: sums[0][kind][key][:2] + [statistics.mean(one[kind][key][index] for one in sums)
                                                  for index in (2, 3, 4)] for key in keys[kind]}
            for kind in keys}


def section_json(label, sums):
    def entry(values):
        return {"registers": values[0], "cells": values[1], "internal_mw": values[2], "switching_mw": values[3],
                "leakage_mw": values[4], "total_mw": sum(values[2:])}

    total = sum(sum(values[2:]) for values in sums["units"].values())
    return {"label": label, "total_mw": total,
            **{kind: {key: entry(values) for key, values in sums[kind].items()} for kind in ("units", "groups")}}


def flat_lines(sums, label, columns):
    """A table of every unit or group of a section, biggest first; columns names the sums shown."""
    rows = sums[0]
    total = sum(sum(values[2:]) for values in rows.values())
    body = []
    for key in sorted(rows, key=lambda one: (-sum(rows[one][2:]), one)):
        registers, cells, internal, switching, leakage = rows[key]
        body.append([key, registers, cells, number(internal), number(switching), number(leakage * 1e3, 2),
                     *(number(sum(one[key][2:])) for one in sums), f"{100 * sum(rows[key][2:]) / total:.1f}%"])
    return table([label, "registers", "other cells", "internal mW", "switching mW", "leakage uW", *columns, "share"],
                 body)


def placed_line(owner, rows):
    how = defaultdict(lambda: [0, 0.0])
    for name, (_, _, found) in owner.items():
        how[found][0] += 1
        how[found][1] += sum(rows[name][1:]) * 1e3
    labels = {"name": "by name", "forward": "forward", "backward": "back", "clock": "on a clock net",
              "none": "unattributed"}
    return "Placed: " + ", ".join(f"{how[key][0]:,} {labels[key]} ({number(how[key][1])} mW)"
                                  for key in labels if key in how) + "."


def flat_main(args):
    folder = Path(args.flat)
    print(f"power breakdown: flat run {folder}")
    summary, levels, table_path = read_flat_run(folder)
    top = summary["top"]
    copies = [level for level in levels if level != top]
    copy = args.copy or copies[0]
    if copy not in copies:
        fail_run(f"{copy} is no partition copy of the flat run ({', '.join(copies)})")
    cells, _ = read_cells(summary["libraries"])

    # read the partition first, for the clock pins of its cell at the top
    netlists = {"top": args.netlist or summary["netlists"]["top"],
                "partition": args.partition_netlist or summary["netlists"]["partition"]}
    partition = read_flat_netlist(netlists["partition"], summary["netlist_sha256"]["partition"], "partition")
    partition_design = Design(partition, cells, partition.name)
    partition_clocks, odd, partition_behind = find_clock_tree(partition_design)
    if odd:
        fail_run(f"the partition's clock tree passes cells with more than one input or registers: {', '.join(odd[:5])}")
    clock_ports = {strip_index(source) for where, source in partition_behind.values() if where == "root"}
    cells[partition.name] = partition_cell(partition, clock_ports)
    netlist = read_flat_netlist(netlists["top"], summary["netlist_sha256"]["top"], "top")
    if netlist.name != top:
        fail_run(f"{netlists['top']} is of {netlist.name}, the flat run of {top}")
    top_design = Design(netlist, cells, top)
    clock_cells, odd, behind = find_clock_tree(top_design)
    if odd:
        fail_run(f"the top's clock tree passes cells with more than one input or registers: {', '.join(odd[:5])}")
    copy_names = sorted(name for name, kind in top_design.kind.items() if kind == "partition")
    if copy_names != copies:
        fail_run(f"the top netlist holds the copies {', '.join(copy_names)}, the flat run {', '.join(copies)}")

    # The copies are hierarchical in the flat run, so they have no row of
    # their own and take one of zeros, as in a sign-off table.
    top_rows = dict(levels[top], **{name: (top_design.netlist.instances[name][0], 0.0, 0.0, 0.0) for name in copies})
    check_flat_level(top_design, top_rows, table_path, top)
    for level in copies:
        check_flat_level(partition_design, levels[level], table_path, level)

    # attribute and sum
    print("power breakdown: tracing the clock trees and the logic of both netlists")
    owner = attribute(top_design, clock_cells, behind)
    partition_owner = attribute(partition_design, partition_clocks, partition_behind)
    top_sums = line_sums(top_design, top_rows, owner)
    copy_sums = {level: line_sums(partition_design, levels[level], partition_owner) for level in copies}
    mean = mean_sums([copy_sums[level] for level in copies])
    sections = {"top": section_json(f"{top}, own cells", top_sums),
                "copy": section_json(f"partition copy {copy}", copy_sums[copy]),
                "partition": section_json(f"a partition copy, the mean of {', '.join(copies)}", mean)}
    sections["partition"]["copies"] = len(copies)

    # write the report and its figures
    command = " ".join([Path(sys.argv[0]).as_posix()] + sys.argv[1:])
    window = summary["window"]
    text = [f"Power breakdown of the flat run of {top}",
            f"Generated by {command}",
            f"Run: {summary['run']} seed {summary['seed']}, {window['start_ns']:.3f} to {window['end_ns']:.3f} ns, "
            f"{summary['corner']}; power table {table_path}; netlists {netlists['top']} (SHA-256 "
            f"{summary['netlist_sha256']['top'][:12]}...) and {netlists['partition']} (SHA-256 "
            f"{summary['netlist_sha256']['partition'][:12]}...) as {', '.join(copies)}.", ""]

    def section(title, lines):
        text.extend([title, "=" * len(title)] + lines + [""])

    body = [[level, f"{len(levels[level]):,}", number(summary["power"][level]["internal"]),
             number(summary["power"][level]["switching"]), number(summary["power"][level]["leakage"] * 1e3, 2),
             number(summary["power"][level]["total"])] for level in levels]
    section("1. Flat figures", table(["level", "instances", "internal mW", "switching mW", "leakage uW", "total mW"],
                                     body) + ["", f"The table's rows of each level add up to the run's figures "
                                                  f"({folder / 'flat_power.json'})."])
    rule = ("Registers keep their RTL names; other cells without a scope in their name go to the unit of most "
            "registers that their output reaches through logic (clock gates count as the registers behind them), "
            "else to the scan, reset or port line that they reach, else to the registers that drive them. A "
            "register group sums its units of one kind (g_bank[*], u_readout*).")
    section(f"2. {top}, own cells, by unit", flat_lines([top_sums["units"]], "unit or line", ["total mW"]) +
            ["", placed_line(owner, top_rows), "", rule])
    section(f"2a. {top}, own cells, by register group",
            flat_lines([top_sums["groups"]], "unit kind and group", ["total mW"]))
    columns = [f"{copy} mW", "mean of copies mW"]
    section(f"3. Partition copy {copy} by unit, beside the mean of {len(copies)} copies",
            flat_lines([copy_sums[copy]["units"], mean["units"]], "unit or line", columns) +
            ["", placed_line(partition_owner, levels[copy])])
    section(f"3a. Partition copy {copy} by register group", flat_lines([copy_sums[copy]["groups"], mean["groups"]],
                                                                       "unit kind and group", columns))
    figures = {"kind": "flat power breakdown", "source": str(folder), "top": top, "run": summary["run"],
               "seed": summary["seed"], "corner": summary["corner"], "window": window, "netlists": netlists,
               "netlist_sha256": summary["netlist_sha256"], "block_mw": summary["power"]["block"]["total"],
               "sections": sections}
    out = Path(args.out)
    try:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(text).rstrip() + "\n")
        out.with_suffix(".json").write_text(json.dumps(figures, indent=1) + "\n")
    except OSError as error:
        fail_run(f"cannot write {out}: {error.strerror}")
    print(f"power breakdown: {top} own {number(sections['top']['total_mw'])} mW, {copy} "
          f"{number(sections['copy']['total_mw'])} mW, mean of {len(copies)} copies "
          f"{number(sections['partition']['total_mw'])} mW")
    print(f"power breakdown: written {out} and {out.with_suffix('.json')}")
    return 0


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("--run", help="a level's sign-off run folder")
    parser.add_argument("--flat", help="a flat power run's work folder, in place of --run")
    parser.add_argument("--netlist", help="the level's final netlist, or with --flat the top's")
    parser.add_argument("--partition-netlist", help="with --flat, the partition's final netlist")
    parser.add_argument("--copy", help="with --flat, the partition copy to show beside the mean; default the first")
    parser.add_argument("--sram-lib", help="the SRAM's typical Liberty; default the kit's")
    parser.add_argument("--workload", help="the top's sign-off run, for the partition's valids in the top's workload")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.flat:
        return flat_main(args)
    if not args.run or not args.netlist:
        fail_run("give --run and --netlist, or --flat")
    run = Path(args.run)
    sram_lib = args.sram_lib or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), SRAM_LIB)

    # read the run, its Liberty files and the netlist
    print(f"power breakdown: run {run}, netlist {args.netlist}")
    report = read_report(run)
    level = report.get("top")
    if level not in LOADED_UNDER_VALID:
        fail_run(f"{run / 'report.json'} is of {level}, not of a level of this design")
    rows, table_path = read_instances(run)
    values, activity_path = read_activity(run)
    log = read_run_log(run, report)
    cells, volts = read_cells(power_libraries(run))
    energies, leakage = read_sram_energies(sram_lib)

    print(f"power breakdown: reading the netlist {args.netlist}")
    netlist = parse_netlist(args.netlist)
    if netlist.name != level:
        fail_run(f"{args.netlist} is of {netlist.name}, the run of {level}")
    design = Design(netlist, cells, level)

    # check the table against the netlist and the report
    missing = sorted(set(design.kind) - set(rows))
    extra = sorted(set(rows) - set(design.kind))
    if missing or extra:
        fail_run(f"the netlist and {table_path} differ: {len(missing)} instances not in the table "
                 f"({', '.join(missing[:3])}), {len(extra)} not in the netlist ({', '.join(extra[:3])})")
    for figure, column in (("internal_power_mw", 1), ("switching_power_mw", 2), ("leakage_power_mw", 3)):
        summed = sum(row[column] for row in rows.values()) * 1e3
        if abs(summed - report["figures"].get(figure, math.nan)) > 1e-3 * max(summed, 1e-3):
            fail_run(f"{table_path} sums to {summed:.4f} mW {figure}, the report gives {report['figures'].get(figure)}")
    activity = Activity(values, design, log)

    # trace the clock tree and the logic
    print("power breakdown: tracing the clock tree and the logic")
    clock_cells, odd, behind = find_clock_tree(design)
    if odd:
        fail_run(f"the clock tree passes cells with more than one input or registers: {', '.join(odd[:5])}")
    owner = attribute(design, clock_cells, behind)

    # sum by unit, then the SRAMs, gates, clock tree and valids
    print("power breakdown: summing by unit")
    unit_lines, results, table_total = lines_section(design, rows, owner, report, level)
    group_lines = groups_section(design, rows, owner, results)
    print("power breakdown: SRAM accesses and energies")
    symbols, least, notes = run_counts(level, activity, log)
    access_lines, energy_rows, sums = sram_section(design, activity, rows, log, symbols, least, energies, leakage)
    print("power breakdown: clock gates and clock tree")
    gate_lines, gated, flops = gates_section(design, activity, behind)
    clock_lines, clock_total, leaf_cost, categories = clock_section(design, rows, owner, volts, activity,
                                                                    report, table_total)
    workload = None
    if args.workload:
        if level != "divrx_comb":
            fail_run("--workload is for the partition's run")
        workload = workload_duties(Path(args.workload), log)
    chance_lines = opportunities_section(design, rows, owner, activity, behind, level, leaf_cost, categories, workload)
    pin_lines = partition_pins_section(design, activity, log, symbols)

    # write the report
    command = " ".join([Path(sys.argv[0]).as_posix()] + sys.argv[1:])
    text = [f"Power breakdown of {level}",
            f"Generated by {command}",
            f"Run: test {log['test']} seed {log['seed']}, {log['cycles']} core cycles; typical corner; "
            f"power table {table_path}; activity {activity_path}; netlist {args.netlist}.", ""]

    def section(title, lines):
        text.extend([title, "=" * len(title)] + lines + [""])

    section("1. Sign-off figures", figures_section(report, run))
    section("2. Power by unit", unit_lines + ["", "Registers keep their RTL names; other cells without a scope in "
            "their name go to the unit of most registers that their output reaches through logic (clock gates "
            "count as the registers behind them), else to the scan, reset or port line that they reach, else to "
            "the registers that drive them."])
    section("2a. Register groups in the biggest units", group_lines)
    section("3. SRAM accesses per symbol", notes + [""] + access_lines)
    section("4. SRAM power by access count", energy_lines(energies, leakage, energy_rows, sums, sram_lib))
    section("5. Clock gates", gate_lines)
    section("6. Clock tree", clock_lines)
    section("7. Registers that load every cycle but are used under a valid", chance_lines)
    if pin_lines:
        section("8. Partition pins at the top", pin_lines)
    try:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(text).rstrip() + "\n")
    except OSError as error:
        fail_run(f"cannot write {args.out}: {error.strerror}")
    top = sorted((unit for unit in results if unit not in (CLOCK_TREE, SPARES, FILL, UNATTRIBUTED, *PSEUDO)),
                 key=lambda unit: -results[unit])[:3]
    print(f"power breakdown: table {table_total * 1e3:.3f} mW, clock tree {clock_total * 1e3:.3f} mW, "
          f"{gated} of {flops} flip-flops gated, biggest units {', '.join(top)}")
    print(f"power breakdown: written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
