"""Writes the tile testbench vectors, tests/cases/tile/tile_vectors.hex, from the reference model."""

import argparse
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import capella_model as model  # noqa: E402

# SCHEDULE CONSTANTS

def package_lanes():
    text = open(os.path.join(ROOT, "rtl", "capella_pkg.sv")).read()
    return int(re.search(r"localparam int LANES = (\d+);", text).group(1))


TILES = 8
PARTS = 8
CONVERT_DELAY = 1
LOAD_MARGIN = 1          # a C load is captured at least this many cycles before its group


def set_lanes(lanes):
    global LANES, SLICES, SLICE_BITS, X_DELAY, DRAIN_READY_DELAY, LATEST_CONVERT, FIELDS
    LANES = lanes
    SLICES = model.DIM // LANES
    SLICE_BITS = SLICES.bit_length() - 1
    X_DELAY = SLICES + 7
    DRAIN_READY_DELAY = SLICES + 4
    LATEST_CONVERT = SLICES + 6  # cv_start at most this many cycles after the next group's first slot
    # One line a cycle, fields from the most significant end. The testbench
    # declares the same fields as a packed struct.
    FIELDS = [
        ("last", 1), ("rst_n", 1),
        ("bx_valid", 1), ("bx_b", 16 * LANES), ("bx_slice", SLICE_BITS), ("bx_row_first", 1),
        ("bx_group_first", 1), ("bx_group_last", 1), ("bx_diag", 1), ("bx_offset", 3),
        ("bx_b_exp", 8), ("bx_x_exp", 8), ("bx_scale", 10), ("bx_x_valid", 1), ("bx_x", 16 * LANES),
        ("cl_valid", 2), ("cl_tile", 4), ("cl_part", 6), ("cl_data", 256), ("cl_scale", 20),
        ("cv_start", 1), ("dr_read", 8), ("dr_part", 3),
        ("expect_valid", 1), ("expect_tile", 3), ("expect_data", 128),
    ]


set_lanes(package_lanes())


