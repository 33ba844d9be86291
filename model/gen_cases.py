#!/usr/bin/env python3
"""imd_engine test case generator"""

import argparse
import math
import sys
import time
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import imd_model as model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
DEFAULT_CTRL = 0x5


def lambda_for_qp(qp):
    """Header lambda in 1/16 units, sqrt(0.85 * 2^((QP-12)/3))."""
    return min(4095, round(16 * math.sqrt(0.85 * 2 ** ((qp - 12) / 3))))


# picture content, as functions of picture coordinates

@dataclass
class Scene:
    luma: object
    cb: object
    cr: object


def hashed_noise(seed, x, y):
    """Deterministic noise in -0.5..0.5 for a sample position."""
    h = (seed * 0x9E3779B1 + x * 0x85EBCA77 + y * 0xC2B2AE3D) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    h = (h * 0x297A2D39) & 0xFFFFFFFF
    h ^= h >> 15
    return h / 2 ** 32 - 0.5


def constant(value):
    return lambda x, y: value


def flat(luma, cb=128, cr=128):
    return Scene(constant(luma), constant(cb), constant(cr))


def ramp(base, dx, dy, chroma_dx=0.0, chroma_dy=0.0, origin=0):
    """Linear gradient starting at pair column origin, so that it stays within 0 to 255."""
    return Scene(lambda x, y: base + dx * (x - 16 * origin) + dy * y,
                 lambda x, y: 128 + chroma_dx * (x - 8 * origin) + chroma_dy * y,
                 lambda x, y: 128 - chroma_dx * (x - 8 * origin) + chroma_dy * y)


def wave(angle, period, amplitude, base=128):
    c = math.cos(math.radians(angle))
    s = math.sin(math.radians(angle))
    return lambda x, y: base + amplitude * math.sin(2 * math.pi * (x * c + y * s) / period)


def stripes(angle, period, amplitude, base=128, chroma_amplitude=6):
    return Scene(wave(angle, period, amplitude, base),
                 wave(angle, period / 2, chroma_amplitude),
                 wave(angle + 90, period / 2, chroma_amplitude))


def horizontal_stripes(period, amplitude):
    """Rows of constant value, which Intra 16x16 horizontal predicts exactly."""
    return Scene(wave(90, period, amplitude), wave(90, period - 2, 10), wave(90, period - 1, 10))


def noise(amplitude, seed, base=128, chroma_amplitude=None):
    if chroma_amplitude is None:
        chroma_amplitude = amplitude / 2
    return Scene(lambda x, y: base + 2 * amplitude * hashed_noise(seed, x, y),
                 lambda x, y: 128 + 2 * chroma_amplitude * hashed_noise(seed + 1, x, y),
                 lambda x, y: 128 + 2 * chroma_amplitude * hashed_noise(seed + 2, x, y))


