#!/usr/bin/env python3
"""Hold the wiring of a routed DEF while some of its nets are routed again

hold:   writes a DEF in which every routed net but the given ones is a special
        net, each wire piece a special wire of its drawn width, so that a
        router sees it as fixed metal and routes only the given nets.
splice: copies the wiring of the given nets from such a DEF, once routed,
        into the DEF that they came from.
near:   adds to a file the nets of a rule check's violations and of the
        cells beside them, for the next try.
"""

import argparse
import re
import sys


# pin layers, and the grid of the search for wire beside cells
PIN_LAYERS = ("Metal1", "Metal2")
GRID = 20000


def fail(message):
    print(f"hold nets: FAIL, cannot run: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match


def split_nets(body):
    """[(name, text)] of the statements of a NETS section"""
    nets = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        nets.append((match[1], match[0]))
    return nets


def layer_widths(lef_path):
    text = read_text(lef_path)
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", match[2]):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match[2], re.M)
            if width:
                widths[match[1]] = float(width[1])
    return widths


def rule_widths(text, units):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if match:
        for rule in re.finditer(r"^\s*- (\S+)(.*?)\n\s*;", match[1], re.M | re.S):
            rules[rule[1]] = {layer: int(width) for layer, width in
                              re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule[2])}
    return rules


