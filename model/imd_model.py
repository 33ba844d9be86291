#!/usr/bin/env python3
"""imd_engine reference model"""

import argparse
import sys
from dataclasses import dataclass, field as dataclass_field

PAIR_COLUMNS = 45
LAST_COLUMN = PAIR_COLUMNS - 1
MAX_QP = 51
SAMPLE_WORDS = 192
LEVELS_PACKET_WORDS = 391
RECONSTRUCTION_PACKET_WORDS = 193

LUMA, CB, CR = 0, 1, 2
PLANE_HEIGHT = (32, 16, 16)
PLANE_WIDTH = (16, 8, 8)

INTRA_4X4, INTRA_8X8, INTRA_16X16 = 0, 1, 2
TYPE_NAMES = {INTRA_4X4: "I4x4", INTRA_8X8: "I8x8", INTRA_16X16: "I16x16"}
TYPE_BITS = {INTRA_4X4: 2, INTRA_8X8: 2, INTRA_16X16: 6}
CHROMA_MODE_BITS = (1, 3, 3, 5)
DC_MODE = 2

CTRL_T8X8_EN = 0x4

# quantizer and scaling tables
MF4 = (
    (13107, 5243, 8066),
    (11916, 4660, 7490),
    (10082, 4194, 6554),
    (9362, 3647, 5825),
    (8192, 3355, 5243),
    (7282, 2893, 4559),
)
MF8 = (
    (13107, 11428, 20972, 12222, 16777, 15481),
    (11916, 10826, 19174, 11058, 14980, 14290),
    (10082, 8943, 15978, 9675, 12710, 11985),
    (9362, 8228, 14913, 8931, 11984, 11259),
    (8192, 7346, 13159, 7740, 10486, 9777),
    (7282, 6428, 11570, 6830, 9118, 8640),
)
NORM_ADJUST_4X4 = (
    (10, 16, 13),
    (11, 18, 14),
    (13, 20, 16),
    (14, 23, 18),
    (16, 25, 20),
    (18, 29, 23),
)
NORM_ADJUST_8X8 = (
    (20, 18, 32, 19, 25, 24),
    (22, 19, 35, 21, 28, 26),
    (26, 23, 42, 24, 33, 31),
    (28, 25, 45, 26, 35, 33),
    (32, 28, 51, 30, 40, 38),
    (36, 32, 58, 34, 46, 43),
)

# table 8-15 for qPI 30 to 51
CHROMA_QP_ABOVE_29 = (29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36,
                      36, 37, 37, 37, 38, 38, 38, 39, 39, 39, 39)


def chroma_qp(qp):
    return qp if qp < 30 else CHROMA_QP_ABOVE_29[qp - 30]


def class_4x4(i, j):
    if i % 2 == 0 and j % 2 == 0:
        return 0
    if i % 2 == 1 and j % 2 == 1:
        return 1
    return 2


def class_8x8(i, j):
    if i % 4 == 0 and j % 4 == 0:
        return 0
    if i % 2 == 1 and j % 2 == 1:
        return 1
    if i % 4 == 2 and j % 4 == 2:
        return 2
    if (i % 4 == 0 and j % 2 == 1) or (i % 2 == 1 and j % 4 == 0):
        return 3
    if (i % 4 == 0 and j % 4 == 2) or (i % 4 == 2 and j % 4 == 0):
        return 4
    return 5