def patches(cell_width, cell_height, amplitude, seed, base=128):
    """Piecewise flat rectangles, like text or fine detail."""
    def luma(x, y):
        return base + 2 * amplitude * hashed_noise(seed, x // cell_width, y // cell_height)
    return Scene(luma, constant(128), constant(128))


def mix(*scenes):
    return Scene(lambda x, y: sum(s.luma(x, y) for s in scenes) - 128 * (len(scenes) - 1),
                 lambda x, y: sum(s.cb(x, y) for s in scenes) - 128 * (len(scenes) - 1),
                 lambda x, y: sum(s.cr(x, y) for s in scenes) - 128 * (len(scenes) - 1))


def tiles(amplitude):
    """Flat 4x4 tiles whose Intra 16x16 residual holds a single DC frequency, (1, 2) in the
    frame structure and (3, 2) in the field structure."""
    row_signs = (1, 1, -1, -1)
    column_signs = (1, -1, -1, 1)
    return Scene(lambda x, y: 128 + amplitude * row_signs[y % 16 // 4] * column_signs[x % 16 // 4],
                 constant(128), constant(128))


def chroma_step(scene, low=104, high=152):
    """The scene's luma, with both chroma planes stepping from low to high between chroma
    columns 3 and 4 of every pair. The two levels differ in all four high bits and keep them
    through reconstruction, so a sample taken from the wrong side of the step shows."""
    def step(x, y):
        return low if x % 8 < 4 else high
    return Scene(scene.luma, step, step)


def combed(top_field, bottom_field):
    """Interlaced content: even rows from one scene, odd rows from the other."""
    def pick(plane):
        return lambda x, y: getattr(top_field if y % 2 == 0 else bottom_field, plane)(x, y)
    return Scene(pick("luma"), pick("cb"), pick("cr"))


def moving(scene, speed):
    """The scene moving sideways between the two fields (motion combing)."""
    shifted = Scene(lambda x, y: scene.luma(x + speed, y),
                    lambda x, y: scene.cb(x + speed // 2, y),
                    lambda x, y: scene.cr(x + speed // 2, y))
    return combed(scene, shifted)


def clamp(value):
    return max(0, min(255, int(round(value))))


def pair_planes(scene, column, row):
    luma = [[clamp(scene.luma(16 * column + x, 32 * row + y)) for x in range(16)]
            for y in range(32)]
    cb = [[clamp(scene.cb(8 * column + x, 16 * row + y)) for x in range(8)] for y in range(16)]
    cr = [[clamp(scene.cr(8 * column + x, 16 * row + y)) for x in range(8)] for y in range(16)]
    return [luma, cb, cr]


# source words

def header_word(qp, column, slice_start, satd_lambda=None):
    if satd_lambda is None:
        satd_lambda = lambda_for_qp(min(qp, model.MAX_QP))
    return qp | column << 6 | slice_start << 12 | satd_lambda << 16


def pair_words(scene, column, row, qp, slice_start=0, satd_lambda=None):
    header = header_word(qp, column, slice_start, satd_lambda)
    samples = model.pack_samples(pair_planes(scene, column, row))
    return [(1, header)] + [(0, word) for word in samples]


def stray_words(count, seed):
    return [(0, int((hashed_noise(seed, k, 0) + 0.5) * 2 ** 32)) for k in range(count)]


# case definitions

def directional(angle, period, seed, noise_amplitude=6):
    """Smooth stripes along one prediction direction, with a little noise."""
    return mix(stripes(angle, period, 36), noise(noise_amplitude, seed))


def two_textures(period, noise_amplitude, seed):
    """Fields that hold different smooth textures, which only the field structure predicts well."""
    return combed(directional(45, period, seed, noise_amplitude),
                  directional(135, period, seed + 1, noise_amplitude))


def workload_case():
    gradient = ramp(40, 2.0, 1.5, 0.6, 0.5, origin=1)
    contents = [
        (flat(127, 124, 131), 30),
        (gradient, 26),
        (gradient, 26),
        (mix(patches(3, 5, 50, 21), noise(4, 25)), 20),
        (stripes(45, 12, 36), 32),
        (directional(135, 24, 22), 34),
        (directional(0, 16, 23), 34),
        (moving(stripes(80, 14, 40), 5), 30),
        (two_textures(16, 4, 24), 34),
        (combed(flat(70, 110, 140), flat(180, 150, 100)), 36),
    ]
    words = []
    for column, (scene, qp) in enumerate(contents):
        words += pair_words(scene, column, 0, qp, slice_start=int(column == 0))
    return words, DEFAULT_CTRL


# runs of equal content along the first row of the rows case: pairs, QP, content
ROW_RUNS = [
    (1, 28, lambda: directional(30, 12, 100, 4)),
    (2, 34, lambda: two_textures(16, 4, 110)),
    (2, 30, lambda: combed(flat(60, 110, 140), flat(170, 150, 100))),
    (3, 28, lambda: ramp(40, 2.0, 1.5, 0.6, 0.5, origin=5)),
    (3, 30, lambda: horizontal_stripes(7, 40)),
    (3, 34, lambda: directional(135, 24, 120)),
    (3, 34, lambda: directional(116.6, 16, 130)),
    (2, 34, lambda: directional(0, 16, 140)),
    (3, 34, lambda: directional(153.4, 16, 150)),
    (3, 34, lambda: directional(63.4, 16, 160)),
    (2, 26, lambda: mix(patches(3, 3, 30, 170), stripes(70, 20, 20))),
    (2, 30, lambda: moving(stripes(100, 12, 30), 4)),
    (1, 24, lambda: noise(30, 180)),
    (2, 32, lambda: flat(90, 100, 150)),
    (3, 34, lambda: directional(26.6, 16, 190)),
    (3, 32, lambda: directional(45, 12, 200)),
    (3, 26, lambda: mix(stripes(160, 9, 34), noise(4, 210))),
    (2, 38, lambda: two_textures(24, 8, 220)),
    (2, 36, lambda: ramp(60, 1.5, 2.0, 0.4, 0.6, origin=43)),
]


def rows_case():
    runs = []
    for count, qp, content in ROW_RUNS:
        scene = content()
        runs += [(scene, qp)] * count
    assert len(runs) == model.PAIR_COLUMNS

    # a slice that starts three pairs before the end of a row and runs to the end of the next,
    # so the second row meets every combination of above, above-left and above-right
    first_row = [
        (combed(directional(30, 12, 100, 4), directional(150, 12, 110, 4)), 30),
        (directional(135, 24, 120), 34),
        (directional(63.4, 16, 160), 34),
    ]
    positions = [(column, 0) for column in range(42, model.PAIR_COLUMNS)]
    positions += [(column, 1) for column in range(model.PAIR_COLUMNS)]
    words = []
    for index, (column, row) in enumerate(positions):
        scene, qp = first_row[column - 42] if row == 0 else runs[column]
        # column 42 of the second row predicts its chroma across the step of the row above
        if column == 42:
            scene = chroma_step(scene)
        words += pair_words(scene, column, row, qp, slice_start=int(index == 0))
    return words, DEFAULT_CTRL


def slices_case():
    # column, pair row and slice start of every pair; the last three start a new picture
    layout = [(44, 2, 1), (0, 3, 0), (1, 3, 0), (2, 3, 1), (3, 3, 0), (0, 0, 1), (1, 0, 0),
              (2, 0, 0)]
    words = []
    for index, (column, row, slice_start) in enumerate(layout):
        scene = mix(stripes(20 + 25 * index, 11, 32), noise(6, 300 + index))
        # a flat 128 picture start predicts exactly in both structures, so their costs tie
        if index == 5:
            scene = flat(128)
        # tiles that Intra 16x16 codes with nonzero luma DC levels only
        if index == 7:
            scene = tiles(24)
        words += pair_words(scene, column, row, 28, slice_start=slice_start)
    return words, DEFAULT_CTRL


def qp_extremes_case():
    # the step from 0 to 255 at QP 0 gives levels of several thousand
    contents = [(noise(60, 400), 0), (noise(60, 401), 51), (flat(0, 0, 0), 30),
                (flat(255, 255, 255), 0)]
    words = []
    for column, (scene, qp) in enumerate(contents):
        words += pair_words(scene, column, 0, qp, slice_start=int(column == 0))
    return words, DEFAULT_CTRL


def no8x8_case():
    scenes = [two_textures(24, 8, 700)] * 2 + [directional(0, 16, 710)] * 2
    words = []
    for column, scene in enumerate(scenes):
        words += pair_words(scene, column, 0, 36, slice_start=int(column == 0))
    return words, 0x1


def hdr_errors_case():
    good = [stripes(60, 12, 30), noise(20, 500), flat(90), ramp(50, 2.0, 1.0)]
    words = stray_words(3, 510)
    words += pair_words(good[0], 0, 0, 28, slice_start=1)
    words += pair_words(noise(20, 511), 1, 0, 52, satd_lambda=lambda_for_qp(51))
    words += pair_words(good[1], 1, 0, 28)
    words += pair_words(noise(20, 512), 45, 0, 28)
    words += pair_words(noise(20, 513), 2, 0, 28)[:101]
    words += pair_words(good[2], 2, 0, 28)
    words += stray_words(5, 514)
    words += pair_words(good[3], 3, 0, 28)
    return words, DEFAULT_CTRL


def after_reset_case():
    words = []
    for index, column in enumerate((10, 11, 12)):
        scene = mix(stripes(100 + 30 * index, 10, 30), noise(5, 600 + index))
        words += pair_words(scene, column, 3, 30, slice_start=0)
    return words, DEFAULT_CTRL


CASE_BUILDERS = {
    "workload": (workload_case, "Mixed content from column 0, QP 20 to 36"),
    "rows": (rows_case, "A slice from column 42 to the end of the next row, chroma step at 42"),
    "slices": (slices_case, "Slice starts mid-row and at columns 44 and 0, luma DC tiles"),
    "qp_extremes": (qp_extremes_case, "QP 0 and 51 on noise, flat pictures of 0 and 255"),
    "no8x8": (no8x8_case, "Texture where Intra 8x8 would win, with CTRL.T8X8_EN at 0"),
    "hdr_errors": (hdr_errors_case, "Good pairs mixed with header errors and stray words"),
    "after_reset": (after_reset_case, "First pair after a core reset without slice start"),
}


# outputs

def write_case(name, words, ctrl):
    engine = model.Engine(ctrl=ctrl)
    results = engine.run(words)
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    model.write_hex(folder / "src.hex", [first << 32 | data for first, data in words], digits=9)
    model.write_hex(folder / "lvl.hex", [w for r in results for w in r.levels_words])
    model.write_hex(folder / "rec.hex", [w for r in results for w in r.reconstruction_words])
    fields = sum(r.winner.field for r in results)
    model.write_hex(folder / "info.hex",
                    [len(words), len(results), ctrl, engine.header_errors, fields])
    return results, engine.header_errors


def eight_by_eight_would_win(results):
    """Macroblocks of the winning structures in which the Intra 8x8 candidate costs least."""
    count = 0
    for result in results:
        for macroblock in result.winner.macroblocks:
            candidates = macroblock.candidates
            intra_16x16 = candidates[model.INTRA_16X16].cost + 6 * result.header.satd_lambda
            intra_4x4 = candidates[model.INTRA_4X4].cost
            if candidates[model.INTRA_8X8].cost < min(intra_16x16, intra_4x4):
                count += 1
    return count


def tally(results, counts):
    for result in results:
        structure = "field" if result.winner.field else "frame"
        counts["structure", structure] += 1
        for macroblock in result.winner.macroblocks:
            counts["type", structure, model.TYPE_NAMES[macroblock.type]] += 1
            if macroblock.type == model.INTRA_4X4:
                for mode in macroblock.block_modes:
                    counts["mode4x4", mode] += 1
            elif macroblock.type == model.INTRA_8X8:
                for mode in macroblock.block_modes[::4]:
                    counts["mode8x8", mode] += 1
            else:
                counts["mode16x16", macroblock.intra_16x16_mode] += 1
            counts["chroma", macroblock.chroma_mode] += 1


def print_coverage(counts):
    print("coverage over all cases (winning structures)")
    for structure in ("frame", "field"):
        types = " ".join(f"{name} {counts['type', structure, name]}"
                         for name in ("I16x16", "I4x4", "I8x8"))
        print(f"  {structure} pairs {counts['structure', structure]}, macroblocks {types}")
    for kind, modes in (("mode4x4", 9), ("mode8x8", 9), ("mode16x16", 4), ("chroma", 4)):
        print(f"  {kind} " + " ".join(f"{m}:{counts[kind, m]}" for m in range(modes)))
    missing = [f"{kind} {m}" for kind, modes in (("mode4x4", 9), ("mode8x8", 9))
               for m in range(modes) if counts[kind, m] == 0]
    missing += [f"{name} in {structure}" for structure in ("frame", "field")
                for name in ("I16x16", "I4x4", "I8x8") if counts["type", structure, name] == 0]
    if missing:
        print("  not covered: " + ", ".join(missing))
    return missing


def table(header, rows):
    """reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{w}}" for cell, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{w}}" for cell, w in zip(row, widths)).rstrip())
    return lines + [rule]


def write_readme(summary):
    lines = [
        ".. Generated by model/gen_cases.py. Regenerate with python3 model/gen_cases.py "
        "from the repository root.",
        "",
        "Test cases",
        "==========",
        "",
        "Every case holds a source stream and the output that the reference model expects "
        "from it. The files are plain hex for ``$readmemh``.",
        "",
    ]
    lines += table(("File", "Content"), [
        ("``src.hex``", "One source word a line, 9 digits, bit 32 is ``src_first``"),
        ("``lvl.hex``", "Expected levels words, 8 digits a line, 391 a pair"),
        ("``rec.hex``", "Expected reconstruction words, 8 digits a line, 193 a pair"),
        ("``info.hex``", "Source words, output pairs, ``CTRL`` value, header errors, "
                         "field pairs"),
    ])
    lines += [
        "",
        "Send every case after a core reset, with the ``CTRL`` value programmed before the "
        "first pair. The header error count in ``info.hex`` counts from that reset, and the "
        "``after_reset`` case relies on it for its first pair.",
        "",
    ]
    lines += table(("Case", "Pairs", "Source words", "Content"),
                   [(f"``{name}``", pairs, words, description)
                    for name, (description, pairs, words) in summary.items()])
    (CASES / "README.rst").write_text("\n".join(lines + [""]))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Generate the imd_engine test cases")
    parser.add_argument("cases", nargs="*", help="cases to generate (default: all)")
    options = parser.parse_args(arguments)
    names = options.cases or list(CASE_BUILDERS)

    counts = Counter()
    summary = {}
    for name in names:
        builder, description = CASE_BUILDERS[name]
        start = time.time()
        words, ctrl = builder()
        results, errors = write_case(name, words, ctrl)
        tally(results, counts)
        fields = sum(r.winner.field for r in results)
        summary[name] = (description, len(results), len(words))
        print(f"{name}: {len(results)} pairs, {len(words)} source words, "
              f"{len(results) * model.LEVELS_PACKET_WORDS} levels words, "
              f"{len(results) * model.RECONSTRUCTION_PACKET_WORDS} reconstruction words, "
              f"{fields} field, {errors} header errors, {time.time() - start:.1f} s")
        if not ctrl & model.CTRL_T8X8_EN:
            print(f"{name}: Intra 8x8 costs least in {eight_by_eight_would_win(results)} "
                  f"of {2 * len(results)} macroblocks but is not allowed")

    if not options.cases:
        write_readme(summary)
    missing = print_coverage(counts)
    if missing and not options.cases:
        print("FAIL: the cases do not cover every mode and candidate in both structures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
