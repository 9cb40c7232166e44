#!/usr/bin/env python3
# Interleaver table check

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from divrx_model import (BITS, PARTITIONS, PATH_VALUES, PATTERNS, SUBCARRIERS, bit_address, interleave,  # noqa: E402
                         partition_beats)

COPY_LIMIT = 7
FORWARD_DISTANCES = (1, 2, 3)
CHECKED_LANES = (2, 3)


def parse_overrides(texts):
    table = dict(PATTERNS)
    for text in texts:
        pattern, multiplier = (int(part, 0) for part in text.split("="))
        if pattern not in table:
            raise SystemExit(f"no pattern {pattern}")
        groups, _, step = table[pattern]
        table[pattern] = (groups, multiplier, step)
        print(f"override: pattern {pattern} multiplier {multiplier}")
    return table


def beats(lanes, j):
    """Subcarriers of each beat of one path at partition j, idle lanes left out."""
    for group in partition_beats(lanes):
        yield [4 * m + j for m in group if m is not None]


def slices(table, pattern):
    return range(2 * table[pattern][0])


def check_permutation(table, pattern):
    bad = []
    for r in slices(table, pattern):
        if len({interleave(pattern, r, k, table) for k in range(SUBCARRIERS)}) != BITS:
            bad.append(r)
    return bad


def count_bank_conflicts(table, pattern, lanes):
    checked = conflicts = 0
    for r in slices(table, pattern):
        for j in range(PARTITIONS):
            for group in beats(lanes, j):
                banks = [bit_address(interleave(pattern, r, k, table), 0)[0] for k in group]
                checked += 1
                if len(set(banks)) != len(banks):
                    conflicts += 1
    return checked, conflicts


