#!/usr/bin/env python3
# Top clock arrivals, estimate against extraction

import argparse
import statistics
import sys


def read_trace(path):
    means, pins, nets = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "mean":
                means[fields[1]] = float(fields[2])
            elif fields[0] == "pin":
                pins.setdefault(fields[1], []).append(float(fields[3]))
            elif fields[0] == "net" and len(fields) == 14:
                nets[fields[1]] = {"kind": fields[2], "in": float(fields[7]), "out": float(fields[9]),
                                   "load": float(fields[13])}
            else:
                raise ValueError(f"{path}: cannot read the line '{line.strip()}'")
    if set(means) != {"slow", "fast"} or set(pins) != {"slow", "fast"} or not nets:
        raise ValueError(f"{path}: no arrivals at both corners")
    return means, {corner: statistics.mean(values) for corner, values in pins.items()}, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True, nargs="+", help="NAME=FILE")
    args = parser.parse_args()
    try:
        sources = [("estimate", args.estimate)] + [tuple(item.split("=", 1)) for item in args.extracted]
        traces = {name: read_trace(path) for name, path in sources}
    except (OSError, ValueError) as error:
        print(f"clock trace: FAIL, {error}")
        return 1

    # arrivals at both corners
    print(f"{'source':<12} {'corner':<6} {'top mean':>9} {'pins':>7} {'pins-top':>9}")
    for name, (means, pins, _) in traces.items():
        for corner in ("slow", "fast"):
            print(f"{name:<12} {corner:<6} {means[corner]:9.3f} {pins[corner]:7.3f} {pins[corner] - means[corner]:+9.3f}")

    # where the slow corner's difference builds up
    estimate = traces["estimate"][2]
    for name, (_, _, nets) in list(traces.items())[1:]:
        if set(nets) != set(estimate):
            print(f"clock trace: FAIL, {name} has other tree nets than the estimate")
            return 1
        for kind in ("trunk", "leaf"):
            cells = [(nets[net]["out"] - nets[net]["in"]) - (estimate[net]["out"] - estimate[net]["in"])
                     for net in nets if nets[net]["kind"] == kind]
            wires = [(nets[net]["load"] - nets[net]["out"]) - (estimate[net]["load"] - estimate[net]["out"])
                     for net in nets if nets[net]["kind"] == kind]
            print(f"{name} against the estimate, {len(cells)} {kind} nets: driver delay {statistics.mean(cells):+.4f} ns, "
                  f"wire delay {statistics.mean(wires):+.4f} ns on average, slow corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
