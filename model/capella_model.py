"""Bit-exact reference model of the Capella-SSD engine."""

from dataclasses import dataclass, field

DIM = 64
SUB_BLOCK = 16
MAX_TOKENS = 256
ACC_WIDTH = 28
SCALE_MIN = -512
SCALE_MAX = 511
FIX_FRACTION = 16
FIX_MIN = -(1 << 25)
FIX_MAX = (1 << 25) - 1
SHIFT_CAP = 31
BF16_MAX = 0x7F7F
LOG2E_FP32 = 0x3FB8AA3B
FP32_MAX = 0x7F7FFFFF

# Table of 2^(k/64) with 16 fraction bits, k = 0..64. Entry 64 is the end point
# used by interpolation and is not stored in the hardware table.
EXP2_TABLE = [
    65536, 66250, 66971, 67700, 68438, 69183, 69936, 70698,
    71468, 72246, 73032, 73828, 74632, 75444, 76266, 77096,
    77936, 78785, 79642, 80510, 81386, 82273, 83169, 84074,
    84990, 85915, 86851, 87796, 88752, 89719, 90696, 91684,
    92682, 93691, 94711, 95743, 96785, 97839, 98905, 99982,
    101070, 102171, 103283, 104408, 105545, 106694, 107856, 109031,
    110218, 111418, 112631, 113858, 115098, 116351, 117618, 118899,
    120194, 121502, 122825, 124163, 125515, 126882, 128263, 129660,
    131072,
]


def _check_table():
    from fractions import Fraction
    import math
    for k, value in enumerate(EXP2_TABLE):
        exact = 2.0 ** (k / 64) * 65536
        assert value == math.floor(exact + 0.5), (k, value, exact)
    assert Fraction(EXP2_TABLE[-1]) == 131072


# BF16 FIELDS

def bf16_sign(x):
    return (x >> 15) & 1


def bf16_exp(x):
    return (x >> 7) & 0xFF


def bf16_mant(x):
    """Significand with the hidden bit, 8 bits (value mant / 128)."""
    return 0x80 | (x & 0x7F)


def is_special(x):
    return bf16_exp(x) == 0xFF


def clean_bf16(x):
    """Flush subnormals and zeros to +0 and take Inf and NaN as +0.

    Returns (value, special) where special tells that the input was Inf or NaN.
    """
    exponent = bf16_exp(x)
    if exponent == 0xFF:
        return 0, True
    if exponent == 0:
        return 0, False
    return x & 0xFFFF, False


def pack_bf16(sign, exp_unbiased, mant8):
    """Pack a rounded significand (128..255) with saturation and flush."""
    biased = exp_unbiased + 127
    if biased >= 0xFF:
        return (sign << 15) | BF16_MAX
    if biased <= 0:
        return 0
    return (sign << 15) | (biased << 7) | (mant8 & 0x7F)