def straddling_conflicts(table, pattern, lanes):
    """Beats with a shared bank if fixed groups of lanes ran across the path boundary."""
    found = []
    for t in range(table[pattern][0]):
        for j in range(PARTITIONS):
            values = [(2 * t + path, 4 * m + j) for path in range(2) for m in range(PATH_VALUES)]
            for start in range(0, len(values), lanes):
                group = values[start:start + lanes]
                banks = [bit_address(interleave(pattern, r, k, table), 0)[0] for r, k in group]
                if len(set(banks)) != len(banks):
                    found.append((j, 2 * t, start // lanes))
    return found


def max_copies(table, pattern):
    copies = [[0] * BITS for _ in range(PARTITIONS)]
    for r in slices(table, pattern):
        for k in range(SUBCARRIERS):
            copies[k % PARTITIONS][interleave(pattern, r, k, table)] += 1
    return max(max(row) for row in copies)


def word_distances(table, pattern, lanes):
    distances = {}
    for j in range(PARTITIONS):
        # run the beats of a group back to back, with no gap between symbols
        previous = {}
        index = 0
        for r in slices(table, pattern):
            for group in beats(lanes, j):
                for k in group:
                    word = bit_address(interleave(pattern, r, k, table), 0)[:2]
                    if word in previous:
                        earlier_index, earlier_r = previous[word]
                        if earlier_r == r:
                            kind = "slice"
                        elif r == earlier_r + 1 and r % 2:
                            kind = "path"
                        elif r == earlier_r + 1:
                            kind = "symbol"
                        else:
                            kind = "later slice"
                        key = (index - earlier_index, kind)
                        distances[key] = distances.get(key, 0) + 1
                    previous[word] = (index, r)
                index += 1
    return distances


def describe(distances, window):
    near = {key: count for key, count in distances.items() if key[0] <= window}
    text = ", ".join(f"{distance} ({kind}, {count})" for (distance, kind), count in sorted(near.items()))
    closest = min((distance for distance, _ in distances), default=None)
    return f"{text or 'none'}; closest {closest}"


def check_table(table, window):
    """Print the checks of every pattern and return the faults found."""
    failures = []
    forwarded = {}
    straddling = 0

    for pattern in sorted(table):
        groups, multiplier, step = table[pattern]
        print(f"pattern {pattern}: G {groups}, A {multiplier}, D {step}, {2 * groups} slices")

        # each slice a permutation
        bad = check_permutation(table, pattern)
        print(f"  permutation: {2 * groups - len(bad)} of {2 * groups} slices")
        if bad:
            failures.append(f"pattern {pattern}: slices {bad} are not permutations")

        # lanes of a beat in distinct banks
        for lanes in CHECKED_LANES:
            checked, conflicts = count_bank_conflicts(table, pattern, lanes)
            print(f"  LANES {lanes} distinct banks: {checked} beats, {conflicts} with a shared bank")
            if conflicts:
                failures.append(f"pattern {pattern}: {conflicts} beats with two lanes in one bank at LANES {lanes}")

        # groups of three across the path boundary, for comparison only
        found = straddling_conflicts(table, pattern, 3)
        straddling += len(found)
        where = ", ".join(f"partition {j} slices {r}/{r + 1} beat {c}" for j, r, c in found)
        print(f"  LANES 3 groups across the path boundary, for comparison: {len(found)} with a shared bank"
              + (f" ({where})" if where else ""))

        # copies of a bit per partition
        most = max_copies(table, pattern)
        print(f"  copies of one bit in one partition: at most {most} (limit {COPY_LIMIT})")
        if most > COPY_LIMIT:
            failures.append(f"pattern {pattern}: {most} copies of one bit in a partition")

        # same-word distances for the forwarding
        for lanes in (3, 2, 1):
            distances = word_distances(table, pattern, lanes)
            print(f"  LANES {lanes} same-word distances up to {window} beats "
                  f"(boundary, updates): {describe(distances, window)}")
            if any(distance == 0 for distance, _ in distances):
                failures.append(f"pattern {pattern}: two lanes of one beat update one word at LANES {lanes}")
            forwarded.setdefault(lanes, set()).update(
                distance for distance, _ in distances if distance in FORWARD_DISTANCES)

    for lanes in (3, 2):
        print(f"LANES {lanes} forwarding distances that occur: " +
              (", ".join(str(distance) for distance in sorted(forwarded[lanes])) or "none"))
    print(f"LANES 3 groups across the path boundary would put two lanes in one bank in {straddling} beats")
    return failures


# Tables that the check must reject: an even multiplier breaks the
# permutation and puts lanes 0 and 2 of a LANES 3 beat in one bank, and a
# multiple of 4 also puts both lanes of a LANES 2 beat in one bank.
SELF_TESTS = (
    ({0: 174}, ("not permutations", "at LANES 3")),
    ({2: 420}, ("not permutations", "at LANES 2", "at LANES 3")),
)


def self_test(window):
    missed = []
    for overrides, expected in SELF_TESTS:
        table = dict(PATTERNS)
        for pattern, multiplier in overrides.items():
            groups, _, step = table[pattern]
            table[pattern] = (groups, multiplier, step)
        print(f"self-test: multipliers {overrides}")
        failures = check_table(table, window)
        for failure in failures:
            print(f"  {failure}")
        for text in expected:
            if not any(text in failure for failure in failures):
                missed.append(f"{overrides} gave no fault with '{text}'")
    if missed:
        for text in missed:
            print(f"  {text}")
        print(f"FAIL: the check missed {len(missed)} faults of its bad tables")
        return 1
    print(f"PASS: the check rejects all {len(SELF_TESTS)} bad tables")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the interleaver table of every repetition pattern")
    parser.add_argument("--multiplier-override", action="append", default=[], metavar="PATTERN=A",
                        help="replace a pattern's multiplier, to see the check fail")
    parser.add_argument("--self-test", action="store_true",
                        help="run the check on tables with bad multipliers and pass only if it rejects them")
    parser.add_argument("--window", type=int, default=8, help="largest distance in beats to report")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.window)

    table = parse_overrides(args.multiplier_override)
    failures = check_table(table, args.window)
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL: {len(failures)} faults in the interleaver table")
        return 1
    print(f"PASS: {len(table)} patterns, every slice and partition, LANES " +
          " and ".join(str(lanes) for lanes in CHECKED_LANES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
