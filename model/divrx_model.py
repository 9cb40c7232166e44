#!/usr/bin/env python3
# DIVRX reference model

import argparse
import sys

SYMBOL_BEATS = 512
PATH_BEATS = 256
SUBCARRIERS = 1024
BITS = 1024
PARTITIONS = 4
BANKS = 4
BANK_WORDS = 256
LLRS_PER_WORD = 5
GROUP_WORDS = 205

# values per cycle into a partition, as built
LANES = 3
PATH_VALUES = 256

# pattern: (G, A, D)
PATTERNS = {
    0: (1, 173, 512),
    1: (2, 331, 256),
    2: (4, 421, 128),
    3: (8, 77, 64),
}

ADDR_CLIP = 0x01
ADDR_PATTERN = 0x02
ADDR_SHIFT = 0x03
ADDR_MARK = 0x04
ADDR_WEIGHTS = 0x10

FLAG_LAST = 1 << 31
FLAG_INCOMPLETE = 1 << 30

SUM_MIN = -4096
SUM_MAX = 4095
COUNT_MAX = 7
LLR_MAX = 31
LLR_ERASED = -32

# every field erased, with bits 31 and 30 set
CLOSING_WORD = FLAG_LAST | FLAG_INCOMPLETE | sum((LLR_ERASED & 0x3F) << (6 * i) for i in range(LLRS_PER_WORD))


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def interleave(pattern, r, k, table=PATTERNS):
    _, multiplier, step = table[pattern]
    return (multiplier * k + r * step + r % 4) % BITS


def bit_address(b, parity):
    bank = (b >> 2) & 3
    word = (parity << 7) | ((b >> 4) << 1) | ((b >> 1) & 1)
    return bank, word, b & 1


