#!/usr/bin/env python3
"""Widen the tapered wires of trunk nets in a routed DEF.

The detailed router writes a net with a non-default rule at the default
width (TAPER) wherever it places the wire near a pin of the net, over a
reach of several tracks, whether or not the rule's width and spacing fit
there. This script takes TAPER off every straight segment of a net under the
given rule on the given layers, so that the segment takes the rule's width,
except where a design-rule report (the router's check of an earlier try)
marks a violation that touches the widened segment: there the segment stays
at the default width. A spacing violation between two widened wires of one
trunk net, a notch where the net steps one fine track aside, is filled
instead with a patch of the net's own metal over the violation's box. The
layout tool's check of the result decides whether it stands.
"""

import argparse
import re
import sys
from pathlib import Path

SEGMENT = re.compile(
    r"^(?P<head>\s*(?:\+ ROUTED|NEW) (?P<layer>\S+)) TAPER "
    r"(?P<points>\( (?P<x1>-?\d+) (?P<y1>-?\d+) \) \( (?P<x2>\S+) (?P<y2>\S+) \))(?P<tail>\s*;?\s*)$"
)
VIOLATION = re.compile(
    r"violation type: (?P<kind>[^\n]*)\n\s*srcs: (?P<srcs>[^\n]*)\n\s*bbox = \(\s*(?P<x1>-?[\d.]+),\s*(?P<y1>-?[\d.]+)\)\s*-\s*\(\s*(?P<x2>-?[\d.]+),\s*(?P<y2>-?[\d.]+)\)\s*on Layer (?P<layer>\S+)"
)


def fail(message):
    print(f"widen trunks: FAIL, {message}")
    sys.exit(1)


def rule_widths(lines, rule):
    """Widths of the rule in database units, by layer."""
    widths = {}
    inside = False
    for line in lines:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
        elif line.startswith("END NONDEFAULTRULES"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1)
            match = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+)", line)
            if match and current == rule:
                widths[match.group(1)] = int(match.group(2))
    return widths


def violations(paths, scale):
    """Violations of router reports: kind, sources, layer and box in database units."""
    boxes = []
    for path in paths:
        text = Path(path).read_text()
        count = text.count("violation type")
        found = [
            (m.group("kind").strip(), m.group("srcs").split(), m.group("layer"),
             *(round(float(m.group(key)) * scale) for key in ("x1", "y1", "x2", "y2")))
            for m in VIOLATION.finditer(text)
        ]
        if len(found) != count:
            fail(f"{path}: {count} violations but {len(found)} boxes read")
        boxes += found
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--keep", nargs="*", default=[], help="router violation reports of earlier tries")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        fail(f"missing {args.def_file}")
    lines = Path(args.def_file).read_text().splitlines(keepends=True)
    units = next((re.match(r"UNITS DISTANCE MICRONS (\d+)", line) for line in lines if line.startswith("UNITS")), None)
    if not units:
        fail(f"no UNITS in {args.def_file}")
    widths = rule_widths(lines, args.rule)
    missing = [layer for layer in args.layers if layer not in widths]
    if missing:
        fail(f"rule {args.rule} gives no width on {', '.join(missing)}")
    found = violations(args.keep, int(units.group(1)))
    ruled_nets = set()
    current = None
    for line in lines:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
        if f"+ NONDEFAULTRULE {args.rule}" in line:
            ruled_nets.add(current)
    # notches within one trunk net get a patch; every other violation keeps
    # the segments that it touches at the default width
    patches = {}
    boxes = []
    for kind, srcs, layer, *box in found:
        nets = [src[4:] for src in srcs if src.startswith("net:")]
        if kind == "Metal Spacing" and len(srcs) == 1 and len(nets) == 1 and nets[0] in ruled_nets \
                and layer in args.layers:
            patches.setdefault(nets[0], []).append((layer, *box))
        else:
            boxes.append((layer, *box))

    out = []
    in_nets = False
    ruled = False
    widened = kept = patched = 0
    net = None
    for line in lines:
        if line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                ruled = False
            if f"+ NONDEFAULTRULE {args.rule}" in line:
                ruled = True
            match = SEGMENT.match(line)
            if ruled and match and match.group("layer") in args.layers:
                layer = match.group("layer")
                x1, y1 = int(match.group("x1")), int(match.group("y1"))
                x2 = x1 if match.group("x2") == "*" else int(match.group("x2"))
                y2 = y1 if match.group("y2") == "*" else int(match.group("y2"))
                half = widths[layer] // 2
                box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                touched = any(
                    layer == other and box[0] <= bx2 and bx1 <= box[2] and box[1] <= by2 and by1 <= box[3]
                    for other, bx1, by1, bx2, by2 in boxes
                )
                if touched:
                    kept += 1
                else:
                    line = f"{match.group('head')} {match.group('points')}{match.group('tail')}\n"
                    widened += 1
            if ruled and line.lstrip().startswith("+ ROUTED") and net in patches:
                if line.rstrip().endswith(";"):
                    fail(f"net {net} has one routing statement, no place for a patch")
                out.append(line)
                for layer, x1, y1, x2, y2 in patches.pop(net):
                    cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
                    out.append(f"      NEW {layer} ( {cx} {cy} ) RECT ( {x1 - cx} {y1 - cy} {x2 - cx} {y2 - cy} )\n")
                    patched += 1
                continue
        out.append(line)
    if patches:
        fail(f"no routing found for the patches of {', '.join(sorted(patches))}")

    Path(args.out).write_text("".join(out))
    print(f"widen trunks: {widened} tapered segments widened, {kept} kept at the default width "
          f"by {len(boxes)} violations of earlier tries, {patched} notches patched, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
