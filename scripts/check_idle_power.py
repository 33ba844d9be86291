#!/usr/bin/env python3
"""Idle power of imd_engine against full load."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

from check_common import CheckError, finish, run_logged, sta_environment, write_report

IDLE_LIMIT = 0.15
MIN_REGISTERS_ANNOTATED = 0.50
THREADS = 4
SIM_SECONDS = 600
OPENROAD_SECONDS = 3600
STDCELL_LIB = "sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_CORNER = "TT_1p8V_25C"
FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
HERE = os.path.dirname(os.path.abspath(__file__))


def say(text):
    print(f"idle_power: {text}", flush=True)


# Simulation

def simulation_sources(pdk_root):
    with open("design.json") as handle:
        design = json.load(handle)
    models = [os.path.join(pdk_root, "sky130A/libs.ref/sky130_sram_macros/verilog", f"{name}.v") for name in design["macros"]]
    sources = [os.path.join(HERE, "check_idle_power_cells.v")] + models + design["files"] + design["bench"]["files"]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing simulation sources: {' '.join(missing)}")
    return design["bench"]["top"], sources


def build_simulator(out_dir, pdk_root):
    top, sources = simulation_sources(pdk_root)
    harness = os.path.join(HERE, "check_idle_power_dump.cpp")
    build_dir = os.path.join(out_dir, "sim")
    binary = os.path.join(build_dir, "sim")
    # Build with -fno-gate, because tracing this bench otherwise stops Verilator
    # with an internal error in V3Localize. Arrays up to 4096 entries are traced,
    # so that the transform grids reach the dump.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace", "--trace-max-array", "4096",
               "-fno-gate", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", str(THREADS), "--top-module", top,
               "-Mdir", build_dir, "-o", "sim"] + sources + [harness]

    # Reuse the simulator while its sources and options are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + [harness]:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(build_dir, "sources.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        say(f"simulator {binary} is up to date")
        return binary
    shutil.rmtree(build_dir, ignore_errors=True)
    os.makedirs(build_dir)
    run_logged(command, os.path.join(out_dir, "verilator.log"), SIM_SECONDS, say)
    if not os.path.isfile(binary):
        raise CheckError(f"verilator left no {binary}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def run_bench(binary, out_dir, name, dumps=()):
    command = [binary, "+test=workload"] + [f"+dump={path},{start},{end}" for path, start, end in dumps]
    text = run_logged(command, os.path.join(out_dir, f"{name}.log"), SIM_SECONDS, say)
    if "BENCH PASS" not in text:
        raise CheckError(f"the workload run did not pass (log {out_dir}/{name}.log)")
    return text


def read_figures(text):
    figures = {}
    for name in FIGURES:
        match = re.search(rf"^FIGURE {name} (\d+(?:\.\d+)?)\s*$", text, re.M)
        if not match:
            raise CheckError(f"the workload run printed no FIGURE {name}")
        figures[name] = float(match.group(1))
    if not figures["load_start_ns"] < figures["load_end_ns"] <= figures["idle_start_ns"] < figures["idle_end_ns"]:
        raise CheckError(f"windows out of order: {figures}")
    return figures


# Netlist names

def read_names(path):
    ports, registers, cells = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "port":
                ports.append(fields[1])
            elif len(fields) >= 4 and fields[0] == "register":
                registers.append((fields[1], fields[2], fields[3:]))
            elif len(fields) >= 3 and fields[0] == "cell":
                cells.append((fields[1], fields[2], fields[3:]))
            else:
                raise CheckError(f"{path} line {number} not understood: {line.strip()}")
    return ports, registers, cells


def plain(name):
    """Database name in the dotted form of the dump's scopes."""
    return name.replace("\\[", "[").replace("\\]", "]").replace("/", ".")


def split_indices(name):
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", name)
    return match.group(1), [int(index) for index in re.findall(r"\[(\d+)\]", match.group(2))]


# Dump reading

class DumpVariable:
    def __init__(self, code, width, msb, lsb):
        self.code = code
        self.width = width
        self.msb = msb
        self.lsb = lsb

    def position(self, bit):
        """Character position of a bit in a binary value, or None when out of range."""
        low, high = min(self.msb, self.lsb), max(self.msb, self.lsb)
        if not low <= bit <= high:
            return None
        return abs(self.msb - bit)