def path_beats(lanes=LANES):
    return -(-PATH_VALUES // lanes)


def partition_beats(lanes=LANES):
    """Value m of each lane in the beats of one path at a partition, None for an idle lane.

    Value m of partition j is subcarrier 4m + j. Groups of lanes stay inside
    a path, so the last beat of a path is short where lanes does not divide 256."""
    return [[m if m < PATH_VALUES else None for m in range(lanes * c, lanes * (c + 1))]
            for c in range(path_beats(lanes))]


def read_address(i, parity):
    bank = (i >> 1) & 3
    word = (parity << 7) | ((i >> 3) << 1) | (i & 1)
    return bank, word


def clip_threshold(clip, energy):
    return clip * (energy >> 11)


def is_erased(v, clip, threshold):
    return clip > 0 and v * v > threshold


def weigh(v, weight):
    return (v * weight) >> 3


def add_copy(half, u):
    count = min((half >> 13) + 1, COUNT_MAX)
    total = clamp(to_signed(half, 13) + u, SUM_MIN, SUM_MAX)
    return (count << 13) | (total & 0x1FFF)


def quantize(total, copies, shift):
    if copies == 0:
        return LLR_ERASED
    return clamp(total >> shift, -LLR_MAX, LLR_MAX)


def pack_group(llrs, incomplete):
    words = []
    for w in range(GROUP_WORDS):
        word = FLAG_INCOMPLETE if incomplete else 0
        for i, llr in enumerate(llrs[LLRS_PER_WORD * w:LLRS_PER_WORD * (w + 1)]):
            word |= (llr & 0x3F) << (6 * i)
        words.append(word)
    words[-1] |= FLAG_LAST
    return words


def cut_read_out(words, committed):
    """Words that the FEC side receives of a group whose read-out a core reset cuts.

    committed is the number of the group's words in the FIFO when the write
    side's reset takes hold. A group cut after its first word and before its
    last is ended by the closing word."""
    if len(words) != GROUP_WORDS:
        raise ValueError(f"a group has {GROUP_WORDS} words, not {len(words)}")
    if not 0 <= committed <= GROUP_WORDS:
        raise ValueError(f"{committed} words committed, 0 to {GROUP_WORDS} expected")
    delivered = list(words[:committed])
    if 0 < committed < GROUP_WORDS:
        delivered.append(CLOSING_WORD)
    return delivered


def weight_fields(weights):
    fields = []
    for a in range(4):
        value = 0
        for i in range(8):
            value |= (weights[a // 2][8 * (a % 2) + i] & 0xF) << (4 * i)
        fields.append((ADDR_WEIGHTS + a, value))
    return fields


class Symbol:
    def __init__(self):
        self.values = [[0] * SUBCARRIERS for _ in range(2)]
        self.energy = 0
        self.beats = 0
        self.complete = False

    def bind(self, clip, weights, shift, requested, mark):
        self.clip = clip
        self.weights = [list(row) for row in weights]
        self.shift = shift
        self.requested = requested
        self.mark = mark


class Partition:
    def __init__(self, part_id):
        self.part_id = part_id
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]

    def update(self, b, parity, u):
        bank, word, half = bit_address(b, parity)
        data = self.banks[bank][word]
        updated = add_copy((data >> (16 * half)) & 0xFFFF, u)
        self.banks[bank][word] = (data & ~(0xFFFF << (16 * half))) | (updated << (16 * half))

    def read_clear(self, i, parity):
        bank, word = read_address(i, parity)
        data = self.banks[bank][word]
        self.banks[bank][word] = 0
        return data


class Receiver:
    def __init__(self, table=PATTERNS):
        self.table = table

        # configuration fields
        self.clip = 0
        self.requested = 0
        self.shift = 4
        self.weights = [[8] * 16 for _ in range(2)]
        self.mark = False

        # input stage
        self.symbol = None
        self.discarding = False

        # sequencer
        self.aligned = False
        self.group_open = False
        self.position = 0
        self.pattern = 0
        self.parity = 0
        self.active_shift = 4

        self.partitions = [Partition(j) for j in range(PARTITIONS)]
        self.words = []
        self.symbols_taken = 0
        self.symbols_discarded = 0
        self.groups = 0

    def configure(self, address, value):
        if address == ADDR_CLIP:
            self.clip = value & 0xFF
        elif address == ADDR_PATTERN:
            self.requested = value & 3
        elif address == ADDR_SHIFT:
            self.shift = value & 7
        elif address == ADDR_MARK:
            self.mark = True
        elif ADDR_WEIGHTS <= address < ADDR_WEIGHTS + 4:
            a = address - ADDR_WEIGHTS
            for i in range(8):
                self.weights[a // 2][8 * (a % 2) + i] = (value >> (4 * i)) & 0xF

    def beat(self, cfg, last, data):
        if cfg:
            self.configure((data >> 40) & 0xFF, data & 0xFFFFFFFF)
            return

        # drop the tail of an over-long symbol
        if self.discarding:
            if last:
                self.discarding = False
            return

        if self.symbol is None:
            self.symbol = Symbol()

        symbol = self.symbol
        path, base = divmod(symbol.beats, PATH_BEATS)
        for i in range(4):
            v = to_signed(data >> (12 * i), 12)
            symbol.values[path][4 * base + i] = v
            symbol.energy += v * v
        symbol.beats += 1

        # bind the merged configuration at the last beat
        if last or symbol.beats == SYMBOL_BEATS:
            symbol.bind(self.clip, self.weights, self.shift, self.requested, self.mark)
            self.mark = False
            symbol.complete = last and symbol.beats == SYMBOL_BEATS
            self.discarding = not last
            self.symbol = None
            self.sequence(symbol)

    def sequence(self, symbol):
        if not self.aligned and not symbol.mark:
            self.symbols_discarded += 1
            return

        # read out an open group early
        if symbol.mark:
            self.aligned = True
            if self.group_open:
                self.read_out(incomplete=True)

        # start a new group
        if symbol.mark or not self.group_open:
            self.pattern = symbol.requested
            self.parity ^= 1
            self.position = 0
            self.group_open = True
        else:
            self.position += 1

        self.accumulate(symbol)
        self.symbols_taken += 1

        if self.position == self.table[self.pattern][0] - 1:
            self.read_out(incomplete=False)

    def accumulate(self, symbol):
        self.active_shift = symbol.shift
        if not symbol.complete:
            return

        threshold = clip_threshold(symbol.clip, symbol.energy)
        for path in range(2):
            r = 2 * self.position + path
            weights = symbol.weights[path]
            values = symbol.values[path]
            for k in range(SUBCARRIERS):
                v = values[k]
                if is_erased(v, symbol.clip, threshold):
                    continue
                u = weigh(v, weights[k >> 6])
                b = interleave(self.pattern, r, k, self.table)
                self.partitions[k % PARTITIONS].update(b, self.parity, u)

    def read_out(self, incomplete):
        llrs = []
        for i in range(BITS // 2):
            words = [partition.read_clear(i, self.parity) for partition in self.partitions]
            for half in range(2):
                halves = [(word >> (16 * half)) & 0xFFFF for word in words]
                total = sum(to_signed(h, 13) for h in halves)
                copies = sum(h >> 13 for h in halves)
                llrs.append(quantize(total, copies, self.active_shift))
        self.words.extend(pack_group(llrs, incomplete))
        self.group_open = False
        self.groups += 1


def data_word(values):
    word = 0
    for i, v in enumerate(values):
        word |= (v & 0xFFF) << (12 * i)
    return word


def item_beats(items):
    beats = []
    for item in items:
        kind, payload = item[0], item[1]
        last = item[2] if len(item) > 2 else True
        if kind == "cfg":
            for n, (address, value) in enumerate(payload):
                data = ((address & 0xFF) << 40) | (value & 0xFFFFFFFF)
                beats.append((1, int(n == len(payload) - 1), data))
        elif kind == "data":
            for n, values in enumerate(payload):
                beats.append((0, int(last and n == len(payload) - 1), data_word(values)))
        else:
            raise ValueError(f"unknown stream item {kind!r}")
    return beats


def run_beats(beats, table=PATTERNS):
    receiver = Receiver(table)
    for cfg, last, data in beats:
        receiver.beat(cfg, last, data)
    return receiver


def run(items, table=PATTERNS):
    return run_beats(item_beats(items), table).words


def beat_line(cfg, last, data):
    return f"{(cfg << 49) | (last << 48) | data:013x}"


def parse_beat(line):
    value = int(line, 16)
    return (value >> 49) & 1, (value >> 48) & 1, value & ((1 << 48) - 1)


def read_hex(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                lines.append(text)
    return lines


def main():
    parser = argparse.ArgumentParser(description="DIVRX reference model")
    parser.add_argument("stimulus", help="beats, 13 hex digits a line")
    parser.add_argument("-o", "--output", help="LLR words file (default: standard output)")
    args = parser.parse_args()

    beats = [parse_beat(line) for line in read_hex(args.stimulus)]
    receiver = run_beats(beats)
    text = "".join(f"{word:08x}\n" for word in receiver.words)

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"{len(beats)} beats, {receiver.symbols_taken} symbols taken, "
          f"{receiver.symbols_discarded} discarded, {receiver.groups} groups, "
          f"{len(receiver.words)} words", file=sys.stderr)


if __name__ == "__main__":
    main()
