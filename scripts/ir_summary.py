#!/usr/bin/env python3
"""IR drop summary of both levels"""

import argparse
import json
import re
import sys
from pathlib import Path

# Each rail may drop 3% of the supply, 1.5% in each level, since the drops add.
RAIL_LIMIT = 3.0
LEVEL_LIMIT = 1.5
PARTITIONS = ["u_comb0", "u_comb1", "u_comb2", "u_comb3"]
CURRENT_TOLERANCE = 0.01
# figures in the configuration carry two decimals
POWER_ROUNDING = 0.005


def fail_run(message):
    print(f"IR summary: FAIL, cannot run: {message}")
    sys.exit(1)


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail_run(f"cannot read {path}: {error}")
    if not isinstance(report.get("figures"), dict) or not isinstance(report.get("checks"), dict):
        fail_run(f"{path} has no figures or checks")
    return report


def figure(report, name, path):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        fail_run(f"{path} has no figure {name}")
    return float(value)


def rail_drops(report, path):
    """{supply net: drop in % of the supply}, from the items of the ir check."""
    drops = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+\d.eE]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match[1]] = float(value[1])
    if not drops:
        fail_run(f"{path} gives no drop for any supply net")
    return drops


def supply_volts(report, path):
    """Supply of the power corner, from its name (typ_1p20V_25C is 1.20 V)."""
    for item in report["checks"].get("power", {}).get("items", []):
        if item.get("name") == "total":
            corner = re.search(r"corner (\S*?(\d+)p(\d+)V\S*)", item.get("text", ""))
            if corner:
                return corner[1], float(f"{corner[2]}.{corner[3]}")
    fail_run(f"{path} names no power corner with its supply")


def own_power(path, partitions):
    """The top's own power in mW: every instance but the partitions, from sign-off's power table."""
    try:
        lines = Path(path).read_text().splitlines()[1:]
    except OSError as error:
        fail_run(f"cannot read {path}: {error}")
    total, found = 0.0, set()
    for line in lines:
        row = line.split("\t")
        if len(row) < 6:
            fail_run(f"{path} has a row of {len(row)} columns")
        if row[0] in partitions:
            found.add(row[0])
        else:
            total += float(row[5]) * 1e3
    if found != set(partitions):
        fail_run(f"{path} lacks {', '.join(sorted(set(partitions) - found))}")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/divrx/report.json")
    parser.add_argument("--partition", default="build/signoff/divrx_comb/report.json")
    parser.add_argument("--top-power", help="the top's power table; default power/instances.tsv beside its report")
    args = parser.parse_args()
    top_power = args.top_power or str(Path(args.top).parent / "power" / "instances.tsv")
    print(f"IR summary: {args.top} and {args.partition}")

    # each level's drop and power
    levels = {}
    for level, path in (("top", args.top), ("partition", args.partition)):
        report = read_report(path)
        levels[level] = {
            "verdict": report.get("verdict", "?"),
            "drop": figure(report, "ir_drop_pct", path),
            "power": figure(report, "power_mw", path),
            "rails": rail_drops(report, path),
            "supply": supply_volts(report, path),
        }
    failures = []
    print(f"{'level':10} {'verdict':8} {'power mW':>9} {'worst %':>8}  rails")
    for level, found in levels.items():
        rails = ", ".join(f"{net} {drop:.3f}%" for net, drop in sorted(found["rails"].items()))
        print(f"{level:10} {found['verdict']:8} {found['power']:9.3f} {found['drop']:8.3f}  {rails}")
        for net, drop in found["rails"].items():
            if drop > LEVEL_LIMIT:
                failures.append(f"{level} {net} drops {drop:.3f}%, over its {LEVEL_LIMIT}%")

    # drops of both levels added on each rail
    top_rails, partition_rails = levels["top"]["rails"], levels["partition"]["rails"]
    if set(top_rails) != set(partition_rails):
        fail_run(f"the levels' supply nets differ: {sorted(top_rails)} and {sorted(partition_rails)}")
    for net in sorted(top_rails):
        total = top_rails[net] + partition_rails[net]
        print(f"{net}: {top_rails[net]:.3f}% + {partition_rails[net]:.3f}% = {total:.3f}% of the supply, limit {RAIL_LIMIT}%")
        if total > RAIL_LIMIT:
            failures.append(f"{net} drops {total:.3f}% over both levels, over {RAIL_LIMIT}%")

    # the top's current against the levels' power
    corner, volts = levels["top"]["supply"]
    own = own_power(top_power, PARTITIONS)
    levels_sum = own + len(PARTITIONS) * levels["partition"]["power"]
    current = levels["top"]["power"] / volts
    expected = levels_sum / volts
    print(f"top: {levels['top']['power']:.3f} mW at {volts:.2f} V ({corner}) draws {current:.2f} mA")
    print(f"levels: {own:.3f} mW of its own + {len(PARTITIONS)} x {levels['partition']['power']:.3f} mW "
          f"= {levels_sum:.3f} mW, {expected:.2f} mA")
    if abs(current - expected) > CURRENT_TOLERANCE * expected:
        failures.append(f"the top draws {current:.2f} mA, the levels' power {expected:.2f} mA")

    # the power that the top counts for each partition against its own run
    counted = (levels["top"]["power"] - own) / len(PARTITIONS)
    measured = levels["partition"]["power"]
    print(f"partition: the top counts {counted:.3f} mW each, its own run measures {measured:.3f} mW")
    if counted < measured - POWER_ROUNDING:
        failures.append(f"the top counts {counted:.3f} mW for each partition, below the {measured:.3f} mW of its run")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("IR summary: FAIL")
        return 1
    print("IR summary: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
