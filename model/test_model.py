# DIVRX reference model tests

import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from divrx_model import (  # noqa: E402
    CLOSING_WORD, LANES, LLR_ERASED, Receiver, add_copy, beat_line, clip_threshold, cut_read_out, interleave,
    is_erased, item_beats, pack_group, partition_beats, quantize, run, weigh, weight_fields)

LAST = 0x80000000
INCOMPLETE = 0x40000000


def symbol(fill=0, values=None, beats=512, last=True):
    values = values or {}
    payload = []
    for q in range(beats):
        path, base = divmod(q % 512, 256)
        payload.append(tuple(values.get((path, 4 * base + i), fill) for i in range(4)))
    return ("data", payload) if last else ("data", payload, False)


def packet(*fields):
    return ("cfg", list(fields))


def mark(*fields):
    return packet((0x04, 0), *fields)


def field(word, i):
    value = (word >> (6 * i)) & 0x3F
    return value - 64 if value & 0x20 else value


def test_r10_full_scale_symbol_keeps_every_value():
    assert clip_threshold(1, 2**33) == 2**22
    assert not is_erased(-2048, 1, 2**22)
    assert is_erased(-2048, 1, clip_threshold(1, 2**33 % 2**33))

    # capture the symbol's energy
    energies = []

    class Probe(Receiver):
        def sequence(self, symbol):
            energies.append(symbol.energy)
            super().sequence(symbol)

    probe = Probe()
    for beat in item_beats([mark((0x01, 1)), symbol(fill=-2048)]):
        probe.beat(*beat)
    assert energies == [2**33]

    # two copies of -2048 give S = -4096, so every LLR is -31
    words = probe.words
    assert len(words) == 205
    assert words[:204] == [0x21861861] * 204
    assert words[204] == 0x80861861


def test_partition_beats_cover_each_value_once():
    for lanes, beats in ((1, 256), (2, 128), (3, 86)):
        mapping = partition_beats(lanes)
        assert len(mapping) == beats
        values = [m for beat in mapping for m in beat if m is not None]
        assert values == list(range(256))
    assert LANES == 3
    assert partition_beats()[85] == [255, None, None]
    assert partition_beats()[84] == [252, 253, 254]


def test_single_value_lands_at_bit_bank_word_half():
    # b = (331*6 + 256 + 1) mod 1024 = 195 for pattern 1, slice 1, k = 6
    assert interleave(1, 1, 6) == 195
    receiver = Receiver()
    for beat in item_beats([mark((0x02, 1)), symbol(values={(1, 6): -300})]):
        receiver.beat(*beat)
    assert receiver.words == []

    # bit 195 is bank 0, word {1, 12, 1} = 153, half 1 of partition 2
    banks = [partition.banks for partition in receiver.partitions]
    assert banks[2][0][153] == 0x3ED42000
    assert banks[0][0][153] == 0x00000000
    assert banks[1][0][153] == 0x20000000
    assert banks[3][0][153] == 0x00002000

    # S = -300 and C = 4 give -19 in field 0 of word 39
    for beat in item_beats([symbol()]):
        receiver.beat(*beat)
    words = receiver.words
    assert len(words) == 205
    assert words[39] == 0x0000002D
    assert all(words[w] == 0 for w in range(204) if w != 39)
    assert words[204] == LAST
    assert all(word == 0 for partition in banks for bank in partition for word in bank)


def test_single_value_pattern_0():
    # b = 173*5 = 865 is word 173, field 0, and 100 >>> 4 = 6
    assert interleave(0, 0, 5) == 865
    words = run([mark(), symbol(values={(0, 5): 100})])
    assert words[173] == 0x00000006
    assert sum(1 for word in words if word & 0x3FFFFFFF) == 1


def test_weight_rounds_toward_minus_infinity():
    assert weigh(-300, 3) == -113
    assert weigh(-2047, 15) == -3839
    assert weigh(2047, 15) == 3838
    assert weigh(-5, 8) == -5
    assert weigh(1000, 0) == 0


def test_partial_sum_and_count_saturate():
    assert add_copy((1 << 13) | 4000, 200) == (2 << 13) | 4095
    assert add_copy((1 << 13) | ((-4000) & 0x1FFF), -200) == (2 << 13) | ((-4096) & 0x1FFF)
    assert add_copy((7 << 13) | 5, 1) == (7 << 13) | 6


