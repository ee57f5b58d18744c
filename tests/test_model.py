#!/usr/bin/env python3
import random
import struct
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import capella_model as model  # noqa: E402

ONE = 0x3F80
TOLERANCE = 2.0 ** -7


# HELPERS

def to_float(word):
    return struct.unpack(">f", struct.pack(">I", (word & 0xFFFF) << 16))[0]


def bf16(value):
    word = struct.unpack(">I", struct.pack(">f", value))[0]
    return model.round_nearest_even(word, 16) & 0xFFFF


def power_of_two(exponent):
    return (exponent + 127) << 7


def random_element(rng, low=-6, high=3):
    if rng.random() < 0.03:
        return 0
    return (rng.getrandbits(1) << 15) | ((rng.randint(low, high) + 127) << 7) | rng.getrandbits(7)


def random_tokens(rng, length, decay_low, decay_high, **kwargs):
    tokens = []
    for _ in range(length):
        rows = [[random_element(rng, **kwargs) for _ in range(model.DIM)] for _ in range(3)]
        tokens.append((bf16(rng.uniform(decay_low, decay_high)), *rows))
    return tokens


def double_rows(tokens):
    """Rows in double precision from the model's prescaled BF16 rows and BF16 scores."""
    pre = model.prescale(tokens)
    c_exps = [model.row_exponent(row) for row in pre.c_rows]
    b_exps = [model.row_exponent(row) for row in pre.b_rows]
    x_rows = [[to_float(x) for x in row] for row in pre.x_rows]
    rows = []
    for i in range(len(tokens)):
        acc = [0.0] * model.DIM
        for j in range(i + 1):
            score = to_float(model.score(pre.c_rows[i], pre.b_rows[j], c_exps[i], b_exps[j]))
            if score == 0.0:
                continue
            factor = score * 2.0 ** (pre.scales[i] - pre.scales[j])
            for n, x in enumerate(x_rows[j]):
                acc[n] += factor * x
        rows.append(acc)
    return rows


def check_against_double(tokens, rows):
    reference = double_rows(tokens)
    for i, (row, exact) in enumerate(zip(rows, reference)):
        largest = max(abs(value) for value in exact)
        for n, (word, value) in enumerate(zip(row, exact)):
            error = abs(to_float(word) - value)
            assert error <= TOLERANCE * largest, (
                f"row {i} element {n}: model {to_float(word)!r}, double {value!r}, row maximum {largest!r}")


def beats_of(tokens, start=True, last=True):
    beats = []
    for decay, c_row, b_row, x_row in tokens:
        for row in (c_row, b_row, x_row):
            for half in (row[:32], row[32:]):
                data = sum(element << (16 * index) for index, element in enumerate(half))
                beats.append(model.Beat(data))
        beats[-6].decay = decay
    beats[0].start = start
    beats[-1].last = last
    return beats


# TESTS

