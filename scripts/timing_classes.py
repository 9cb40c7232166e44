#!/usr/bin/env python3
"""Setup endpoints grouped by class."""

import argparse
import csv
import re
import sys

PARTITIONS = ("u_comb0", "u_comb1", "u_comb2", "u_comb3")
SRAM = re.compile(r"u_sram\.u_macro/")
PORT_CLASSES = (("eq_", "eq_* ports"), ("llr_", "llr_* ports"), ("bist_", "bist_* ports"))


class CheckError(Exception):
    pass


def level_of(pin):
    head = pin.split("/")[0]
    return "partition" if head in PARTITIONS else "top"


def unit_of(pin):
    name = pin.split("/")[0] if level_of(pin) == "partition" and "/" in pin else ""
    rest = pin[len(name) + 1:] if name else pin
    first = re.split(r"[./]", rest)[0]
    first = re.sub(r"\[\d+\]$", "", first)
    if first.startswith("g_bank"):
        parts = rest.split(".")
        first = parts[1] if len(parts) > 1 else first
    return first


def is_port(pin, flat):
    return "/" not in pin


def classify(endpoint, startpoint, flat):
    """Class of one endpoint, by its pins."""
    if flat and level_of(endpoint) != level_of(startpoint) and not is_port(startpoint, flat):
        return "between the levels"
    if SRAM.search(startpoint):
        return "SRAM read into its register"
    if SRAM.search(endpoint):
        return "into the SRAM inputs"
    if endpoint.endswith(("/RESET_B", "/SET_B", "rst_n")) or "rst_n" in startpoint:
        return "reset recovery"
    if endpoint.endswith("/GATE"):
        return "clock-gate enables"
    for pin in (startpoint, endpoint):
        if is_port(pin, flat):
            for prefix, name in PORT_CLASSES:
                if pin.startswith(prefix):
                    return name
            return "other ports"
    if not flat and (level_of(endpoint) == "partition" or level_of(startpoint) == "partition"):
        return "partition pins"
    return f"register to register, {unit_of(endpoint)}"


def read_endpoints(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not rows:
        raise CheckError(f"{path} lists no endpoint")
    for row in rows:
        if set(row) != {"slack", "endpoint", "startpoint"} or None in row.values():
            raise CheckError(f"{path}: unparsed line {row}")
        try:
            row["slack"] = float(row["slack"])
        except ValueError:
            raise CheckError(f"{path}: slack '{row['slack']}' is not a number")
    return rows


def summarize(rows, flat, near):
    classes = {}
    for row in rows:
        name = classify(row["endpoint"], row["startpoint"], flat)
        entry = classes.setdefault(name, {"worst": None, "tns": 0.0, "failing": 0, "near": 0,
                                          "endpoint": "", "startpoint": ""})
        slack = row["slack"]
        if entry["worst"] is None or slack < entry["worst"]:
            entry.update(worst=slack, endpoint=row["endpoint"], startpoint=row["startpoint"])
        if slack < 0:
            entry["tns"] += slack
            entry["failing"] += 1
        elif slack < near:
            entry["near"] += 1
    return sorted(classes.items(), key=lambda item: item[1]["worst"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="endpoints.tsv of a timing session")
    parser.add_argument("--flat", action="store_true", help="the session timed both levels flat")
    parser.add_argument("--near", type=float, default=0.1, help="slack below which a passing endpoint is counted")
    arguments = parser.parse_args()
    try:
        rows = read_endpoints(arguments.endpoints)
    except CheckError as error:
        print(f"timing classes: FAIL: {error}")
        return 1
    print(f"timing classes: {len(rows)} endpoints from {arguments.endpoints}")
    print(f"{'class':40} {'worst':>8} {'tns':>8} {'failing':>7} {'near':>5}  worst endpoint (from)")
    for name, entry in summarize(rows, arguments.flat, arguments.near):
        print(f"{name:40} {entry['worst']:8.3f} {entry['tns']:8.3f} {entry['failing']:7d} {entry['near']:5d}  "
              f"{entry['endpoint']} ({entry['startpoint']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