def slot_slice(slot):
    return (slot % 4) * (SLICES // 4) + slot // 4


def pack(record):
    digits = (sum(width for _, width in FIELDS) + 3) // 4
    value = 0
    for name, width in FIELDS:
        field = record.get(name, 0)
        assert 0 <= field < (1 << width), (name, field)
        value = (value << width) | field
    return format(value, "0%dx" % digits)


def words(elements):
    value = 0
    for index, element in enumerate(elements):
        value |= element << (16 * index)
    return value


# DATA

def bf16(sign, exponent, mant):
    return (sign << 15) | (exponent << 7) | mant


def random_element(rng, low, high, zero_share=0.05):
    if rng.random() < zero_share:
        return rng.choice([0x0000, 0x8000, bf16(0, 0, rng.randrange(1, 128))])
    return bf16(rng.randrange(2), rng.randrange(low, high + 1), rng.randrange(128))


def random_row(rng, low, high, zero_share=0.05):
    return [random_element(rng, low, high, zero_share) for _ in range(model.DIM)]


class Job:
    """A run of groups over L rows of prescaled C, B and X with sub-block scales."""

    def __init__(self, name, c_rows, b_rows, x_rows, scales, late=None):
        self.name = name
        self.c_rows = c_rows
        self.b_rows = b_rows
        self.x_rows = x_rows
        self.scales = scales
        self.length = len(c_rows)
        self.late = late or {}    # group -> (extra cycles of cv_start, next group gap)

    def expected(self):
        c_exps = [model.row_exponent(row) for row in self.c_rows]
        b_exps = [model.row_exponent(row) for row in self.b_rows]
        x_exps = [model.row_exponent(row) for row in self.x_rows]
        rows = []
        for i in range(self.length):
            accumulator = model.RowAccumulator()
            for j in range(i + 1):
                s = model.score(self.c_rows[i], self.b_rows[j], c_exps[i], b_exps[j])
                accumulator.update(s, self.x_rows[j], x_exps[j], self.scales[i] - self.scales[j])
            rows.append(accumulator.result())
        return rows


def prescaled_job(name, rng, length, decay, late=None):
    tokens = []
    for _ in range(length):
        tokens.append((decay(rng), random_row(rng, 100, 150), random_row(rng, 100, 150),
                       random_row(rng, 110, 140)))
    rows, pre = model.compute_segment(tokens)
    job = Job(name, pre.c_rows, pre.b_rows, pre.x_rows, pre.scales, late)
    assert job.expected() == rows
    return job


def special_job(rng):
    length = 24
    c_rows = [random_row(rng, 110, 140, 0.2) for _ in range(length)]
    b_rows = [random_row(rng, 110, 140, 0.2) for _ in range(length)]
    x_rows = [random_row(rng, 115, 135, 0.2) for _ in range(length)]
    big = 0x4980  # 2^20
    x_rows[3] = [big | (rng.randrange(2) << 15) for _ in range(model.DIM)]
    b_rows[5] = [big] * model.DIM
    b_rows[6] = [0] * model.DIM
    x_rows[7] = [0x8000] * model.DIM
    c_rows[2] = [0] * model.DIM
    c_rows[3][model.DIM - 1] = bf16(0, 145, 5)
    c_rows[7][model.DIM - 1] = bf16(1, 146, 9)
    c_rows[9] = [bf16(rng.randrange(2), rng.randrange(200, 215), rng.randrange(128)) for _ in range(model.DIM)]
    b_rows[9] = [bf16(rng.randrange(2), rng.randrange(200, 215), rng.randrange(128)) for _ in range(model.DIM)]
    c_rows[12] = [bf16(rng.randrange(2), rng.randrange(1, 8), rng.randrange(128)) for _ in range(model.DIM)]
    b_rows[12] = [bf16(rng.randrange(2), rng.randrange(1, 8), rng.randrange(128)) for _ in range(model.DIM)]
    x_rows[13] = [bf16(0, 254, 0x7F)] + [0] * (model.DIM - 1)
    c_rows[17] = [bf16(0, 127, 0)] * model.DIM
    b_rows[17] = [bf16(n % 2, 127, 0) for n in range(model.DIM)]
    scales = [3] * 16 + [-5] * (length - 16)
    return Job("special values", c_rows, b_rows, x_rows, scales)


def scale_job(rng):
    length = 20
    c_rows = [random_row(rng, 100, 150) for _ in range(length)]
    b_rows = [random_row(rng, 100, 150) for _ in range(length)]
    x_rows = [random_row(rng, 110, 140) for _ in range(length)]
    x_rows[16] = [0] * model.DIM
    scales = [88] * 16 + [-88] * (length - 16)
    late = {0: (30, LATEST_CONVERT), 1: (5, 0)}
    return Job("scale jump and late conversion", c_rows, b_rows, x_rows, scales, late)


# SCHEDULE

class Schedule:
    def __init__(self):
        self.lines = []

    def at(self, line):
        while len(self.lines) <= line:
            self.lines.append({"rst_n": 1})
        return self.lines[line]

    def put(self, line, **fields):
        record = self.at(line)
        for name, value in fields.items():
            assert name not in record or record[name] == value or name == "rst_n", (line, name)
            record[name] = value

    def reset(self, start, cycles):
        for line in range(start, start + cycles):
            self.at(line)["rst_n"] = 0
        return start + cycles + 4

    def load(self, start, job, group):
        """Both C buses load their four tiles, one part a cycle; returns the last line."""
        line = start
        for tile_in_side in range(4):
            for part in range(PARTS):
                valid, tiles, parts, data, scales = 0, 0, 0, 0, 0
                for side in range(2):
                    tile = 4 * side + tile_in_side
                    row = 8 * group + tile
                    if row < job.length:
                        elements = job.c_rows[row][8 * part:8 * part + 8]
                        scale = job.scales[row]
                    else:
                        elements = [0] * 8
                        scale = job.scales[job.length - 1]
                    valid |= 1 << side
                    tiles |= tile_in_side << (2 * side)
                    parts |= part << (3 * side)
                    data |= words(elements) << (128 * side)
                    scales |= (scale & 0x3FF) << (10 * side)
                self.put(line, cl_valid=valid, cl_tile=tiles, cl_part=parts, cl_data=data,
                         cl_scale=scales)
                line += 1
        return line - 1

    def run(self, start, job, free_line):
        """Places every group of the job from line start on; returns the first free line."""
        groups = (job.length + 7) // 8
        rows = job.expected()
        b_exps = [model.row_exponent(row) for row in job.b_rows]
        x_exps = [model.row_exponent(row) for row in job.x_rows]
        load_end = self.load(start, job, 0)
        group_start = load_end + LOAD_MARGIN + 1
        drain_end = free_line
        for group in range(groups):
            columns = min(8 * group + 8, job.length)
            for j in range(columns):
                for slot in range(SLICES):
                    line = group_start + SLICES * j + slot
                    piece = slot_slice(slot)
                    diag = j >= 8 * group
                    self.put(line, bx_valid=1,
                             bx_b=words(job.b_rows[j][LANES * piece:LANES * piece + LANES]),
                             bx_slice=piece, bx_row_first=int(slot == 0),
                             bx_group_first=int(j == 0), bx_group_last=int(j == columns - 1),
                             bx_diag=int(diag), bx_offset=(j - 8 * group) if diag else 0,
                             bx_b_exp=b_exps[j], bx_x_exp=x_exps[j],
                             bx_scale=job.scales[j] & 0x3FF)
                    self.put(line + X_DELAY, bx_x_valid=1,
                             bx_x=words(job.x_rows[j][LANES * piece:LANES * piece + LANES]))

            if group + 1 < groups:
                next_load_end = self.load(group_start, job, group + 1)
            else:
                next_load_end = group_start

            extra, gap = job.late.get(group, (0, None))
            earliest = group_start + SLICES * (columns - 1) + X_DELAY + CONVERT_DELAY
            convert = max(earliest + extra, drain_end)
            self.put(convert, cv_start=1)

            line = convert + DRAIN_READY_DELAY
            for tile in range(TILES):
                row = 8 * group + tile
                if row >= job.length:
                    continue
                for part in range(PARTS):
                    self.put(line, dr_read=1 << tile, dr_part=part)
                    self.put(line + 2, expect_valid=1, expect_tile=tile,
                             expect_data=words(rows[row][8 * part:8 * part + 8]))
                    line += 1
            drain_end = line + 2

            following = group_start + SLICES * columns
            following = max(following, next_load_end + LOAD_MARGIN + 1)
            following = max(following, convert - LATEST_CONVERT)
            if gap is not None:
                following = max(following, convert - gap)
            group_start = following
        return max(drain_end, group_start + X_DELAY + 8)

    def write(self, path):
        self.at(len(self.lines))["last"] = 1
        with open(path, "w") as out:
            for record in self.lines:
                out.write(pack(record) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases", "tile", "tile_vectors.hex"))
    arguments = parser.parse_args()
    set_lanes(arguments.lanes)
    rng = random.Random(20240611)
    jobs = [
        prescaled_job("one group", rng, 8, lambda r: bf16(1, r.randrange(118, 124), r.randrange(128))),
        special_job(rng),
        scale_job(rng),
        prescaled_job("steady decay", rng, 24, lambda r: 0xBF00),
    ]
    schedule = Schedule()
    line = schedule.reset(0, 4)
    for index, job in enumerate(jobs):
        if index == 2:
            line = schedule.reset(line, 3)
        line = schedule.run(line, job, line)
    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    schedule.write(arguments.output)
    print("%d cycles, %s" % (len(schedule.lines), arguments.output))


if __name__ == "__main__":
    main()
