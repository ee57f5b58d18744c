#!/usr/bin/env python3
import random
import struct
import sys
from multiprocessing import Pool
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import capella_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
HEADER = "// Written by tests/gen_cases.py from the reference model. Do not edit.\n"
WORKERS = 4

# Limits of the testbench memories
OP_BEATS_MAX = 12288
RESULT_BEATS_MAX = 8192
INFO_WORDS_MAX = 1024
SEGMENTS_MAX = 256

# The tail run pauses the source before the ninth token of each segment, one
# cycle longer in each segment of a sweep. The testbench takes the sweep
# length from the segment count, so both sweeps must be this long. The pauses
# run from 0 to well past the end of group 0.
TAIL_SWEEP = 112

ONE = 0x3F80
POS_INF = 0x7F80
NEG_INF = 0xFF80
QUIET_NAN = 0x7FC1


# BF16 VALUES

def bf16(value):
    """Nearest BF16 word of a Python float, through FP32."""
    word = struct.unpack(">I", struct.pack(">f", value))[0]
    return model.round_nearest_even(word, 16) & 0xFFFF


def power_of_two(exponent, sign=0):
    return (sign << 15) | ((exponent + 127) << 7)


def random_element(rng, low=-6, high=3, zero_share=0.03):
    if rng.random() < zero_share:
        return 0
    exponent = rng.randint(low, high) + 127
    return (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)


def random_row(rng, **kwargs):
    return [random_element(rng, **kwargs) for _ in range(model.DIM)]


def random_token(rng, decay, **kwargs):
    return (decay, random_row(rng, **kwargs), random_row(rng, **kwargs), random_row(rng, **kwargs))


def random_decay(rng, low, high):
    return bf16(rng.uniform(low, high))


def random_segment(rng, length, decay_low=-0.25, decay_high=0.0, **kwargs):
    return [random_token(rng, random_decay(rng, decay_low, decay_high), **kwargs) for _ in range(length)]


# OPERAND BEATS

def pack(elements):
    data = 0
    for index, element in enumerate(elements):
        data |= (element & 0xFFFF) << (16 * index)
    return data


def token_beats(token):
    decay, c_row, b_row, x_row = token
    beats = []
    for row in (c_row, b_row, x_row):
        beats.append(model.Beat(pack(row[:32])))
        beats.append(model.Beat(pack(row[32:])))
    beats[0].decay = decay
    return beats


def segment_beats(tokens):
    beats = [beat for token in tokens for beat in token_beats(token)]
    beats[0].start = True
    beats[-1].last = True
    return beats


def junk_beats(rng, count):
    return [model.Beat(rng.getrandbits(512), rng.getrandbits(16)) for _ in range(count)]


# RUN DESCRIPTION
#
# A run is a list of chunks. The testbench sends a chunk, waits for all its
# results and then reads the registers, so register values are given per
# chunk. A chunk starts while the ingress waits for a segment start.

class Chunk:
    def __init__(self, after_reset=False, check=True):
        self.pieces = []            # (kind, beats), kind is "segment" or "junk"
        self.after_reset = after_reset
        self.check = check

    def segment(self, beats):
        self.pieces.append(("segment", beats))
        return self

    def junk(self, beats):
        self.pieces.append(("junk", beats))
        return self

    def beats(self):
        return [beat for _, beats in self.pieces for beat in beats]


def build_workload(rng):
    chunk = Chunk(after_reset=True)
    for _ in range(3):
        chunk.segment(segment_beats(random_segment(rng, 256, -0.12, 0.0)))
    return [chunk]


def build_lengths(rng):
    chunk = Chunk(after_reset=True)
    for length in (1, 8, 9, 16, 17, 255):
        chunk.segment(segment_beats(random_segment(rng, length)))
    return [chunk]


def build_stalls(rng):
    chunk = Chunk(after_reset=True)
    for length in (16, 40, 8, 16, 24):
        chunk.segment(segment_beats(random_segment(rng, length)))
    return [chunk]


def build_core_reset(rng):
    first = Chunk(after_reset=True).segment(segment_beats(random_segment(rng, 16)))
    cut = Chunk(check=False)
    cut.segment(segment_beats(random_segment(rng, 32)))
    cut.segment(segment_beats(random_segment(rng, 24)))
    clean = Chunk(after_reset=True).junk(junk_beats(rng, 7))
    clean.segment(segment_beats(random_segment(rng, 24)))
    clean.segment(segment_beats(random_segment(rng, 9)))
    return [first, cut, clean]


