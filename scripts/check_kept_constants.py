#!/usr/bin/env python3
"""Kept rounding constants and block-class tag in a synthesized imd_engine netlist."""

import argparse
import re
import sys

from check_common import check, tally

CLASSES = ("luma", "chroma_dc", "chroma_ac")
PACKAGE_NAMES = {"luma": "ROUNDING_LUMA", "chroma_dc": "ROUNDING_CHROMA_DC", "chroma_ac": "ROUNDING_CHROMA_AC"}


def package_values(path):
    text = open(path).read()
    values = {}
    for name, constant in PACKAGE_NAMES.items():
        match = re.search(rf"\b{constant}\s*=\s*(\d+)'d(\d+)\s*;", text)
        if not match:
            raise ValueError(f"{path} does not define {constant}")
        values[name] = (int(match.group(1)), int(match.group(2)))
    return values


def modules(text):
    found = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.M | re.S):
        found[match.group(1).lstrip("\\")] = match.group(0)
    return found


def tie_bits(body, width):
    """The HI or LO source of each constant_out bit, through at most one buffer."""
    cells = re.findall(r"sky130_fd_sc_hd__conb_1\s+\S+\s*\(\s*\.HI\(([^)]*)\),\s*\.LO\(([^)]*)\)\s*\)", body)
    levels = {}
    for high, low in cells:
        levels[high.strip()] = 1
        levels[low.strip()] = 0
    drivers = {}
    for source, sink in re.findall(r"sky130_fd_sc_hd__buf_\d+\s+\S+\s*\(\s*\.A\(([^)]*)\),\s*\.X\(([^)]*)\)\s*\)", body):
        drivers[sink.strip()] = source.strip()
    for sink, source in re.findall(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        drivers[sink.replace(" ", "")] = source.strip()
    bits = []
    for index in range(width):
        net = drivers.get(f"constant_out[{index}]")
        bits.append(levels.get(net) if net is not None else None)
    return len(cells), bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="CLASS=VALUE",
                        help="override the package's value of a class, as a metal-only revision does")
    args = parser.parse_args()

    expected = package_values(args.package)
    for item in args.expect:
        name, value = item.split("=")
        if name not in expected:
            raise ValueError(f"unknown class {name}")
        expected[name] = (expected[name][0], int(value))

    print(f"check: reading {args.netlist}", flush=True)
    text = open(args.netlist).read()
    found = modules(text)
    check(bool(found), f"{len(found)} modules in the netlist")

    # Tie cells of each class
    for name in CLASSES:
        width, value = expected[name]
        candidates = [m for m in found if re.search(rf"imd_tie\S*u_xq\.u_rounding_{name}$", m)]
        check(len(candidates) == 1, f"one kept constant for {name} ({len(candidates)} found)")
        if len(candidates) != 1:
            continue
        count, bits = tie_bits(found[candidates[0]], width)
        check(count == width, f"{name}: {count} tie cells for {width} bits")
        wanted = [(value >> index) & 1 for index in range(width)]
        check(bits == wanted, f"{name}: bits {bits} from the tie cells, wanted {wanted} ({value})")

    # Constants and class tag reach the quantizer
    xq = [m for m in found if re.search(r"imd_xq\S*\.u_xq$", m)]
    check(len(xq) == 1, f"one imd_xq module ({len(xq)} found)")
    if len(xq) == 1:
        body = found[xq[0]]
        for name in CLASSES:
            width = expected[name][0]
            read = [index for index in range(width)
                    if len(re.findall(rf"\\rounding_{name}\[{index}\] ", body)) >= 3]
            check(len(read) == width, f"{name}: {len(read)} of {width} constant bits read beside their declaration")
        tags = re.findall(r"sky130_fd_sc_hd__\w*df\w*\s+\\quant_class\[\d\]", body)
        check(len(tags) == 2, f"{len(tags)} block-class tag flops in front of the quantizer")

    return tally("check_kept_constants")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