def special_wiring(statement, default_widths, rules, boxes=None):
    """the special-wire lines of one regular net's routing; boxes gets each piece's
    (layer, x1, y1, x2, y2) where it is given"""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    widths = rules.get(rule[1], {}) if rule else {}
    routing = re.search(r"\+ ROUTED (.*?)(?=\n\s*\+ (?!ROUTED)|\s*;\s*$)", statement, re.S)
    if not routing:
        return []
    lines = []
    for piece in re.split(r"\bNEW\b", routing[1]):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        at = 1
        taper = False
        while at < len(tokens) and tokens[at] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            taper = taper or tokens[at].startswith("TAPER")
            at += 2 if tokens[at] in ("TAPERRULE", "STYLE", "MASK") else 1
        width = default_widths[layer] if taper or layer not in widths else widths[layer]
        points = []
        via = None
        rect = None
        while at < len(tokens):
            if tokens[at] == "(":
                end = tokens.index(")", at)
                values = tokens[at + 1:end]
                if rect is not None:
                    rect = [int(v) for v in values]
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                at = end + 1
            elif tokens[at] == "RECT":
                rect = []
                at += 1
            elif tokens[at] == "VIRTUAL":
                at += 1
            else:
                via = tokens[at]
                at += 1
        if rect:
            x, y = points[0]
            x1, y1, x2, y2 = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            # a special wire's width must be even, so an odd side grows by one unit
            if boxes is not None:
                boxes.append((layer, x1, y1, x2, y2))
            if x2 - x1 >= y2 - y1:
                middle = (y1 + y2) // 2
                lines.append(f"{layer} {y2 - y1 + (y2 - y1) % 2} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )")
            else:
                middle = (x1 + x2) // 2
                lines.append(f"{layer} {x2 - x1 + (x2 - x1) % 2} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )")
            continue
        if len(points) >= 2:
            half = width // 2
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                lines.append(f"{layer} {width} ( {xa} {ya} {half} ) ( {xb} {yb} {half} )")
                if boxes is not None:
                    boxes.append((layer, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
        if via:
            x, y = points[-1]
            lines.append(f"{layer} 0 ( {x} {y} ) {via}")
            if boxes is not None:
                boxes.append((layer, x - 300, y - 300, x + 300, y + 300))
    return lines


def cell_boxes(text, units, lef_paths, names):
    """(x1, y1, x2, y2) of the named components, in DEF units"""
    sizes = {}
    for path in lef_paths:
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read_text(path), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro[2])
            if size:
                sizes[macro[1]] = (round(float(size[1]) * units), round(float(size[2]) * units))
    boxes = []
    components = section(text, "COMPONENTS")[2]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        if match[1] in names:
            width, height = sizes[match[2]]
            if match[5] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes.append((int(match[3]), int(match[4]), int(match[3]) + width, int(match[4]) + height))
    return boxes


LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def above(statement, top_layer):
    """whether a net's wiring reaches a layer above the route's top layer"""
    if not top_layer:
        return False
    allowed = LAYER_ORDER[:LAYER_ORDER.index(top_layer) + 1]
    layers = re.findall(r"(?:\+ ROUTED|\bNEW) (\S+)", statement)
    vias = re.findall(r"\) (TopVia\w+)", statement)
    return any(layer not in allowed for layer in layers) or bool(vias and "TopMetal1" not in allowed)


def near(args):
    """nets of the violations in a rule check report, and of the cells beside them"""
    text = read_text(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    report = read_text(args.drc)
    boxes = [tuple(round(float(v) * units) for v in m.groups()) for m in
             re.finditer(r"bbox = \(\s*([-\d.]+), ([-\d.]+)\s*\) - \(\s*([-\d.]+), ([-\d.]+)\s*\)", report)]
    if len(boxes) != report.count("violation type:"):
        fail(f"{args.drc}: {report.count('violation type:')} violations, {len(boxes)} read")
    nets = set(re.findall(r"net:(\S+)", report))
    margin = round(args.margin * units)
    sizes = {}
    for path in args.cell_lef:
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read_text(path), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro[2])
            if size:
                sizes[macro[1]] = (round(float(size[1]) * units), round(float(size[2]) * units))
    cells = set()
    components = section(text, "COMPONENTS")[2]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        if match[2] not in sizes:
            continue
        width, height = sizes[match[2]]
        x1, y1 = int(match[3]), int(match[4])
        for bx1, by1, bx2, by2 in boxes:
            if x1 - margin < bx2 and bx1 < x1 + width + margin and y1 - margin < by2 and by1 < y1 + height + margin:
                cells.add(match[1])
                break
    regular = set()
    for name, statement in split_nets(section(text, "NETS")[2]):
        regular.add(name)
        if any(cell in cells for cell in re.findall(r"\( (\S+) \S+ \)", statement.split("+")[0])):
            nets.add(name)
    # supply nets are the grid's, never routed here
    nets &= regular
    with open(args.out, "a") as out:
        out.write("\n".join(sorted(nets)) + "\n")
    print(f"hold nets: {len(boxes)} violations touch {len(nets)} nets on or beside {len(cells)} cells, added to {args.out}")


def hold(args):
    text = read_text(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    default_widths = {layer: int(round(width * units)) for layer, width in layer_widths(args.lef).items()}
    rules = rule_widths(text, units)
    routed = set(read_text(args.nets).split())
    nets_match = section(text, "NETS")
    specials_match = section(text, "SPECIALNETS")
    if args.extra:
        statements = dict(split_nets(nets_match[2]))
        extra = set(read_text(args.extra).split()) - routed
        held_back = {name for name in extra if name in statements and
                     ("+ NONDEFAULTRULE" in statements[name] or above(statements[name], args.top_layer))}
        routed |= extra - held_back
        print(f"hold nets: {len(extra - held_back)} nets added from {args.extra}, {len(held_back)} of it kept held")

    # The other nets of the cells that the route reaches, and wires on the
    # pin layers over or beside those cells, would block their pins, so these
    # nets are routed again as well. Trunk nets stay held.
    freed = set()
    if args.cells:
        names = set(read_text(args.cells).split())
        margin = round(args.margin * units)
        near = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin)
                for x1, y1, x2, y2 in cell_boxes(text, units, args.cell_lef, names)]
        grid = {}
        for index, (x1, y1, x2, y2) in enumerate(near):
            for gx in range(x1 // GRID, x2 // GRID + 1):
                for gy in range(y1 // GRID, y2 // GRID + 1):
                    grid.setdefault((gx, gy), []).append(index)
        for name, statement in split_nets(nets_match[2]):
            if name in routed or "+ NONDEFAULTRULE" in statement or above(statement, args.top_layer):
                continue
            pins = re.match(r"\s*- \S+(.*?)(?=\n\s*\+|\s*;\s*$|\s*\+)", statement, re.S)[1]
            if any(cell in names for cell in re.findall(r"\( (\S+) \S+ \)", pins)):
                freed.add(name)
                continue
            boxes = []
            special_wiring(statement, default_widths, rules, boxes)
            for layer, x1, y1, x2, y2 in boxes:
                if layer not in PIN_LAYERS:
                    continue
                hits = {i for gx in range(x1 // GRID, x2 // GRID + 1) for gy in range(y1 // GRID, y2 // GRID + 1)
                        for i in grid.get((gx, gy), [])}
                if any(x1 < near[i][2] and near[i][0] < x2 and y1 < near[i][3] and near[i][1] < y2 for i in hits):
                    freed.add(name)
                    break
        routed |= freed
        with open(args.nets_out, "w") as out:
            out.write("\n".join(sorted(routed)) + "\n")
        print(f"hold nets: {len(freed)} more nets on or beside {len(near)} cells are routed again")

    kept, held = [], []
    for name, statement in split_nets(nets_match[2]):
        if name in routed:
            pins = re.match(r"\s*- \S+(.*?)(?=\n\s*\+|\s*;\s*$|\s*\+)", statement, re.S)[1]
            use = re.search(r"\+ USE (\S+)", statement)
            kept.append(f"    - {name}{pins}" + (f" + USE {use[1]}" if use else "") + " ;")
            continue
        pins = re.match(r"\s*- \S+(.*?)(?=\n\s*\+|\s*;\s*$|\s*\+)", statement, re.S)[1]
        use = re.search(r"\+ USE (\S+)", statement)
        lines = special_wiring(statement, default_widths, rules)
        entry = f"    - {name}{pins}" + (f" + USE {use[1]}" if use else "")
        for index, line in enumerate(lines):
            entry += f"\n      {'+ ROUTED' if index == 0 else 'NEW'} {line}"
        held.append(entry + " ;")
    missing = routed - {re.match(r"\s*- (\S+)", k)[1] for k in kept}
    if missing:
        fail(f"{len(missing)} given nets are not in the DEF, such as {sorted(missing)[0]}")
    specials = f"SPECIALNETS {int(specials_match[1]) + len(held)} ;\n{specials_match[2]}" + "\n".join(held) + "\nEND SPECIALNETS\n"
    nets = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
    text = text[:nets_match.start()] + nets + text[nets_match.end():]
    specials_match = section(text, "SPECIALNETS")
    text = text[:specials_match.start()] + specials + text[specials_match.end():]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"hold nets: {len(held)} nets held as special wiring, {len(kept)} left to route, in {args.out}")


def splice(args):
    text = read_text(args.def_file)
    routed_text = read_text(args.routed)
    names = set(read_text(args.nets).split())
    routed = {name: statement for name, statement in split_nets(section(routed_text, "NETS")[2]) if name in names}
    if set(routed) != names:
        fail(f"the routed DEF lacks {len(names - set(routed))} of the given nets")
    unrouted = [name for name, statement in routed.items() if "+ ROUTED" not in statement]
    nets_match = section(text, "NETS")
    statements = []
    for name, statement in split_nets(nets_match[2]):
        if name in routed:
            old = re.sub(r"\s+", " ", re.match(r"\s*- \S+(.*?)(?=\n\s*\+|\s*\+|\s*;\s*$)", statement, re.S)[1]).strip()
            new = re.sub(r"\s+", " ", re.match(r"\s*- \S+(.*?)(?=\n\s*\+|\s*\+|\s*;\s*$)", routed[name], re.S)[1]).strip()
            if old != new:
                fail(f"net {name} has other pins in the routed DEF")
            statement = routed[name]
        statements.append(statement.rstrip())
    nets = f"NETS {len(statements)} ;\n" + "\n".join(statements) + "\nEND NETS\n"
    text = text[:nets_match.start()] + nets + text[nets_match.end():]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"hold nets: wiring of {len(routed)} nets spliced into {args.out}, {len(unrouted)} of them without wiring")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--lef", required=True, help="technology LEF")
    hold_parser.add_argument("--nets", required=True, help="file of the nets to route")
    hold_parser.add_argument("--out", required=True)
    hold_parser.add_argument("--cells", help="file of cells whose neighbouring wire is routed again")
    hold_parser.add_argument("--cell-lef", nargs="+", default=[], help="LEF with the cells' sizes")
    hold_parser.add_argument("--margin", type=float, default=0.5, help="distance from such a cell, in um")
    hold_parser.add_argument("--nets-out", help="file of every net left to route")
    hold_parser.add_argument("--extra", help="file of more nets to route")
    hold_parser.add_argument("--top-layer", help="a net with wire above this layer stays held")
    near_parser = commands.add_parser("near")
    near_parser.add_argument("--def", dest="def_file", required=True)
    near_parser.add_argument("--drc", required=True, help="rule check report")
    near_parser.add_argument("--cell-lef", nargs="+", required=True)
    near_parser.add_argument("--margin", type=float, default=1.0)
    near_parser.add_argument("--out", required=True, help="file of nets, added to")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"hold": hold, "splice": splice, "near": near}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
