#!/usr/bin/env python3
import argparse
import pathlib
import random
import struct
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import capella_model as model  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "prescale"

BF16_INF = 0x7F80
BF16_NAN = 0x7FC1


def bf16(value):
    """BF16 pattern of a float, by truncation of its FP32 pattern."""
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    return bits >> 16


def random_element(rng, low=-30, high=30):
    kind = rng.random()
    if kind < 0.04:
        return 0x0000 if rng.random() < 0.5 else 0x8000
    if kind < 0.06:
        return rng.randrange(0x0001, 0x0080) | (rng.getrandbits(1) << 15)
    exponent = rng.randint(127 + low, 127 + high)
    return (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)


def extreme_element(rng):
    kind = rng.random()
    if kind < 0.02:
        return BF16_INF | (rng.getrandbits(1) << 15)
    if kind < 0.04:
        return BF16_NAN | (rng.getrandbits(1) << 15) | rng.getrandbits(6)
    if kind < 0.10:
        return rng.randrange(0x0001, 0x0080) | (rng.getrandbits(1) << 15)
    if kind < 0.30:
        exponent = rng.choice([1, 2, 3, 252, 253, 254])
        return (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)
    return random_element(rng, -120, 120)


def pack_beat(elements):
    data = 0
    for index, element in enumerate(elements):
        data |= element << (16 * index)
    return data


