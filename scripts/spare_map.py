#!/usr/bin/env python3
"""Spare cell map"""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

LEVELS = ("divrx_comb", "divrx")

# spare_cNNN_<master without sg13g2_>_<k> and sparetie_cNNN_<k>, whose net is
# sparetie_cNNN_<k>_lo
SPARE = re.compile(r"^spare_(c\d+)_(\w+)_(\d+)$")
TIE = re.compile(r"^sparetie_(c\d+)_(\d+)$")
TIE_NET = re.compile(r"^sparetie_(c\d+)_(\d+)_lo$")
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_LOADS = 8

# kit cells that hold no logic
NOT_LOGIC = re.compile(r"^sg13g2_(fill_\w+|decap_\w+|antennanp)$")

# Rotated placements swap the cell's width and height.
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | ROTATED

# fault kinds in the verdict line, one and many
KINDS = {
    "name": ("misnamed spare cell", "misnamed spare cells"),
    "mix": ("cluster off the mix", "clusters off the mix"),
    "input": ("spare input not tied by its own cluster", "spare inputs not tied by their own cluster"),
    "output": ("spare output connected", "spare outputs connected"),
    "tie": ("tie cell fault", "tie cell faults"),
    "distance": ("logic cell beyond {distance:.1f} um of a cluster",
                 "logic cells beyond {distance:.1f} um of a cluster"),
}

# cells beyond the rule listed in the map
LISTED_FAR = 100


def fail_run(message):
    print(f"spare map: FAIL, cannot run: {message}")
    sys.exit(1)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail_run(message)


def statements(text):
    tokens = []
    for token in re.sub(r"#[^\n]*", "", text).split():
        if token == ";":
            yield tokens
            tokens = []
        else:
            tokens.append(token)
    if tokens:
        yield tokens + [None]


def section(text, name, path):
    """Declared count and statements of a DEF section; the counts must agree."""
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        fail_run(f"no {name} section in {path}")
    found = list(statements(match[2]))
    if found and found[-1][-1] is None:
        fail_run(f"unparsed statement in {name} of {path}, no ';' after {' '.join(found[-1][:-1][:8])}")
    if len(found) != int(match[1]):
        fail_run(f"{path} declares {match[1]} {name} but holds {len(found)} statements")
    return found


def read_lef(paths):
    """Size, input pins and output pins of each macro."""
    macros = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace"))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            macro = {"size": (float(size[1]), float(size[2])) if size else None, "inputs": [], "outputs": []}
            for pin, pins in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                if re.search(r"\bUSE\s+(POWER|GROUND)\b", pins):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pins)
                if not direction:
                    fail_run(f"no direction of pin {pin} of {name} in {path}")
                macro["inputs" if direction[1] == "INPUT" else "outputs"].append(pin)
            macros[name] = macro
    return macros


