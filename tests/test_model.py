import itertools
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import hb_model  # noqa: E402
from hb_model import CLEAN, CORRECTED, UNCORRECTABLE, Model, Token  # noqa: E402

NEAR = 128


def stream_bytes(model, stream=None):
    out = []
    for word in model.words:
        if stream is not None and word.stream != stream:
            continue
        for lane in range(16):
            if (word.keep >> lane) & 1:
                out.append((word.data[lane], bool((word.poison >> lane) & 1)))
    return out


def literals(model, data, last=False):
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        model.push(Token.literal(chunk, last=last and start + 8 >= len(data)))


def pattern(count, seed=0):
    rng = random.Random(seed)
    return bytes(rng.randrange(256) for _ in range(count))


# DECODER CLASSES

def test_columns_follow_the_stated_order():
    assert hb_model.DATA_COLUMNS[0] == 0b0000111
    assert hb_model.DATA_COLUMNS[1] == 0b0001011
    assert hb_model.DATA_COLUMNS[31] == 0b1100010
    assert len(set(hb_model.DATA_COLUMNS)) == 32
    assert all(bin(column).count("1") == 3 for column in hb_model.DATA_COLUMNS)


def test_check_bit_is_xor_of_its_data_bits():
    for bit in range(32):
        assert hb_model.check_bits(1 << bit) == hb_model.DATA_COLUMNS[bit]
    assert hb_model.check_bits(0) == 0


def test_all_syndromes_fall_in_three_classes():
    classes = [hb_model.classify(value) for value in range(128)]
    assert classes.count(CLEAN) == 1
    assert classes.count(CORRECTED) == 39
    assert classes.count(UNCORRECTABLE) == 88
    assert hb_model.classify(0x7F) == UNCORRECTABLE
    for value in range(128):
        if bin(value).count("1") % 2 == 0 and value:
            assert hb_model.classify(value) == UNCORRECTABLE


def test_single_flips_are_corrected_and_double_flips_are_not():
    rng = random.Random(5)
    for _ in range(20):
        data = rng.getrandbits(32)
        word = hb_model.encode(data)
        assert hb_model.decode(word) == (data, CLEAN)
        for bit in range(39):
            assert hb_model.decode(word ^ (1 << bit)) == (data, CORRECTED)
        for first, second in itertools.combinations(range(39), 2):
            assert hb_model.decode(word ^ (1 << first) ^ (1 << second))[1] == UNCORRECTABLE


def test_r1_marked_word_stays_uncorrectable_after_any_single_upset():
    for data in (0, 0xFFFFFFFF, 0x12345678):
        word = hb_model.encode(data, poison=True)
        assert hb_model.syndrome(word) == 0x7F
        assert hb_model.decode(word)[1] == UNCORRECTABLE
        for bit in range(39):
            assert hb_model.decode(word ^ (1 << bit))[1] == UNCORRECTABLE


# NEAR-BUFFER DEPTH

def test_default_depth_matches_the_package():
    assert Model().near_bytes == gen_cases.near_bytes_from_package()


@pytest.mark.parametrize("near_bytes", [0, 32, 48, 64, 79])
def test_depth_below_80_is_refused(near_bytes):
    with pytest.raises(ValueError):
        Model(near_bytes)
    with pytest.raises(ValueError):
        hb_model.run([Token.literal(b"abc", last=True)], near_bytes)


@pytest.mark.parametrize("near_bytes", [65, 97, 100, 200, 208])
def test_depth_off_the_stated_steps_is_refused(near_bytes):
    with pytest.raises(ValueError):
        Model(near_bytes)


@pytest.mark.parametrize("near_bytes", range(80, 193, 16))
def test_every_stated_depth_is_taken(near_bytes):
    model = Model(near_bytes)
    data = pattern(near_bytes + 40, near_bytes)
    literals(model, data)
    model.push(Token.match(24, near_bytes, last=True))
    assert [value for value, _ in stream_bytes(model)][-24:] == list(data[-near_bytes:][:24])


# TOKENS

def test_token_fields():
    token = Token(kind=1, count=5, literals=bytes(range(1, 9)), length=0x1234, distance=65536, last=True)
    value = token.encode()
    assert value & 0xFF == 1
    assert (value >> 56) & 0xFF == 8
    assert (value >> 64) & 0xF == 5
    assert (value >> 68) & 0xFFFF == 0x1234
    assert (value >> 84) & 0xFFFF == 0xFFFF
    assert (value >> 100) & 1 == 1
    assert (value >> 101) & 1 == 1
    assert Token.decode(value) == token