def test_partial_sum_saturates_in_a_group():
    # every partition takes 3838, 3838, -1600, -1600 of each bit
    # 3838, 4095, 2495, 895, so S = 3580 and 3580 >>> 7 = 27
    full = [[15] * 16, [15] * 16]
    unit = [[8] * 16, [8] * 16]
    items = [mark((0x02, 3), (0x03, 7), *weight_fields(full))]
    items += [symbol(fill=2047) for _ in range(4)]
    items += [packet(*weight_fields(unit))]
    items += [symbol(fill=-1600) for _ in range(4)]
    words = run(items)
    assert len(words) == 205
    assert words[:204] == [0x1B6DB6DB] * 204
    assert words[204] == 0x806DB6DB


def test_llr_quantization():
    assert quantize(-4096, 2, 4) == -31
    assert quantize(16380, 28, 0) == 31
    assert quantize(-1, 1, 4) == -1
    assert quantize(15, 1, 4) == 0
    assert quantize(-17, 3, 4) == -2
    assert quantize(0, 0, 4) == -32


def test_llr_packing():
    words = pack_group([1, -1, 31, -31, 0] + [0] * 1019, incomplete=False)
    assert len(words) == 205
    assert words[0] == 0x0085FFC1
    assert words[204] == LAST
    words = pack_group([2] * 1024, incomplete=True)
    assert words[0] == 0x40000000 | 0x02082082
    assert words[204] == 0xC0000000 | 0x00082082


def test_packets_before_one_symbol_merge():
    # weight 2 from the first packet and shift 2 from the second give 25
    items = [
        packet((0x03, 6), (0x10, 0x88888882)),
        packet((0x03, 2)),
        mark(),
        symbol(values={(0, 0): 400}),
    ]
    words = run(items)
    assert field(words[0], 0) == 25


def test_clip_threshold_erases_above_t():
    # E = 2045*100 + 1000^2 + 48^2 + 49^2 = 1209205, E >> 11 = 590, T = 2360
    values = {(0, 0): 1000, (0, 1): 48, (0, 2): 49}
    words = run([mark((0x01, 4), (0x03, 1)), symbol(fill=10, values=values)])
    assert clip_threshold(4, 1209205) == 2360
    assert field(words[0], 0) == 5
    assert field(words[34], 3) == 29
    assert field(words[69], 1) == 5
    assert field(words[1], 0) == 10


def test_pattern_request_waits_for_next_group():
    # second symbol stays in pattern 1 (r = 2), so bit 514 is field 4 of word 102
    items = [
        mark((0x02, 1)),
        symbol(),
        packet((0x02, 3)),
        packet((0x02, 0)),
        symbol(values={(0, 0): 160}),
        symbol(values={(0, 0): 160}),
    ]
    words = run(items)
    assert len(words) == 410
    assert words[102] == 10 << 24
    assert words[204] == LAST
    assert words[205] == 0x0000000A
    assert words[409] == LAST
    assert not any(word & INCOMPLETE for word in words)


def test_mark_in_open_group_reads_out_early():
    # early read-out keeps the old shift, so S = -64 gives -4
    items = [
        mark((0x02, 2)),
        symbol(values={(0, 0): -64}),
        symbol(),
        mark((0x03, 2)),
        symbol(values={(0, 0): -64}),
        symbol(),
        symbol(),
        symbol(),
    ]
    words = run(items)
    assert len(words) == 410
    assert words[0] == INCOMPLETE | 0x3C
    assert words[1:204] == [INCOMPLETE] * 203
    assert words[204] == LAST | INCOMPLETE

    # full group with shift 2 gives -16
    assert words[205] == 0x30
    assert words[206:409] == [0] * 203
    assert words[409] == LAST


def test_symbols_before_first_mark_are_dropped():
    # the shift written before the first mark still holds
    items = [
        packet((0x03, 0)),
        symbol(fill=1000),
        symbol(fill=-1000),
        mark(),
        symbol(values={(0, 0): 5}),
    ]
    words = run(items)
    assert len(words) == 205
    assert words[0] == 5
    assert words[1:204] == [0] * 203