POSITION_CLASS_4X4 = tuple(class_4x4(k // 4, k % 4) for k in range(16))
POSITION_CLASS_8X8 = tuple(class_8x8(k // 8, k % 8) for k in range(64))

# luma 4x4 block order: block index to (x, y) in 4x4 units and back
BLOCK_POSITION = tuple(
    ((b // 4) % 2 * 2 + b % 2, (b // 4) // 2 * 2 + (b % 4) // 2) for b in range(16)
)
BLOCK_AT = tuple(tuple(BLOCK_POSITION.index((x, y)) for x in range(4)) for y in range(4))


@dataclass
class Rounding:
    """Rounding offsets of the quantizer, in 1/1024 of the step."""
    luma: int = 341
    chroma_dc: int = 341
    chroma_ac: int = 341


def clip1(value):
    return 0 if value < 0 else 255 if value > 255 else value


# forward and inverse transforms

def forward_4(a):
    a0, a1, a2, a3 = a
    return (a0 + a1 + a2 + a3,
            2 * a0 + a1 - a2 - 2 * a3,
            a0 - a1 - a2 + a3,
            a0 - 2 * a1 + 2 * a2 - a3)


def inverse_4(d):
    d0, d1, d2, d3 = d
    e0 = d0 + d2
    e1 = d0 - d2
    e2 = (d1 >> 1) - d3
    e3 = d1 + (d3 >> 1)
    return e0 + e3, e1 + e2, e1 - e2, e0 - e3


def hadamard_4(a):
    a0, a1, a2, a3 = a
    s01 = a0 + a1
    s23 = a2 + a3
    d01 = a0 - a1
    d23 = a2 - a3
    return s01 + s23, s01 - s23, d01 - d23, d01 + d23


def forward_8(a):
    s07 = a[0] + a[7]
    s16 = a[1] + a[6]
    s25 = a[2] + a[5]
    s34 = a[3] + a[4]
    d07 = a[0] - a[7]
    d16 = a[1] - a[6]
    d25 = a[2] - a[5]
    d34 = a[3] - a[4]
    e0 = s07 + s34
    e1 = s16 + s25
    e2 = s07 - s34
    e3 = s16 - s25
    e4 = d16 + d25 + (d07 + (d07 >> 1))
    e5 = d07 - d34 - (d25 + (d25 >> 1))
    e6 = d07 + d34 - (d16 + (d16 >> 1))
    e7 = d16 - d25 + (d34 + (d34 >> 1))
    return (e0 + e1, e4 + (e7 >> 2), e2 + (e3 >> 1), e5 + (e6 >> 2),
            e0 - e1, e6 - (e5 >> 2), (e2 >> 1) - e3, (e4 >> 2) - e7)


def inverse_8(d):
    e0 = d[0] + d[4]
    e1 = -d[3] + d[5] - d[7] - (d[7] >> 1)
    e2 = d[0] - d[4]
    e3 = d[1] + d[7] - d[3] - (d[3] >> 1)
    e4 = (d[2] >> 1) - d[6]
    e5 = -d[1] + d[7] + d[5] + (d[5] >> 1)
    e6 = d[2] + (d[6] >> 1)
    e7 = d[3] + d[5] + d[1] + (d[1] >> 1)
    f0 = e0 + e6
    f1 = e1 + (e7 >> 2)
    f2 = e2 + e4
    f3 = e3 + (e5 >> 2)
    f4 = e2 - e4
    f5 = (e3 >> 2) - e5
    f6 = e0 - e6
    f7 = e7 - (e1 >> 2)
    return (f0 + f7, f2 + f5, f4 + f3, f6 + f1, f6 - f1, f4 - f3, f2 - f5, f0 - f7)


def separable(block, size, transform):
    """Apply a 1-D transform to every row, then to every column of a flat block."""
    rows = [transform(block[size * i:size * i + size]) for i in range(size)]
    result = [0] * (size * size)
    for j in range(size):
        column = transform([rows[i][j] for i in range(size)])
        for i in range(size):
            result[size * i + j] = column[i]
    return result


def forward_4x4(block):
    return separable(block, 4, forward_4)


def hadamard_4x4(block):
    return separable(block, 4, hadamard_4)


def forward_8x8(block):
    return separable(block, 8, forward_8)


def inverse_4x4(coefficients):
    return [(value + 32) >> 6 for value in separable(coefficients, 4, inverse_4)]


def inverse_8x8(coefficients):
    return [(value + 32) >> 6 for value in separable(coefficients, 8, inverse_8)]


def hadamard_2x2(c):
    return [c[0] + c[1] + c[2] + c[3],
            c[0] - c[1] + c[2] - c[3],
            c[0] + c[1] - c[2] - c[3],
            c[0] - c[1] - c[2] + c[3]]


def satd_4x4(difference):
    rows = []
    for i in (0, 4, 8, 12):
        rows.extend(hadamard_4(difference[i:i + 4]))
    total = 0
    for j in range(4):
        a0, a1, a2, a3 = hadamard_4(rows[j::4])
        total += abs(a0) + abs(a1) + abs(a2) + abs(a3)
    return (total + 1) >> 1


def satd_square(difference, size):
    """SATD of a flat size x size block as the sum over its 4x4 blocks."""
    total = 0
    for y in range(0, size, 4):
        for x in range(0, size, 4):
            total += satd_4x4([difference[size * (y + i) + x + j]
                               for i in range(4) for j in range(4)])
    return total


# quantization and dequantization

def quantize(value, factor, shift, offset):
    level = (abs(value) * factor + offset) >> shift
    return -level if value < 0 else level


def quantize_4x4(coefficients, qp, rounding):
    q6, m = divmod(qp, 6)
    shift = 15 + q6
    offset = rounding << (5 + q6)
    levels = [quantize(coefficients[k], MF4[m][POSITION_CLASS_4X4[k]], shift, offset)
              for k in range(16)]
    return levels


def quantize_dc(value, qp, rounding):
    q6, m = divmod(qp, 6)
    return quantize(value, MF4[m][0], 16 + q6, rounding << (6 + q6))


def quantize_8x8(coefficients, qp, rounding):
    q6, m = divmod(qp, 6)
    shift = 16 + q6
    offset = rounding << (6 + q6)
    return [quantize(coefficients[k], MF8[m][POSITION_CLASS_8X8[k]], shift, offset)
            for k in range(64)]


def dequantize_4x4(levels, qp):
    q6, m = divmod(qp, 6)
    scale = [16 * NORM_ADJUST_4X4[m][POSITION_CLASS_4X4[k]] for k in range(16)]
    if qp >= 24:
        return [(levels[k] * scale[k]) << (q6 - 4) for k in range(16)]
    round_term = 1 << (3 - q6)
    return [(levels[k] * scale[k] + round_term) >> (4 - q6) for k in range(16)]


def dequantize_8x8(levels, qp):
    q6, m = divmod(qp, 6)
    scale = [16 * NORM_ADJUST_8X8[m][POSITION_CLASS_8X8[k]] for k in range(64)]
    if qp >= 36:
        return [(levels[k] * scale[k]) << (q6 - 6) for k in range(64)]
    round_term = 1 << (5 - q6)
    return [(levels[k] * scale[k] + round_term) >> (6 - q6) for k in range(64)]


def dequantize_luma_dc(levels, qp):
    q6, m = divmod(qp, 6)
    scale = 16 * NORM_ADJUST_4X4[m][0]
    transformed = hadamard_4x4(levels)
    if qp >= 36:
        return [(value * scale) << (q6 - 6) for value in transformed]
    round_term = 1 << (5 - q6)
    return [(value * scale + round_term) >> (6 - q6) for value in transformed]


def dequantize_chroma_dc(levels, qp):
    q6, m = divmod(qp, 6)
    scale = 16 * NORM_ADJUST_4X4[m][0]
    return [((value * scale) << q6) >> 5 for value in hadamard_2x2(levels)]


# intra prediction

def reference_function(top, left, corner):
    """The standard's p(x, -1) and p(-1, y), with p(-1, -1) the corner sample."""
    def p(x, y):
        if y < 0:
            return corner if x < 0 else top[x]
        return left[y]
    return p


def tap3(a, b, c):
    return (a + 2 * b + c + 2) >> 2


def tap2(a, b):
    return (a + b + 1) >> 1


def predict_square(mode, size, top, left, corner):
    """Intra 4x4 (8.3.1.2) or Intra 8x8 (8.3.2.2, filtered references) prediction."""
    p = reference_function(top, left, corner)
    n = size
    if mode == 2:
        shift = n.bit_length()
        if top is not None and left is not None:
            value = (sum(top[:n]) + sum(left) + n) >> shift
        elif left is not None:
            value = (sum(left) + n // 2) >> (shift - 1)
        elif top is not None:
            value = (sum(top[:n]) + n // 2) >> (shift - 1)
        else:
            value = 128
        return [value] * (n * n)

    block = [0] * (n * n)
    for y in range(n):
        for x in range(n):
            if mode == 0:
                value = p(x, -1)
            elif mode == 1:
                value = p(-1, y)
            elif mode == 3:
                if x == n - 1 and y == n - 1:
                    value = (p(2 * n - 2, -1) + 3 * p(2 * n - 1, -1) + 2) >> 2
                else:
                    value = tap3(p(x + y, -1), p(x + y + 1, -1), p(x + y + 2, -1))
            elif mode == 4:
                if x > y:
                    value = tap3(p(x - y - 2, -1), p(x - y - 1, -1), p(x - y, -1))
                elif x < y:
                    value = tap3(p(-1, y - x - 2), p(-1, y - x - 1), p(-1, y - x))
                else:
                    value = tap3(p(0, -1), p(-1, -1), p(-1, 0))
            elif mode == 5:
                z = 2 * x - y
                k = x - (y >> 1)
                if z >= 0 and z % 2 == 0:
                    value = tap2(p(k - 1, -1), p(k, -1))
                elif z >= 0:
                    value = tap3(p(k - 2, -1), p(k - 1, -1), p(k, -1))
                elif z == -1:
                    value = tap3(p(-1, 0), p(-1, -1), p(0, -1))
                else:
                    value = tap3(p(-1, y - 2 * x - 1), p(-1, y - 2 * x - 2), p(-1, y - 2 * x - 3))
            elif mode == 6:
                z = 2 * y - x
                k = y - (x >> 1)
                if z >= 0 and z % 2 == 0:
                    value = tap2(p(-1, k - 1), p(-1, k))
                elif z >= 0:
                    value = tap3(p(-1, k - 2), p(-1, k - 1), p(-1, k))
                elif z == -1:
                    value = tap3(p(-1, 0), p(-1, -1), p(0, -1))
                else:
                    value = tap3(p(x - 2 * y - 1, -1), p(x - 2 * y - 2, -1), p(x - 2 * y - 3, -1))
            elif mode == 7:
                k = x + (y >> 1)
                if y % 2 == 0:
                    value = tap2(p(k, -1), p(k + 1, -1))
                else:
                    value = tap3(p(k, -1), p(k + 1, -1), p(k + 2, -1))
            else:
                z = x + 2 * y
                k = y + (x >> 1)
                if z < 2 * n - 3 and z % 2 == 0:
                    value = tap2(p(-1, k), p(-1, k + 1))
                elif z < 2 * n - 3:
                    value = tap3(p(-1, k), p(-1, k + 1), p(-1, k + 2))
                elif z == 2 * n - 3:
                    value = (p(-1, n - 2) + 3 * p(-1, n - 1) + 2) >> 2
                else:
                    value = p(-1, n - 1)
            block[n * y + x] = value
    return block


def square_modes(top, left, corner):
    """Modes of Intra 4x4 and 8x8 whose reference samples are available."""
    modes = [2]
    if top is not None:
        modes += [0, 3, 7]
    if left is not None:
        modes += [1, 8]
    if top is not None and left is not None and corner is not None:
        modes += [4, 5, 6]
    return sorted(modes)


def filter_references_8x8(top, left, corner):
    """Reference sample filtering for Intra 8x8 (8.3.2.2.1)."""
    filtered_top = None
    if top is not None:
        first = top[0] * 3 + top[1] if corner is None else corner + 2 * top[0] + top[1]
        filtered_top = [(first + 2) >> 2]
        filtered_top += [(top[x - 1] + 2 * top[x] + top[x + 1] + 2) >> 2 for x in range(1, 15)]
        filtered_top.append((top[14] + 3 * top[15] + 2) >> 2)

    filtered_corner = None
    if corner is not None:
        if top is not None and left is not None:
            filtered_corner = (top[0] + 2 * corner + left[0] + 2) >> 2
        elif top is not None:
            filtered_corner = (3 * corner + top[0] + 2) >> 2
        elif left is not None:
            filtered_corner = (3 * corner + left[0] + 2) >> 2
        else:
            filtered_corner = corner

    filtered_left = None
    if left is not None:
        first = left[0] * 3 + left[1] if corner is None else corner + 2 * left[0] + left[1]
        filtered_left = [(first + 2) >> 2]
        filtered_left += [(left[y - 1] + 2 * left[y] + left[y + 1] + 2) >> 2 for y in range(1, 7)]
        filtered_left.append((left[6] + 3 * left[7] + 2) >> 2)

    return filtered_top, filtered_left, filtered_corner


def intra_16x16_modes(top, left, corner):
    modes = [2]
    if top is not None:
        modes.append(0)
    if left is not None:
        modes.append(1)
    if top is not None and left is not None and corner is not None:
        modes.append(3)
    return sorted(modes)


def chroma_modes(top, left, corner):
    modes = [0]
    if left is not None:
        modes.append(1)
    if top is not None:
        modes.append(2)
    if top is not None and left is not None and corner is not None:
        modes.append(3)
    return modes


def predict_16x16(mode, top, left, corner):
    if mode == 0:
        return [top[x] for y in range(16) for x in range(16)]
    if mode == 1:
        return [left[y] for y in range(16) for x in range(16)]
    if mode == 2:
        if top is not None and left is not None:
            value = (sum(top[:16]) + sum(left) + 16) >> 5
        elif left is not None:
            value = (sum(left) + 8) >> 4
        elif top is not None:
            value = (sum(top[:16]) + 8) >> 4
        else:
            value = 128
        return [value] * 256
    p = reference_function(top, left, corner)
    horizontal = sum((x + 1) * (p(8 + x, -1) - p(6 - x, -1)) for x in range(8))
    vertical = sum((y + 1) * (p(-1, 8 + y) - p(-1, 6 - y)) for y in range(8))
    a = 16 * (left[15] + top[15])
    b = (5 * horizontal + 32) >> 6
    c = (5 * vertical + 32) >> 6
    return [clip1((a + b * (x - 7) + c * (y - 7) + 16) >> 5) for y in range(16) for x in range(16)]


def predict_chroma(mode, top, left, corner):
    if mode == 0:
        block = [0] * 64
        for by in range(2):
            for bx in range(2):
                value = chroma_dc_value(bx, by, top, left)
                for y in range(4 * by, 4 * by + 4):
                    for x in range(4 * bx, 4 * bx + 4):
                        block[8 * y + x] = value
        return block
    if mode == 1:
        return [left[y] for y in range(8) for x in range(8)]
    if mode == 2:
        return [top[x] for y in range(8) for x in range(8)]
    p = reference_function(top, left, corner)
    horizontal = sum((x + 1) * (p(4 + x, -1) - p(2 - x, -1)) for x in range(4))
    vertical = sum((y + 1) * (p(-1, 4 + y) - p(-1, 2 - y)) for y in range(4))
    a = 16 * (left[7] + top[7])
    b = (34 * horizontal + 32) >> 6
    c = (34 * vertical + 32) >> 6
    return [clip1((a + b * (x - 3) + c * (y - 3) + 16) >> 5) for y in range(8) for x in range(8)]


def chroma_dc_value(bx, by, top, left):
    top_sum = sum(top[4 * bx:4 * bx + 4]) if top is not None else None
    left_sum = sum(left[4 * by:4 * by + 4]) if left is not None else None
    if bx == by:
        if top_sum is not None and left_sum is not None:
            return (top_sum + left_sum + 4) >> 3
        order = (left_sum, top_sum)
    elif by == 0:
        order = (top_sum, left_sum)
    else:
        order = (left_sum, top_sum)
    for total in order:
        if total is not None:
            return (total + 2) >> 2
    return 128


# neighbor geometry

def pair_row_of(field, macroblock, row, height):
    """Pair row of a macroblock row; negative rows lie in the pair above."""
    return 2 * row + macroblock if field else macroblock * height + row


@dataclass
class Neighborhood:
    """Winning records of the pairs around the current one; None where not available."""
    left: object = None
    above: object = None
    above_right: object = None
    above_left: object = None

    def locate(self, current, field, macroblock, x, y, height, width):
        """Record, pair row and column that hold sample (x, y) of a macroblock, or None."""
        pair_row = pair_row_of(field, macroblock, y, height)
        if pair_row < 0:
            pair_row += 2 * height
            record = self.above_left if x < 0 else self.above if x < width else self.above_right
        elif x < 0:
            record = self.left
            # Take the above-left sample of a frame bottom macroblock from top-field row
            # height/2 - 1 when the left pair is a field pair, as 6.4.12.2 does.
            if record is not None and y < 0 and record.field:
                pair_row -= 1
        elif x < width:
            record = current
        else:
            return None
        if record is None:
            return None
        return record, pair_row, x % width


def block_mode_at(record, pair_row, column):
    """Intra 4x4/8x8 mode of the block holding a luma sample, DC for Intra 16x16."""
    if record.field:
        macroblock, row = pair_row % 2, pair_row // 2
    else:
        macroblock, row = divmod(pair_row, 16)
    decision = record.macroblocks[macroblock]
    if decision.type == INTRA_16X16:
        return DC_MODE
    return decision.block_modes[BLOCK_AT[row // 4][column // 4]]


# macroblock coding results

@dataclass
class SquareCandidate:
    """Intra 4x4 or Intra 8x8 candidate of one macroblock."""
    type: int
    modes: list
    predicted_modes: list
    satds: list
    costs: list
    cost: int
    mode_bits: int
    levels: list
    reconstruction: list


@dataclass
class Intra16x16Candidate:
    mode: int
    mode_satds: dict
    cost: int
    levels: list
    reconstruction: list


@dataclass
class ChromaDecision:
    mode: int
    mode_costs: dict
    levels: list
    reconstruction: tuple


@dataclass
class Macroblock:
    type: int
    intra_16x16_mode: int
    chroma_mode: int
    block_modes: list
    levels: list
    bits: int
    candidates: dict
    chroma: ChromaDecision


@dataclass
class Structure:
    field: bool
    planes: list
    macroblocks: list = dataclass_field(default_factory=list)
    ssd: int = 0
    bits: int = 0
    cost: int = 0


@dataclass
class PairHeader:
    qp: int
    column: int
    slice_start: int
    satd_lambda: int


# macroblock coder

class MacroblockCoder:
    """Codes one macroblock of one structure from its source and its neighbors."""

    def __init__(self, source, structure, macroblock, neighbors, header, rounding, t8x8_enable):
        self.source = source
        self.structure = structure
        self.field = structure.field
        self.macroblock = macroblock
        self.neighbors = neighbors
        self.qp = header.qp
        self.satd_lambda = header.satd_lambda
        self.rounding = rounding
        self.t8x8_enable = t8x8_enable

    def pair_rows(self, height):
        return [pair_row_of(self.field, self.macroblock, row, height) for row in range(height)]

    def source_block(self, component):
        rows = self.pair_rows(PLANE_HEIGHT[component] // 2)
        plane = self.source[component]
        return [plane[r][x] for r in rows for x in range(PLANE_WIDTH[component])]

    def edge_frame(self, component, above_right):
        """Reference samples around the macroblock, None where not available.

        Row 0 holds y = -1 and column 0 holds x = -1, so sample (x, y) is frame[y + 1][x + 1].
        """
        height = PLANE_HEIGHT[component] // 2
        width = PLANE_WIDTH[component]
        frame = [[None] * (width + 1 + above_right) for _ in range(height + 1)]
        for x in range(-1, width + above_right):
            frame[0][x + 1] = self.neighbor_sample(component, x, -1)
        for y in range(height):
            frame[y + 1][0] = self.neighbor_sample(component, -1, y)
        return frame

    def neighbor_sample(self, component, x, y):
        found = self.neighbors.locate(self.structure, self.field, self.macroblock, x, y,
                                      PLANE_HEIGHT[component] // 2, PLANE_WIDTH[component])
        if found is None:
            return None
        record, pair_row, column = found
        return record.planes[component][pair_row][column]

    def neighbor_mode(self, x, y):
        found = self.neighbors.locate(self.structure, self.field, self.macroblock, x, y, 16, 16)
        if found is None:
            return None
        return block_mode_at(*found)

    def predicted_mode(self, x0, y0, chosen):
        """Predicted mode of the block at luma (x0, y0), given the modes chosen so far."""
        modes = []
        for x, y in ((x0 - 1, y0), (x0, y0 - 1)):
            if x >= 0 and y >= 0:
                modes.append(chosen[y // 4][x // 4])
                continue
            mode = self.neighbor_mode(x, y)
            if mode is None:
                return DC_MODE
            modes.append(mode)
        return min(modes)

    def code(self):
        source = self.source_block(LUMA)
        edges = self.edge_frame(LUMA, 8)
        intra_16x16 = self.code_intra_16x16(source, edges)
        intra_4x4 = self.code_square(source, edges, 4)
        intra_8x8 = self.code_square(source, edges, 8)
        chroma = self.code_chroma()

        contenders = [(intra_16x16.cost + 6 * self.satd_lambda, INTRA_16X16),
                      (intra_4x4.cost, INTRA_4X4)]
        if self.t8x8_enable:
            contenders.append((intra_8x8.cost, INTRA_8X8))
        best_cost, best_type = contenders[0]
        for cost, kind in contenders[1:]:
            if cost < best_cost:
                best_cost, best_type = cost, kind

        if best_type == INTRA_16X16:
            chosen = intra_16x16
            block_modes = [0] * 16
            mode_bits = 0
        else:
            chosen = intra_4x4 if best_type == INTRA_4X4 else intra_8x8
            block_modes = self.block_modes_of(chosen)
            mode_bits = chosen.mode_bits

        levels = chosen.levels + chroma.levels
        bits = TYPE_BITS[best_type] + mode_bits + CHROMA_MODE_BITS[chroma.mode]
        bits += sum(2 * abs(level).bit_length() for level in levels if level)

        self.store_reconstruction(LUMA, chosen.reconstruction)
        self.store_reconstruction(CB, chroma.reconstruction[0])
        self.store_reconstruction(CR, chroma.reconstruction[1])

        return Macroblock(
            type=best_type,
            intra_16x16_mode=intra_16x16.mode if best_type == INTRA_16X16 else 0,
            chroma_mode=chroma.mode,
            block_modes=block_modes,
            levels=levels,
            bits=bits,
            candidates={INTRA_16X16: intra_16x16, INTRA_4X4: intra_4x4, INTRA_8X8: intra_8x8},
            chroma=chroma,
        )

    @staticmethod
    def block_modes_of(candidate):
        if candidate.type == INTRA_4X4:
            return list(candidate.modes)
        return [candidate.modes[block // 4] for block in range(16)]

    def store_reconstruction(self, component, block):
        width = PLANE_WIDTH[component]
        plane = self.structure.planes[component]
        for y, pair_row in enumerate(self.pair_rows(PLANE_HEIGHT[component] // 2)):
            plane[pair_row][:] = block[width * y:width * y + width]

    # Intra 4x4 and Intra 8x8

    def code_square(self, source, edges, size):
        work = [row[:] for row in edges]
        chosen = [[None] * 4 for _ in range(4)]
        count = 256 // (size * size)
        result = SquareCandidate(type=INTRA_4X4 if size == 4 else INTRA_8X8,
                                 modes=[], predicted_modes=[], satds=[], costs=[],
                                 cost=2 * self.satd_lambda, mode_bits=0, levels=[],
                                 reconstruction=None)

        for block in range(count):
            if size == 4:
                x0, y0 = (4 * v for v in BLOCK_POSITION[block])
            else:
                x0, y0 = 8 * (block % 2), 8 * (block // 2)
            top, left, corner = self.block_references(work, x0, y0, size)
            if size == 8:
                top, left, corner = filter_references_8x8(top, left, corner)
            target = [source[16 * (y0 + y) + x0 + x] for y in range(size) for x in range(size)]
            predicted = self.predicted_mode(x0, y0, chosen)

            # search the modes
            best = None
            for mode in square_modes(top, left, corner):
                prediction = predict_square(mode, size, top, left, corner)
                satd = satd_square([s - p for s, p in zip(target, prediction)], size)
                mode_bits = 1 if mode == predicted else 4
                cost = 16 * satd + self.satd_lambda * mode_bits
                if best is None or cost < best[0]:
                    best = (cost, mode, satd, mode_bits, prediction)
            cost, mode, satd, mode_bits, prediction = best

            # reconstruct before the next block predicts from it
            residual = [s - p for s, p in zip(target, prediction)]
            if size == 4:
                levels = quantize_4x4(forward_4x4(residual), self.qp, self.rounding.luma)
                decoded = inverse_4x4(dequantize_4x4(levels, self.qp))
            else:
                levels = quantize_8x8(forward_8x8(residual), self.qp, self.rounding.luma)
                decoded = inverse_8x8(dequantize_8x8(levels, self.qp))
            for y in range(size):
                work[y0 + y + 1][x0 + 1:x0 + 1 + size] = [
                    clip1(prediction[size * y + x] + decoded[size * y + x]) for x in range(size)]
            for y in range(y0 // 4, (y0 + size) // 4):
                for x in range(x0 // 4, (x0 + size) // 4):
                    chosen[y][x] = mode

            result.modes.append(mode)
            result.predicted_modes.append(predicted)
            result.satds.append(satd)
            result.costs.append(cost)
            result.cost += cost
            result.mode_bits += mode_bits
            result.levels.extend(levels)

        result.reconstruction = [work[y + 1][x + 1] for y in range(16) for x in range(16)]
        return result

    @staticmethod
    def block_references(work, x0, y0, size):
        """Top (2 x size, above-right included), left and corner samples of a block."""
        top = work[y0][x0 + 1:x0 + 1 + 2 * size]
        if top[0] is None:
            top = None
        elif top[size] is None:
            top = top[:size] + [top[size - 1]] * size
        left = [work[y0 + 1 + y][x0] for y in range(size)]
        if left[0] is None:
            left = None
        return top, left, work[y0][x0]

    # Intra 16x16

    def code_intra_16x16(self, source, edges):
        top = edges[0][1:17] if edges[0][1] is not None else None
        left = [edges[y + 1][0] for y in range(16)] if edges[1][0] is not None else None
        corner = edges[0][0]
        mode_satds = {}
        best = None
        for mode in intra_16x16_modes(top, left, corner):
            prediction = predict_16x16(mode, top, left, corner)
            satd = satd_square([s - p for s, p in zip(source, prediction)], 16)
            mode_satds[mode] = satd
            if best is None or 16 * satd < best[0]:
                best = (16 * satd, mode, prediction)
        cost, mode, prediction = best

        levels, reconstruction = self.code_dc_blocks(
            source, prediction, 16, self.qp, self.rounding.luma, self.rounding.luma,
            dequantize_luma_dc, lambda dc: [v >> 1 for v in hadamard_4x4(dc)])
        return Intra16x16Candidate(mode=mode, mode_satds=mode_satds, cost=cost,
                                   levels=levels, reconstruction=reconstruction)

    @staticmethod
    def code_dc_blocks(source, prediction, width, qp, dc_rounding, ac_rounding,
                       dc_dequantizer, dc_transform):
        """Residual coding with a separate DC transform (Intra 16x16 and chroma)."""
        blocks_across = width // 4
        if width == 16:
            order = [BLOCK_POSITION[b] for b in range(16)]
        else:
            order = [(b % 2, b // 2) for b in range(4)]

        coefficients = []
        dc_terms = [0] * len(order)
        for index, (bx, by) in enumerate(order):
            residual = [source[width * (4 * by + y) + 4 * bx + x]
                        - prediction[width * (4 * by + y) + 4 * bx + x]
                        for y in range(4) for x in range(4)]
            transformed = forward_4x4(residual)
            coefficients.append(transformed)
            dc_terms[blocks_across * by + bx] = transformed[0]

        dc_levels = [quantize_dc(value, qp, dc_rounding) for value in dc_transform(dc_terms)]
        dc_values = dc_dequantizer(dc_levels, qp)

        levels = []
        reconstruction = [0] * (width * width)
        for index, (bx, by) in enumerate(order):
            block_levels = quantize_4x4(coefficients[index], qp, ac_rounding)
            block_levels[0] = dc_levels[blocks_across * by + bx]
            levels.extend(block_levels)
            scaled = dequantize_4x4(block_levels, qp)
            scaled[0] = dc_values[blocks_across * by + bx]
            decoded = inverse_4x4(scaled)
            for y in range(4):
                for x in range(4):
                    at = width * (4 * by + y) + 4 * bx + x
                    reconstruction[at] = clip1(prediction[at] + decoded[4 * y + x])
        return levels, reconstruction

    # chroma

    def code_chroma(self):
        sources = (self.source_block(CB), self.source_block(CR))
        edges = (self.edge_frame(CB, 0), self.edge_frame(CR, 0))
        references = []
        for frame in edges:
            top = frame[0][1:9] if frame[0][1] is not None else None
            left = [frame[y + 1][0] for y in range(8)] if frame[1][0] is not None else None
            references.append((top, left, frame[0][0]))

        mode_costs = {}
        best = None
        for mode in chroma_modes(*references[0]):
            predictions = [predict_chroma(mode, *refs) for refs in references]
            satd = sum(satd_square([s - p for s, p in zip(src, pred)], 8)
                       for src, pred in zip(sources, predictions))
            cost = 16 * satd + self.satd_lambda * CHROMA_MODE_BITS[mode]
            mode_costs[mode] = cost
            if best is None or cost < best[0]:
                best = (cost, mode, predictions)
        cost, mode, predictions = best

        qpc = chroma_qp(self.qp)
        levels = []
        reconstruction = []
        for src, pred in zip(sources, predictions):
            component_levels, component_reconstruction = self.code_dc_blocks(
                src, pred, 8, qpc, self.rounding.chroma_dc, self.rounding.chroma_ac,
                dequantize_chroma_dc, hadamard_2x2)
            levels.extend(component_levels)
            reconstruction.append(component_reconstruction)
        return ChromaDecision(mode=mode, mode_costs=mode_costs, levels=levels,
                              reconstruction=tuple(reconstruction))


# pair coding

def empty_planes():
    return [[[0] * PLANE_WIDTH[c] for _ in range(PLANE_HEIGHT[c])] for c in (LUMA, CB, CR)]


def code_structure(source, field, neighbors, header, rounding, t8x8_enable):
    structure = Structure(field=field, planes=empty_planes())
    for macroblock in (0, 1):
        coder = MacroblockCoder(source, structure, macroblock, neighbors, header,
                                rounding, t8x8_enable)
        structure.macroblocks.append(coder.code())

    structure.ssd = sum((s - r) ** 2
                        for component in (LUMA, CB, CR)
                        for source_row, reconstructed_row in zip(source[component],
                                                                 structure.planes[component])
                        for s, r in zip(source_row, reconstructed_row))
    structure.bits = sum(mb.bits for mb in structure.macroblocks)
    lambda_squared = header.satd_lambda * header.satd_lambda
    structure.cost = 256 * structure.ssd + lambda_squared * structure.bits
    return structure


def decode_header(word):
    return PairHeader(qp=word & 0x3F, column=(word >> 6) & 0x3F,
                      slice_start=(word >> 12) & 1, satd_lambda=(word >> 16) & 0xFFF)


def decode_samples(words):
    """Pair planes (frame rows) from the 192 sample words."""
    samples = [(word >> (8 * k)) & 0xFF for word in words for k in range(4)]
    luma = [samples[16 * y:16 * y + 16] for y in range(32)]
    cb = [samples[512 + 8 * y:512 + 8 * y + 8] for y in range(16)]
    cr = [samples[640 + 8 * y:640 + 8 * y + 8] for y in range(16)]
    return [luma, cb, cr]


def pack_samples(planes):
    samples = [value for plane in planes for row in plane for value in row]
    return [samples[k] | samples[k + 1] << 8 | samples[k + 2] << 16 | samples[k + 3] << 24
            for k in range(0, len(samples), 4)]


def pack_levels(levels):
    if any(not -32768 <= level <= 32767 for level in levels):
        raise ValueError("level outside the 16-bit range")
    return [(levels[k] & 0xFFFF) | (levels[k + 1] & 0xFFFF) << 16
            for k in range(0, len(levels), 2)]


def side_information(macroblock):
    first = macroblock.type | macroblock.intra_16x16_mode << 2 | macroblock.chroma_mode << 4
    modes = [sum(macroblock.block_modes[8 * half + k] << (4 * k) for k in range(8))
             for half in (0, 1)]
    return [first] + modes


@dataclass
class PairResult:
    """One processed pair: header as processed, both structures and the output packets."""
    header: PairHeader
    position: int
    slice_start: int
    structures: list
    winner: Structure
    levels_words: list
    reconstruction_words: list


class Engine:
    """Stream-level model: source words in, levels and reconstruction packets out."""

    def __init__(self, ctrl=0x5, rounding=None):
        self.ctrl = ctrl
        self.rounding = rounding or Rounding()
        self.header_errors = 0
        self.results = []
        self.position = None
        self.previous = None
        self.above_row = {}
        self.replaced_above = {}

    def run(self, words):
        """Process (src_first, src_data) tuples and return the pairs decided."""
        header = None
        samples = []
        collecting = False
        discarding = False
        for first, data in words:
            if first:
                # A header inside the samples ends a truncated pair. Count that pair once,
                # so a pair whose header was already an error is not counted again.
                if collecting and not discarding:
                    self.count_header_error()
                header = decode_header(data)
                discarding = header.qp > MAX_QP or header.column > LAST_COLUMN
                if discarding:
                    self.count_header_error()
                collecting = True
                samples = []
            elif collecting:
                samples.append(data)
                if len(samples) == SAMPLE_WORDS:
                    collecting = False
                    if not discarding:
                        self.process_pair(header, samples)
        return self.results

    def count_header_error(self):
        self.header_errors = min(self.header_errors + 1, 255)

    def neighbors_of(self, column, position):
        return Neighborhood(
            left=self.previous if column > 0 and position >= 1 else None,
            above=self.above_row.get(column) if position >= PAIR_COLUMNS else None,
            above_right=(self.above_row.get(column + 1)
                         if column < LAST_COLUMN and position >= PAIR_COLUMNS - 1 else None),
            above_left=(self.replaced_above.get(column - 1)
                        if column > 0 and position >= PAIR_COLUMNS + 1 else None),
        )

    def process_pair(self, header, sample_words):
        source = decode_samples(sample_words)
        slice_start = 1 if header.slice_start or self.position is None else 0
        self.position = 0 if slice_start else self.position + 1
        neighbors = self.neighbors_of(header.column, self.position)
        t8x8_enable = bool(self.ctrl & CTRL_T8X8_EN)

        frame = code_structure(source, False, neighbors, header, self.rounding, t8x8_enable)
        field = code_structure(source, True, neighbors, header, self.rounding, t8x8_enable)
        winner = field if field.cost < frame.cost else frame

        output_header = (int(winner.field) | header.qp << 1 | header.column << 7
                         | slice_start << 13)
        levels_words = [output_header]
        for macroblock in winner.macroblocks:
            levels_words += side_information(macroblock) + pack_levels(macroblock.levels)
        reconstruction_words = [output_header] + pack_samples(winner.planes)

        # Write back the winner. Keep the pair that it replaces in the above row, because
        # the next pair takes its above-left neighbor from that one.
        self.previous = winner
        self.replaced_above[header.column] = self.above_row.get(header.column)
        self.above_row[header.column] = winner

        result = PairResult(header=header, position=self.position, slice_start=slice_start,
                            structures=[frame, field], winner=winner,
                            levels_words=levels_words, reconstruction_words=reconstruction_words)
        self.results.append(result)
        return result


# trace

def format_list(values):
    return " ".join(str(v) for v in values)


def trace_pair(index, result, stream):
    header = result.header
    print(f"pair {index} column {header.column} qp {header.qp} lambda {header.satd_lambda} "
          f"n {result.position} slice_start {result.slice_start}", file=stream)
    for structure in result.structures:
        name = "field" if structure.field else "frame"
        for number, macroblock in enumerate(structure.macroblocks):
            label = f"  {name} {'top' if number == 0 else 'bottom'}"
            intra_16x16 = macroblock.candidates[INTRA_16X16]
            satds = " ".join(f"{m}:{s}" for m, s in sorted(intra_16x16.mode_satds.items()))
            print(f"{label} I16x16 mode {intra_16x16.mode} satd {satds} "
                  f"cost {intra_16x16.cost}", file=stream)
            for kind in (INTRA_4X4, INTRA_8X8):
                candidate = macroblock.candidates[kind]
                print(f"{label} {TYPE_NAMES[kind]} modes {format_list(candidate.modes)} "
                      f"predicted {format_list(candidate.predicted_modes)}", file=stream)
                print(f"{label} {TYPE_NAMES[kind]} satd {format_list(candidate.satds)} "
                      f"cost {format_list(candidate.costs)} total {candidate.cost}", file=stream)
            chroma = macroblock.chroma
            chroma_costs = " ".join(f"{m}:{c}" for m, c in sorted(chroma.mode_costs.items()))
            print(f"{label} chroma mode {macroblock.chroma_mode} cost {chroma_costs}", file=stream)
            luma_costs = (f"I16x16:{intra_16x16.cost + 6 * header.satd_lambda} "
                          f"I4x4:{macroblock.candidates[INTRA_4X4].cost} "
                          f"I8x8:{macroblock.candidates[INTRA_8X8].cost}")
            print(f"{label} decision {TYPE_NAMES[macroblock.type]} cost {luma_costs} "
                  f"bits {macroblock.bits}", file=stream)
        print(f"  {name} ssd {structure.ssd} bits {structure.bits} cost {structure.cost}",
              file=stream)
    print(f"  decision {'field' if result.winner.field else 'frame'}", file=stream)


# files and command line

def read_source_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                value = int(text, 16)
                words.append((value >> 32 & 1, value & 0xFFFFFFFF))
    return words


def write_hex(path, words, digits=8):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main(arguments=None):
    parser = argparse.ArgumentParser(description="imd_engine reference model")
    parser.add_argument("source", help="source words, 9 hex digits a line (bit 32 is src_first)")
    parser.add_argument("--ctrl", type=lambda text: int(text, 0), default=0x5)
    parser.add_argument("--chroma-ac-rounding", type=int, default=341,
                        help="chroma AC rounding offset in 1/1024 (171 for the respin)")
    parser.add_argument("--levels", help="write the levels words to this file")
    parser.add_argument("--reconstruction", help="write the reconstruction words to this file")
    parser.add_argument("--trace", action="store_true", help="print the decisions of every pair")
    options = parser.parse_args(arguments)

    engine = Engine(ctrl=options.ctrl, rounding=Rounding(chroma_ac=options.chroma_ac_rounding))
    results = engine.run(read_source_hex(options.source))
    if options.trace:
        for index, result in enumerate(results):
            trace_pair(index, result, sys.stdout)
    if options.levels:
        write_hex(options.levels, [w for r in results for w in r.levels_words])
    if options.reconstruction:
        write_hex(options.reconstruction, [w for r in results for w in r.reconstruction_words])
    fields = sum(r.winner.field for r in results)
    print(f"pairs {len(results)} field {fields} header errors {engine.header_errors}")


if __name__ == "__main__":
    main()
