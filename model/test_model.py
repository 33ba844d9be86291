#!/usr/bin/env python3
"""imd_engine model self-tests"""

import random
import sys
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import imd_model as model  # noqa: E402

# 8x8 forward matrix times 8, rows as in the standard's inverse transform
MATRIX_8X8 = (
    (8, 8, 8, 8, 8, 8, 8, 8),
    (12, 10, 6, 3, -3, -6, -10, -12),
    (8, 4, -4, -8, -8, -4, 4, 8),
    (10, -3, -12, -6, 6, 12, 3, -10),
    (8, -8, -8, 8, 8, -8, -8, 8),
    (6, -12, 3, 10, -10, -3, 12, -6),
    (4, -8, 8, -4, -4, 8, -8, 4),
    (3, -6, 10, -12, 12, -10, 6, -3),
)


def round_trip_4x4(residual, qp):
    levels = model.quantize_4x4(model.forward_4x4(residual), qp, 341)
    return model.inverse_4x4(model.dequantize_4x4(levels, qp))


def round_trip_8x8(residual, qp):
    levels = model.quantize_8x8(model.forward_8x8(residual), qp, 341)
    return model.inverse_8x8(model.dequantize_8x8(levels, qp))


def test_transforms_invert_at_qp0():
    generator = random.Random(11)
    for _ in range(200):
        residual = [generator.randint(-20, 20) for _ in range(16)]
        decoded = round_trip_4x4(residual, 0)
        assert max(abs(a - b) for a, b in zip(residual, decoded)) <= 1, (residual, decoded)
    for _ in range(100):
        residual = [generator.randint(-20, 20) for _ in range(64)]
        decoded = round_trip_8x8(residual, 0)
        assert max(abs(a - b) for a, b in zip(residual, decoded)) <= 1, (residual, decoded)


def test_forward_8x8_equations():
    # unit vector worked through the equations by hand, shifts truncating
    assert model.forward_8([1, 0, 0, 0, 0, 0, 0, 0]) == (1, 1, 1, 1, 1, 1, 0, 0)
    assert model.forward_8([0, 0, 0, 4, 0, 0, 0, 0]) == (4, 1, -4, -3, 4, 5, -2, -6)

    # multiples of 64 make every shift exact, so the equations equal the matrix
    generator = random.Random(12)
    for _ in range(50):
        block = [64 * generator.randint(-4, 4) for _ in range(64)]
        rows = [[sum(MATRIX_8X8[u][k] * block[8 * i + k] for k in range(8)) // 8
                 for u in range(8)] for i in range(8)]
        expected = [sum(MATRIX_8X8[v][k] * rows[k][u] for k in range(8)) // 8
                    for v in range(8) for u in range(8)]
        assert model.forward_8x8(block) == expected


def test_dc_residual_round_trip():
    assert round_trip_4x4([16] * 16, 28) == [16] * 16
    levels = model.quantize_4x4(model.forward_4x4([16] * 16), 28, 341)
    assert levels == [4] + [0] * 15
    decoded = round_trip_8x8([16] * 64, 28)
    assert max(abs(v - 16) for v in decoded) <= 1, decoded


def test_intra_16x16_dc_path():
    source = [100 + (x + y) % 3 for y in range(16) for x in range(16)]
    prediction = [90] * 256
    levels, reconstruction = model.MacroblockCoder.code_dc_blocks(
        source, prediction, 16, 24, 341, 341, model.dequantize_luma_dc,
        lambda dc: [v >> 1 for v in model.hadamard_4x4(dc)])
    assert len(levels) == 256
    assert levels[0] != 0
    assert max(abs(a - b) for a, b in zip(source, reconstruction)) <= 2


def test_chroma_qp_table():
    expected = {0: 0, 29: 29, 30: 29, 33: 32, 34: 32, 35: 33, 39: 35, 42: 37, 44: 37,
                45: 38, 48: 39, 51: 39}
    for qp, qpc in expected.items():
        assert model.chroma_qp(qp) == qpc, (qp, model.chroma_qp(qp), qpc)
    table = [model.chroma_qp(qp) for qp in range(52)]
    assert all(b - a in (0, 1) for a, b in zip(table, table[1:]))


