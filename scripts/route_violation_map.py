#!/usr/bin/env python3
"""Map of a detailed-route violation report over the top's floorplan"""

import argparse
import re
import sys
from collections import Counter, defaultdict

BIN = 50.0
EDGE = 5.0


def fail(message):
    print(f"violation map: FAIL, cannot run: {message}")
    sys.exit(1)


def read_sizes(paths):
    """{macro: (width, height)} from LEF files"""
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    return sizes


def read_cells(path, sizes):
    """[(name, master, x0, y0, x1, y1)] of placed components, in microns"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no units")
    scale = float(units[1])
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no components")
    cells = []
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, section[1], re.M):
        name, master, x, y, orient = match[1], match[2], int(match[3]), int(match[4]), match[5]
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = x / scale, y / scale
        cells.append((name, master, x0, y0, x0 + width, y0 + height))
    if not cells:
        fail(f"{path} has no placed components")
    return cells


def read_violations(path):
    """[(type, layer, x, y)] at the centre of each violation's box"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = []
    for match in re.finditer(r"^violation type: (.+?)\n.*?bbox = \(\s*([-\d.]+), ([-\d.]+)\s*\) - \(\s*([-\d.]+), ([-\d.]+)\s*\) on Layer (\S+)",
                             text, re.M | re.S):
        x = (float(match[2]) + float(match[4])) / 2
        y = (float(match[3]) + float(match[5])) / 2
        found.append((match[1].strip(), match[6], x, y))
    if len(found) != text.count("violation type:"):
        fail(f"{path}: {text.count('violation type:')} violations, {len(found)} read")
    return found


def classify(x, y, partitions, srams):
    """region of a point in the top's floorplan"""
    for x0, y0, x1, y1 in partitions:
        if x0 - EDGE <= x <= x1 + EDGE and y0 - EDGE <= y <= y1 + EDGE:
            inside = x0 + EDGE < x < x1 - EDGE and y0 + EDGE < y < y1 - EDGE
            return "over a partition" if inside else "partition pins"
    column_west = min(box[0] for box in partitions)
    column_east = max(box[2] for box in partitions)
    sram_west = min(box[0] for box in srams)
    sram_east = max(box[2] for box in srams)
    if column_west <= x <= column_east:
        return "channels and column ends"
    if x > column_east:
        return "east: LLR stage and FIFO"
    if sram_east <= x < column_west:
        return "read-out band"
    if sram_west <= x < sram_east:
        return "beside or over the buffer SRAMs"
    return "west: input stage"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--drc", required=True)
    args = parser.parse_args()

    print(f"violation map: {args.drc} over {args.def_file}")
    sizes = read_sizes(args.lef)
    cells = read_cells(args.def_file, sizes)
    violations = read_violations(args.drc)
    partitions = [c[2:] for c in cells if c[1] == "divrx_comb"]
    srams = [c[2:] for c in cells if c[1].startswith("RM_IHPSG13")]
    if not partitions or not srams:
        fail("no partitions or SRAMs placed")

    # standard cells by bin, for the cell under each violation and the density
    grid = defaultdict(list)
    area = Counter()
    for cell in cells:
        name, master, x0, y0, x1, y1 = cell
        if master == "divrx_comb" or master.startswith("RM_IHPSG13"):
            continue
        grid[(int(x0 // BIN), int(y0 // BIN))].append(cell)
        if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            area[(int(x0 // BIN), int(y0 // BIN))] += (x1 - x0) * (y1 - y0)

    by_kind = Counter()
    by_region = Counter()
    by_master = Counter()
    by_bin = Counter()
    for kind, layer, x, y in violations:
        by_kind[(layer, kind)] += 1
        by_region[classify(x, y, partitions, srams)] += 1
        key = (int(x // BIN), int(y // BIN))
        by_bin[key] += 1
        under = "none"
        for dx in (-1, 0):
            for dy in (-1, 0):
                for name, master, x0, y0, x1, y1 in grid.get((key[0] + dx, key[1] + dy), []):
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        under = master
        by_master[under] += 1

    total = len(violations)
    print(f"{total} violations")
    print("\nby layer and type")
    for (layer, kind), count in by_kind.most_common():
        print(f"  {layer:10} {kind:16} {count:6}")
    print("\nby region")
    for region, count in by_region.most_common():
        print(f"  {region:32} {count:6} {100.0 * count / total:5.1f}%")
    print("\nby the cell under the violation")
    for master, count in by_master.most_common(15):
        print(f"  {master:24} {count:6} {100.0 * count / total:5.1f}%")

    # density of the bins against their violations
    print(f"\nbins of {BIN:.0f} um by cell density (cells over bin area)")
    bands = [(0.0, 0.3), (0.3, 0.5), (0.5, 0.6), (0.6, 0.7), (0.7, 0.8), (0.8, 1.01)]
    bin_area = BIN * BIN
    for low, high in bands:
        keys = [k for k in area if low <= area[k] / bin_area < high]
        hits = sum(by_bin[k] for k in keys)
        print(f"  {low:.1f} to {min(high, 1.0):.1f}: {len(keys):5} bins, {hits:6} violations,"
              f" {hits / max(len(keys), 1):6.2f} a bin")
    print("\nbusiest bins (x, y of the lower left corner)")
    for key, count in by_bin.most_common(10):
        density = area[key] / bin_area
        print(f"  ({key[0] * BIN:6.0f}, {key[1] * BIN:6.0f}) {count:5} violations, density {density:.2f}")
    print("violation map: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