def read_header(path):
    """Dump variables under the engine instance, by dotted path."""
    variables = {}
    scopes = []
    root = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scopes.append(fields[2])
                if root is None and fields[2] == "dut":
                    root = len(scopes)
            elif fields[0] == "$upscope":
                scopes.pop()
            elif fields[0] == "$var":
                if root is None or len(scopes) < root or scopes[root - 1] != "dut":
                    continue
                width, code, name = int(fields[2]), fields[3], fields[4]
                msb, lsb = width - 1, 0
                if len(fields) > 6 and fields[5].startswith("["):
                    match = re.match(r"^\[(-?\d+)(?::(-?\d+))?\]$", fields[5])
                    if not match:
                        raise CheckError(f"{path}: range {fields[5]} of {name} not understood")
                    msb = int(match.group(1))
                    lsb = int(match.group(2)) if match.group(2) is not None else msb
                path_name = ".".join(scopes[root:] + [name])
                variables[path_name] = DumpVariable(code, width, msb, lsb)
            elif fields[0] == "$enddefinitions":
                break
    if root is None:
        raise CheckError(f"{path} has no scope dut")
    return variables


def map_names(variables, ports, registers, cells):
    """Pick the dump bit that drives each database pin.

    Returns a list of (pin name, code, position, inverted) and the counts of what matched.
    """
    elements = {}
    for path_name, variable in variables.items():
        base, indices = split_indices(path_name)
        elements.setdefault(base, []).append((indices, variable))
    for base in elements:
        elements[base].sort(key=lambda item: item[0])

    def flat_bit(base, index):
        offset = 0
        for _, variable in elements.get(base, []):
            if index < offset + variable.width:
                bit = min(variable.msb, variable.lsb) + index - offset
                return variable, variable.position(bit)
            offset += variable.width
        return None, None

    def find_bit(name, bit=None):
        variable = variables.get(name)
        if variable is not None:
            position = variable.position(variable.lsb if bit is None else bit)
            if position is not None:
                return variable, position
        return None, None

    mapping = []
    counts = {"ports": 0, "registers": 0, "cells": 0}

    for port in ports:
        base, indices = split_indices(port)
        variable, position = find_bit(base, indices[-1] if indices else None)
        if variable:
            mapping.append((port, variable.code, position, False))
            counts["ports"] += 1

    # Registers keep their RTL names, less the cell suffix that synthesis adds.
    # Arrays that synthesis merged into wider words are matched by their bit
    # position in the whole array.
    widths = {}
    parsed = []
    for name, master, outputs in registers:
        rtl_name = plain(name).split("$", 1)[0]
        base, indices = split_indices(rtl_name)
        parsed.append((name, outputs, base, indices))
        if len(indices) >= 2:
            key = (base, len(indices))
            widths[key] = max(widths.get(key, 0), indices[-1] + 1)
    for name, outputs, base, indices in parsed:
        variable = position = None
        if not indices:
            if base in variables and variables[base].width == 1:
                variable, position = find_bit(base)
        else:
            head = base + "".join(f"[{index}]" for index in indices[:-1])
            variable, position = find_bit(head, indices[-1])
            if variable is None and len(indices) == 2:
                variable, position = flat_bit(base, indices[0] * widths[(base, 2)] + indices[1])
            elif variable is None and len(indices) == 1:
                variable, position = flat_bit(base, indices[0])
        if variable is None or position is None:
            continue
        for output in outputs:
            mapping.append((f"{name}/{output}", variable.code, position, output == "Q_N"))
        counts["registers"] += 1

    # Kit cells that the RTL places by name keep their pins
    for name, master, pins in cells:
        scope = plain(name)
        matched = False
        for pin in pins:
            base, indices = split_indices(pin)
            variable, position = find_bit(f"{scope}.{base}", indices[-1] if indices else None)
            if variable:
                mapping.append((f"{name}/{pin}", variable.code, position, False))
                matched = True
        counts["cells"] += matched
    return mapping, counts


def short_code(number):
    characters = []
    number += 1
    while number:
        number, digit = divmod(number - 1, 94)
        characters.append(chr(33 + digit))
    return "".join(characters)


