#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter copy of the kit's antenna deck.

The kit's deck counts a gate as protected when any diode joins its net, also
one that only a higher metal joins, and the sign-off's antenna check takes
the technology LEF's ratios. The copy written here takes the diode into a
ratio only where it joins the metal of that layer's net, so that a partition
input that a diode protects only from above is judged on its own lower
metal. The copy is written at run time into the work folder; the kit's deck
is not changed. The check fails on any marker, and fails when the deck did
not run to its end.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"strict antenna: FAIL, {message}")
    sys.exit(1)


def write_deck(kit_deck, out):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if old not in text:
            fail(f"{kit_deck} holds no '{old}'")
        text = text.replace(old, new, 1) if old != "area(#{var})" else text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text)
    if count != 1:
        fail(f"{kit_deck} sets script_dir {count} times")
    out.write_text(text)


def markers(report):
    """Categories and markers of a KLayout report database."""
    text = report.read_text()
    if "<report-database>" not in text or "<categories>" not in text:
        fail(f"{report} is no report database")
    categories = re.findall(r"<category>\s*<name>([^<]+)</name>", text)
    items = re.findall(r"<item>.*?<category>'?([^<']+)'?</category>", text, re.S)
    return categories, items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report-only", action="store_true", help="judge an existing report in the work folder")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = work / f"{args.top}.lyrdb"
    log = work / f"{args.top}.log"
    if not args.report_only:
        kit_deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
        if not kit_deck.is_file() or not Path(args.gds).is_file():
            fail(f"missing {kit_deck if not kit_deck.is_file() else args.gds}")
        deck = work / "strict_antenna.drc"
        write_deck(kit_deck, deck)
        report.unlink(missing_ok=True)
        with log.open("w") as stream:
            # the deck takes a report path relative to the GDS's folder
            result = subprocess.run(["klayout", "-b", "-r", str(deck.resolve()), "-rd",
                                     f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
                                     "-rd", f"report={report.resolve()}"],
                                    stdout=stream, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            fail(f"klayout ended with {result.returncode}, see {log}")
    if not report.is_file():
        fail(f"no report {report}")
    categories, items = markers(report)
    if not categories:
        fail(f"{report} lists no rule")
    if items:
        counts = {name: items.count(name) for name in sorted(set(items))}
        fail(f"{len(items)} markers on {args.top}: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    print(f"strict antenna: PASS, {args.top}: 0 markers over {len(categories)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
