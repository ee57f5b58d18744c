#!/usr/bin/env python3
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import capella_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases" / "latency"
HEADER = "// Written by tests/gen_latency_cases.py. Do not edit.\n"
SEED = 4100

# Partial last groups, a single token, and runs of full groups up to the longest segment
LENGTHS = (13, 1, 72, 37, 256)


def random_element(rng):
    exponent = rng.randint(-6, 3) + 127
    return (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)


def random_decay(rng):
    word = struct.unpack(">I", struct.pack(">f", rng.uniform(-0.2, 0.0)))[0]
    return model.round_nearest_even(word, 16) & 0xFFFF


def pack(elements):
    data = 0
    for index, element in enumerate(elements):
        data |= element << (16 * index)
    return data


def segment_beats(rng, length):
    beats = []
    for _ in range(length):
        decay = random_decay(rng)
        for _ in range(3):
            row = [random_element(rng) for _ in range(model.DIM)]
            beats.append(model.Beat(pack(row[:32])))
            beats.append(model.Beat(pack(row[32:])))
        beats[-6].decay = decay
    beats[0].start = True
    beats[-1].last = True
    return beats


def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write(HEADER)
        handle.writelines(line + "\n" for line in lines)


def main():
    rng = random.Random(SEED)
    beats = [beat for length in LENGTHS for beat in segment_beats(rng, length)]

    # Framing only, so the model's arithmetic is skipped
    model.compute_segment = lambda tokens, lanes=8, order=None: (
        [], model.Prescaled([], [], [], [], False, False))
    outcome = model.run_stream(beats)
    assert outcome.lengths == list(LENGTHS) and outcome.dropped == 0

    op_lines = []
    for beat in beats:
        word = beat.last << 529 | beat.start << 528 | beat.decay << 512 | beat.data
        op_lines.append(f"{word:0133x}")
    info = [len(beats), len(LENGTHS), *LENGTHS]

    CASES.mkdir(parents=True, exist_ok=True)
    write_hex(CASES / "segments.ops.hex", op_lines)
    write_hex(CASES / "segments.info.hex", [f"{word:08x}" for word in info])
    print(f"latency: {len(beats)} operand beats, segments of {', '.join(map(str, LENGTHS))} tokens")


if __name__ == "__main__":
    main()