def test_lanes_equal():
    rng = random.Random(11)
    tokens = random_tokens(rng, 24, -0.3, 0.1)
    eight, _ = model.compute_segment(tokens)
    order = list(range(model.DIM // 4))
    rng.shuffle(order)
    four, _ = model.compute_segment(tokens, lanes=4, order=order)
    assert eight == four


def test_score_case():
    c_row = [0] * model.DIM
    b_row = [0] * model.DIM
    for position, value in zip((0, 16, 32, 48, 8), (bf16(1.5), power_of_two(-7), power_of_two(-26),
                                                      power_of_two(-26), power_of_two(1))):
        c_row[position] = ONE
        b_row[position] = value
    c_exp = model.row_exponent(c_row)
    b_exp = model.row_exponent(b_row)
    eight = model.score(c_row, b_row, c_exp, b_exp)
    four = model.score(c_row, b_row, c_exp, b_exp, lanes=4, order=[15 - k for k in range(16)])
    assert eight == four == bf16(3.5), (hex(eight), hex(four))


def test_large_column():
    ones = [ONE] * model.DIM
    big = [power_of_two(20)] * model.DIM
    rows, _ = model.compute_segment([(0, ones, ones, ones), (0, ones, big, ones)])
    assert rows[0] == [bf16(64.0)] * model.DIM
    assert rows[1] == [bf16(2.0 ** 26 + 64)] * model.DIM == [power_of_two(26)] * model.DIM


def test_steady_decay():
    rng = random.Random(12)
    tokens = random_tokens(rng, 256, -0.5, -0.5)
    rows, _ = model.compute_segment(tokens)
    for i in range(174, 256):
        assert any(model.bf16_exp(word) for word in rows[i]), f"row {i} is zero"
    check_against_double(tokens, rows)


def test_positive_decay():
    rng = random.Random(13)
    tokens = random_tokens(rng, 64, 0.0, 0.3)
    rows, _ = model.compute_segment(tokens)
    check_against_double(tokens, rows)


def test_double_precision():
    rng = random.Random(14)
    for length, low, high in ((40, -0.2, 0.0), (33, -3.6, 0.0), (48, -1.0, 1.0)):
        tokens = random_tokens(rng, length, low, high)
        rows, _ = model.compute_segment(tokens)
        check_against_double(tokens, rows)


def test_framing_after_reset():
    rng = random.Random(15)
    junk = [model.Beat(rng.getrandbits(512)) for _ in range(2)]
    out = model.run_stream(junk + beats_of(random_tokens(rng, 1, -0.1, 0.0)))
    assert out.dropped == 2 and not out.protocol_error and out.lengths == [1]
    assert len(out.segments) == 1 and len(out.segments[0]) == 1


def test_framing_beat_after_last():
    rng = random.Random(16)
    beats = beats_of(random_tokens(rng, 1, -0.1, 0.0)) + [model.Beat(rng.getrandbits(512))]
    out = model.run_stream(beats)
    assert out.dropped == 1 and out.protocol_error and out.lengths == [1]


def test_framing_last_mid_token():
    rng = random.Random(17)
    beats = beats_of(random_tokens(rng, 2, -0.1, 0.0))[:9]
    beats[-1].last = True
    out = model.run_stream(beats)
    assert out.protocol_error and out.dropped == 0 and out.lengths == [1]


def test_framing_start_mid_segment():
    rng = random.Random(18)
    tokens = random_tokens(rng, 2, -0.1, 0.0)
    beats = beats_of(tokens)
    beats[8].start = True
    out = model.run_stream(beats)
    assert out.protocol_error and out.lengths == [2]
    assert out.segments[0] == model.compute_segment(tokens)[0]


def test_framing_empty_segment():
    rng = random.Random(19)
    beats = beats_of(random_tokens(rng, 1, -0.1, 0.0))[:1]
    beats[0].last = True
    out = model.run_stream(beats)
    assert out.protocol_error and out.lengths == [0] and out.segments == []


def test_framing_overlength():
    rng = random.Random(20)
    token = random_tokens(rng, 1, -0.1, 0.0)
    beats = beats_of(token * 257, last=False) + [model.Beat(0), model.Beat(0, last=True)]
    seen = []
    original = model.compute_segment
    model.compute_segment = lambda tokens, lanes=8, order=None: (
        seen.append(len(tokens)) or ([], model.Prescaled([], [], [], [], False, False)))
    try:
        out = model.run_stream(beats)
    finally:
        model.compute_segment = original
    assert out.overlength and not out.protocol_error
    assert out.dropped == 8 and out.lengths == [256] and seen == [256]


def test_framing_special_flags():
    rng = random.Random(21)
    tokens = random_tokens(rng, 2, -0.1, 0.0)
    tokens[0][2][5] = 0x7F80
    tokens[1] = (0x7FC1, *tokens[1][1:])
    out = model.run_stream(beats_of(tokens))
    assert out.operand_special and out.decay_special and not out.protocol_error


TESTS = [
    test_lanes_equal,
    test_score_case,
    test_large_column,
    test_steady_decay,
    test_positive_decay,
    test_double_precision,
    test_framing_after_reset,
    test_framing_beat_after_last,
    test_framing_last_mid_token,
    test_framing_start_mid_segment,
    test_framing_empty_segment,
    test_framing_overlength,
    test_framing_special_flags,
]


def main():
    passed = failed = 0
    for test in TESTS:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