def token_beats(rng, decay, element, start=False):
    rows = [[element(rng) for _ in range(64)] for _ in range(3)]
    beats = []
    for number in range(6):
        row = rows[number // 2]
        half = row[32 * (number % 2):32 * (number % 2) + 32]
        beats.append(model.Beat(pack_beat(half), decay if number == 0 else rng.getrandbits(16),
                                start and number == 0, False))
    return beats


def segment(rng, decays, element):
    beats = []
    for index, decay in enumerate(decays):
        beats += token_beats(rng, decay, element, start=index == 0)
    beats[-1].last = True
    return beats


def junk(rng, count, element=random_element):
    return [model.Beat(pack_beat([element(rng) for _ in range(32)]), rng.getrandbits(16))
            for _ in range(count)]


def small_decays(rng, count):
    return [bf16(-rng.uniform(0.0, 2.0)) for _ in range(count)]


def case_steady(rng):
    return segment(rng, [bf16(-0.5)] * 256, random_element)


def case_random(rng):
    beats = []
    for length in (1, 9, 16, 17, 40, 255, 33):
        decays = []
        for _ in range(length):
            pick = rng.random()
            if pick < 0.7:
                decays.append(bf16(-rng.uniform(0.0, 3.0)))
            elif pick < 0.85:
                decays.append(bf16(rng.uniform(0.0, 3.0)))
            elif pick < 0.95:
                decays.append(bf16(rng.uniform(-1e-3, 1e-3)))
            else:
                decays.append(0x0000)
        beats += segment(rng, decays, random_element)
    return beats


def case_extremes(rng):
    beats = []
    special_decays = [0x0000, 0x8000, 0x0001, 0x807F, BF16_INF, 0xFF80, BF16_NAN,
                      0x7F7F, 0xFF7F, bf16(1e20), bf16(-1e20), bf16(3.0e38), bf16(-3.0e38),
                      bf16(100.0), bf16(-100.0), bf16(1e-30), bf16(-1e-30), bf16(60.0),
                      bf16(-60.0), bf16(0.5), bf16(-0.5)]
    decays = [rng.choice(special_decays) for _ in range(64)]
    beats += segment(rng, decays, extreme_element)

    # Steps that cancel: large, then its negation plus a small rest
    decays = []
    for _ in range(24):
        big = rng.uniform(1e3, 1e6)
        decays += [bf16(big), bf16(-big), bf16(rng.uniform(-1e-6, 1e-6))]
    beats += segment(rng, decays, extreme_element)

    # Slow drift up to the 26-bit limit of u and past it
    decays = [bf16(rng.uniform(1e4, 4e4)) for _ in range(48)]
    beats += segment(rng, decays, extreme_element)
    decays = [bf16(-rng.uniform(1e4, 4e4)) for _ in range(48)]
    beats += segment(rng, decays, extreme_element)

    # Decay sum changing by about 60 in a sub-block
    decays = [bf16(rng.choice([-1.0, 1.0]) * rng.uniform(3.0, 4.0)) for _ in range(64)]
    beats += segment(rng, decays, lambda r: random_element(r, -40, 40))
    return beats


def case_framing(rng):
    beats = junk(rng, 5)                                  # after reset: dropped, no error
    beats += segment(rng, small_decays(rng, 3), random_element)
    beats += junk(rng, 2)                                 # after op_tlast: dropped, error
    beats += segment(rng, small_decays(rng, 2), random_element)

    body = segment(rng, small_decays(rng, 4), random_element)
    body[9].start = True                                  # start inside a segment
    beats += body

    body = segment(rng, small_decays(rng, 3), random_element)
    body = body[:15]                                      # op_tlast inside token 2
    body[-1].last = True
    body[12].decay = BF16_INF                             # specials of a discarded token
    body[13].data = (body[13].data & ~0xFFFF) | BF16_NAN
    beats += body

    body = segment(rng, small_decays(rng, 1), random_element)
    body = body[:1]                                       # no complete token
    body[0].last = True
    beats += body

    last = junk(rng, 1)                                   # dropped beat with op_tlast
    last[0].last = True
    beats += last

    body = segment(rng, small_decays(rng, 256), random_element)
    body[-1].last = False
    extra = junk(rng, 10)
    extra[4].start = True
    extra[-1].last = True
    beats += body + extra                                 # beats past 256 tokens

    body = segment(rng, small_decays(rng, 256), random_element)
    body[-1].last = False
    extra = junk(rng, 3)                                  # a fresh token 0 after 256
    extra[-1].last = True
    beats += body + extra

    body = segment(rng, small_decays(rng, 1), random_element)
    extra = junk(rng, 4)                                  # specials in dropped beats
    extra[1].data |= BF16_INF
    beats += extra + body
    return beats


CASES = {
    "steady": case_steady,
    "random": case_random,
    "extremes": case_extremes,
    "framing": case_framing,
}


def c_location(token, quarter):
    side = 1 if token % 8 >= 4 else 0
    macro = 8 + 2 * side + quarter // 2
    address = 2 * (4 * (token >> 3) + token % 4) + quarter % 2
    return macro, address


def quarter_word(row, quarter):
    return pack_beat(row[16 * quarter:16 * quarter + 16])


def decay_trace(tokens):
    """FP32 decay sum and u of every token, as prescale() forms them."""
    total = 0
    trace = []
    for decay, _, _, _ in tokens:
        total = model.fp32_add(total, model.bf16_to_fp32(model.clean_bf16(decay)[0]))
        trace.append((total, model.log2e_fixed(total)))
    return trace


def run_framing(beats):
    """Framing flags from the model, with prescale standing in for the whole segment."""
    captured = []

    def prescale_only(tokens, lanes=8, order=None):
        pre = model.prescale(tokens)
        captured.append((pre, decay_trace(tokens)))
        return [], pre

    saved = model.compute_segment
    model.compute_segment = prescale_only
    try:
        result = model.run_stream(beats)
    finally:
        model.compute_segment = saved
    return result, captured


def write_case(folder, name, beats, rng):
    result, captured = run_framing(beats)

    with open(folder / f"{name}.beats", "w") as handle:
        for beat in beats:
            gap = 0 if rng.random() < 0.85 else rng.randint(1, 4)
            user = (int(beat.start) << 16) | beat.decay
            handle.write(f"{gap} {int(beat.last)} {user:05x} {beat.data:0128x}\n")

    with open(folder / f"{name}.expect", "w") as handle:
        pres = iter(captured)
        for length in result.lengths:
            handle.write(f"S {length}\n")
            if length == 0:
                continue
            pre, trace = next(pres)
            for token in range(length):
                b_exp = model.row_exponent(pre.b_rows[token])
                x_exp = model.row_exponent(pre.x_rows[token])
                scale = pre.scales[token] & 0x3FF
                total, fixed = trace[token]
                handle.write(f"T {b_exp:02x} {x_exp:02x} {scale:03x} {total:08x} {fixed & 0x3FFFFFF:07x}\n")
                for quarter in range(4):
                    handle.write(f"W {quarter} {token:02x} {quarter_word(pre.b_rows[token], quarter):064x}\n")
                for quarter in range(4):
                    handle.write(f"W {4 + quarter} {token:02x} {quarter_word(pre.x_rows[token], quarter):064x}\n")
                for quarter in range(4):
                    macro, address = c_location(token, quarter)
                    handle.write(f"W {macro} {address:02x} {quarter_word(pre.c_rows[token], quarter):064x}\n")
        handle.write(f"F {result.dropped} {int(result.protocol_error)} {int(result.overlength)} "
                     f"{int(result.operand_special)} {int(result.decay_special)}\n")
    print(f"{name}: {len(beats)} beats, lengths {result.lengths}, dropped {result.dropped}, "
          f"flags P{int(result.protocol_error)} O{int(result.overlength)} "
          f"S{int(result.operand_special)} D{int(result.decay_special)}")


def main():
    parser = argparse.ArgumentParser(description="Write the prescale testbench cases.")
    parser.add_argument("--seed", type=int, default=20)
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)
    for offset, (name, build) in enumerate(CASES.items()):
        rng = random.Random(arguments.seed * 100 + offset)
        write_case(arguments.output, name, build(rng), rng)


if __name__ == "__main__":
    main()