def build_apb_reset(rng):
    traffic = Chunk(after_reset=True)
    for length in (32, 40, 24, 48):
        traffic.segment(segment_beats(random_segment(rng, length)))
    held = Chunk()
    held.segment(segment_beats(random_segment(rng, 32)))
    held.segment(segment_beats(random_segment(rng, 16)))
    idle_reset = Chunk(after_reset=True, check=False)
    idle_reset.segment(segment_beats(random_segment(rng, 8)))
    return [traffic, held, idle_reset]


def build_errors(rng):
    chunks = []

    # over-length segment, then a beat without a start mark
    over = Chunk(after_reset=True)
    beats = segment_beats(random_segment(rng, 257))
    beats[-1].last = False
    extra = junk_beats(rng, 3)
    extra[-1].last = True
    over.segment(beats + extra)
    over.junk(junk_beats(rng, 1))
    chunks.append(over)

    # op_tlast inside a token
    partial = segment_beats(random_segment(rng, 11))[:-3]
    partial[-1].last = True
    chunks.append(Chunk().segment(partial))

    # start mark inside a segment
    marked = segment_beats(random_segment(rng, 12))
    marked[6 * 4 + 2].start = True
    chunks.append(Chunk().segment(marked))

    # segments without a complete token
    short = segment_beats(random_segment(rng, 1))[:4]
    short[-1].last = True
    single = segment_beats(random_segment(rng, 1))[:1]
    single[0].last = True
    chunks.append(Chunk().segment(short).segment(single))

    # segment held off by CONTROL.enable
    chunks.append(Chunk().segment(segment_beats(random_segment(rng, 9))))
    return chunks


def score_case_token():
    c_row = [0] * model.DIM
    b_row = [0] * model.DIM
    products = [bf16(1.5), power_of_two(-7), power_of_two(-26), power_of_two(-26), power_of_two(1)]
    for position, value in zip((0, 16, 32, 48, 8), products):
        c_row[position] = ONE
        b_row[position] = value
    return (0, c_row, b_row, [ONE] * model.DIM)


def build_numerics(rng):
    clean = Chunk(after_reset=True)

    # steady decay of -0.5 per token
    clean.segment(segment_beats(random_segment(rng, 256, -0.5, -0.5)))

    # decay near the edge of the accuracy range, both signs
    clean.segment(segment_beats(random_segment(rng, 48, -3.625, -3.625)))
    clean.segment(segment_beats(random_segment(rng, 40, 3.625, 3.625, low=-12, high=-6)))
    clean.segment(segment_beats(random_segment(rng, 48, -3.6, 0.0)))

    # beyond the range, where prescaled values saturate and flush
    clean.segment(segment_beats(random_segment(rng, 32, -8.0, -8.0)))

    # decay sums that saturate the scale and the FP32 sum
    clean.segment(segment_beats(random_segment(rng, 10, -64.0, -64.0)))
    clean.segment(segment_beats(random_segment(rng, 10, 64.0, 64.0)))
    tokens = random_segment(rng, 8)
    for index, decay in enumerate((0x7F7F, 0x7F7F, 0x7F00, 0xFF7F, 0xFF7F, 0xFF7F, 0xFF00, 0x4000)):
        tokens[index] = (decay,) + tokens[index][1:]
    clean.segment(segment_beats(tokens))

    # small positive decay
    clean.segment(segment_beats(random_segment(rng, 40, 0.0, 0.25)))

    # large and tiny magnitudes
    tokens = []
    for index in range(24):
        if index < 8:
            span = dict(low=-40, high=40)
        elif index < 16:
            span = dict(low=-126, high=-110)
        else:
            span = dict(low=110, high=127)
        tokens.append(random_token(rng, random_decay(rng, -0.3, 0.3), **span))
    clean.segment(segment_beats(tokens))
    clean.segment(segment_beats([random_token(rng, 0, low=-40, high=-36), random_token(rng, 0, low=36, high=40)]))

    # a column with B = 2^20 after one with B = 1.0
    ones = [ONE] * model.DIM
    big = [power_of_two(20)] * model.DIM
    clean.segment(segment_beats([(0, ones, ones, ones), (0, ones, big, ones)]))

    # score whose terms would depend on slice order if aligned late
    clean.segment(segment_beats([score_case_token(), score_case_token()]))

    # zeros, subnormals, Inf and NaN in operands
    tokens = random_segment(rng, 20)
    specials = [0x0000, 0x8000, 0x0005, 0x8040, POS_INF, NEG_INF, QUIET_NAN, 0xFFC0]
    for token in tokens:
        for row in token[1:]:
            for _ in range(3):
                row[rng.randrange(model.DIM)] = rng.choice(specials)
    tokens[5][1][:] = [0] * model.DIM
    tokens[6][2][:] = [0x0001] * model.DIM
    tokens[7][3][:] = [0x8000] * model.DIM
    operand = Chunk().segment(segment_beats(tokens))

    # zeros, subnormals, Inf and NaN in the decay
    tokens = random_segment(rng, 20, -0.4, 0.0)
    for index, decay in ((3, POS_INF), (7, QUIET_NAN), (9, 0x0010), (11, 0x8000), (14, NEG_INF)):
        tokens[index] = (decay,) + tokens[index][1:]
    decay = Chunk().segment(segment_beats(tokens))
    return [clean, operand, decay]