# LITERALS AND STREAMS

@pytest.mark.parametrize("start", range(16))
def test_literals_at_every_start_offset(start):
    model = Model(NEAR)
    head = pattern(start, 1)
    if start:
        literals(model, head)
    body = pattern(8, 2)
    for count in range(1, 9):
        model.push(Token.literal(body[:count]))
    model.push(Token.end())
    expected = list(head) + [byte for count in range(1, 9) for byte in body[:count]]
    assert [value for value, _ in stream_bytes(model)] == expected
    assert model.words[-1].last_later and model.proto_count == 0


def test_back_to_back_streams_start_at_offset_zero():
    model = Model(NEAR)
    model.push(Token.literal(b"abcde", last=True))
    model.push(Token.literal(b"xyz"))
    model.push(Token.match(3, 3, last=True))
    assert [(word.stream, word.index, word.keep, word.last) for word in model.words] == [
        (0, 0, 0x1F, True),
        (1, 0, 0x3F, True),
    ]
    assert bytes(value for value, _ in stream_bytes(model, 1)) == b"xyzxyz"


def test_empty_stream_and_empty_last_token():
    model = Model(NEAR)
    model.push(Token.end())
    assert len(model.words) == 1 and model.words[0].empty and model.words[0].last
    model.push(Token.literal(b"12345678"))
    model.push(Token.literal(b"12345678"))
    model.push(Token.end())
    word = model.words[-1]
    assert word.keep == 0xFFFF and not word.last and word.last_later
    assert model.proto_count == 0


def test_r4_sixteen_one_byte_literals_fill_one_word():
    model = Model(NEAR)
    for value in range(16):
        model.push(Token.literal(bytes([value]), last=value == 15))
    assert len(model.words) == 1
    assert model.words[0].data == list(range(16)) and model.words[0].last


def test_r5_three_bytes_then_eight_byte_literals():
    model = Model(NEAR)
    data = pattern(3 + 8 * 20, 3)
    model.push(Token.literal(data[:3]))
    literals(model, data[3:], last=True)
    assert bytes(value for value, _ in stream_bytes(model)) == data
    assert [word.keep for word in model.words][-1] == (1 << ((3 + 160) % 16)) - 1


# COPIES

@pytest.mark.parametrize("distance", [1, 2, 3, 5, 8, 15, 16, 17, 64, NEAR - 1, NEAR, NEAR + 1, 200, 1000])
def test_copy_matches_byte_by_byte_definition(distance):
    model = Model(NEAR)
    data = pattern(1200, distance)
    literals(model, data)
    model.push(Token.match(100, distance, last=True))
    expected = list(data)
    for _ in range(100):
        expected.append(expected[-distance])
    assert [value for value, _ in stream_bytes(model)] == expected


def test_r9_copy_at_distance_200_crossing_banks():
    model = Model(NEAR)
    data = pattern(232, 9)
    literals(model, data)
    model.push(Token.match(40, 200, last=True))
    out = [value for value, _ in stream_bytes(model)]
    assert out[232:] == list(data[32:72])


def test_r2_second_stream_reads_its_own_bytes():
    model = Model(NEAR)
    literals(model, pattern(512, 10), last=True)
    second = pattern(NEAR + 32, 11)
    literals(model, second)
    model.push(Token.match(24, NEAR + 16, last=True))
    out = [value for value, _ in stream_bytes(model, 1)]
    expected = list(second)
    for _ in range(24):
        expected.append(expected[-(NEAR + 16)])
    assert out == expected


def test_r2_copy_at_65536_past_the_window_wrap():
    model = Model(NEAR)
    data = pattern(70 * 1024, 12)
    literals(model, data)
    start = len(data)
    model.push(Token.match(4096, 65536))
    model.push(Token.match(300, 65535, last=True))
    out = [value for value, _ in stream_bytes(model)]
    expected = list(data)
    for _ in range(4096):
        expected.append(expected[-65536])
    for _ in range(300):
        expected.append(expected[-65535])
    assert out == expected
    assert out[start:start + 16] == list(data[start - 65536:start - 65536 + 16])


# MATCH BEATS

def test_beat_from_lane_12_runs_into_the_next_word():
    assert hb_model.beat_spans(12, 20) == [(12, 16), (28, 4)]
    assert hb_model.beat_spans(9, 16) == [(9, 16)]
    assert hb_model.beat_spans(16 * 7 + 3, 48) == [(115, 16), (131, 16), (147, 16)]


