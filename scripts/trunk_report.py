#!/usr/bin/env python3
"""Clock trunk report"""

import argparse
import re
import sys
from pathlib import Path

# level: clock ports, trunk layers
LEVELS = {
    "divrx_comb": (["core_clk"], ["Metal4", "Metal5"]),
    "divrx": (["core_clk", "fec_clk"], ["Metal5", "TopMetal1"]),
}

# At the top, the net into a partition's clock pin is a trunk too.
PARTITION_CLOCK = ("divrx_comb", "core_clk")

# Cells that pass the clock on. Buffers and inverters make the tree, and a
# net that drives one is a trunk. Gates and muxes are sinks of the tree above
# them, and the roots of their own trees.
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate\w*|mux2|mux4|s?lgcp)_\d+$")
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
NO_LOAD = re.compile(r"^sg13g2_(antennanp|fill_\d+|decap_\d+)$")

# A clock net that drives more sinks than this has no tree below it.
MAX_SINKS = 64

# The router reaches a cell or block pin with short wires below the trunk
# layers and at the default width. A wire up to this long that is off the
# trunk layers or at the default width is counted as pin access.
ACCESS_LENGTH = 2.0


def fail_run(message):
    print(f"trunk report: FAIL, cannot run: {message}")
    sys.exit(1)


def statements(text):
    tokens = []
    for token in re.sub(r"#[^\n]*", "", text).split():
        if token == ";":
            yield tokens
            tokens = []
        else:
            tokens.append(token)


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match[1] if match else ""


