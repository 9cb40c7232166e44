#!/usr/bin/env python3
# Latency check at the SRAM pins

import argparse
import os
import random
import sys
from collections import defaultdict, deque

from simulation import ROOT, SimulationError, core_period_ns, model_files, rtl_files, simulate

sys.path.insert(0, os.path.join(ROOT, "model"))

from divrx_model import (ADDR_MARK, BITS, LANES, LLRS_PER_WORD, PARTITIONS, PATH_VALUES, beat_line,  # noqa: E402
                         bit_address, interleave, item_beats, partition_beats, path_beats, read_address,
                         run_beats)

BENCH = os.path.join(ROOT, "tests", "latency", "latency_tb.sv")
PATTERN = 0
READS = BITS // 2
FIFO_WORDS = 32
SPECIFIED = {"buffer_to_psum": 8, "psum_to_fifo": 6}
LIMITS = {"buffer_to_psum": 11, "psum_to_fifo": 7}
HALF_MASKS = {0x0000FFFF: 0, 0xFFFF0000: 1}


def write_stimulus(path, seed):
    generator = random.Random(seed)
    values = [tuple(generator.randint(-2048, 2047) for _ in range(4)) for _ in range(512)]
    beats = item_beats([("cfg", [(ADDR_MARK, 0)]), ("data", values)])
    with open(path, "w") as handle:
        handle.write("".join(beat_line(*beat) + "\n" for beat in beats))
    return run_beats(beats).words


def read_events(path):
    events = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            kind, *fields = line.split()
            if kind == "bank_write":
                events[kind].append(tuple(int(value) for value in fields[:4]) +
                                    (int(fields[4], 16), int(fields[5], 16)))
            elif kind == "llr_word":
                events[kind].append((int(fields[0]), int(fields[1], 16)))
            else:
                events[kind].append(tuple(int(value) for value in fields))
    return events


def read_edges(events):
    """Words read from each partition's buffer on each edge, both ports together."""
    reads = defaultdict(lambda: defaultdict(set))
    for edge, part, address in events["buffer_read"]:
        reads[part][edge].add(address)
    return reads


def lanes_read(events, problems):
    """The lane count that the read edges of one symbol give: 512 at one lane, 256 at two, 172 at three."""
    counts = {2 * path_beats(lanes): lanes for lanes in (1, 2, 3)}
    found = {len(edges) for edges in read_edges(events).values()}
    if len(found) != 1 or next(iter(found)) not in counts:
        problems.append(f"buffer read edges per partition {sorted(found)}, none of {sorted(counts)}")
        return None
    return counts[next(iter(found))]