def translate(raw_path, variables, mapping, out_path, start_ps, end_ps):
    """Write the mapped bits of a dump as a dump of database pins."""
    widths = {variable.code: variable.width for variable in variables.values()}
    targets_by_code = {}
    out_codes = {}
    for pin, code, position, inverted in mapping:
        key = (code, position, inverted)
        if key not in out_codes:
            out_codes[key] = short_code(len(out_codes))
            targets_by_code.setdefault(code, []).append((position, inverted, out_codes[key]))
    last = {}
    changes = 0
    stamp = None
    written_stamp = None
    with open(raw_path) as source, open(out_path, "w") as out:
        out.write("$timescale 1ps $end\n$scope module imd_engine $end\n")
        for pin, code, position, inverted in mapping:
            out.write(f"$var wire 1 {out_codes[(code, position, inverted)]} {pin} $end\n")
        out.write("$upscope $end\n$enddefinitions $end\n")
        for line in source:
            if line.startswith("$enddefinitions"):
                break
        for line in source:
            first = line[:1]
            if first == "#":
                stamp = int(line[1:])
                continue
            if first == "b":
                value, code = line[1:].split()
            elif first in "01xzXZ":
                value, code = first, line[1:].strip()
            elif first in "$rs" or not line.strip():
                continue
            else:
                raise CheckError(f"{raw_path}: line not understood: {line.strip()[:80]}")
            targets = targets_by_code.get(code)
            if not targets:
                continue
            # Pad a short value on the left as the dump format does
            width = widths[code]
            if len(value) < width:
                value = value.rjust(width, value[0] if value[0] in "xXzZ" else "0")
            for position, inverted, out_code in targets:
                bit = value[position]
                if bit in "xXzZ":
                    bit = "x"
                elif inverted:
                    bit = "0" if bit == "1" else "1"
                if last.get(out_code) == bit:
                    continue
                last[out_code] = bit
                if written_stamp != stamp:
                    out.write(f"#{stamp}\n")
                    written_stamp = stamp
                out.write(f"{bit}{out_code}\n")
                changes += 1
        if stamp is None:
            raise CheckError(f"{raw_path} holds no values")
        if written_stamp is None or written_stamp < end_ps:
            out.write(f"#{end_ps}\n")
    say(f"{os.path.basename(out_path)}: {len(out_codes)} bits, {changes} changes from {start_ps / 1000:.0f} to {end_ps / 1000:.0f} ns")
    return len(out_codes)


# Power