def test_prediction_4x4_modes():
    top = [10, 20, 30, 40, 50, 60, 70, 80]
    left = [15, 25, 35, 45]
    corner = 5
    expected = {
        0: [10, 20, 30, 40] * 4,
        1: [15] * 4 + [25] * 4 + [35] * 4 + [45] * 4,
        2: [28] * 16,
        3: [20, 30, 40, 50, 30, 40, 50, 60, 40, 50, 60, 70, 50, 60, 70, 78],
        4: [9, 11, 20, 30, 15, 9, 11, 20, 25, 15, 9, 11, 35, 25, 15, 9],
        5: [8, 15, 25, 35, 9, 11, 20, 30, 15, 8, 15, 25, 25, 9, 11, 20],
        6: [10, 9, 11, 20, 20, 15, 10, 9, 30, 25, 20, 15, 40, 35, 30, 25],
        7: [15, 25, 35, 45, 20, 30, 40, 50, 25, 35, 45, 55, 30, 40, 50, 60],
        8: [20, 25, 30, 35, 30, 35, 40, 43, 40, 43, 45, 45, 45, 45, 45, 45],
    }
    for mode, values in expected.items():
        got = model.predict_square(mode, 4, top, left, corner)
        assert got == values, (mode, got)
    assert model.predict_square(2, 4, None, None, None) == [128] * 16
    assert model.predict_square(2, 4, top, None, None) == [25] * 16


def test_prediction_16x16_and_chroma():
    ramp_top = [2 * x + 40 for x in range(16)]
    ramp_left = [3 * y + 40 for y in range(16)]
    plane = model.predict_16x16(3, ramp_top, ramp_left, 37)
    assert plane[0] == 43 and plane[255] == 118, (plane[0], plane[255])
    assert model.predict_16x16(2, None, ramp_left, None) == [(sum(ramp_left) + 8) >> 4] * 256

    top = [100] * 4 + [200] * 4
    left = [40] * 4 + [80] * 4
    dc = model.predict_chroma(0, top, left, 0)
    assert (dc[0], dc[7], dc[56], dc[63]) == (70, 200, 80, 140), (dc[0], dc[7], dc[56], dc[63])
    dc_left_only = model.predict_chroma(0, None, left, None)
    assert (dc_left_only[0], dc_left_only[63]) == (40, 80)


def test_filter_references_8x8():
    top = [10 * k for k in range(16)]
    left = [100 + 4 * k for k in range(8)]
    filtered_top, filtered_left, filtered_corner = model.filter_references_8x8(top, left, 20)
    assert filtered_top[1:15] == top[1:15]
    assert filtered_top[0] == (20 + 0 + 10 + 2) >> 2
    assert filtered_top[15] == (140 + 3 * 150 + 2) >> 2
    assert filtered_left[0] == (20 + 200 + 104 + 2) >> 2
    assert filtered_left[1:7] == left[1:7]
    assert filtered_corner == (0 + 40 + 100 + 2) >> 2
    assert model.filter_references_8x8(top, None, None)[0][0] == (0 + 10 + 2) >> 2


def test_chroma_ac_rounding_parameter():
    generator = random.Random(15)
    words = [(1, 28 | 1 << 12 | 94 << 16)] + [(0, generator.getrandbits(32)) for _ in range(192)]
    header = model.decode_header(words[0][1])
    source = model.decode_samples([data for _, data in words[1:]])
    base = model.code_structure(source, False, model.Neighborhood(), header,
                                model.Rounding(), True)
    respin = model.code_structure(source, False, model.Neighborhood(), header,
                                  model.Rounding(chroma_ac=171), True)
    for before, after in zip(base.macroblocks, respin.macroblocks):
        assert before.levels[:256] == after.levels[:256]

    # the bottom macroblock predicts chroma from the top one, so compare the top only
    before, after = base.macroblocks[0].levels, respin.macroblocks[0].levels
    chroma_dc = range(256, 384, 16)
    assert [before[k] for k in chroma_dc] == [after[k] for k in chroma_dc]
    assert any(a != b for a, b in zip(before[256:], after[256:]))
    assert all(abs(a) >= abs(b) for a, b in zip(before[256:], after[256:]))