def build_tail(rng):
    # Every segment of a sweep has the same tokens, so only the timing differs.
    chunk = Chunk(after_reset=True)

    # eight tokens, then op_tlast on a lone beat, so L = 8 is known late
    tokens = random_segment(rng, 8)
    stray = junk_beats(rng, 1)[0]
    for _ in range(TAIL_SWEEP):
        beats = segment_beats(tokens)
        beats[-1].last = False
        chunk.segment(beats + [model.Beat(stray.data, stray.decay, last=True)])

    # ten tokens, so the ninth settles that row 7 is not the last
    tokens = random_segment(rng, 10)
    for _ in range(TAIL_SWEEP):
        chunk.segment(segment_beats(tokens))
    return [chunk]


# Every column of a 256-token segment adds the largest term an accumulator
# can take, 255 * 255 * 8, at one and the same bound, so row i holds
# (i + 1) times it in quarter 0 of X and passes 2^26 from row 129 on. X
# falls one binade a quarter and changes sign every eight elements, so each
# lane holds sums of both signs over the top bits.
HEADROOM_B = 0x3CFF                 # 1.9921875 * 2^-6, so that every score is 0x3FFF

def build_headroom(rng):
    c_row = [ONE] * model.DIM
    b_row = [HEADROOM_B] * model.DIM
    x_row = [((n // 8) & 1) << 15 | (127 - n // 16) << 7 | 0x7F for n in range(model.DIM)]
    tokens = [(0, c_row, b_row, x_row)] * model.MAX_TOKENS
    return [Chunk(after_reset=True).segment(segment_beats(tokens))]


# One token a segment, so that its single result row shows every element of
# X. In each B and X row the largest exponent lies in one quarter of a beat
# and the next largest, 1 to 15 below it, in another quarter of the same
# beat. The rest stay at least 16 below. C is all ones, so a B element left
# out of the score changes it.
ROW_MAXIMA_B = [0x7F, 0x90, 0x76, 0x85, 0x7B, 0x9A, 0x71, 0x8C]
ROW_MAXIMA_X = [0x7E, 0x8B, 0x93, 0x70, 0x75, 0x88, 0x9F, 0x81]
RUNNER_UP_GAPS = [1, 15, 6, 11]


def element_at(rng, exponent):
    return (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)


def maximum_row(rng, token, largest):
    quarter = token % 4
    runner_quarter = (quarter + 1 + (token // 8) % 3) % 4
    first = 32 * ((token // 4) % 2)
    row = [element_at(rng, largest - 16 - rng.randint(0, 10)) for _ in range(model.DIM)]
    row[first + 8 * quarter + rng.randrange(8)] = element_at(rng, largest)
    row[first + 8 * runner_quarter + rng.randrange(8)] = element_at(rng, largest - RUNNER_UP_GAPS[token // 8])
    return row


def build_row_maximum(rng):
    chunk = Chunk(after_reset=True)
    for token in range(32):
        b_row = maximum_row(rng, token, ROW_MAXIMA_B[token % 8])
        x_row = maximum_row(rng, token, ROW_MAXIMA_X[token % 8])
        chunk.segment(segment_beats([(0, [ONE] * model.DIM, b_row, x_row)]))
    return [chunk]


# A long segment, then one-token segments that start while its last rows
# wait for a slow sink, so that several segments are outstanding at once.
# The testbench slows the sink further from one chunk to the next.
BUSY_CHUNKS = 3
BUSY_SHORT_SEGMENTS = 7


def build_busy_depth(rng):
    chunks = []
    for index in range(BUSY_CHUNKS):
        chunk = Chunk(after_reset=index == 0)
        chunk.segment(segment_beats(random_segment(rng, 28)))
        for _ in range(BUSY_SHORT_SEGMENTS):
            chunk.segment(segment_beats(random_segment(rng, 1)))
        chunks.append(chunk)
    return chunks


# Pairs of a segment that a short core reset cuts and a segment sent right
# after the reset. The testbench takes the number of resets from the chunks.
SHORT_RESETS = 8


def build_short_reset(rng):
    chunks = []
    for index in range(SHORT_RESETS):
        chunks.append(Chunk(after_reset=index == 0, check=False).segment(segment_beats(random_segment(rng, 16))))
        chunks.append(Chunk(after_reset=True).segment(segment_beats(random_segment(rng, 4))))
    return chunks


RUNS = {
    "workload": build_workload,
    "lengths": build_lengths,
    "stalls": build_stalls,
    "core_reset": build_core_reset,
    "apb_reset": build_apb_reset,
    "errors": build_errors,
    "numerics": build_numerics,
    "tail": build_tail,
    "headroom": build_headroom,
    "row_maximum": build_row_maximum,
    "busy_depth": build_busy_depth,
    "short_reset": build_short_reset,
}


# MODEL EVALUATION

def token_key(tokens):
    return tuple((decay, tuple(c), tuple(b), tuple(x)) for decay, c, b, x in tokens)


def compute(tokens):
    return token_key(tokens), model.compute_segment(tokens)


def collect_segments(chunks):
    """Framing pass that records the token lists handed to compute_segment."""
    found = []
    original = model.compute_segment

    def record(tokens, lanes=8, order=None):
        found.append(list(tokens))
        return [], model.Prescaled([], [], [], [], False, False)

    model.compute_segment = record
    try:
        for chunk in chunks:
            model.run_stream(chunk.beats(), chunk.after_reset)
    finally:
        model.compute_segment = original
    return found


def frame_chunks(chunks, cache):
    """Expected results, segment table and registers of a run."""
    original = model.compute_segment
    model.compute_segment = lambda tokens, lanes=8, order=None: cache[token_key(tokens)]
    try:
        op_beats, result_beats, segments, checks = [], [], [], []
        dropped = 0
        completed = 0
        last_length = 0
        for index, chunk in enumerate(chunks):
            if chunk.after_reset and index:
                # a core reset clears the core counters that the registers copy
                dropped, completed, last_length = 0, 0, 0
            outcome = model.run_stream(chunk.beats(), chunk.after_reset)
            rows = iter(outcome.segments)
            lengths = iter(outcome.lengths)
            for kind, beats in chunk.pieces:
                if kind == "segment":
                    length = next(lengths)
                    expected = model.result_beats(next(rows)) if length else []
                    segments.append((len(op_beats), len(op_beats) + len(beats), len(result_beats), len(expected)))
                    result_beats.extend(expected)
                    completed += 1 if length else 0
                    last_length = length
                op_beats.extend(beats)
            assert next(lengths, None) is None and next(rows, None) is None
            dropped += outcome.dropped
            flags = (outcome.operand_special | outcome.decay_special << 1
                     | outcome.overlength << 2 | outcome.protocol_error << 3)
            checks.append((len(op_beats), len(result_beats), len(segments), flags,
                           dropped, last_length, completed, int(chunk.check)))
        return op_beats, result_beats, segments, checks
    finally:
        model.compute_segment = original


# FILES

def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write(HEADER)
        handle.writelines(line + "\n" for line in lines)


def write_run(name, op_beats, result_beats, segments, checks):
    assert len(op_beats) <= OP_BEATS_MAX and len(result_beats) <= RESULT_BEATS_MAX
    assert len(segments) <= SEGMENTS_MAX
    op_lines = []
    for beat in op_beats:
        word = beat.last << 529 | beat.start << 528 | (beat.decay & 0xFFFF) << 512 | beat.data
        op_lines.append(f"{word:0133x}")
    result_lines = [f"{last << 257 | first << 256 | data:065x}" for data, first, last in result_beats]
    info = [len(op_beats), len(result_beats), len(segments), len(checks), 0, 0, 0, 0]
    for segment in segments:
        info.extend(segment)
    for check in checks:
        info.extend(check)
    assert len(info) <= INFO_WORDS_MAX
    write_hex(CASES / f"{name}.ops.hex", op_lines)
    write_hex(CASES / f"{name}.res.hex", result_lines)
    write_hex(CASES / f"{name}.info.hex", [f"{word:08x}" for word in info])


def main():
    names = sys.argv[1:] or list(RUNS)
    runs = {}
    jobs = []
    for name in names:
        chunks = RUNS[name](random.Random(1000 + list(RUNS).index(name)))
        runs[name] = chunks
        jobs.extend(collect_segments(chunks))

    jobs.sort(key=len, reverse=True)
    with Pool(WORKERS) as pool:
        cache = dict(pool.imap_unordered(compute, jobs))

    CASES.mkdir(parents=True, exist_ok=True)
    for name, chunks in runs.items():
        op_beats, result_beats, segments, checks = frame_chunks(chunks, cache)
        write_run(name, op_beats, result_beats, segments, checks)
        print(f"{name}: {len(op_beats)} operand beats, {len(result_beats)} result beats, "
              f"{len(segments)} segments")


if __name__ == "__main__":
    main()
