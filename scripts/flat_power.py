#!/usr/bin/env python3
# Flat power of both levels on a top bench run

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time

from simulation import KIT, ROOT, SimulationError, core_period_ns, model_files, simulate

DESIGN = os.path.join(ROOT, "designs", "divrx.json")
TCL = os.path.join("scripts", "flat_power.tcl")
TEST = "workload"
DUT = "dut"
PARTITIONS = ["u_comb0", "u_comb1", "u_comb2", "u_comb3"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
CORNER = "typ_1p20V_25C"
MISSING_LIMIT = 5.0
# The tool's design report and the sum of its instances differ by rounding
GROUPING_TOLERANCE = 1e-3
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MINIMUM_CYCLES = 20
STAMPED = re.compile(r"\s*([\d.]+) ns  (.*)$")
# the bench stamps its lines to 0.1 ns
STAMP_ROUNDING_NS = 0.05
# the bench prints its core period to 1 ps
PERIOD_ROUNDING_NS = 0.0005
PERIOD_LINE = re.compile(r", core period ([\d.]+) ns,")
SYMBOL_LINE = re.compile(r"\s*[\d.]+ ns  \d+ beats, (\d+) data symbols \(")


class CheckError(Exception):
    pass


def edge_ns(number, period):
    """Time of a rising core_clk edge, which first rises after half a period."""
    return (number + 0.5) * period


def bench_run(period, given=None):
    """Design top, and the bench's top, files, data folders, run name, plusargs and seed of the given run or the
    workload run, at the design description's core period."""
    with open(DESIGN) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if given is None:
        runs = [run for run in bench["plusargs"] if f"+test={TEST}" in run.split()]
        if len(runs) != 1:
            raise CheckError(f"{DESIGN} lists {len(runs)} {TEST} runs, one expected")
        words = runs[0].split()
    else:
        words = given.split()
        if not words or any(len(word) < 2 or not word.startswith("+") for word in words):
            raise CheckError(f"the plusargs {given!r} are not all of the form +WORD")
    plusargs = [word[1:] for word in words]
    if any(word.startswith("period_ns=") for word in plusargs):
        raise CheckError(f"the plusargs set period_ns; the core period comes from {os.path.relpath(DESIGN, ROOT)}")
    plusargs.append(f"period_ns={period}")
    seeds = [int(word.split("=")[1]) for word in plusargs if word.startswith("seed=")]
    tests = [word.split("=", 1)[1] for word in plusargs if word.startswith("test=")]
    files = [os.path.join(ROOT, path) for path in bench["files"]]
    name = TEST if given is None else (tests[0] if tests else "given")
    return design["top"], bench["top"], files, bench.get("data", []), name, plusargs, seeds[0] if seeds else 1


def edge_before(time_ns, period):
    """Number of the last rising core_clk edge at or before a time."""
    return math.floor(time_ns / period - 0.5 + 1e-9)


def stamp_edge(stamp_ns, what, period):
    """Last rising core_clk edge before a stamped line, which the stamp's rounding must not blur."""
    edge = edge_before(stamp_ns - STAMP_ROUNDING_NS, period)
    if edge_before(stamp_ns + STAMP_ROUNDING_NS, period) != edge:
        raise CheckError(f"{what} at {stamp_ns} ns is within the stamp's rounding of rising core_clk edge "
                         f"{edge + 1}; give that end of the window in ns")
    return edge


def boundary(side, nanoseconds, pattern, offset, marks, first, period):
    """Edge of one end of the window, its account, and the index of its marker's line."""
    if nanoseconds is not None:
        anchor = edge_before(nanoseconds, period)
        where = f"{nanoseconds} ns"
    elif pattern is not None:
        hits = [index for index in range(first, len(marks)) if re.search(pattern, marks[index][1])]
        if not hits:
            after = " at or after the start marker's line" if first else ""
            raise CheckError(f"no line of the bench log{after} matches the {side} marker {pattern!r}")
        first = hits[0]
        anchor = stamp_edge(marks[first][0], f"the {side} marker's line", period)
        where = f"the line '{marks[first][2]}'"
    else:
        return None, None, first
    edge = anchor + (offset or 0)
    return edge, f"edge {edge}, {offset or 0:+d} cycles from edge {anchor}, the last at or before {where}", first


def stamp(lines, pattern):
    """Times in ns of the bench's lines that match pattern after the stamp."""
    return [float(found.group(1)) for found in (re.match(r"\s*([\d.]+) ns  " + pattern + "$", line) for line in lines)
            if found]


def check_period(lines, period):
    """Fail unless the bench log prints the design description's core period, once."""
    printed = [float(found.group(1)) for found in map(PERIOD_LINE.search, lines) if found]
    if len(printed) != 1 or abs(printed[0] - period) > PERIOD_ROUNDING_NS:
        shown = ", ".join(f"{value} ns" for value in printed) or "nothing"
        raise CheckError(f"the bench log gives the core period as {shown}, {os.path.relpath(DESIGN, ROOT)} "
                         f"gives {period} ns")


def symbol_count(lines):
    """Data symbols that the block took in the run, from the bench's closing lines."""
    counts = [int(found.group(1)) for found in map(SYMBOL_LINE.match, lines) if found]
    if len(counts) != 1:
        raise CheckError(f"the bench log gives {len(counts)} counts of data symbols, one expected")
    return counts[0]


def energy_per_symbol_nj(power_mw, length_ns, symbols):
    """Energy of the window over its data symbols; mW times ns is pJ."""
    if symbols <= 0:
        return None
    return power_mw * length_ns / symbols / 1000


def saif_header(path):
    header = {}
    with open(path) as handle:
        for _ in range(40):
            line = handle.readline()
            found = re.match(r"\((TIMESCALE|DURATION) (.*)\)\s*$", line.strip())
            if found:
                header[found.group(1)] = found.group(2).strip()
    if "TIMESCALE" not in header or "DURATION" not in header:
        raise CheckError(f"{path} has no TIMESCALE or DURATION")
    return header


def nominal_voltage(corner):
    path = os.path.join(KIT, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")
    with open(path) as handle:
        found = re.search(r"nom_voltage\s*:\s*([\d.]+)", handle.read(20000))
    if not found:
        raise CheckError(f"{path} gives no nominal voltage")
    return float(found.group(1))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_power(arguments, saif, result, instances, log_path):
    environment = dict(os.environ, POWER_TOP_NETLIST=arguments.top_netlist,
                       POWER_PARTITION_NETLIST=arguments.partition_netlist, POWER_TOP_SPEF=arguments.top_spef,
                       POWER_PARTITION_SPEF=arguments.partition_spef, POWER_ACTIVITY=saif,
                       POWER_SCOPE=arguments.scope, POWER_CORNER=CORNER, POWER_RESULT=result,
                       POWER_INSTANCES=instances)
    command = [os.environ.get("OPENROAD", "openroad"), "-threads", os.environ.get("THREADS", "4"), "-no_splash",
               "-exit", TCL]
    reason = None
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError(f"cannot start OpenROAD: {error}") from error
        for line in process.stdout:
            log.write(line)
            if line.startswith("flat power:"):
                print("  " + line.rstrip(), flush=True)
            if "FAIL" in line or line.startswith("Error"):
                reason = line.strip()
        status = process.wait()
    if status != 0 or not os.path.isfile(result) or not os.path.isfile(instances):
        raise CheckError(f"the power session failed: {reason or f'status {status}'} (see {log_path})")


def read_result(path):
    result = {"pins": {}, "parasitics": {}, "power": {}, "tool": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "window" and len(fields) == 6:
                    result["window"] = dict(zip(("duration", "tick", "records", "outside", "used"),
                                                (int(fields[1]), float(fields[2]), *map(int, fields[3:]))))
                elif kind == "pins" and len(fields) == 9:
                    names = ("pins", "annotated", "unconnected", "clock", "clock_apart", "unused")
                    counts = dict(zip(names, map(int, fields[2:8])))
                    counts["unused_load"] = float(fields[8])
                    result["pins"][fields[1]] = counts
                elif kind == "parasitics" and len(fields) == 4:
                    result["parasitics"][fields[1]] = {"nets": int(fields[2]), "bare": int(fields[3])}
                elif kind == "power" and len(fields) == 7:
                    result["power"][(fields[1], fields[2])] = [int(fields[3])] + [float(value) for value in fields[4:]]
                elif kind == "tool" and len(fields) == 6:
                    result["tool"][fields[1]] = [float(value) for value in fields[2:]]
                elif kind == "libraries" and len(fields) > 1:
                    result["libraries"] = fields[1:]
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}: cannot read {line.strip()!r}") from None
    if "window" not in result or "total" not in result["tool"] or "libraries" not in result:
        raise CheckError(f"{path} has no window, no design power or no Liberty files")
    return result


def cycle_count(cycles):
    return f"{cycles:,}" if isinstance(cycles, int) else f"{cycles:,.1f}"


def milliwatts(values):
    internal, switching, leakage = values
    return {"internal": internal * 1e3, "switching": switching * 1e3, "leakage": leakage * 1e3,
            "total": (internal + switching + leakage) * 1e3}


def summarize(result, levels):
    """Power in mW of each level, total and by group, with the block's sum."""
    table = {}
    for level in levels + ["block"]:
        table[level] = {"groups": {}, "cells": {}}
        for group in GROUPS + ["fill"]:
            rows = [values for (name, kind), values in result["power"].items()
                    if kind == group and (level == "block" or name == level)]
            table[level]["cells"][group] = sum(row[0] for row in rows)
            table[level]["groups"][group] = milliwatts([sum(row[index] for row in rows) for index in (1, 2, 3)])
        # fill cells have no signal pins and count in the clock group, as in the tool's report
        clock = table[level]["groups"]["clock"]
        for part, value in table[level]["groups"].pop("fill").items():
            clock[part] += value
        table[level]["fill_cells"] = table[level]["cells"].pop("fill")
        table[level].update({part: sum(table[level]["groups"][group][part] for group in GROUPS)
                             for part in ("internal", "switching", "leakage", "total")})
    return table


def check_grouping(table, result):
    failures = []
    tool_total = result["tool"]["total"][3] * 1e3
    for group in GROUPS:
        ours = table["block"]["groups"][group]["total"]
        tool = result["tool"][group][3] * 1e3
        if abs(ours - tool) > GROUPING_TOLERANCE * tool_total:
            failures.append(f"the {group} group sums to {ours:.3f} mW over the instances, the tool's report "
                            f"gives {tool:.3f} mW")
    if abs(table["block"]["total"] - tool_total) > GROUPING_TOLERANCE * tool_total:
        failures.append(f"the instances sum to {table['block']['total']:.3f} mW, the tool's report gives "
                        f"{tool_total:.3f} mW")
    if result["tool"]["pad"][3] != 0:
        failures.append("the tool counts pad power, which the split leaves out")
    return failures


def check_instances(path, table, levels):
    """Rows of the instance table and the failures of its sums against each level's figures."""
    sums = {level: [0.0, 0.0, 0.0] for level in levels}
    rows = {level: 0 for level in levels}
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise CheckError(f"{path} lacks the header {' '.join(INSTANCE_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} cannot be read: {line.strip()[:80]!r}") from None
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(abs(values[3]), 1e-9):
                raise CheckError(f"{path} line {number}: the parts do not add up to the total")
            if fields[0] in seen:
                raise CheckError(f"{path} line {number}: instance {fields[0]} twice")
            seen.add(fields[0])
            head, _, rest = fields[0].partition("/")
            level = head if head in PARTITIONS and rest else levels[0]
            rows[level] += 1
            for index in range(3):
                sums[level][index] += values[index]

    # The table and the figures hold the same numbers, summed in another order.
    failures = []
    for level in levels:
        figures = table[level]
        cells = sum(figures["cells"].values()) + figures["fill_cells"]
        if rows[level] != cells:
            failures.append(f"the instance table holds {rows[level]:,} cells of {level}, the report {cells:,}")
        for index, part in enumerate(("internal", "switching", "leakage")):
            summed = sums[level][index] * 1e3
            if abs(summed - figures[part]) > 1e-6 * max(figures["total"], 1e-6):
                failures.append(f"the instance table gives {level} {summed:.6f} mW {part} power, the report "
                                f"{figures[part]:.6f} mW")
    total = sum(sum(values) for values in sums.values()) * 1e3
    if abs(total - table["block"]["total"]) > 1e-6 * table["block"]["total"]:
        failures.append(f"the instance table sums to {total:.6f} mW, the report to {table['block']['total']:.6f} mW")
    return sum(rows.values()), total, failures


def write_report(path, summary):
    table = summary["power"]
    levels = [summary["top"]] + PARTITIONS
    lines = [f"Flat power of {summary['top']}, {summary['corner']} corner, {summary['run']} run", ""]
    lines.append(f"Run: {summary['bench']} {' '.join('+' + word for word in summary['plusargs'])} on "
                 f"{summary['netlists']['top']}, with {summary['netlists']['partition']} as "
                 f"{', '.join(PARTITIONS)} and the kit's SRAM model; {summary['bench_result']} "
                 f"(log {summary['simulation_log']})")
    window = summary["window"]
    lines.append(f"Window: {window['start_ns']:.3f} ns to {window['end_ns']:.3f} ns ({window['length_ns']:.3f} ns, "
                 f"{cycle_count(window['core_cycles'])} core cycles of {window['period_ns']} ns), the toggles after "
                 f"its start up to and including its end")
    lines.append(f"  start at rising core_clk {window['start']}")
    stopped = window["end_edge"] is not None
    lines.append(f"  end at {'rising core_clk ' if stopped else ''}{window['end']}")
    lines.append(f"  activity from the same run again{', stopped at the end,' if stopped else ''} with the same "
                 f"lines printed up to there (log {window['activity_log']})")
    energy = summary["energy_per_symbol_nj"]
    if energy is not None:
        lines.append(f"Energy per symbol: {energy:.3f} nJ, the block's {table['block']['total']:.3f} mW over the "
                     f"window's {window['length_ns']:.3f} ns for the {window['symbols']:,} data symbols that it took "
                     f"in the run")
    else:
        lines.append(f"Energy per symbol: not given, {window['symbols_note']}")
    lines.append(f"Corner: {summary['corner']}, the kit's cell and SRAM views; parasitics "
                 f"{summary['parasitics']['top']} and {summary['parasitics']['partition']} on each copy; "
                 f"constraints {summary['constraints']}")
    pins = summary["pins"]
    lines.append(f"Activity: {pins['annotated']:,} of {pins['pins']:,} leaf pins ({pins['annotated_percent']:.2f}%) "
                 f"from the simulation, {pins['missing']:,} without ({pins['missing_percent']:.2f}%, limit "
                 f"{MISSING_LIMIT:.0f}%; {pins['unconnected']:,} of them on no net)")
    lines.append(f"  {pins['clock']:,} clock pins take the clock's own activity, {pins['clock_apart']} of them more "
                 f"than 1% from the simulated")
    lines.append(f"  {pins['unused']:,} pins on the SRAM read-data nets keep no activity in the tool's propagation, so "
                 f"the switching on these nets (about {summary['left_out_mw']:.3f} mW) is not in the figures")
    instances = summary["instances"]
    lines.append(f"Instances: {instances['rows']:,} rows in {instances['table']}, {instances['total_mw']:.3f} mW in all, "
                 f"checked against the figures of each level below")
    lines.append("")
    header = f"{'Level':<9}{'Total':>9}{'Internal':>10}{'Switching':>11}{'Leakage':>9}" + \
        "".join(f"{group.capitalize():>15}" for group in GROUPS) + "   (mW)"
    lines.append(header)
    for level in levels + ["block"]:
        row = table[level]
        lines.append(f"{level:<9}{row['total']:9.3f}{row['internal']:10.3f}{row['switching']:11.3f}"
                     f"{row['leakage']:9.4f}" + "".join(f"{row['groups'][group]['total']:15.3f}" for group in GROUPS))
    lines.append("")
    lines.append(f"{'Block':<15}{'Total':>9}{'Internal':>10}{'Switching':>11}{'Leakage':>9}{'Cells':>9}   (mW)")
    for group in GROUPS:
        part = table["block"]["groups"][group]
        lines.append(f"{group:<15}{part['total']:9.3f}{part['internal']:10.3f}{part['switching']:11.3f}"
                     f"{part['leakage']:9.4f}{table['block']['cells'][group]:9,}")
    lines.append(f"The clock group also holds the {table['block']['fill_cells']:,} fill cells, which have no "
                 f"signal pins, as the tool's report counts them.")
    lines.append("")
    lines.append(summary["verdict"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def given_window(arguments):
    return any(getattr(arguments, name) is not None for name in ("from_ns", "from_log", "to_ns", "to_log"))


def window_run(arguments, bench, files, plusargs, seed, outputs, period):
    """Window of a run, found in a run to the end, and its activity from a second run that stops there.

    The resets' release moves with the core period and the seed, so the
    window's start is only known once the first run is done."""

    # The bench reads its case files from the folder that it runs in.
    for folder in arguments.data:
        link = os.path.join(arguments.work, folder)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        if os.path.islink(link):
            os.remove(link)
        if not os.path.exists(link):
            os.symlink(os.path.join(ROOT, folder), link)

    print(f"flat_power: {bench} {' '.join('+' + word for word in plusargs)} on {arguments.top_netlist} and "
          f"{arguments.partition_netlist}, log in {outputs['simulation.log']}", flush=True)
    status, lines = simulate(arguments.work, bench, files, outputs["simulation.log"], plusargs=plusargs, seed=seed,
                             timeout=arguments.timeout, defines=[f"DIVRX_LANES={arguments.lanes}"],
                             show=r"BENCH|FIGURE|\s*[\d.]+ ns  (resets released|memory test|test )")
    if status != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise CheckError(f"the bench run did not pass (status {status}, see {outputs['simulation.log']})")

    # find the ends of the window in the log
    check_period(lines, period)
    releases = stamp(lines, "resets released")
    ends = stamp(lines, r"\d+ core resets, .* errors")
    if len(releases) != 1 or len(ends) != 1:
        raise CheckError("the bench log gives no single reset release or end of run")
    release_edge = stamp_edge(releases[0], "the resets' release", period) + 1
    marks = [(float(found.group(1)), found.group(2), line.strip()) for found, line in
             ((STAMPED.match(line), line) for line in lines) if found]
    start, start_text, first = boundary("start", arguments.from_ns, arguments.from_log, arguments.from_offset,
                                        marks, 0, period)
    end, end_text, _ = boundary("end", arguments.to_ns, arguments.to_log, arguments.to_offset, marks,
                                first if arguments.from_log is not None else 0, period)
    if start is None:
        start = release_edge
        start_text = f"edge {start}, the first after the resets' release at {releases[0]} ns"
    if start < release_edge:
        raise CheckError(f"the window starts at edge {start}, before edge {release_edge}, the first after the "
                         f"resets' release")
    if end is not None and edge_ns(end, period) > ends[0] - STAMP_ROUNDING_NS:
        raise CheckError(f"the window ends at edge {end} ({edge_ns(end, period):.3f} ns), not before the run ends at "
                         f"{ends[0]} ns")
    start_ps = round(edge_ns(start, period) * 1000)
    end_ps = round(edge_ns(end, period) * 1000) if end is not None else None
    cycles = end - start if end is not None else (ends[0] - start_ps / 1000) / period
    if cycles <= 0:
        raise CheckError(f"the window from edge {start} to edge {end} is empty")
    if cycles < MINIMUM_CYCLES:
        raise CheckError(f"the window from edge {start} to edge {end} holds {cycles} core cycles, under "
                         f"{MINIMUM_CYCLES}")
    print(f"flat_power: bench PASS at a core period of {period} ns, window start at {start_text}", flush=True)
    print(f"flat_power: window end at {end_text or 'the end of the run'}", flush=True)

    # The bench counts data symbols over the whole run only, and takes none
    # before the resets' release, so a count is given for that window alone.
    if start == release_edge and end is None:
        symbols = symbol_count(lines)
        symbols_note = f"{symbols} data symbols taken in the run"
    else:
        symbols = None
        symbols_note = ("the bench counts its data symbols over the whole run, and this window does not run from "
                        "the resets' release to the end")
    print(f"flat_power: {symbols_note}", flush=True)

    # run the same seed again, writing the window's activity
    print(f"flat_power: the same run again for the activity of {start_ps / 1000:.3f} to "
          f"{(end_ps / 1000 if end_ps is not None else ends[0]):.3f} ns, log in {outputs['activity.log']}", flush=True)
    activity = (outputs["activity.saif"], f"{bench}.{DUT}", start_ps) + ((end_ps,) if end_ps is not None else ())
    status, window_lines = simulate(arguments.work, bench, files, outputs["activity.log"], plusargs=plusargs,
                                    seed=seed, timeout=arguments.timeout, defines=[f"DIVRX_LANES={arguments.lanes}"],
                                    activity=activity)
    if end is None and (status != 0 or "BENCH PASS" not in window_lines or "BENCH FAIL" in window_lines):
        raise CheckError(f"the activity run did not pass (status {status}, see {outputs['activity.log']})")
    if end is not None and status != 0:
        raise CheckError(f"the activity run did not stop cleanly at the window's end (status {status}, see "
                         f"{outputs['activity.log']})")
    if not os.path.isfile(outputs["activity.saif"]):
        raise CheckError(f"the simulation wrote no activity file {outputs['activity.saif']}")

    # The second run is only taken for the first if it printed the same
    # lines up to the window's end.
    printed = [line for line in lines if STAMPED.match(line)]
    again = [line for line in window_lines if STAMPED.match(line)]
    if end is None:
        same = again == printed
    else:
        before = [line for line in printed if float(STAMPED.match(line).group(1)) < end_ps / 1000 - STAMP_ROUNDING_NS]
        same = again == printed[:len(again)] and len(again) >= len(before)
    if not same:
        raise CheckError(f"the activity run printed other lines than the bench run (see {outputs['activity.log']})")

    # check the activity file against the window
    header = saif_header(outputs["activity.saif"])
    if header["TIMESCALE"].replace(" ", "") != "1ps":
        raise CheckError(f"the activity counts in {header['TIMESCALE']}, the window was given in ps")
    duration = int(header["DURATION"])
    if end is not None and duration != end_ps - start_ps:
        raise CheckError(f"the activity covers {duration} ps, the window {end_ps - start_ps} ps")
    end_ns = start_ps / 1000 + duration / 1000
    if end is None and abs(end_ns - ends[0]) > 0.06:
        raise CheckError(f"the activity ends at {end_ns:.3f} ns, the bench at {ends[0]} ns")
    start_ns = start_ps / 1000
    print(f"flat_power: window {start_ns:.3f} ns to {end_ns:.3f} ns, activity run "
          f"{'stopped there' if end is not None else 'passed'}", flush=True)
    return {"start_ns": start_ns, "end_ns": end_ns, "length_ns": end_ns - start_ns, "core_cycles": cycles,
            "period_ns": period, "release_ns": releases[0], "start_edge": start, "end_edge": end,
            "start": start_text, "end": end_text or "the end of the run", "activity_log": outputs["activity.log"],
            "symbols": symbols, "symbols_note": symbols_note}


def run(arguments):
    """Verdict line of the check; a fault that stops it raises."""
    failures = []
    start = time.time()

    # check the inputs
    for label, path in (("netlist", arguments.top_netlist), ("netlist", arguments.partition_netlist),
                        ("parasitics file", arguments.top_spef), ("parasitics file", arguments.partition_spef)):
        if not os.path.isfile(path):
            raise CheckError(f"missing {label} {path}")
    period = core_period_ns("divrx")
    print(f"flat_power: core period {period} ns from {os.path.relpath(DESIGN, ROOT)}", flush=True)
    top, bench, bench_files, arguments.data, test, plusargs, seed = bench_run(period, arguments.plusargs)
    files = bench_files + [arguments.top_netlist, arguments.partition_netlist] + model_files()
    voltage = nominal_voltage(CORNER)
    os.makedirs(arguments.work, exist_ok=True)
    outputs = {name: os.path.join(arguments.work, name) for name in
               ("activity.saif", "simulation.log", "activity.log", "power.tsv", "instances.tsv", "openroad.log",
                "flat_power.txt", "flat_power.json")}
    for path in outputs.values():
        if os.path.exists(path):
            os.remove(path)

    # Others can rebuild a netlist while this runs, so each is hashed
    # before and after, and the table's readers check the hash.
    digests = {"top": sha256(arguments.top_netlist), "partition": sha256(arguments.partition_netlist)}

    # run the bench on the final netlists, writing the window's activity
    arguments.scope = f"{bench}/{DUT}"
    given = given_window(arguments) or arguments.plusargs is not None
    window = window_run(arguments, bench, files, plusargs, seed, outputs, period)
    start_ns, end_ns = window["start_ns"], window["end_ns"]

    # measure the power of the flat design
    print(f"flat_power: power at {CORNER} in OpenROAD, log in {outputs['openroad.log']}", flush=True)
    run_power(arguments, outputs["activity.saif"], outputs["power.tsv"], outputs["instances.tsv"],
              outputs["openroad.log"])
    result = read_result(outputs["power.tsv"])
    for part, path in (("top", arguments.top_netlist), ("partition", arguments.partition_netlist)):
        if sha256(path) != digests[part]:
            raise CheckError(f"{path} changed during the run")
    if abs(result["window"]["duration"] * result["window"]["tick"] * 1e9 - window["length_ns"]) > 0.001:
        failures.append("the power session read another window than the activity file's header gives")
    levels = [top] + PARTITIONS
    missing_levels = [level for level in levels if level not in result["pins"]]
    if missing_levels:
        raise CheckError(f"no pin counts for {', '.join(missing_levels)}")
    table = summarize(result, levels)
    failures += check_grouping(table, result)

    # check the instance table against the figures
    print(f"flat_power: checking the instance table {outputs['instances.tsv']}", flush=True)
    rows, table_total, table_failures = check_instances(outputs["instances.tsv"], table, levels)
    failures += table_failures

    # count the pins with activity
    pins = {name: sum(result["pins"][level][name] for level in levels)
            for name in ("pins", "annotated", "unconnected", "clock", "clock_apart", "unused")}
    pins["missing"] = pins["pins"] - pins["annotated"]
    pins["annotated_percent"] = 100.0 * pins["annotated"] / pins["pins"]
    pins["missing_percent"] = 100.0 * pins["missing"] / pins["pins"]
    pins["levels"] = {level: result["pins"][level] for level in levels}
    if pins["missing_percent"] > MISSING_LIMIT:
        failures.append(f"activity missing on {pins['missing']:,} of {pins['pins']:,} leaf pins "
                        f"({pins['missing_percent']:.2f}%), more than {MISSING_LIMIT:.0f}%")
    left_out_mw = 0.5 * voltage ** 2 * sum(result["pins"][level]["unused_load"] for level in levels) * 1e3

    total = table["block"]["total"]
    energy = None if window["symbols"] is None else energy_per_symbol_nj(total, window["length_ns"], window["symbols"])
    split = ", ".join(f"{level} {table[level]['total']:.3f}" for level in levels)
    over = f"{start_ns:.3f} to {end_ns:.3f} ns"
    if given:
        over += f" ({cycle_count(window['core_cycles'])} core cycles of the {test} run)"
    if failures:
        verdict = "FAIL flat_power: " + "; ".join(failures)
    else:
        verdict = (f"PASS flat_power: {total:.3f} mW ({split} mW) at {CORNER} over {over}, activity on "
                   f"{pins['annotated_percent']:.2f}% of {pins['pins']:,} leaf pins, instance table of {rows:,} rows")
    summary = {
        "top": top, "run": test, "bench": bench, "plusargs": plusargs, "seed": seed, "bench_result": "BENCH PASS",
        "simulation_log": outputs["simulation.log"], "corner": CORNER,
        "netlists": {"top": arguments.top_netlist, "partition": arguments.partition_netlist},
        "netlist_sha256": digests, "libraries": result["libraries"],
        "parasitics": {"top": arguments.top_spef, "partition": arguments.partition_spef},
        "parasitics_check": result["parasitics"],
        "constraints": "constraints/divrx.func.sdc", "window": window, "pins": pins,
        "left_out_mw": left_out_mw, "power": table, "energy_per_symbol_nj": energy,
        "instances": {"table": outputs["instances.tsv"], "rows": rows, "total_mw": table_total},
        "tool_report_mw": {group: milliwatts(values[:3]) for group, values in result["tool"].items()},
        "seconds": round(time.time() - start, 1), "verdict": verdict,
    }
    write_report(outputs["flat_power.txt"], summary)
    with open(outputs["flat_power.json"], "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    with open(outputs["flat_power.txt"]) as handle:
        print(handle.read().rstrip().rpartition("\n")[0])
    print(f"flat_power: report {outputs['flat_power.txt']}, figures {outputs['flat_power.json']}, "
          f"{summary['seconds']:.0f} s")
    return verdict


def main():
    build = os.path.join(ROOT, "build")
    parser = argparse.ArgumentParser(description="Flat power of both levels on a top bench run, by default the "
                                     "workload run from the reset release to its end")
    parser.add_argument("--top-netlist", default=os.path.join(build, "divrx", "final.v"))
    parser.add_argument("--partition-netlist", default=os.path.join(build, "divrx_comb", "final.v"))
    parser.add_argument("--top-spef", default=os.path.join(build, "signoff", "divrx", "parasitics", f"{CORNER}.spef"))
    parser.add_argument("--partition-spef",
                        default=os.path.join(build, "signoff", "divrx_comb", "parasitics", f"{CORNER}.spef"))
    parser.add_argument("--work", default=os.path.join(build, "checks", "flat_power"))
    parser.add_argument("--lanes", type=int, default=3, choices=(1, 2, 3), help="LANES of the netlists")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--plusargs", help="another bench run, such as '+test=vectors +seed=4'")
    for side, default in (("from", "the first rising core_clk edge after the resets' release"),
                          ("to", "the end of the run")):
        parser.add_argument(f"--{side}-ns", type=float, metavar="NS",
                            help=f"window {side} the last rising core_clk edge at or before this time ({default} "
                                 f"if no time or marker is given)")
        parser.add_argument(f"--{side}-log", metavar="REGEX",
                            help=f"window {side} the last rising core_clk edge at or before the first stamped "
                                 f"bench line{' from the start marker on' if side == 'to' else ''} that matches")
        parser.add_argument(f"--{side}-offset", type=int, metavar="CYCLES", help="core cycles added to that edge")
    arguments = parser.parse_args()
    for side in ("from", "to"):
        nanoseconds, pattern, offset = (getattr(arguments, f"{side}_{name}") for name in ("ns", "log", "offset"))
        if nanoseconds is not None and pattern is not None:
            parser.error(f"give --{side}-ns or --{side}-log, not both")
        if offset is not None and nanoseconds is None and pattern is None:
            parser.error(f"--{side}-offset needs --{side}-ns or --{side}-log")
        if pattern is not None:
            try:
                re.compile(pattern)
            except re.error as error:
                parser.error(f"--{side}-log {pattern!r}: {error}")
    for name in ("top_netlist", "partition_netlist", "top_spef", "partition_spef", "work"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))

    try:
        verdict = run(arguments)
    except (CheckError, SimulationError, OSError, ValueError, KeyError) as error:
        verdict = f"FAIL flat_power: {error}"
    print(verdict)
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
