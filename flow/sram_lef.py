#!/usr/bin/env python3
"""Copy an SRAM LEF with a gate area on every signal input."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: sram_lef.py SOURCE_LEF OUTPUT_LEF GATE_AREA_UM2")
    source, output, area = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(source).read()
    if "ANTENNA" in text:
        sys.exit(f"{source} already has antenna values")
    lines = text.splitlines()

    # Add the gate area after each input's direction
    result = []
    pin = None
    added = 0
    for line in lines:
        result.append(line)
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        elif re.match(r"\s*END\s+\S+", line) and pin and line.split()[1] == pin:
            pin = None
        elif pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            result.append(f"{indent}ANTENNAGATEAREA {area:g} ;")
            added += 1
    if added == 0:
        sys.exit(f"{source} has no input pins")
    with open(output, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"sram_lef: {added} inputs of {source} given ANTENNAGATEAREA {area:g}")


if __name__ == "__main__":
    main()