@pytest.mark.parametrize("start", range(16))
def test_beats_take_sixteen_bytes_from_any_lane(start):
    for length in range(1, 70):
        spans = hb_model.beat_spans(1024 + start, length)
        assert len(spans) == -(-length // 16)
        assert [count for _, count in spans[:-1]] == [16] * (len(spans) - 1)
        assert sum(count for _, count in spans) == length
        assert [first for first, _ in spans] == [1024 + start + 16 * k for k in range(len(spans))]


def poisoned_then_match(lane, length, distance):
    model = Model(NEAR)
    literals(model, pattern(lane, 40))
    for _ in range(4):
        model.push(Token.literal(b"", count=9))
    before = len(model.events)
    offset = model.offset
    model.push(Token.match(length, distance))
    poison_events = [where for kind, _, where in model.events[before:] if kind == hb_model.POISON]
    return model, offset, poison_events


def test_poison_event_per_beat_follows_the_split():
    # A near match of 20 poisoned bytes from lane 12 raises one event per beat
    model, offset, events = poisoned_then_match(12, 20, 20)
    assert offset % 16 == 12
    assert events == [offset, offset + 16]
    assert model.fp_offset == 12


# Source bytes 302 to 321 lie in words 75 to 80. The beat from lane 12 reads
# words 75 to 79 and the last beat words 79 and 80, so word 79 is decoded twice.
@pytest.mark.parametrize("word, reads", [(75, 1), (76, 1), (78, 1), (79, 2), (80, 1)])
def test_decoded_words_are_counted_per_beat(word, reads):
    model = Model(NEAR)
    data = pattern(524, 41)
    literals(model, data)
    assert model.offset % 16 == 12
    model.sram[word] ^= 1 << 9
    model.push(Token.match(20, 222, last=True))
    assert model.corr_count == reads
    assert model.uncorr_count == 0
    assert model.status == hb_model.CORR
    assert [value for value, _ in stream_bytes(model)][524:] == list(data[302:322])


def test_uncorrectable_word_shared_by_two_beats_is_counted_twice():
    model = Model(NEAR)
    data = pattern(524, 42)
    literals(model, data)
    model.sram[79] ^= 0x3
    model.push(Token.match(20, 222, last=True))
    assert model.uncorr_count == 2
    assert [poisoned for _, poisoned in stream_bytes(model)][524:] == [False] * 14 + [True] * 4 + [False] * 2
    assert model.fp_offset == 524 + 14
    poison_events = [where for kind, _, where in model.events if kind == hb_model.POISON]
    assert poison_events == [524 + 14, 524 + 16]


@pytest.mark.parametrize("start", range(16))
def test_copy_from_every_lane_matches_the_byte_definition(start):
    model = Model(NEAR)
    data = pattern(600 + start, start)
    literals(model, data)
    expected = list(data)
    for length, distance in [(16, 8), (16, 9), (20, 3), (33, 16), (16, 20), (40, NEAR), (16, NEAR + 1), (20, 300)]:
        model.push(Token.match(length, distance))
        for _ in range(length):
            expected.append(expected[-distance])
    assert [value for value, _ in stream_bytes(model)] == expected


# PROTOCOL ERRORS

def test_protocol_errors():
    model = Model(NEAR)
    model.push(Token.literal(b"abcdefgh", count=12))
    assert model.offset == 8 and all(model.poison)
    model.push(Token.literal(b"", count=0))
    assert model.offset == 8
    model.push(Token.match(0, 1))
    assert model.offset == 8
    model.push(Token.match(5, 9))
    assert model.offset == 13 and all(model.poison[8:])
    assert model.proto_count == 4
    assert model.status == hb_model.PROTO | hb_model.POISON
    assert model.fp_offset == 0
    model.push(Token.match(0, 1, last=True))
    assert model.proto_count == 5 and model.words[-1].last_later


def test_distance_equal_to_offset_is_legal():
    model = Model(NEAR)
    model.push(Token.literal(b"abc"))
    model.push(Token.match(3, 3, last=True))
    assert model.proto_count == 0
    assert bytes(value for value, _ in stream_bytes(model)) == b"abcabc"


# POISON AND COUNTERS

def test_poison_is_byte_grain_near_and_word_grain_through_sram():
    model = Model(NEAR)
    literals(model, pattern(33, 13))
    model.push(Token.literal(b"", count=9))
    assert list(model.poison) == [0] * 33 + [1] * 8
    model.push(Token.match(16, 10))
    for offset in range(41, 57):
        assert model.poison[offset] == model.poison[offset - 10]
    assert model.poison[41:43] == bytearray([0, 0])
    literals(model, pattern(NEAR + 64, 14))
    offset = model.offset
    model.push(Token.match(16, offset - 28))
    assert list(model.poison[offset:offset + 16]) == [0] * 4 + [1] * 12
    assert model.fp_offset == 33


def test_r1_double_error_copied_twice_from_sram():
    model = Model(NEAR)
    model.arm(2, 0x3, 0)
    literals(model, pattern(256, 15))
    assert model.injected == [(0, 2)]
    offset = model.offset
    model.push(Token.match(4, offset - 8))
    assert list(model.poison[offset:offset + 4]) == [1] * 4
    assert model.uncorr_count == 1
    assert model.fp_offset == offset
    literals(model, pattern(200, 16))
    copy = model.offset
    model.push(Token.match(4, copy - offset, last=True))
    assert stream_bytes(model)[copy:copy + 4] == [(0, True)] * 4
    assert model.uncorr_count == 2


def test_double_upset_of_a_marked_word_can_alias_to_a_column():
    model = Model(NEAR)
    literals(model, pattern(10, 21))
    model.push(Token.literal(b"", count=9))
    literals(model, pattern(13, 22))
    model.arm(4, 1 << 8, 1 << 5)
    literals(model, pattern(NEAR + 16, 23))
    assert model.injected == [(0, 4)]
    assert hb_model.syndrome(model.sram[4]) == hb_model.DATA_COLUMNS[21]
    offset = model.offset
    model.push(Token.match(4, offset - 16))
    assert offset % 16 == 15
    assert model.corr_count == 1 and model.uncorr_count == 0
    assert not any(model.poison[offset:offset + 4])
    assert list(model.undefined[offset:offset + 4]) == [1, 1, 0, 0]
    assert model.history[offset + 2] == model.history[18] ^ 0x20


def test_single_error_is_corrected_and_counted_per_beat():
    model = Model(NEAR)
    model.arm(3, 1 << 17, 0)
    data = pattern(400, 17)
    literals(model, data)
    offset = model.offset
    model.push(Token.match(4, offset - 12))
    assert model.corr_count == 1
    start = model.offset
    assert start % 16 == 4
    # Source bytes 2 to 21: words 0 to 4 for the first beat, 4 and 5 for the last
    model.push(Token.match(20, start + 12 - 14, last=True))
    out = stream_bytes(model)
    assert [value for value, _ in out[offset:offset + 4]] == list(data[12:16])
    assert not any(poisoned for _, poisoned in out)
    assert model.corr_count == 2
    assert model.status == hb_model.CORR


def test_injection_armed_twice_changes_nothing_and_reset_cancels():
    model = Model(NEAR)
    model.arm(1, 1, 0)
    model.arm(5, 2, 0)
    literals(model, pattern(32, 18))
    assert model.injected == [(0, 1)]
    model.arm(4, 1, 0)
    model.reset_core()
    literals(model, pattern(64, 19), last=True)
    assert model.injected == [(0, 1)]


# REGISTERS AND THE INJECTION GUARD

def test_id_reads_the_metal_revision():
    model = Model(NEAR)
    assert model.read_register(hb_model.ADDR_ID) == 0x4842_0002
    assert model.read_register(0x002) == 0


def test_injection_registers_hold_from_arm_to_store():
    model = Model(NEAR)
    model.write_register(hb_model.ADDR_INJ_DATA, 0x3)
    model.write_register(hb_model.ADDR_INJ_CHECK, 0x0)
    model.write_register(hb_model.ADDR_INJ_CTRL, 0x105)
    assert model.read_register(hb_model.ADDR_STATUS) == 0x100
    for address, value in ((hb_model.ADDR_INJ_DATA, 0x0), (hb_model.ADDR_INJ_CHECK, 0x1),
                           (hb_model.ADDR_INJ_CTRL, 0x102), (hb_model.ADDR_INJ_CTRL, 0x003)):
        model.write_register(address, value)
    assert model.read_register(hb_model.ADDR_INJ_DATA) == 0x3
    assert model.read_register(hb_model.ADDR_INJ_CHECK) == 0x0
    assert model.read_register(hb_model.ADDR_INJ_CTRL) == 0x105
    data = pattern(32, 30)
    literals(model, data)
    assert model.injected == [(0, 5)]
    assert model.read_register(hb_model.ADDR_INJ_CTRL) == 0x005
    assert model.read_register(hb_model.ADDR_STATUS) == 0
    stored = model.sram[5]
    assert stored == hb_model.encode(int.from_bytes(data[20:24], "little")) ^ 0x3
    assert hb_model.decode(stored)[1] == UNCORRECTABLE
    model.write_register(hb_model.ADDR_INJ_DATA, 0x10)
    model.write_register(hb_model.ADDR_INJ_CTRL, 0x002)
    assert model.read_register(hb_model.ADDR_INJ_DATA) == 0x10
    assert model.read_register(hb_model.ADDR_INJ_CTRL) == 0x002


def test_injection_registers_obey_strobes():
    model = Model(NEAR)
    model.write_register(hb_model.ADDR_INJ_DATA, 0xFFFF_FFFF, strobe=0x5)
    model.write_register(hb_model.ADDR_INJ_CHECK, 0x7F, strobe=0x2)
    model.write_register(hb_model.ADDR_INJ_CTRL, 0x106, strobe=0x1)
    assert model.read_register(hb_model.ADDR_INJ_DATA) == 0x00FF_00FF
    assert model.read_register(hb_model.ADDR_INJ_CHECK) == 0
    assert model.read_register(hb_model.ADDR_INJ_CTRL) == 0x006
    model.write_register(hb_model.ADDR_INJ_CTRL, 0x101, strobe=0x2)
    assert model.read_register(hb_model.ADDR_INJ_CTRL) == 0x106
    assert model.injection == (6, 0x00FF_00FF, 0)


def test_control_reset_while_busy_fires_zero_masks_on_bank_0():
    model = Model(NEAR)
    model.write_register(hb_model.ADDR_INJ_DATA, 0x3)
    model.write_register(hb_model.ADDR_INJ_CTRL, 0x105)
    model.reset_control()
    assert model.read_register(hb_model.ADDR_INJ_CTRL) == 0x100
    assert model.read_register(hb_model.ADDR_STATUS) == 0x100
    model.write_register(hb_model.ADDR_INJ_DATA, 0x5)
    model.write_register(hb_model.ADDR_INJ_CTRL, 0x106)
    assert model.read_register(hb_model.ADDR_INJ_DATA) == 0
    assert model.read_register(hb_model.ADDR_INJ_CTRL) == 0x100
    data = pattern(64, 31)
    literals(model, data)
    assert model.injected == [(0, 0)]
    for word in range(16):
        assert model.sram[word] == hb_model.encode(int.from_bytes(data[4 * word:4 * word + 4], "little"))
    assert model.read_register(hb_model.ADDR_STATUS) == 0
    model.write_register(hb_model.ADDR_INJ_DATA, 0x5)
    assert model.read_register(hb_model.ADDR_INJ_DATA) == 0x5


def test_core_reset_while_busy_frees_the_registers():
    model = Model(NEAR)
    model.write_register(hb_model.ADDR_INJ_DATA, 0x3)
    model.write_register(hb_model.ADDR_INJ_CTRL, 0x102)
    model.reset_core()
    assert model.read_register(hb_model.ADDR_INJ_CTRL) == 0x002
    model.write_register(hb_model.ADDR_INJ_DATA, 0x40)
    assert model.read_register(hb_model.ADDR_INJ_DATA) == 0x40
    literals(model, pattern(64, 32), last=True)
    assert model.injected == []


def test_first_poison_offset_holds_until_cleared():
    model = Model(NEAR)
    literals(model, pattern(20, 20))
    model.push(Token.literal(b"", count=10))
    model.push(Token.literal(b"", count=10, last=True))
    assert model.fp_offset == 20
    model.clear_status(hb_model.POISON)
    model.push(Token.literal(b"abc"))
    model.push(Token.match(4, 9))
    assert model.fp_offset == 3


def test_counters_saturate():
    model = Model(NEAR)
    for _ in range(0x10002):
        model.push(Token.match(0, 1))
    assert model.proto_count == 0xFFFF


# GENERATED CASES

def test_committed_cases_match_the_model(tmp_path):
    committed = ROOT / "tests" / "cases"
    near = gen_cases.near_bytes_from_package()
    for seed in gen_cases.SEEDS:
        gen_cases.write_case(seed, near, tmp_path)
        for suffix in (".tok", ".out", ".sum"):
            name = "random_%d%s" % (seed, suffix)
            assert (tmp_path / name).read_text() == (committed / name).read_text(), name