def parse_component(tokens, units, path):
    """(master, lower-left x and y in um, orientation) of a component; no location when unplaced."""
    if len(tokens) < 3 or tokens[0] != "-":
        fail_run(f"unparsed statement in COMPONENTS of {path}: {' '.join(tokens[:8])}")
    for at, token in enumerate(tokens[3:], 3):
        if token == "UNPLACED":
            return tokens[2], None, None
        if token in ("PLACED", "FIXED", "COVER"):
            place = tokens[at + 1:at + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                break
            try:
                return tokens[2], (float(place[1]) / units, float(place[2]) / units), place[4]
            except ValueError:
                break
    fail_run(f"unparsed statement in COMPONENTS of {path}: {' '.join(tokens[:8])}")


def parse_net(tokens, path):
    """Name and (instance, pin) pairs of a net; PIN stands for a port."""
    if len(tokens) < 2 or tokens[0] != "-":
        fail_run(f"unparsed statement in NETS of {path}: {' '.join(tokens[:8])}")
    pins = []
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        end = tokens.index(")", at) if ")" in tokens[at:] else -1
        if end < at + 3:
            fail_run(f"unparsed pin of net {tokens[1]} in {path}")
        pins.append((tokens[at + 1], tokens[at + 2]))
        at = end + 1
    if at < len(tokens) and tokens[at] != "+":
        fail_run(f"unparsed statement in NETS of {path}: {' '.join(tokens[:8])}")
    return tokens[1], pins


def read_def(path, level):
    text = Path(path).read_text(errors="replace")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        fail_run(f"no DESIGN in {path}")
    if design[1] != level:
        fail_run(f"{path} is a layout of {design[1]}, not {level}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail_run(f"no UNITS DISTANCE MICRONS in {path}")
    units = float(units[1])

    components = {}
    for tokens in section(text, "COMPONENTS", path):
        master, location, orient = parse_component(tokens, units, path)
        components[tokens[1]] = {"master": master, "location": location, "orient": orient}

    nets = {}
    for tokens in section(text, "NETS", path):
        name, pins = parse_net(tokens, path)
        nets[name] = pins
    return components, nets


def centre(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["location"]
    return x + width / 2, y + height / 2


def table(rows):
    sizes = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(size) for cell, size in zip(row, sizes)).rstrip() for row in rows]


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--mix", nargs="+", required=True, help="masters of one cluster, space separated")
    parser.add_argument("--distance", type=float, required=True, help="largest distance in um from a logic cell "
                        "to the centre of its nearest cluster")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mix = Counter(" ".join(args.mix).split())
    if not mix:
        fail_run("no masters in the mix")
    if not args.distance > 0:
        fail_run(f"distance {args.distance} um is not positive")
    print(f"spare map: {args.level}, {args.def_file}, clusters of {sum(mix.values())} spares, "
          f"rule {args.distance:.1f} um")
    for path in [args.def_file, *args.lef]:
        if not Path(path).is_file():
            fail_run(f"missing {path}")

    # read the layout
    macros = read_lef(args.lef)
    unknown = sorted(set(mix) - set(macros))
    if unknown or TIE_MASTER not in macros:
        fail_run(f"no LEF macro for {', '.join(unknown or [TIE_MASTER])}")
    components, nets = read_def(args.def_file, args.level)
    print(f"{len(components)} components, {len(nets)} nets")
    pin_nets = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_nets.setdefault(pin, []).append(net)

    # sort out spares, tie cells and logic cells
    faults = []
    spares, ties, logic = {}, {}, {}
    for name, component in components.items():
        master = component["master"]
        spare, tie = SPARE.match(name), TIE.match(name)
        if not name.startswith(("spare_", "sparetie_")):
            if master.startswith("sg13g2_") and not NOT_LOGIC.match(master):
                logic[name] = component
            continue
        if spare:
            spares[name] = component
            component["cluster"] = spare[1]
            if spare[2] != master.removeprefix("sg13g2_"):
                faults.append(("name", f"{name} is a {master}"))
        elif tie:
            ties[name] = component
            component["cluster"] = tie[1]
            if master != TIE_MASTER:
                faults.append(("tie", f"{name} is a {master}, not a {TIE_MASTER}"))
        else:
            faults.append(("name", f"{name} ({master}) follows neither spare_cNNN_MASTER_K nor sparetie_cNNN_K"))
    if not spares:
        fail_run(f"no spare cells in {args.def_file}")
    if not logic:
        fail_run(f"no logic cells in {args.def_file}")
    for name, component in [*spares.items(), *ties.items(), *logic.items()]:
        if component["master"] not in macros or macros[component["master"]]["size"] is None:
            fail_run(f"no LEF macro with a size for {component['master']} of {name}")
        if component["location"] is None:
            fail_run(f"{name} is not placed")
        component["centre"] = centre(component, macros)
    print(f"{len(spares)} spare cells, {len(ties)} tie cells, {len(logic)} logic cells")

    # check each cluster's mix
    clusters = {}
    for name, component in [*spares.items(), *ties.items()]:
        entry = clusters.setdefault(component["cluster"], {"spares": [], "ties": []})
        entry["spares" if name in spares else "ties"].append(name)
    for cluster, entry in sorted(clusters.items()):
        held = Counter(spares[name]["master"] for name in entry["spares"])
        if held != mix:
            missing = ", ".join(sorted((mix - held).elements()))
            extra = ", ".join(sorted((held - mix).elements()))
            faults.append(("mix", f"{cluster}: " + "; ".join(
                part for part in (missing and f"missing {missing}", extra and f"extra {extra}") if part)))

    # check that inputs are on their own cluster's tie nets and outputs open
    for name, component in sorted(spares.items()):
        cluster, macro = component["cluster"], macros[component["master"]]
        component["ties"] = []
        for pin in macro["inputs"]:
            on = pin_nets.get((name, pin), [])
            component["ties"].append(f"{pin}={','.join(on) or '-'}")
            tie = TIE_NET.match(on[0]) if len(on) == 1 else None
            if not on:
                faults.append(("input", f"{name} {pin} is open"))
            elif len(on) > 1:
                faults.append(("input", f"{name} {pin} is on {len(on)} nets: {', '.join(on)}"))
            elif not tie or tie[1] != cluster:
                faults.append(("input", f"{name} {pin} is on {on[0]}, not a tie net of {cluster}"))
            elif on[0][:-len("_lo")] not in ties or (on[0][:-len("_lo")], TIE_PIN) not in nets[on[0]]:
                faults.append(("input", f"{name} {pin} is on {on[0]}, which its tie cell does not drive"))
        for pin in macro["outputs"]:
            for net in pin_nets.get((name, pin), []):
                others = [f"{instance} {other}" for instance, other in nets[net] if (instance, other) != (name, pin)]
                if others:
                    faults.append(("output", f"{name} {pin} drives {net} ({', '.join(others[:3])}"
                                             f"{', ...' if len(others) > 3 else ''})"))

    # check that each tie cell drives its own net, with spare inputs of its cluster only
    for name, component in sorted(ties.items()):
        cluster = component["cluster"]
        on = pin_nets.get((name, TIE_PIN), [])
        component["net"] = on[0] if len(on) == 1 else ",".join(on) or "-"
        component["loads"] = 0
        if on != [f"{name}_lo"]:
            faults.append(("tie", f"{name} {TIE_PIN} is on {component['net']}, not on the net {name}_lo"))
            continue
        loads = [(instance, pin) for instance, pin in nets[f"{name}_lo"] if (instance, pin) != (name, TIE_PIN)]
        component["loads"] = len(loads)
        strangers = [f"{instance} {pin}" for instance, pin in loads
                     if instance not in spares or spares[instance]["cluster"] != cluster
                     or pin not in macros[spares[instance]["master"]]["inputs"]]
        if len(loads) > TIE_LOADS:
            faults.append(("tie", f"{name} ties {len(loads)} loads, more than {TIE_LOADS}"))
        if not loads:
            faults.append(("tie", f"{name} ties nothing"))
        if strangers:
            faults.append(("tie", f"{name} ties {', '.join(strangers[:3])}{', ...' if len(strangers) > 3 else ''}, "
                                  f"not spare inputs of {cluster}"))

    # Cluster centres are the mean of their spares' centres. A cluster of tie
    # cells alone has no centre and serves no logic cell.
    centres = {}
    for cluster, entry in clusters.items():
        points = [spares[name]["centre"] for name in entry["spares"]]
        if points:
            centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # find the nearest cluster of every logic cell
    served = {cluster: [] for cluster in centres}
    far = []
    worst = None
    for name, component in logic.items():
        x, y = component["centre"]
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())
        served[cluster].append(distance)
        if worst is None or distance > worst[0]:
            worst = (distance, name, cluster)
        if distance > args.distance:
            far.append((distance, name, cluster))
    far.sort(reverse=True)
    worst_distance, worst_name, worst_cluster = worst
    x, y = logic[worst_name]["centre"]
    logic_line = f"Logic cells: {len(logic)}, {len(far)} beyond the rule of {args.distance:.1f} um"
    worst_line = (f"Worst logic cell {worst_name} ({logic[worst_name]['master']}) at ({x:.2f}, {y:.2f}) is "
                  f"{worst_distance:.1f} um from {worst_cluster}")
    if far:
        faults.append(("distance", f"{len(far)} logic cells beyond {args.distance:.1f} um of a cluster, "
                                   f"worst {worst_name} at {worst_distance:.1f} um from {worst_cluster}"))
    print(logic_line)
    print(worst_line)

    # tabulate clusters and cells
    cluster_rows = [("cluster", "centre x", "centre y", "spares", "tie cells", "logic cells served", "farthest um")]
    for cluster, entry in sorted(clusters.items()):
        cx, cy = (f"{value:.2f}" for value in centres[cluster]) if cluster in centres else ("-", "-")
        nearest = served.get(cluster, [])
        cluster_rows.append((cluster, cx, cy, len(entry["spares"]), len(entry["ties"]), len(nearest),
                             f"{max(nearest):.1f}" if nearest else "-"))
    cell_rows = [("cluster", "instance", "master", "x", "y", "centre x", "centre y", "orient", "inputs and tie nets")]
    for cluster, entry in sorted(clusters.items()):
        for name in sorted(entry["ties"]) + sorted(entry["spares"]):
            component = components[name]
            (x, y), (cx, cy) = component["location"], component["centre"]
            if name in ties:
                connection = f"drives {component['net']}, {component['loads']} loads"
            else:
                connection = " ".join(component["ties"])
            cell_rows.append((cluster, name, component["master"], f"{x:.2f}", f"{y:.2f}", f"{cx:.2f}", f"{cy:.2f}",
                              component["orient"], connection))

    # write the map
    mix_words = ", ".join(f"{master.removeprefix('sg13g2_')} x{count}" if count > 1 else master.removeprefix("sg13g2_")
                          for master, count in mix.items())
    by_master = Counter(component["master"] for component in spares.values())
    lines = [
        f"Spare map of {args.level}, generated by scripts/spare_map.py from {args.def_file}",
        "",
        f"Clusters: {len(clusters)}, each of {sum(mix.values())} spares ({mix_words})",
        f"Spares: {len(spares)}, " + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items())),
        f"Tie cells: {len(ties)} {TIE_MASTER}, at most {max((tie['loads'] for tie in ties.values()), default=0)} "
        f"loads each (limit {TIE_LOADS})",
        logic_line,
        worst_line,
        f"Faults: {len(faults)}",
        *[f"  {text}" for _, text in faults],
        "",
        *table(cluster_rows),
        "",
        *table(cell_rows),
    ]
    if far:
        lines += ["", f"Logic cells beyond {args.distance:.1f} um, farthest first"]
        lines += table([("instance", "master", "distance um", "nearest cluster")]
                       + [(name, logic[name]["master"], f"{distance:.1f}", cluster)
                          for distance, name, cluster in far[:LISTED_FAR]])
        if len(far) > LISTED_FAR:
            lines.append(f"and {len(far) - LISTED_FAR} more")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"{len(clusters)} clusters, " + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items())))
    print(f"map written to {out}")

    # give the verdict
    if faults:
        for _, text in faults[:20]:
            print(f"  {text}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        counts = Counter(kind for kind, _ in faults)
        counts["distance"] = len(far)
        print("spare map: FAIL, " + ", ".join(f"{counts[kind]} {words[counts[kind] > 1].format(distance=args.distance)}"
                                              for kind, words in KINDS.items() if counts[kind]))
        return 1
    print(f"spare map: PASS, {len(clusters)} cluster{'s' * (len(clusters) > 1)} of {sum(mix.values())} spares "
          f"with {len(ties)} tie cells, worst logic cell {worst_distance:.1f} um from a cluster "
          f"(rule {args.distance:.1f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
