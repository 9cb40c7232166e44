#!/usr/bin/env python3
"""Functional ECO of a released netlist from a new synthesized netlist"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

# Patterns of every source value: eight blocks, each drawn with its own
# density of ones (1/2 twice, 1/4, 3/4, 1/16, 15/16, 1/64, 63/64), so that
# wide conjunctions and rare compares are reached as well as plain ones.
BLOCK = 1024
DENSITIES = ((1, False), (1, False), (2, False), (2, True), (4, False), (4, True), (6, False), (6, True))
WIDTH = BLOCK * len(DENSITIES)
MASK = (1 << WIDTH) - 1
# inputs held in functional mode, as the sign-off's equivalence holds them
HELD = {"scan_en": 0, "test_mode": 0}
# outputs that scan stitching rewires after synthesis, not compared
INSERTED = re.compile(r"^scan_out\[\d+\]$")
# cells that hold no logic
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
PREFIX = "eco_"
ABC = os.environ.get("ABC", "yosys-abc")
ROUNDS = 8


def fail(message):
    print(f"eco netlist: FAIL, cannot run: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Liberty functions

def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


def parse_function(text):
    """Liberty function as a nested tuple: ('var', n), ('const', v), ('not', e), ('and'|'or'|'xor', a, b)"""
    tokens = tokenize_function(text)
    at = 0

    def peek():
        return tokens[at] if at < len(tokens) else None

    def take():
        nonlocal at
        at += 1
        return tokens[at - 1]

    def primary():
        token = take()
        if token == "(":
            node = or_expr()
            if take() != ")":
                raise ValueError(f"unbalanced {text}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token} in {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_expr():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_expr():
        node = xor_expr()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_expr())
        return node

    def or_expr():
        node = and_expr()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_expr())
        return node

    node = or_expr()
    if at != len(tokens):
        raise ValueError(f"trailing tokens in {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values) & MASK
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(path):
    """{cell: {'kind': comb|ff|gate, 'inputs': [...], 'outputs': {pin: function}, 'next': fn, 'clear': fn}}"""
    text = read_text(path)
    cells = {}
    starts = [m for m in re.finditer(r"^\s*cell \(\"?([\w]+)\"?\) \{", text, re.M)]
    for index, match in enumerate(starts):
        block = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        cell = {"kind": "comb", "inputs": [], "outputs": {}}
        if "clock_gating_integrated_cell" in block:
            cell["kind"] = "gate"
        ff = re.search(r"\bff \(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", block, re.S)
        if ff:
            cell["kind"] = "ff"
            state = {ff[1]: "state", ff[2]: "inverse"}
            next_state = re.search(r'next_state : "([^"]+)"', ff[3])
            clear = re.search(r'clear : "([^"]+)"', ff[3])
            cell["next"] = parse_function(next_state[1])
            cell["clear"] = parse_function(clear[1]) if clear else None
        pins = list(re.finditer(r"\bpin \((\w+)\) \{", block))
        for pin_index, pin in enumerate(pins):
            body = block[pin.end():pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(block)]
            direction = re.search(r"direction : \"?(\w+)\"?", body)
            if not direction:
                continue
            function = re.search(r'\bfunction : "([^"]+)"', body)
            if direction[1] == "input":
                if pin[1] not in cell["inputs"]:
                    cell["inputs"].append(pin[1])
            elif direction[1] == "output":
                if cell["kind"] == "ff":
                    if function and function[1] in state:
                        cell["outputs"][pin[1]] = state[function[1]]
                elif function:
                    cell["outputs"][pin[1]] = parse_function(function[1])
                else:
                    cell["outputs"][pin[1]] = None
        cells[match[1]] = cell
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def read_lef_pins(paths):
    """{macro: {pin: direction}} of blocks with no Liberty function"""
    macros = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro[2], re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin[2])
                pins[pin[1]] = direction[1].lower() if direction else "inout"
            macros[macro[1]] = pins
    return macros


# Verilog netlists

def tokenize_verilog(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:#]", text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, macro_pins):
        self.ports = {}
        self.instances = {}
        self.order = []
        self.parse(read_text(path), macro_pins)

    def parse(self, text, macro_pins):
        tokens = tokenize_verilog(text)
        ranges = {}
        at = 0
        while at < len(tokens) and tokens[at] != "module":
            at += 1
        at += 2
        while tokens[at] != ";":
            at += 1
        at += 1

        def expand(name):
            if name in ranges:
                msb, lsb = ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]

        def expression():
            nonlocal at
            token = tokens[at]
            if token == "{":
                at += 1
                bits = []
                while tokens[at] != "}":
                    if tokens[at] == ",":
                        at += 1
                        continue
                    bits += expression()
                at += 1
                return bits
            if re.match(r"\d+'", token):
                at += 1
                kind, digits = token.split("'")[1][0], token.split("'")[1][1:]
                width = int(token.split("'")[0])
                value = int(digits, {"b": 2, "h": 16, "d": 10}[kind])
                return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
            name = clean(token)
            at += 1
            if at < len(tokens) and tokens[at] == "[" and not token.startswith("\\"):
                index = tokens[at + 1]
                if tokens[at + 2] == ":":
                    msb, lsb = int(index), int(tokens[at + 3])
                    at += 5
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                at += 3
                return [f"{name}[{index}]"]
            return expand(name)

        while tokens[at] != "endmodule":
            token = tokens[at]
            if token in ("input", "output", "inout", "wire"):
                at += 1
                span = None
                if tokens[at] == "[":
                    span = (int(tokens[at + 1]), int(tokens[at + 3]))
                    at += 5
                names = []
                while tokens[at] != ";":
                    if tokens[at] != ",":
                        names.append(clean(tokens[at]))
                    at += 1
                at += 1
                for name in names:
                    if span:
                        ranges[name] = span
                    if token != "wire":
                        for bit in expand(name):
                            self.ports[bit] = token
                continue
            if token == "assign":
                fail("assign statements are not read")
            master, name = token, clean(tokens[at + 1])
            at += 2
            if tokens[at] != "(":
                fail(f"unexpected {tokens[at]} after instance {name}")
            at += 1
            pins = {}
            while tokens[at] != ")":
                if tokens[at] == ",":
                    at += 1
                    continue
                if tokens[at] != ".":
                    fail(f"unexpected {tokens[at]} in instance {name}")
                pin = tokens[at + 1]
                at += 3
                bits = [] if tokens[at] == ")" else expression()
                at += 1
                if len(bits) == 1 and not (master in macro_pins and f"{pin}[0]" in macro_pins[master]):
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            at += 2
            if PHYSICAL.match(master):
                continue
            self.instances[name] = (master, pins)
            self.order.append(name)


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w]*(\[\d+\])?", name):
        return name
    return f"\\{name} "


def write_netlist(netlist, path, module):
    """Verilog of a flat netlist, every bus bit a net of its own"""
    nets = set()
    for master, pins in netlist.instances.values():
        nets.update(net for net in pins.values() if not net.startswith("1'b"))
    buses = defaultdict(list)
    for port in netlist.ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            buses[match[1]].append(int(match[2]))
        else:
            buses[port] = []
    with open(path, "w") as out:
        out.write("// Generated by scripts/eco_netlist.py\n")
        out.write(f"module {module} ({', '.join(escape(p) for p in buses)});\n")
        for base, bits in buses.items():
            direction = netlist.ports[f"{base}[{bits[0]}]" if bits else base]
            span = f"[{max(bits)}:{min(bits)}] " if bits else ""
            out.write(f"  {direction} {span}{escape(base)};\n")
        for net in sorted(nets - set(netlist.ports)):
            out.write(f"  wire {escape(net)};\n")
        for name in netlist.order:
            master, pins = netlist.instances[name]
            groups = defaultdict(dict)
            for pin, net in pins.items():
                match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                if match:
                    groups[match[1]][int(match[2])] = net
                else:
                    groups[pin] = None
            connections = []
            for pin, bits in groups.items():
                if bits is None:
                    connections.append(f".{pin}({escape(pins[pin])})")
                else:
                    ordered = [escape(bits.get(i, "1'b0")) for i in range(max(bits), -1, -1)]
                    connections.append(f".{pin}({{{', '.join(ordered)}}})")
            out.write(f"  {master} {escape(name)} ({', '.join(connections)});\n")
        out.write("endmodule\n")


# Logic view: drivers, sinks, values

def random_block(key, index):
    return int.from_bytes(hashlib.shake_256(f"{key}/{index}".encode()).digest(BLOCK // 8), "little")


def seed(key):
    """the patterns of a source, the same in both netlists for the same name"""
    value = 0
    block_mask = (1 << BLOCK) - 1
    for block, (draws, inverted) in enumerate(DENSITIES):
        bits = block_mask
        for draw in range(draws):
            bits &= random_block(key, f"{block}.{draw}")
        if inverted:
            bits = ~bits & block_mask
        value |= bits << (block * BLOCK)
    return value


class Logic:
    """Functional view of a netlist in the held mode: net values over random source patterns."""

    def __init__(self, netlist, cells, macro_pins):
        self.netlist = netlist
        self.cells = cells
        self.macro_pins = macro_pins
        self.driver = {}
        self.sinks = defaultdict(list)
        for name in netlist.order:
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.sinks[port].append((None, port))
        self.values = {}

    def kind(self, master):
        if master in self.cells:
            return self.cells[master]["kind"]
        if master in self.macro_pins:
            return "block"
        fail(f"no view of {master}")

    def is_output(self, master, pin):
        if master in self.cells:
            return pin in self.cells[master]["outputs"]
        if master in self.macro_pins:
            return self.macro_pins[master].get(pin, self.macro_pins[master].get(re.sub(r"\[\d+\]$", "", pin))) == "output"
        fail(f"no view of {master}")

    def source(self, net):
        """value of a net that no combinational cell drives"""
        if net in ("1'b0", "1'b1"):
            return MASK if net == "1'b1" else 0
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            base = re.sub(r"\[\d+\]$", "", net)
            if base in HELD:
                return MASK if HELD[base] else 0
            return seed(f"port {net}")
        if net not in self.driver:
            return 0
        name, pin = self.driver[net]
        master = self.netlist.instances[name][0]
        kind = self.kind(master)
        if kind == "ff":
            value = seed(f"register {name}")
            return value if self.cells[master]["outputs"][pin] == "state" else ~value & MASK
        return seed(f"block {name} {pin}")

    def value(self, net):
        """value of a net, through combinational cells down to sources"""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            master = self.netlist.instances[driver[0]][0] if driver else None
            if driver is None or self.kind(master) != "comb":
                self.values[current] = self.source(current)
                stack.pop()
                continue
            pins = self.netlist.instances[driver[0]][1]
            cell = self.cells[master]
            missing = [pins[p] for p in cell["inputs"] if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[pins[p]] if p in pins else 0 for p in cell["inputs"]}
            function = cell["outputs"][driver[1]]
            self.values[current] = evaluate(function, inputs) if function else 0
            stack.pop()
        return self.values[net]

    def pin_value(self, name, pin):
        pins = self.netlist.instances[name][1]
        return self.value(pins[pin]) if pin in pins else 0

    def sink_values(self):
        """{(instance or None, pin): value} at every pin that holds state or leaves the netlist"""
        result = {}
        for name in self.netlist.order:
            master, pins = self.netlist.instances[name]
            kind = self.kind(master)
            if kind == "ff":
                cell = self.cells[master]
                inputs = {p: self.pin_value(name, p) for p in cell["inputs"]}
                result[(name, "next")] = evaluate(cell["next"], inputs)
                result[(name, "clear")] = evaluate(cell["clear"], inputs) if cell["clear"] else 0
            elif kind == "gate":
                result[(name, "enable")] = self.pin_value(name, "GATE") | self.pin_value(name, "SCE")
            elif kind == "block":
                for pin, net in pins.items():
                    if not self.is_output(master, pin):
                        result[(name, pin)] = self.value(net)
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not INSERTED.match(port):
                result[(None, port)] = self.value(port)
        return result


def scan_links(netlist, cells):
    """{scan flop: what drives its scan input, back through buffers and inverters}"""
    driver = {}
    for name, (master, pins) in netlist.instances.items():
        if master in cells:
            for pin in cells[master]["outputs"]:
                if pin in pins:
                    driver[pins[pin]] = (name, master, pins)
    links = {}
    for name, (master, pins) in netlist.instances.items():
        if "SCD" not in pins:
            continue
        net, steps = pins["SCD"], 0
        while net in driver and Plan.TRANSPARENT.match(driver[net][1]) and steps < 100:
            net, steps = driver[net][2].get("A"), steps + 1
        links[name] = driver[net][0] if net in driver else net
    return links


def blif_logic(netlist, logic, cells):
    """the netlist's logic between state as a combinational BLIF: register, block and
    port values are inputs, and what state and outputs take are outputs"""
    names = {}

    def node(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines, inputs, outputs = [], set(), {}
    for net in sorted(set(logic.driver) | set(logic.sinks)):
        if net in ("1'b0", "1'b1"):
            lines.append(f".names {node(net)}" + ("\n1" if net == "1'b1" else ""))
            continue
        driver = logic.driver.get(net)
        if driver is None:
            base = re.sub(r"\[\d+\]$", "", net)
            if net in netlist.ports and netlist.ports[net] == "input" and base not in HELD:
                inputs.add(f"port:{net}")
                lines.append(f".names port:{net} {node(net)}\n1 1")
            else:
                lines.append(f".names {node(net)}" + ("\n1" if HELD.get(base) else ""))
            continue
        name, pin = driver
        master, pins = netlist.instances[name]
        kind = logic.kind(master)
        if kind == "ff":
            inputs.add(f"reg:{name}")
            polarity = "1 1" if cells[master]["outputs"][pin] == "state" else "0 1"
            lines.append(f".names reg:{name} {node(net)}\n{polarity}")
        elif kind in ("block", "gate"):
            inputs.add(f"block:{name}:{pin}")
            lines.append(f".names block:{name}:{pin} {node(net)}\n1 1")
        else:
            cell = cells[master]
            used = [p for p in cell["inputs"] if p in pins]
            rows = []
            for index in range(1 << len(used)):
                values = {p: MASK if index >> bit & 1 else 0 for bit, p in enumerate(used)}
                values.update({p: 0 for p in cell["inputs"] if p not in pins})
                if cell["outputs"][pin] and evaluate(cell["outputs"][pin], values) & 1:
                    rows.append("".join(str(index >> bit & 1) for bit in range(len(used))) + " 1")
            head = " ".join(node(pins[p]) for p in used)
            lines.append(f".names {head} {node(net)}" + "".join(f"\n{row}" for row in rows))
    for name in netlist.order:
        master, pins = netlist.instances[name]
        kind = logic.kind(master)
        if kind == "ff":
            for pin in ("D", "RESET_B"):
                if pin in pins:
                    outputs[f"reg:{name}:{pin}"] = pins[pin]
        elif kind == "gate":
            outputs[f"gate:{name}:GATE"] = pins["GATE"]
        elif kind == "block":
            for pin, net in pins.items():
                if not logic.is_output(master, pin):
                    outputs[f"block:{name}:{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not INSERTED.match(port):
            outputs[f"port:{port}"] = port
    for output, net in outputs.items():
        lines.append(f".names {node(net)} {output}\n1 1")
    return inputs, outputs, lines


def check_exact(edited, edited_logic, new, new_logic, cells, work):
    """the outputs of the edited logic that ABC's combinational check finds unequal"""
    os.makedirs(work, exist_ok=True)
    sides = []
    for label, netlist, logic in (("edited", edited, edited_logic), ("new", new, new_logic)):
        sides.append(blif_logic(netlist, logic, cells))
    inputs = sorted(sides[0][0] | sides[1][0])
    outputs = sorted(set(sides[0][1]) & set(sides[1][1]))
    missing = sorted(set(sides[1][1]) - set(sides[0][1]))
    if missing:
        fail(f"the edited netlist lacks {', '.join(missing[:5])}")
    paths = []
    for label, (side_inputs, side_outputs, lines) in zip(("edited", "new"), sides):
        path = os.path.join(work, f"{label}.blif")
        kept = [line for line in lines if not line.split("\n")[0].split()[-1].startswith(("reg:", "gate:", "block:", "port:"))
                or line.split("\n")[0].split()[-1] in outputs]
        with open(path, "w") as out:
            out.write(f".model {label}\n.inputs {' '.join(inputs)}\n.outputs {' '.join(outputs)}\n")
            out.write("\n".join(kept) + "\n.end\n")
        paths.append(path)
    result = subprocess.run([ABC, "-q", f"cec {paths[0]} {paths[1]}"], capture_output=True, text=True, cwd=work)
    text = result.stdout + result.stderr
    with open(os.path.join(work, "cec.log"), "w") as log:
        log.write(text)
    if "Networks are equivalent" in text:
        return []
    failed = re.search(r"Verification failed for at least \d+ outputs:(.*)", text)
    if not failed:
        fail(f"ABC's combinational check gave no verdict, see {work}/cec.log")
    return failed[1].split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros and blocks")
    parser.add_argument("--out", required=True, help="change list")
    parser.add_argument("--verilog", help="the edited netlist")
    parser.add_argument("--work", help="folder of the proof; default eco_check beside the change list")
    args = parser.parse_args()

    print(f"eco netlist: {args.released} to the function of {args.new}")
    cells = read_liberty(args.liberty)
    macro_pins = {m: p for m, p in read_lef_pins(args.lef).items() if m not in cells}
    old = Netlist(args.released, macro_pins)
    new = Netlist(args.new, macro_pins)
    print(f"eco netlist: {len(old.instances)} released instances, {len(new.instances)} new")
    old_logic = Logic(old, cells, macro_pins)
    new_logic = Logic(new, cells, macro_pins)
    old_sinks = old_logic.sink_values()
    new_sinks = new_logic.sink_values()

    # state and outputs that change, and state that is new or gone
    changed = sorted((k for k in new_sinks if k in old_sinks and new_sinks[k] != old_sinks[k]), key=str)
    added = sorted({k[0] for k in new_sinks if k not in old_sinks and k[0]}, key=str)
    gone = sorted({k[0] for k in old_sinks if k not in new_sinks and k[0]}, key=str)
    print(f"eco netlist: {len(changed)} changed functions, {len(added)} new and {len(gone)} removed instances of state")
    for key in changed[:20]:
        print(f"  changed {key[0]} {key[1]}")
    for name in added:
        print(f"  new {name} ({new.instances[name][0]})")
    if gone:
        fail(f"the new netlist has no {', '.join(gone[:5])}: a register or block is gone")

    # Edit, then prove the edited logic equal to the new with ABC, register
    # by register. The random patterns can miss a function that differs
    # only in rare states, so an output that the proof finds unequal joins
    # the changed ones for the next round.
    work = args.work or os.path.join(os.path.dirname(os.path.abspath(args.out)), "eco_check")
    forced = set()
    for round_number in range(1, ROUNDS + 1):
        plan = Plan(old, old_logic, new, new_logic, cells)
        plan.build(sorted(set(changed) | forced, key=str), added)
        plan.sweep()
        edited = plan.apply()
        edited_logic = Logic(edited, cells, macro_pins)
        edited_sinks = edited_logic.sink_values()
        misses = sorted((k for k in new_sinks if edited_sinks.get(k) != new_sinks[k]), key=str)
        for key in misses[:10]:
            print(f"  differs after the edits: {key[0]} {key[1]}")
        if misses:
            print(f"eco netlist: FAIL, {len(misses)} functions differ after the edits")
            return 1
        unequal = check_exact(edited, edited_logic, new, new_logic, cells, work)
        if not unequal:
            print(f"eco netlist: round {round_number}: all {len(new_sinks)} functions of state and outputs "
                  f"agree over {WIDTH} random patterns and are proved equal")
            break
        keys = set()
        for output in unequal:
            kind, _, rest = output.partition(":")
            name, _, pin = rest.rpartition(":") if kind != "port" else ("", "", rest)
            keys.add({"reg": (name, "next" if pin == "D" else "clear"), "gate": (name, "enable"),
                      "block": (name, pin), "port": (None, rest)}[kind])
        print(f"eco netlist: round {round_number}: {len(keys)} functions unequal in the proof, "
              f"such as {sorted(keys, key=str)[0]}")
        forced |= keys
    else:
        print(f"eco netlist: FAIL, the proof still finds unequal functions after {ROUNDS} rounds")
        return 1

    # the scan chains, which the functional comparison holds off, stay as released
    before, after = scan_links(old, cells), scan_links(edited, cells)
    broken = sorted(name for name in before if after.get(name) != before[name])
    for name in broken[:10]:
        print(f"  scan input of {name}: {before[name]} before, {after.get(name)} after the edits")
    if broken:
        print(f"eco netlist: FAIL, the edits change the scan input of {len(broken)} flops")
        return 1
    print(f"eco netlist: the scan input of all {len(before)} scan flops is as released")
    plan.write(args.out)
    if args.verilog:
        write_netlist(edited, args.verilog, "divrx")
    print(f"eco netlist: {len(plan.new_instances)} cells added, {len(plan.removed)} removed, "
          f"{len(plan.moves)} pins reconnected, change list in {args.out}")
    return 0