def round_nearest_even(magnitude, shift):
    """magnitude >> shift rounded to nearest, ties to even."""
    if shift <= 0:
        return magnitude << (-shift)
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def round_fixed_to_bf16(value, lsb_exp):
    """Round the signed integer value * 2^lsb_exp to BF16."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if value < 0 else value
    top = magnitude.bit_length() - 1
    mant = round_nearest_even(magnitude, top - 7)
    exponent = lsb_exp + top
    if mant == 256:
        mant = 128
        exponent += 1
    return pack_bf16(sign, exponent, mant)


# FP32 DECAY SUM

def fp32_fields(x):
    sign = (x >> 31) & 1
    exponent = (x >> 23) & 0xFF
    mant = x & 0x7FFFFF
    return sign, exponent, mant


def fp32_value(x):
    """(signed integer, exponent) with value = integer * 2^exponent; zero for subnormals."""
    sign, exponent, mant = fp32_fields(x)
    if exponent == 0:
        return 0, 0
    integer = (1 << 23) | mant
    return (-integer if sign else integer), exponent - 150


def fp32_from_exact(integer, exponent):
    """Round integer * 2^exponent to FP32 (RNE), flush below normal, saturate above."""
    if integer == 0:
        return 0
    sign = 1 if integer < 0 else 0
    magnitude = -integer if integer < 0 else integer
    top = magnitude.bit_length() - 1
    mant = round_nearest_even(magnitude, top - 23)
    unbiased = exponent + top
    if mant == 1 << 24:
        mant = 1 << 23
        unbiased += 1
    biased = unbiased + 127
    if biased >= 0xFF:
        return (sign << 31) | FP32_MAX
    if biased <= 0:
        return 0
    return (sign << 31) | (biased << 23) | (mant & 0x7FFFFF)


def fp32_add(a, b):
    ia, ea = fp32_value(a)
    ib, eb = fp32_value(b)
    if ia == 0:
        return fp32_from_exact(ib, eb)
    if ib == 0:
        return fp32_from_exact(ia, ea)
    low = min(ea, eb)
    total = (ia << (ea - low)) + (ib << (eb - low))
    return fp32_from_exact(total, low)


def bf16_to_fp32(x):
    return (x & 0xFFFF) << 16


def log2e_fixed(a_fp32):
    """floor(A * log2(e) * 2^16) from the exact product, saturated to 26 bits signed."""
    ia, ea = fp32_value(a_fp32)
    il, el = fp32_value(LOG2E_FP32)
    product = ia * il
    shift = ea + el + FIX_FRACTION
    if shift >= 0:
        value = product << min(shift, 64)
    else:
        value = product >> (-shift)
    return max(FIX_MIN, min(FIX_MAX, value))


# EXPONENTIAL

def exp2_fraction(frac16):
    """2^(frac16 / 2^16) with 16 fraction bits, by the 64-entry table."""
    index = frac16 >> 10
    rest = frac16 & 0x3FF
    low = EXP2_TABLE[index]
    high = EXP2_TABLE[index + 1]
    return low + (((high - low) * rest) >> 10)


def clamp_power(power):
    return max(-256, min(255, power))


def split_power(t_fixed):
    """Integer power (floor, clamped) and 2^fraction of t with 16 fraction bits."""
    power = clamp_power(t_fixed >> FIX_FRACTION)
    return power, exp2_fraction(t_fixed & 0xFFFF)


def scale_element(x, power, factor):
    """x * 2^power * factor / 2^16, rounded to BF16. x is already cleaned."""
    if bf16_exp(x) == 0:
        return 0
    product = bf16_mant(x) * factor
    exponent = bf16_exp(x) - 127 + power
    if product >= 1 << 24:
        mant = round_nearest_even(product, 17)
        exponent += 1
    else:
        mant = round_nearest_even(product, 16)
    if mant == 256:
        mant = 128
        exponent += 1
    return pack_bf16(bf16_sign(x), exponent, mant)


def row_exponent(row):
    return max(bf16_exp(x) for x in row)


# PRESCALE

@dataclass
class Prescaled:
    c_rows: list
    b_rows: list
    x_rows: list
    scales: list
    operand_special: bool
    decay_special: bool


def prescale(tokens):
    """tokens: list of (decay, C row, B row, X row) with raw BF16 words."""
    decay_sum = 0
    scale = 0
    c_rows, b_rows, x_rows, scales = [], [], [], []
    operand_special = False
    decay_special = False
    for index, (decay, c_row, b_row, x_row) in enumerate(tokens):
        decay_clean, special = clean_bf16(decay)
        decay_special |= special
        decay_sum = fp32_add(decay_sum, bf16_to_fp32(decay_clean))
        u_fixed = log2e_fixed(decay_sum)
        if index % SUB_BLOCK == 0:
            scale = u_fixed >> FIX_FRACTION
        t_fixed = u_fixed - (scale << FIX_FRACTION)
        c_power, c_factor = split_power(t_fixed)
        b_power, b_factor = split_power(-t_fixed)
        cleaned = []
        for row in (c_row, b_row, x_row):
            values = []
            for element in row:
                value, special = clean_bf16(element)
                operand_special |= special
                values.append(value)
            cleaned.append(values)
        c_rows.append([scale_element(x, c_power, c_factor) for x in cleaned[0]])
        b_rows.append([scale_element(x, b_power, b_factor) for x in cleaned[1]])
        x_rows.append(cleaned[2])
        scales.append(scale)
    return Prescaled(c_rows, b_rows, x_rows, scales, operand_special, decay_special)


# TILE ARITHMETIC

def shift_right(value, amount):
    return value >> min(amount, SHIFT_CAP)


def score(c_row, b_row, c_exp, b_exp, lanes=8, order=None):
    """BF16 score of one C' row and one B' row.

    Products are exact and aligned by truncation to c_exp + b_exp. lanes and
    order only change the summation order, which an exact integer sum ignores.
    """
    if c_exp == 0 or b_exp == 0:
        return 0
    slices = DIM // lanes
    order = order if order is not None else range(slices)
    total = 0
    for slice_index in order:
        for lane in range(lanes):
            n = slice_index * lanes + lane
            c, b = c_row[n], b_row[n]
            if bf16_exp(c) == 0 or bf16_exp(b) == 0:
                continue
            product = bf16_mant(c) * bf16_mant(b)
            aligned = shift_right(product << 5, c_exp + b_exp - bf16_exp(c) - bf16_exp(b))
            total += -aligned if bf16_sign(c) ^ bf16_sign(b) else aligned
    assert -(1 << (ACC_WIDTH - 1)) < total < (1 << (ACC_WIDTH - 1))
    return round_fixed_to_bf16(total, c_exp + b_exp - 254 - 19)


@dataclass
class RowAccumulator:
    top: int = None                 # E_top, unbiased exponent bound of the row
    acc: list = field(default_factory=lambda: [0] * DIM)

    def update(self, score_value, x_row, x_exp, scale_diff):
        """One causal term: acc[n] += score * X[n] * 2^scale_diff, with online rescale."""
        if bf16_exp(score_value) == 0 or x_exp == 0:
            return
        bound = (bf16_exp(score_value) - 127) + (x_exp - 127) + 2 + scale_diff
        if self.top is None:
            self.top = bound
            rescale = 0
        else:
            new_top = max(self.top, bound)
            rescale = new_top - self.top
            self.top = new_top
        score_mant = bf16_mant(score_value)
        for n in range(DIM):
            value = shift_right(self.acc[n], rescale)
            x = x_row[n]
            if bf16_exp(x) != 0:
                product = score_mant * bf16_mant(x)
                aligned = shift_right(product << 3, (self.top - bound) + (x_exp - bf16_exp(x)))
                value += -aligned if bf16_sign(score_value) ^ bf16_sign(x) else aligned
            assert -(1 << (ACC_WIDTH - 1)) <= value < (1 << (ACC_WIDTH - 1)), value
            self.acc[n] = value

    def result(self):
        if self.top is None:
            return [0] * DIM
        return [round_fixed_to_bf16(value, self.top - 19) for value in self.acc]


def compute_segment(tokens, lanes=8, order=None):
    """Result rows (64 BF16 each) and flags of one segment of 1 to 256 tokens."""
    pre = prescale(tokens)
    length = len(tokens)
    c_exps = [row_exponent(row) for row in pre.c_rows]
    b_exps = [row_exponent(row) for row in pre.b_rows]
    x_exps = [row_exponent(row) for row in pre.x_rows]
    rows = []
    for i in range(length):
        accumulator = RowAccumulator()
        for j in range(i + 1):
            s = score(pre.c_rows[i], pre.b_rows[j], c_exps[i], b_exps[j], lanes, order)
            accumulator.update(s, pre.x_rows[j], x_exps[j], pre.scales[i] - pre.scales[j])
        rows.append(accumulator.result())
    return rows, pre


# STREAM FRAMING

@dataclass
class Beat:
    data: int          # 512 bits
    decay: int = 0     # op_tuser[15:0]
    start: bool = False
    last: bool = False


@dataclass
class StreamResult:
    segments: list = field(default_factory=list)   # list of result row lists
    lengths: list = field(default_factory=list)
    dropped: int = 0
    operand_special: bool = False
    decay_special: bool = False
    overlength: bool = False
    protocol_error: bool = False


def beat_elements(data):
    return [(data >> (16 * e)) & 0xFFFF for e in range(32)]


def run_stream(beats, after_reset=True):
    """Apply the framing rules of the interface note to a list of accepted beats."""
    out = StreamResult()
    waiting = True
    current = []
    token_beats = []
    over = False
    for beat in beats:
        if waiting:
            if not beat.start:
                out.dropped += 1
                if not after_reset:
                    out.protocol_error = True
                if beat.last:
                    after_reset = False
                continue
            waiting = False
            after_reset = False
            current, token_beats, over = [], [], False
        elif beat.start:
            out.protocol_error = True
        if over:
            out.dropped += 1
        else:
            token_beats.append(beat)
            if len(token_beats) == 6:
                decay = token_beats[0].decay
                c = beat_elements(token_beats[0].data) + beat_elements(token_beats[1].data)
                b = beat_elements(token_beats[2].data) + beat_elements(token_beats[3].data)
                x = beat_elements(token_beats[4].data) + beat_elements(token_beats[5].data)
                current.append((decay, c, b, x))
                token_beats = []
                if len(current) == MAX_TOKENS and not beat.last:
                    over = True
                    out.overlength = True
        if beat.last:
            if token_beats:
                out.protocol_error = True
            waiting = True
            if current:
                rows, pre = compute_segment(current)
                out.segments.append(rows)
                out.operand_special |= pre.operand_special
                out.decay_special |= pre.decay_special
            out.lengths.append(len(current))
    return out


def result_beats(rows):
    """Result stream beats (data, first, last) of one segment."""
    beats = []
    for i, row in enumerate(rows):
        for b in range(4):
            data = 0
            for e in range(16):
                data |= row[16 * b + e] << (16 * e)
            first = i == 0 and b == 0
            last = i == len(rows) - 1 and b == 3
            beats.append((data, first, last))
    return beats


if __name__ == "__main__":
    _check_table()
    print("exp2 table matches 2^(k/64)")