def test_short_symbols_are_counted_and_erased():
    items = [
        mark((0x02, 1)),
        symbol(values={(0, 0): 160}),
        symbol(fill=2000, beats=10),
        symbol(fill=2000, beats=1),
        symbol(fill=2000, beats=511),
    ]
    words = run(items)
    assert len(words) == 410
    assert words[0] == 10
    erased = 0
    for i in range(5):
        erased |= (LLR_ERASED & 0x3F) << (6 * i)
    assert words[205:409] == [erased] * 204
    assert words[409] == LAST | (erased & 0xFFFFFF)


def test_long_symbol_discards_up_to_eq_last():
    # last 20 of 532 beats are dropped, so the next symbol is slice 2 (bit 514)
    items = [
        mark((0x02, 1)),
        symbol(fill=2000, beats=532),
        symbol(values={(0, 0): 160}),
    ]
    words = run(items)
    assert len(words) == 205
    assert words[102] == 10 << 24
    assert sum(1 for word in words if word & 0x3FFFFFFF) == 1


def test_packet_between_discarded_beats_goes_to_next_symbol():
    items = [
        mark((0x02, 1)),
        symbol(fill=2000, beats=512, last=False),
        packet((0x03, 0)),
        symbol(fill=2000, beats=3),
        symbol(values={(0, 0): 160}),
    ]
    words = run(items)
    assert len(words) == 205
    assert words[102] == 31 << 24


def test_packet_inside_a_symbol_belongs_to_that_symbol():
    beats = item_beats([mark(), symbol(values={(0, 0): 160}), symbol(values={(0, 0): 160})])
    beats.insert(100, (1, 1, (0x03 << 40) | 0))
    receiver = Receiver()
    for beat in beats:
        receiver.beat(*beat)
    words = receiver.words
    assert len(words) == 410
    assert words[0] == 31
    assert words[205] == 31


def test_closing_word_value():
    assert CLOSING_WORD == 0xE0820820
    assert CLOSING_WORD & (LAST | INCOMPLETE) == LAST | INCOMPLETE
    assert [field(CLOSING_WORD, i) for i in range(5)] == [LLR_ERASED] * 5

    # a group read out early with every bit erased ends with field 4 at 0
    erased = pack_group([LLR_ERASED] * 1024, incomplete=True)
    assert erased[204] == 0xC0820820
    assert CLOSING_WORD not in erased


def test_cut_read_out_ends_the_group_once():
    words = run([mark(), symbol(values={(0, 3): 200, (1, 9): -150})])
    assert len(words) == 205
    assert cut_read_out(words, 0) == []
    assert cut_read_out(words, 1) == [words[0], CLOSING_WORD]
    assert cut_read_out(words, 100) == words[:100] + [CLOSING_WORD]
    assert cut_read_out(words, 204) == words[:204] + [CLOSING_WORD]
    assert cut_read_out(words, 205) == words

    # every cut point gives one word with bit 31, and only at the end
    for committed in range(1, 206):
        delivered = cut_read_out(words, committed)
        assert [word >> 31 for word in delivered] == [0] * (len(delivered) - 1) + [1]
        assert len(delivered) == min(committed + 1, 205)


def test_cut_read_out_rejects_bad_counts():
    words = pack_group([0] * 1024, incomplete=False)
    for committed in (-1, 206):
        try:
            cut_read_out(words, committed)
        except ValueError:
            continue
        raise AssertionError(f"{committed} words accepted")
    try:
        cut_read_out(words[:204], 10)
    except ValueError:
        return
    raise AssertionError("a group of 204 words accepted")


def test_command_line_matches_model(tmp_path):
    items = [mark((0x02, 0), (0x03, 3)), symbol(values={(0, 7): -90, (1, 1000): 77})]
    stimulus = tmp_path / "case.stim.hex"
    output = tmp_path / "case.llr.hex"
    lines = ["// test"] + [beat_line(*beat) for beat in item_beats(items)]
    stimulus.write_text("\n".join(lines) + "\n")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "divrx_model.py")
    subprocess.run([sys.executable, script, str(stimulus), "-o", str(output)], check=True)
    words = [int(line, 16) for line in output.read_text().split()]
    assert words == run(items)