def measure_power(args, out_dir, pdk_root, flow_home):
    with open("design.json") as handle:
        macros = json.load(handle)["macros"]
    libs = [os.path.join(pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/lib", STDCELL_LIB)]
    libs += [os.path.join(pdk_root, "sky130A/libs.ref/sky130_sram_macros/lib", f"{name}_{SRAM_CORNER}.lib") for name in macros]
    platform = os.path.join(flow_home, "platforms/sky130hd")
    for path in libs + [os.path.join(platform, "setRC.tcl")]:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    env = sta_environment(libs, args.odb, args.sdc, args.spef, platform, propagated=True)
    env["MEASURE_DIR"] = out_dir
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", os.path.join(HERE, "check_idle_power.tcl")]
    text = run_logged(command, os.path.join(out_dir, "openroad.log"), OPENROAD_SECONDS, say, env=env)
    totals = re.search(r"^MEASURE registers (\d+) ports (\d+)$", text, re.M)
    if not totals:
        raise CheckError("the OpenROAD log has no register and port count")
    registers, ports = int(totals.group(1)), int(totals.group(2))
    windows = {}
    pattern = (r"^MEASURE window (\w+) registers_annotated (\d+) ports_annotated (\d+) "
               r"total_w (\S+) macro_w (\S+) pad_w (\S+)$")
    for match in re.finditer(pattern, text, re.M):
        total, macro, pad = (float(match.group(i)) for i in (4, 5, 6))
        windows[match.group(1)] = {
            "registers": int(match.group(2)),
            "ports": int(match.group(3)),
            "cells_w": total - macro - pad,
            "sram_w": macro,
        }
        missing = re.search(rf"^MEASURE window {match.group(1)} ports_missing ?(.*)$", text, re.M)
        windows[match.group(1)]["ports_missing"] = missing.group(1).split() if missing else ["(not reported)"]
    for window in ("load", "idle"):
        if window not in windows:
            raise CheckError(f"the OpenROAD log has no {window} window")
    return registers, ports, windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/flow/results/6_final.odb")
    parser.add_argument("--spef", help="parasitics of the database; placement estimates without it")
    parser.add_argument("--sdc", default="constraints/imd_engine_func.sdc")
    parser.add_argument("--out", default="build/measure/idle_power")
    args = parser.parse_args()

    for tool in ("verilator", "openroad"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on the PATH")
    for path in [args.odb, args.sdc, "design.json"] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        raise CheckError("PDK_ROOT and FLOW_HOME must be set")
    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    args.odb = os.path.abspath(args.odb)
    args.sdc = os.path.abspath(args.sdc)
    args.spef = os.path.abspath(args.spef) if args.spef else None

    # Simulate the workload run, first for its windows and then with the dumps
    binary = build_simulator(out_dir, pdk_root)
    figures = read_figures(run_bench(binary, out_dir, "workload"))
    say("full load {load_start_ns:.0f} to {load_end_ns:.0f} ns, idle {idle_start_ns:.0f} to {idle_end_ns:.0f} ns".format(**figures))
    raw = {"load": os.path.join(out_dir, "load_rtl.vcd"), "idle": os.path.join(out_dir, "idle_rtl.vcd")}
    spans = {"load": (figures["load_start_ns"], figures["load_end_ns"]), "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    for path in raw.values():
        if os.path.exists(path):
            os.remove(path)
    text = run_bench(binary, out_dir, "workload_dump", [(raw[w], *spans[w]) for w in ("load", "idle")])
    if "DUMP ERROR" in text:
        raise CheckError(f"a dump was cut short (log {out_dir}/workload_dump.log)")
    for window, path in raw.items():
        if not re.search(rf"^DUMP {re.escape(path)} ", text, re.M) or not os.path.isfile(path):
            raise CheckError(f"the {window} dump {path} was not written")

    # Rename the dumped bits to database pins
    names_path = os.path.join(out_dir, "names.txt")
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.join(HERE, "check_idle_power_names.py"), args.odb, names_path]
    run_logged(command, os.path.join(out_dir, "names.log"), OPENROAD_SECONDS, say)
    ports, registers, cells = read_names(names_path)
    variables = read_header(raw["load"])
    if read_header(raw["idle"]).keys() != variables.keys():
        raise CheckError("the two dumps hold different variables")
    mapping, counts = map_names(variables, ports, registers, cells)
    say(f"dump names found for {counts['registers']} of {len(registers)} registers, {counts['ports']} of {len(ports)} ports "
        f"and {counts['cells']} of {len(cells)} clock gates and SRAMs")
    for window in ("load", "idle"):
        start, end = spans[window]
        translate(raw[window], variables, mapping, os.path.join(out_dir, f"{window}_pins.vcd"), round(start * 1000), round(end * 1000))

    # Power of each window
    register_total, port_total, windows = measure_power(args, out_dir, pdk_root, flow_home)
    load, idle = windows["load"], windows["idle"]
    if load["cells_w"] <= 0:
        raise CheckError(f"full-load standard-cell power is {load['cells_w']:.3e} W")
    ratio = idle["cells_w"] / load["cells_w"]
    fewest = min(load["registers"], idle["registers"])
    coverage = fewest / register_total if register_total else 0.0
    port_coverage = min(load["ports"], idle["ports"]) / port_total if port_total else 0.0

    lines = [
        f"database           {args.odb}",
        f"parasitics         {args.spef or 'placement estimate'}",
        f"corner             {STDCELL_LIB}, SRAMs {SRAM_CORNER}",
        f"full-load window   {spans['load'][0]:.0f} to {spans['load'][1]:.0f} ns",
        f"idle window        {spans['idle'][0]:.0f} to {spans['idle'][1]:.0f} ns",
        f"registers annotated {fewest} of {register_total} ({100 * coverage:.1f}%)",
        f"ports annotated    {min(load['ports'], idle['ports'])} of {port_total} ({100 * port_coverage:.1f}%), "
        f"others with origin {' '.join(load['ports_missing']) or 'none'}",
        f"full-load power    {1000 * load['cells_w']:.3f} mW of standard cells",
        f"idle power         {1000 * idle['cells_w']:.3f} mW of standard cells",
        f"idle over load     {100 * ratio:.1f}% (limit {100 * IDLE_LIMIT:.0f}%)",
    ]
    for line in lines:
        say(line)
    failures = []
    if coverage < MIN_REGISTERS_ANNOTATED:
        failures.append(f"only {100 * coverage:.1f}% of registers annotated, under {100 * MIN_REGISTERS_ANNOTATED:.0f}%, "
                        "so the power would rest on default activities")
    elif ratio > IDLE_LIMIT:
        failures.append(f"idle power {100 * ratio:.1f}% of full load, over {100 * IDLE_LIMIT:.0f}%")
    summary = (f"idle {1000 * idle['cells_w']:.3f} mW is {100 * ratio:.1f}% of full load {1000 * load['cells_w']:.3f} mW "
               f"(limit {100 * IDLE_LIMIT:.0f}%), {100 * coverage:.1f}% of registers annotated")
    verdict = f"check_idle_power: {'FAIL' if failures else 'PASS'} {'; '.join(failures) if failures else summary}"
    write_report(os.path.join(out_dir, "idle_power.rpt"), lines, verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(finish("check_idle_power", main))