def read_lef(paths):
    """Default width of each routing layer, routing layers of each via and output pins of each macro."""
    widths, vias, outputs = {}, {}, {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            if re.search(r"\bTYPE\s+ROUTING\b", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                if width:
                    widths[name] = float(width[1])
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            outputs[name] = {pin for pin, pins in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M)
                             if re.search(r"\bDIRECTION\s+(OUTPUT|INOUT)\b", pins)}
    return widths, vias, outputs


def read_def(path, vias, widths):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail_run(f"no units in {path}")
    units = float(units[1])
    masters = {tokens[1]: tokens[2] for tokens in statements(section(text, "COMPONENTS")) if tokens[:1] == ["-"]}

    # generated vias name their layers
    vias = dict(vias)
    for tokens in statements(section(text, "VIAS")):
        if tokens[:1] == ["-"]:
            vias[tokens[1]] = [token for token in tokens if token in widths]

    rules = {}
    for tokens in statements(section(text, "NONDEFAULTRULES")):
        if tokens[:1] == ["-"]:
            rule = rules.setdefault(tokens[1], {})
            for at, token in enumerate(tokens[:-3]):
                if token == "LAYER" and tokens[at + 2] == "WIDTH":
                    rule[tokens[at + 1]] = float(tokens[at + 3]) / units

    nets = {}
    for tokens in statements(section(text, "NETS")):
        if tokens[:1] == ["-"]:
            nets[tokens[1]] = parse_net(tokens, units, vias, widths)
    return masters, rules, nets


def parse_net(tokens, units, vias, widths):
    """Pins, rule and wires of a net. A wire is (layer, taper, length in um)."""
    net = {"pins": [], "rule": None, "wires": [], "patches": 0}
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        net["pins"].append((tokens[at + 1], tokens[at + 2]))
        at += 4
    while at < len(tokens):
        if tokens[at] == "+" and tokens[at + 1] == "NONDEFAULTRULE":
            net["rule"] = tokens[at + 2]
            at += 3
        elif tokens[at] == "+" and tokens[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            at = parse_wiring(tokens, at + 2, units, vias, widths, net)
        else:
            at += 1
    return net


def parse_wiring(tokens, at, units, vias, widths, net):
    layer, taper, point = tokens[at], None, None
    at += 1
    while at < len(tokens) and tokens[at] != "+":
        token = tokens[at]
        if token == "NEW":
            layer, taper, point = tokens[at + 1], None, None
            at += 2
        elif token == "TAPER":
            taper = "default"
            at += 1
        elif token == "TAPERRULE":
            taper = tokens[at + 1]
            at += 2
        elif token in ("STYLE", "MASK"):
            at += 2
        elif token == "RECT":
            net["patches"] += 1
            at += 7
        elif token in ("(", "VIRTUAL"):
            at += token == "VIRTUAL"
            end = tokens.index(")", at)
            x, y = tokens[at + 1:at + 3]
            # Keep points in DEF units and divide the length once. Points in microns can put a piece of
            # exactly ACCESS_LENGTH a rounding error above it (30.02 to 32.02 um).
            new = (point[0] if x == "*" else float(x), point[1] if y == "*" else float(y))
            if point is not None and token == "(" and new != point:
                net["wires"].append((layer, taper, (abs(new[0] - point[0]) + abs(new[1] - point[1])) / units))
            point = new
            at = end + 1
        else:
            # a via at the last point, after which the wiring goes on at its other layer
            others = [name for name in vias.get(token, []) if name in widths and name != layer]
            if not others:
                fail_run(f"no definition of the via {token}")
            layer = others[0]
            at += 1
            if at < len(tokens) and re.fullmatch(r"F?[NSEW]", tokens[at]):
                at += 1
    return at


def clock_network(ports, masters, nets, outputs):
    """Trunk nets as {net: (clock port, driver, buffer loads, sinks)}, leaf nets, the clock ports
    whose network holds a buffer or inverter, and the nets with more sinks than a tree gives."""
    driven = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance != "PIN" and pin in outputs.get(masters.get(instance), ()):
                driven.setdefault(instance, []).append(name)
    trunks, leaves, buffered, crowded = {}, 0, set(), {}
    for port in ports:
        root = next((name for name, net in nets.items() if ("PIN", port) in net["pins"]), None)
        if root is None:
            fail_run(f"no net on the clock port {port}")
        queue, seen = [(root, port)], set()
        while queue:
            name, driver = queue.pop(0)
            if name in seen:
                continue
            seen.add(name)
            buffers, sinks, partition = 0, 0, False
            for instance, pin in nets[name]["pins"]:
                master = masters.get(instance, "")
                if instance == "PIN" or NO_LOAD.match(master) or pin in outputs.get(master, ()):
                    continue
                if PASSING.match(master):
                    queue.extend((child, instance) for child in driven.get(instance, []))
                if BUFFERS.match(master):
                    buffers += 1
                    buffered.add(port)
                else:
                    sinks += 1
                    partition |= (master, pin) == PARTITION_CLOCK
            if sinks > MAX_SINKS:
                crowded[name] = sinks
            if buffers or partition:
                trunks[name] = (port, driver, buffers, sinks)
            else:
                leaves += 1
    return trunks, leaves, buffered, crowded


def judge(net, rules, widths, trunk_layers):
    """Wiring in words, pin access length, longest access piece as (length, layer) and faults of one trunk net."""
    rule = rules.get(net["rule"], {})
    layers, access, longest, narrow, off = {}, 0.0, None, {}, {}
    for layer, taper, length in net["wires"]:
        width = widths[layer]
        if taper is None:
            width = rule.get(layer, width)
        elif taper != "default":
            width = rules.get(taper, {}).get(layer, width)
        entry = layers.setdefault(layer, {"length": 0.0, "widths": set()})
        entry["length"] += length
        entry["widths"].add(width)
        wide = layer in trunk_layers and width >= 2 * widths[layer] - 1e-6
        if wide:
            continue
        if length <= ACCESS_LENGTH:
            access += length
            if longest is None or length > longest[0]:
                longest = (length, layer)
        elif layer in trunk_layers:
            narrow[layer] = narrow.get(layer, 0.0) + length
        else:
            off[layer] = off.get(layer, 0.0) + length
    order = list(widths)
    wiring = " ".join(f"{layer} {entry['length']:.1f}@{'/'.join(f'{width:.2f}' for width in sorted(entry['widths']))}"
                      for layer, entry in sorted(layers.items(), key=lambda item: order.index(item[0])))
    faults = [] if net["wires"] else ["not routed"]
    faults += [f"{length:.1f} um on {layer} below {2 * widths[layer]:.2f} um" for layer, length in narrow.items()]
    faults += [f"{length:.1f} um on {layer}" for layer, length in off.items()]
    return wiring or "-", access, longest, faults


def table(rows):
    sizes = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(size) for cell, size in zip(row, sizes)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--faulty", help="file that gets each trunk net with faults and their kinds "
                        "(narrow, off for wire off the trunk layers), one net a line")
    args = parser.parse_args()

    ports, trunk_layers = LEVELS[args.level]
    print(f"trunk report: {args.level}, {args.def_file}, trunk layers {' and '.join(trunk_layers)}")
    for path in [args.def_file, *args.lef]:
        if not Path(path).is_file():
            fail_run(f"missing {path}")

    # read the layout
    widths, vias, outputs = read_lef(args.lef)
    for layer in trunk_layers:
        if layer not in widths:
            fail_run(f"no default width of {layer} in the LEF")
    masters, rules, nets = read_def(args.def_file, vias, widths)
    if not nets or not masters:
        fail_run(f"no nets or components in {args.def_file}")
    unknown = sorted({master for master in masters.values() if master not in outputs})
    if unknown:
        fail_run(f"no LEF macro for {', '.join(unknown[:5])}")
    routed = sum(bool(net["wires"]) for net in nets.values())
    print(f"{len(nets)} nets, {routed} of them routed, {len(masters)} components, rules {', '.join(rules) or 'none'}")

    # trunks and their wires
    trunks, leaves, buffered, crowded = clock_network(ports, masters, nets, outputs)
    print(f"{len(trunks)} trunk nets, {leaves} leaf nets")
    faults = [f"{port}: no clock tree, its network holds no buffer or inverter" for port in ports if port not in buffered]
    faults += [f"{name}: no clock tree below it, it drives {sinks} sinks" for name, sinks in crowded.items()]
    faulty = []
    total_access, longest_access = 0.0, None
    rows = [("net", "clock", "driver", "buffers", "sinks", "rule", "wiring (layer um@width)", "access um", "verdict")]
    for name, (port, driver, buffers, sinks) in sorted(trunks.items(), key=lambda item: (item[1][0], item[0])):
        wiring, access, longest, problems = judge(nets[name], rules, widths, trunk_layers)
        total_access += access
        if longest and (longest_access is None or longest[0] > longest_access[0]):
            longest_access = (*longest, name)
        rows.append((name, port, driver, buffers, sinks, nets[name]["rule"] or "-", wiring, f"{access:.1f}",
                     "; ".join(problems) or "ok"))
        faults += [f"{name}: {problem}" for problem in problems]
        if problems:
            kinds = sorted({"narrow" if " below " in problem else "off" for problem in problems})
            faulty.append(f"{name} {','.join(kinds)}")

    # pin access over the level
    if longest_access:
        length, layer, name = longest_access
        access_line = (f"Pin access {total_access:.1f} um in all, longest piece {length:.3f} um "
                       f"on {layer} of {name}")
    else:
        access_line = "Pin access 0.0 um in all, no access pieces"

    # report
    least = ", ".join(f"{layer} {2 * widths[layer]:.2f} um" for layer in trunk_layers)
    lines = [
        f"Clock trunks of {args.level}",
        f"Generated by scripts/trunk_report.py from {args.def_file}.",
        "",
        f"Trunk layers {' and '.join(trunk_layers)}, at least double the default width ({least}).",
        f"Wires up to {ACCESS_LENGTH} um long off those layers or at the default width count as pin access.",
        "A trunk net drives a buffer or inverter of the tree, or a partition's clock pin. Clock gates and",
        "muxes count as sinks, and the nets behind them as trees of their own.",
        "",
        *table(rows),
        "",
        access_line,
        f"{len(trunks)} trunk nets, {leaves} leaf nets, {len(faults)} faults",
        *faults,
    ]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    if args.faulty:
        Path(args.faulty).write_text("".join(f"{line}\n" for line in faulty))
    print("\n".join(table(rows)[:1] + [line for line in table(rows)[1:] if not line.endswith("  ok")][:40]))
    print(access_line)
    print(f"report written to {out}")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        print("trunk report: FAIL")
        return 1
    print(f"trunk report: PASS, {len(trunks)} trunk nets on {' and '.join(trunk_layers)} at double width")
    return 0


if __name__ == "__main__":
    sys.exit(main())