class Plan:
    """Edits that give the released netlist the new function"""

    TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")

    def __init__(self, old, old_logic, new, new_logic, cells):
        self.old, self.old_logic, self.new, self.new_logic, self.cells = old, old_logic, new, new_logic, cells
        self.new_instances = {}
        self.new_nets = []
        self.moves = []
        self.removed = []
        self.resolved = {}
        self.inverters = {}

    def new_net_name(self, net):
        return PREFIX + re.sub(r"[^\w\[\].$]", "_", net)

    def source_in_released(self, net):
        """the released net of a source of the new netlist: a port, or the same pin of a
        register or block of the same name; None for a new register"""
        if net in self.new.ports and self.new.ports[net] == "input":
            if self.old.ports.get(net) != "input":
                fail(f"input {net} is not a port of the released netlist")
            return net
        name, pin = self.new_logic.driver[net]
        if name not in self.old.instances:
            return None
        master, pins = self.old.instances[name]
        if pin not in pins:
            fail(f"released {name} has no pin {pin}")
        return pins[pin]

    def resolve(self, net):
        """a net of the edited netlist that carries exactly a net of the new netlist:
        its sources are mapped by name, and the gates between them are copied"""
        if net in self.resolved:
            return self.resolved[net]
        if net in ("1'b0", "1'b1"):
            fail(f"a constant connection {net} is not handled")
        driver = self.new_logic.driver.get(net)
        kind = self.new_logic.kind(self.new.instances[driver[0]][0]) if driver else None
        if driver is None or kind in ("ff", "block"):
            released = self.source_in_released(net) if driver is None or driver[0] in self.old.instances else None
            if released is not None:
                self.resolved[net] = released
                return released
        if driver is None:
            fail(f"new net {net} has no driver")
        name, pin = driver
        master, pins = self.new.instances[name]
        if kind == "block":
            fail(f"new net {net} comes from block {name}, which the released netlist lacks")
        # registers keep their names, which the equivalence check pairs by
        register = kind == "ff"
        out = net if register and net not in self.old_logic.sinks and net not in self.old_logic.driver \
            else self.new_net_name(net)
        self.resolved[net] = out
        self.new_nets.append(out)
        copy = {}
        if register and self.new.ports.get(pins.get("CLK")) != "input":
            fail(f"new register {name} is clocked by {pins.get('CLK')}, not a clock port")
        self.new_instances[name if register else PREFIX + name] = (master, copy, name)
        for other_pin, other_net in pins.items():
            if other_pin in self.cells[master]["outputs"]:
                copy[other_pin] = out if other_pin == pin else None
            elif other_pin == "CLK":
                copy[other_pin] = self.clock_for(name)
            else:
                copy[other_pin] = self.resolve(other_net)
        return out

    def resolve_wish(self, wish):
        """the net for a wish (net of the new netlist, inverted or not)"""
        net, inverted = wish
        source = self.resolve(net)
        if not inverted:
            return source
        if source not in self.inverters:
            index = len(self.inverters) + 1
            out = f"{PREFIX}inverse_{index}"
            self.new_nets.append(out)
            self.new_instances[f"{PREFIX}inverter_{index}"] = ("sg13g2_inv_1", {"A": source, "Y": out}, "-")
            self.inverters[source] = out
        return self.inverters[source]

    def clock_for(self, name):
        """the released clock net of the register whose name shares most with a new register's"""
        best, length = None, -1
        for other in self.old.order:
            master, pins = self.old.instances[other]
            if self.old_logic.kind(master) != "ff" or "CLK" not in pins:
                continue
            common = 0
            for a, b in zip(other, name):
                if a != b:
                    break
                common += 1
            if common > length:
                best, length = pins["CLK"], common
        return best

    def desired(self, changed_map):
        """what each released net must carry, where every pin it drives agrees"""
        wanted_pin = dict(changed_map)
        wanted_net = {}
        # buffers and inverters pass their output's wish to their input
        order = list(reversed(self.topological()))
        for net in order:
            sinks = self.old_logic.sinks.get(net, [])
            wishes = set()
            for name, pin in sinks:
                if (name, pin) in wanted_pin:
                    wishes.add(wanted_pin[(name, pin)])
                else:
                    wishes.add(None)
            if sinks and None not in wishes and len(wishes) == 1:
                wanted_net[net] = wishes.pop()
                driver = self.old_logic.driver.get(net)
                if driver:
                    master, pins = self.old.instances[driver[0]]
                    if self.TRANSPARENT.match(master):
                        wish_net, inverted = wanted_net[net]
                        wanted_pin[(driver[0], "A")] = (wish_net, inverted != ("inv" in master))
        return wanted_pin, wanted_net

    def topological(self):
        """released nets from sources to sinks through buffers and inverters"""
        depth = {}
        for net in self.old_logic.driver:
            chain, current = 0, net
            while True:
                name, _ = self.old_logic.driver[current]
                master, pins = self.old.instances[name]
                if not self.TRANSPARENT.match(master) or "A" not in pins or pins["A"] not in self.old_logic.driver:
                    break
                current = pins["A"]
                chain += 1
                if chain > 200:
                    fail(f"buffer loop at {net}")
            depth[net] = chain
        return sorted(depth, key=lambda n: (depth[n], n))

    def build(self, changed, added):
        # the pins at which a changed function is wanted, each with the net of
        # the new netlist at the same pin
        changed_map = {}
        for name, what in changed:
            if name is None:
                fail(f"output {what} changes, which is not handled")
            master, pins = self.old.instances[name]
            kind = self.old_logic.kind(master)
            new_pins = self.new.instances[name][1]
            if kind == "ff" and what == "next":
                pin = "D"
            elif kind == "ff" and what == "clear":
                pin = "RESET_B"
            elif kind == "gate":
                pin = "GATE"
            else:
                pin = what
            if pin not in new_pins:
                fail(f"new {name} has no pin {pin}")
            changed_map[(name, pin)] = (new_pins[pin], False)
        wanted_pin, wanted_net = self.desired(changed_map)

        # reconnect at the highest net or pin that must change
        for net in sorted(self.old_logic.sinks, key=str):
            sinks = self.old_logic.sinks[net]
            if net in wanted_net:
                driver = self.old_logic.driver.get(net)
                if driver and self.TRANSPARENT.match(self.old.instances[driver[0]][0]) \
                        and self.old.instances[driver[0]][1].get("A") in wanted_net:
                    continue
                target = self.resolve_wish(wanted_net[net])
                for name, pin in sinks:
                    self.moves.append((name, pin, net, target))
                continue
            for name, pin in sinks:
                if (name, pin) in wanted_pin:
                    self.moves.append((name, pin, net, self.resolve_wish(wanted_pin[(name, pin)])))

        # new registers, with their cones
        for name in added:
            master, pins = self.new.instances[name]
            if self.new_logic.kind(master) != "ff":
                fail(f"new instance {name} of {master} is not a register")
            output = next(p for p in pins if p in self.cells[master]["outputs"])
            self.resolve(pins[output])

    def sweep(self):
        """remove released cells that drive nothing once the pins have moved"""
        moved = {(name, pin) for name, pin, _, _ in self.moves}
        loads = defaultdict(int)
        for net, sinks in self.old_logic.sinks.items():
            for name, pin in sinks:
                if (name, pin) in moved:
                    continue
                if name and self.old.instances[name][0] == "sg13g2_antennanp":
                    continue
                loads[net] += 1
        for master, pins, _ in self.new_instances.values():
            for pin, net in pins.items():
                if net and pin not in self.cells[master]["outputs"]:
                    loads[net] += 1
        # a moved pin loads its new net
        current = {(name, pin): new_net for name, pin, _, new_net in self.moves}
        for (name, pin), net in current.items():
            loads[net] += 1
        dead = set()
        changed = True
        while changed:
            changed = False
            for name in self.old.order:
                if name in dead:
                    continue
                master, pins = self.old.instances[name]
                if self.old_logic.kind(master) != "comb" or not self.cells[master]["outputs"]:
                    continue
                outputs = [net for pin, net in pins.items() if pin in self.cells[master]["outputs"]]
                if any(loads[net] > 0 for net in outputs):
                    continue
                dead.add(name)
                changed = True
                for pin, net in pins.items():
                    if pin not in self.cells[master]["outputs"]:
                        loads[current.get((name, pin), net)] -= 1
        # diodes on nets that lost every load go with them
        for name in self.old.order:
            master, pins = self.old.instances[name]
            if master == "sg13g2_antennanp" and loads[pins.get("A")] <= 0 and pins.get("A") in self.dead_nets(dead):
                dead.add(name)
        self.removed = sorted(dead)

    def dead_nets(self, dead):
        nets = set()
        for name in dead:
            master, pins = self.old.instances[name]
            if master in self.cells:
                nets.update(net for pin, net in pins.items() if pin in self.cells[master]["outputs"])
        return nets

    def apply(self):
        """a copy of the released netlist with the edits made"""
        edited = Netlist.__new__(Netlist)
        edited.ports = dict(self.old.ports)
        edited.instances = {name: (master, dict(pins)) for name, (master, pins) in self.old.instances.items()}
        edited.order = list(self.old.order)
        for name, pin, old_net, new_net in self.moves:
            if name is None:
                # an output port takes its new value through a buffer
                buffer = PREFIX + "port_" + re.sub(r"[^\w]", "_", pin)
                edited.instances[buffer] = ("sg13g2_buf_1", {"A": new_net, "X": pin})
                edited.order.append(buffer)
                driver = self.old_logic.driver.get(pin)
                if driver:
                    edited.instances[driver[0]][1][driver[1]] = f"{PREFIX}unused_{pin}"
                continue
            edited.instances[name][1][pin] = new_net
        for name, (master, pins, _) in self.new_instances.items():
            edited.instances[name] = (master, {p: n for p, n in pins.items() if n})
            edited.order.append(name)
        for name in self.removed:
            del edited.instances[name]
        edited.order = [name for name in edited.order if name in edited.instances]
        return edited

    def write(self, path):
        with open(path, "w") as out:
            out.write("# Generated by scripts/eco_netlist.py\n")
            for net in self.new_nets:
                out.write(f"net {net}\n")
            for name, (master, pins, source) in sorted(self.new_instances.items()):
                out.write(f"cell {name} {master} from {source}\n")
                for pin, net in sorted(pins.items()):
                    if net:
                        out.write(f"connect {name} {pin} {net}\n")
            for name, pin, old_net, new_net in self.moves:
                out.write(f"move {name if name else '-'} {pin} {old_net} {new_net}\n")
            for name in self.removed:
                out.write(f"remove {name} {self.old.instances[name][0]}\n")


if __name__ == "__main__":
    sys.exit(main())