def buffer_to_psum(events, problems, lanes):
    """Edges from the buffer read of each beat to the bank writes of its values."""
    writes = defaultdict(deque)
    parities = set()
    for edge, part, bank, word, mask, _ in events["bank_write"]:
        if mask in HALF_MASKS:
            writes[(part, bank, word & 0x7F, HALF_MASKS[mask])].append(edge)
            parities.add(word >> 7)
    if len(parities) != 1:
        problems.append(f"accumulation writes use word parities {sorted(parities)}")
        return []

    # beat c of path p is read on the c-th read edge of that path
    beats = [(path, [m for m in group if m is not None]) for path in range(2) for group in partition_beats(lanes)]
    reads = read_edges(events)
    latencies = []
    for part in range(PARTITIONS):
        edges = sorted(reads[part])
        if len(edges) != len(beats):
            problems.append(f"partition {part} buffer is read on {len(edges)} edges, {len(beats)} beats expected")
            continue
        for edge, (path, values) in zip(edges, beats):
            words = {128 * path + m // 2 for m in values}
            if not words <= reads[part][edge]:
                problems.append(f"partition {part} reads words {sorted(reads[part][edge])} at edge {edge}, "
                                f"the beat of path {path} values {values} needs {sorted(words)}")
                continue
            for m in values:
                bank, word, half = bit_address(interleave(PATTERN, path, 4 * m + part), 0)
                queue = writes[(part, bank, word, half)]
                if not queue:
                    problems.append(f"partition {part} path {path} value {m} has no bank write")
                    continue
                latencies.append(queue.popleft() - edge)
    left = sum(len(queue) for queue in writes.values())
    if left:
        problems.append(f"{left} bank writes match no buffer read")
    return latencies


def psum_to_fifo(events, problems):
    """Edges from each read-out read of a bank to the FIFO write of its two LLRs."""
    reads = defaultdict(list)
    for edge, part, bank, word in sorted(events["bank_read"]):
        reads[part].append((edge, bank, word))
    accumulated = 2 * PATH_VALUES

    readout = []
    for part in range(PARTITIONS):
        own = reads[part][accumulated:]
        if len(own) != READS:
            problems.append(f"partition {part} has {len(own)} read-out reads, {READS} expected")
            return []
        parity = own[0][2] >> 7
        for i, (edge, bank, word) in enumerate(own):
            if (bank, word) != read_address(i, parity):
                problems.append(f"partition {part} read-out read {i} is bank {bank} word {word}")
                return []
        readout.append([edge for edge, _, _ in own])
    if any(edges != readout[0] for edges in readout):
        problems.append("the partitions read out on different edges")

    fields = defaultdict(set)
    for edge, word, field in events["field_write"]:
        fields[edge].add((word, field))
    writes = sorted(fields.items())
    if len(writes) != READS:
        problems.append(f"{len(writes)} FIFO write edges, {READS} expected")
        return []
    latencies = []
    for i, ((edge, written), read_edge) in enumerate(zip(writes, readout[0])):
        expected = {(((2 * i + lane) // LLRS_PER_WORD) % FIFO_WORDS, (2 * i + lane) % LLRS_PER_WORD) for lane in range(2)}
        if not expected <= written:
            problems.append(f"read-out {i} wrote FIFO fields {sorted(written)}, expected {sorted(expected)}")
            return []
        latencies.append(edge - read_edge)
    return latencies


def run(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    stimulus = os.path.join(arguments.work, "stimulus.hex")
    events_path = os.path.join(arguments.work, "events.txt")
    expected_words = write_stimulus(stimulus, arguments.seed)
    period = core_period_ns("divrx")
    print(f"latency_check: one symbol of random values (seed {arguments.seed}) behind a group start mark, "
          f"pattern {PATTERN}, LANES {arguments.lanes or LANES}, {len(expected_words)} words expected, core period "
          f"{period} ns", flush=True)
    if os.path.exists(events_path):
        os.remove(events_path)

    log_path = os.path.join(arguments.work, "simulation.log")
    defines = [f"DIVRX_LANES={arguments.lanes}"] if arguments.lanes else []
    plusargs = [f"stimulus={stimulus}", f"events={events_path}", f"period_ns={period}"]
    status, lines = simulate(arguments.work, "latency_tb", [BENCH] + rtl_files("divrx", arguments.rtl) + model_files(),
                             log_path, plusargs=plusargs, seed=arguments.seed, timeout=arguments.timeout,
                             show=r"latency:", defines=defines)
    if status != 0 or "latency run done" not in lines or not os.path.exists(events_path):
        return [f"the simulation failed (see {log_path})"]

    events = read_events(events_path)
    print(f"latency_check: {len(events['buffer_read'])} buffer reads, {len(events['bank_read'])} bank reads, "
          f"{len(events['bank_write'])} bank writes, {len(events['field_write'])} FIFO field writes")
    failures = []
    for edge, part, address in events["buffer_clash"][:5]:
        print(f"  buffer {part}: port B read and write on edge {edge}, address {address}")
    if events["buffer_clash"]:
        failures.append(f"a buffer write met a port B read on {len(events['buffer_clash'])} edges")
    words = [word for _, word in sorted(events["llr_word"])]
    if words != expected_words:
        wrong = sum(1 for got, want in zip(words, expected_words) if got != want)
        failures.append(f"the LLR words differ from the reference model ({wrong} of {len(expected_words)}, "
                        f"{len(words)} received)")

    problems = []
    lanes = lanes_read(events, problems)
    if lanes is None:
        failures.append(f"the buffer reads give no lane count ({problems[0]})")
        lanes = arguments.lanes or LANES
    elif lanes != (arguments.lanes or LANES):
        failures.append(f"the buffer is read as at LANES {lanes}, the build is at {arguments.lanes or LANES}")
    print(f"latency_check: buffer read as at LANES {lanes}")
    for name, measure, count in (("buffer_to_psum", lambda found, problems: buffer_to_psum(found, problems, lanes),
                                  2 * BITS),
                                 ("psum_to_fifo", psum_to_fifo, READS)):
        problems = []
        latencies = measure(events, problems)
        for problem in problems[:5]:
            print(f"  {name}: {problem}")
        if problems:
            failures.append(f"{name} could not be matched ({len(problems)} problems)")
            continue
        figures = sorted(set(latencies))
        if len(latencies) != count:
            failures.append(f"{name} has {len(latencies)} samples, {count} expected")
        if len(figures) == 1:
            print(f"latency {name} {figures[0]}")
        else:
            print(f"latency {name} {'/'.join(str(figure) for figure in figures)}")
            failures.append(f"{name} varies between {figures[0]} and {figures[-1]} edges")
        print(f"  {name}: {len(latencies)} samples, specification {SPECIFIED[name]}, limit {LIMITS[name]}")
        if figures and figures[-1] > LIMITS[name]:
            failures.append(f"{name} of {figures[-1]} edges is over the limit of {LIMITS[name]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Measure the two latencies at the SRAM pins")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "latency"))
    parser.add_argument("--lanes", type=int, choices=(1, 2, 3),
                        help=f"build the RTL at this LANES (default: the built value, {LANES})")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    try:
        failures = run(arguments)
    except (SimulationError, OSError, ValueError) as error:
        failures = [str(error)]
    if failures:
        print("FAIL latency_check: " + "; ".join(failures))
        return 1
    print("PASS latency_check: both latencies fixed and within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