def test_mbaff_above_left_exception():
    left = model.Structure(field=True, planes=model.empty_planes())
    neighbors = model.Neighborhood(left=left)
    current = model.Structure(field=False, planes=model.empty_planes())
    assert neighbors.locate(current, False, 1, -1, -1, 16, 16)[1:] == (14, 15)
    assert neighbors.locate(current, False, 1, -1, -1, 8, 8)[1:] == (6, 7)
    assert neighbors.locate(current, False, 1, -1, 0, 16, 16)[1:] == (16, 15)
    left.field = False
    assert neighbors.locate(current, False, 1, -1, -1, 16, 16)[1:] == (15, 15)
    assert neighbors.locate(current, True, 0, 3, -1, 16, 16) is None
    above = model.Structure(field=False, planes=model.empty_planes())
    neighbors.above = above
    assert neighbors.locate(current, True, 0, 3, -1, 16, 16)[1:] == (30, 3)
    assert neighbors.locate(current, True, 1, 3, -1, 16, 16)[1:] == (31, 3)
    assert neighbors.locate(current, False, 1, 16, -1, 16, 16) is None


def test_8x8_neighbor_block_matches_standard_n():
    # 8.3.2.1 takes 4x4 block n of the neighbor 8x8 block: n = 1 for A (3 for a frame
    # macroblock next to a field pair at 8x8 block 2) and n = 2 for B
    for current_field in (False, True):
        for neighbor_field in (False, True):
            for macroblock in (0, 1):
                for block in range(4):
                    x0, y0 = 8 * (block % 2), 8 * (block // 2)
                    record = model.Structure(field=neighbor_field, planes=model.empty_planes())
                    record.macroblocks = [model.Macroblock(
                        type=model.INTRA_4X4, intra_16x16_mode=0, chroma_mode=0,
                        block_modes=list(range(16)), levels=[], bits=0, candidates={},
                        chroma=None)] * 2
                    neighbors = model.Neighborhood(left=record, above=record)
                    current = model.Structure(field=current_field, planes=model.empty_planes())
                    current.macroblocks = record.macroblocks
                    if x0 == 0:
                        found = neighbors.locate(current, current_field, macroblock,
                                                 -1, y0, 16, 16)
                        n = 3 if (not current_field and neighbor_field and block == 2) else 1
                        got = model.block_mode_at(*found) % 4
                        assert got == n, (current_field, neighbor_field, macroblock, block, got)
                    if y0 == 0:
                        found = neighbors.locate(current, current_field, macroblock,
                                                 x0, -1, 16, 16)
                        if found[0] is record:
                            assert model.block_mode_at(*found) % 4 == 2


def test_stream_packets_and_header_errors():
    generator = random.Random(13)

    def pair(qp, column, slice_start):
        header = qp | column << 6 | slice_start << 12 | 90 << 16
        return [(1, header)] + [(0, generator.getrandbits(32)) for _ in range(192)]

    words = [(0, 0x1234)] + pair(30, 7, 0) + pair(52, 8, 0) + pair(30, 45, 0)
    words += pair(30, 8, 0)[:50] + pair(30, 8, 0)
    engine = model.Engine()
    results = engine.run(words)
    assert engine.header_errors == 3
    assert len(results) == 2
    for result in results:
        assert len(result.levels_words) == model.LEVELS_PACKET_WORDS
        assert len(result.reconstruction_words) == model.RECONSTRUCTION_PACKET_WORDS
    assert results[0].levels_words[0] >> 13 & 1 == 1
    assert results[1].levels_words[0] >> 13 & 1 == 0
    assert results[1].levels_words[0] >> 7 & 0x3F == 8


def test_reconstruction_words_match_planes():
    generator = random.Random(14)
    words = [(1, 20 | 1 << 12 | 40 << 16)] + [(0, generator.getrandbits(32)) for _ in range(192)]
    result = model.Engine().run(words)[0]
    planes = result.winner.planes
    assert result.reconstruction_words[1] == (planes[0][0][0] | planes[0][0][1] << 8
                                              | planes[0][0][2] << 16 | planes[0][0][3] << 24)
    assert result.reconstruction_words[129] & 0xFF == planes[1][0][0]


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
