#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
HELD_HIGH = ("rst_n", "presetn", "scan_mode", "scan_en")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "always", "initial",
            "supply0", "supply1", "tri", "parameter", "localparam", "specify", "function", "task"}
PHYSICAL_CELL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode|fakediode)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e)?df")
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"


class Failure(Exception):
    pass


def log(text):
    print(f"scan_shift_sim: {text}", flush=True)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def port_bit(text):
    match = re.fullmatch(r"\s*([A-Za-z_]\w*)\s*(?:\[\s*(\d+)\s*\])?\s*", text)
    if not match:
        raise Failure(f"cannot parse port bit '{text}'")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def verilog_bit(name, index):
    return name if index is None else f"{name}[{index}]"


def run_tool(command, log_path, timeout, cwd=None):
    start = time.time()
    with open(log_path, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{command[0]} timed out after {timeout} s (log {log_path})")
    seconds = time.time() - start
    if status != 0:
        with open(log_path) as output:
            tail = output.readlines()[-15:]
        print("".join(tail), end="", flush=True)
        raise Failure(f"{command[0]} exited {status} after {seconds:.0f} s (log {log_path})")
    return seconds


def read_chains(path):
    try:
        with open(path) as file:
            data = json.load(file)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    chains = data.get("chains") if isinstance(data, dict) else None
    if not isinstance(chains, list) or not chains:
        raise Failure(f"{path} has no chains")
    for chain in chains:
        for key, kind in (("name", str), ("clock", str), ("scan_in", str), ("scan_out", str), ("flops", list)):
            if not isinstance(chain.get(key), kind):
                raise Failure(f"{path}: a chain has no valid '{key}'")
        if not chain["flops"] or not all(isinstance(flop, str) and flop for flop in chain["flops"]):
            raise Failure(f"{path}: {chain['name']} has an empty or malformed flop list")
    return chains


def read_netlist(path, top):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")

    # Find the top module and its ports
    defined = {plain(name) for name in re.findall(rf"^\s*module\s+{IDENTIFIER}", text, re.M)}
    match = re.search(rf"^\s*module\s+\\?{re.escape(top)}\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise Failure(f"{path} has no module {top}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            ports[plain(name)] = (direction, width, int(lsb) if lsb else 0)
    if not ports:
        raise Failure(f"cannot parse the ports of {top} in {path}")

    # Collect every instance and its master
    instances = {}
    masters = {}
    for master, name in re.findall(rf"^\s*{IDENTIFIER}\s+{IDENTIFIER}\s*\(", text, re.M):
        if master in KEYWORDS:
            continue
        instances[plain(name)] = master
        masters[master] = masters.get(master, 0) + 1
    return text, ports, instances, masters, defined


def check_chains(chains, ports, instances):
    seen = {}
    for chain in chains:
        for key, direction in (("scan_in", "input"), ("scan_out", "output"), ("clock", "input")):
            name, index = port_bit(chain[key])
            if name not in ports or ports[name][0] != direction:
                raise Failure(f"{chain['name']}: {chain[key]} is not an {direction} of the top")
            width, lsb = ports[name][1], ports[name][2]
            if (index is None) != (width == 0) or (index is not None and not lsb <= index < lsb + width):
                raise Failure(f"{chain['name']}: {chain[key]} does not match the port's width")
        for flop in chain["flops"]:
            key = plain(flop)
            master = instances.get(key)
            if master is None:
                raise Failure(f"{chain['name']}: flop {flop} is not in the netlist")
            if not SCAN_FLOP.match(master):
                raise Failure(f"{chain['name']}: {flop} is a {master}, not a scan flop")
            if key in seen:
                raise Failure(f"{flop} is listed in {seen[key]} and {chain['name']}")
            seen[key] = chain["name"]
    for name in HELD_HIGH:
        if name not in ports or ports[name][0] != "input":
            raise Failure(f"the top has no input {name}")


def write_models(args, text, masters, defined, out):
    liberty_models = os.path.join(out, "cells_liberty.v")
    seconds = run_tool(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {liberty_models}"],
                       os.path.join(out, "yosys.log"), args.compile_timeout)
    log(f"cell models from {os.path.basename(args.liberty)} in {seconds:.1f} s")

    # Check that every master has a model
    with open(liberty_models) as file:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", file.read(), re.M))
    with open(args.models) as file:
        modelled |= set(re.findall(r"^module\s+(\S+?)\s*\(", file.read(), re.M))
    shells = []
    for master in sorted(masters):
        if plain(master) in defined or master in modelled:
            continue
        if not PHYSICAL_CELL.match(master):
            raise Failure(f"no model for {master} ({masters[master]} instances)")
        pins = set()
        for connections in re.findall(rf"^\s*{re.escape(master)}\s+\S+\s*\((.*?)\);", text, re.M | re.S):
            pins |= set(re.findall(r"\.(\w+)\s*\(", connections))
        shells.append(f"module {master} ({', '.join(f'input {pin}' for pin in sorted(pins))});\nendmodule\n")
        log(f"empty shell for {master} ({masters[master]} instances)")
    physical_models = os.path.join(out, "cells_physical.v")
    with open(physical_models, "w") as file:
        file.write("// Physical-only cells\n" + "".join(shells))
    return [liberty_models, args.models, physical_models]


def write_bench(args, chains, ports, cycles, out):
    clocks = sorted({port_bit(chain["clock"])[0] for chain in chains})
    count = len(chains)
    lines = ["// Scan shift bench", "`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for name, (direction, width, lsb) in ports.items():
        vector = f"[{lsb + width - 1}:{lsb}] " if width else ""
        lines.append(f"  logic {vector}{name};")
    lines += ["", f"  logic [{count - 1}:0] drive;", f"  logic [{count - 1}:0] sample;",
              f"  logic [{count - 1}:0] pattern [{cycles}];", "  integer capture;", "  integer cycle;", "  integer chain;", ""]

    # Hold every input that is not a clock, a scan input or a held-high pin at 0
    chained_inputs = {port_bit(chain["scan_in"]) for chain in chains}
    for name, (direction, width, lsb) in ports.items():
        if direction != "input" or name in clocks:
            continue
        bits = [None] if width == 0 else range(lsb, lsb + width)
        for bit in bits:
            if (name, bit) in chained_inputs:
                continue
            value = "1'b1" if name in HELD_HIGH else "1'b0"
            lines.append(f"  assign {verilog_bit(name, bit)} = {value};")
    for index, chain in enumerate(chains):
        lines.append(f"  assign {verilog_bit(*port_bit(chain['scan_in']))} = drive[{index}];")
        lines.append(f"  assign sample[{index}] = {verilog_bit(*port_bit(chain['scan_out']))};")

    half = args.period / 2
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += ["", f"  {args.top} dut (", connections, "  );", ""]
    for clock in clocks:
        lines += [f"  initial {clock} = 1'b0;", f"  always #{half} {clock} = ~{clock};"]

    # Drive a quarter period after the falling edge and sample a quarter period before the rising edge
    lines += ["", "  initial begin",
              "    $readmemb(\"pattern.mem\", pattern);",
              "    capture = $fopen(\"capture.txt\", \"w\");",
              "    drive = '0;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      #{half / 2};",
              "      drive = pattern[cycle];",
              f"      #{half / 2};",
              f"      for (chain = 0; chain < {count}; chain = chain + 1) $fwrite(capture, \"%b\", sample[chain]);",
              "      $fwrite(capture, \"\\n\");",
              f"      #{half};",
              "      if (cycle % 1000 == 999) $display(\"scan_shift_tb: %0d cycles\", cycle + 1);",
              "    end",
              "    $fclose(capture);",
              "    $display(\"scan_shift_tb: done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    bench = os.path.join(out, "scan_shift_tb.sv")
    with open(bench, "w") as file:
        file.write("\n".join(lines))
    return bench


def make_patterns(chains, cycles, seed):
    patterns = []
    for index in range(len(chains)):
        generator = random.Random(seed * 1000 + index)
        bits = [0, 0, 1, 1] + [generator.randint(0, 1) for _ in range(cycles - 4)]
        patterns.append(bits)
    return patterns


def measure(sent, received, minimum_overlap):
    """Smallest delay at which the received bits repeat the sent ones, and whether they are inverted."""
    cycles = len(sent)
    for delay in range(0, cycles - minimum_overlap + 1):
        window = range(delay, cycles)
        if all(received[t] == sent[t - delay] for t in window):
            return delay, False
        if all(received[t] != sent[t - delay] for t in window):
            return delay, True
    return None, False


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--netlist", default="build/flow/results/6_final.v")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.json")
    parser.add_argument("--out", default="build/scan_sim")
    parser.add_argument("--top", default="imd_engine")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--models", default=os.path.join(SCRIPT_DIR, "scan_shift_sim_models.v"))
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--compile-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        # Check the tools and inputs
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on the PATH")
        for path in (args.netlist, args.chains, args.liberty, args.models):
            if not os.path.isfile(path):
                raise Failure(f"{path} does not exist")
        os.makedirs(args.out, exist_ok=True)
        out = os.path.abspath(args.out)
        for stale in ("capture.txt", "pattern.mem"):
            if os.path.exists(os.path.join(out, stale)):
                os.remove(os.path.join(out, stale))

        # Read the chains and the netlist
        chains = read_chains(args.chains)
        start = time.time()
        text, ports, instances, masters, defined = read_netlist(args.netlist, args.top)
        log(f"{args.netlist}: {len(instances)} instances of {len(masters)} masters, read in {time.time() - start:.1f} s")
        check_chains(chains, ports, instances)
        lengths = [len(chain["flops"]) for chain in chains]
        for chain, length in zip(chains, lengths):
            log(f"{chain['name']} on {chain['clock']}: {chain['scan_in']} to {chain['scan_out']}, {length} flops listed")

        # Write the models, patterns and bench
        sources = write_models(args, text, masters, defined, out)
        del text
        cycles = max(lengths) + args.margin
        patterns = make_patterns(chains, cycles, args.seed)
        with open(os.path.join(out, "pattern.mem"), "w") as file:
            for cycle in range(cycles):
                file.write("".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
        bench = write_bench(args, chains, ports, cycles, out)
        log(f"{cycles} shift cycles at {args.period} ns")

        # Build with Verilator
        # The DFG optimizer is turned off because it took 550 of the 755 s that the placed netlist
        # needed to build, and a shift gains nothing from it.
        object_dir = os.path.join(out, "obj")
        command = ["verilator", "--binary", "-j", str(args.threads), "--top-module", "scan_shift_tb", "-Mdir", object_dir,
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT", "-fno-dfg", "--x-assign", "unique",
                   "--x-initial", "unique", "-CFLAGS", "-O1", bench, *sources, os.path.abspath(args.netlist)]
        log("compiling with Verilator")
        compile_seconds = run_tool(command, os.path.join(out, "verilator.log"), args.compile_timeout)
        log(f"compiled in {compile_seconds:.0f} s")

        # Shift with random flop contents
        log("shifting")
        run_seconds = run_tool([os.path.join(object_dir, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                                f"+verilator+seed+{args.seed}"], os.path.join(out, "run.log"), args.run_timeout, cwd=out)
        log(f"ran in {run_seconds:.1f} s")

        # Read the captured scan outputs
        try:
            with open(os.path.join(out, "capture.txt")) as file:
                rows = file.read().split()
        except OSError as error:
            raise Failure(f"no capture file: {error}")
        if len(rows) != cycles:
            raise Failure(f"capture has {len(rows)} lines, expected {cycles}")
        for number, row in enumerate(rows, 1):
            if len(row) != len(chains) or set(row) - {"0", "1"}:
                raise Failure(f"cannot parse capture line {number}: '{row}'")

        # Compare each chain with its pattern delayed by the listed length
        failures = []
        measured = []
        for index, (chain, length) in enumerate(zip(chains, lengths)):
            sent = patterns[index]
            received = [int(row[index]) for row in rows]
            delay, inverted = measure(sent, received, min(64, args.margin))
            errors = sum(received[t] != sent[t - length] for t in range(length, cycles))
            compared = cycles - length
            if delay is None:
                found = "no delay matches"
            else:
                found = f"{'inverted, ' if inverted else ''}measured {delay}"
            measured.append(str(delay) if delay is not None and not inverted else "?")
            if errors == 0 and delay == length and not inverted:
                log(f"{chain['name']}: ok, {compared} bits out after {length} cycles, measured {delay}")
            else:
                log(f"{chain['name']}: FAIL, {errors} of {compared} bits differ at the listed {length}, {found}")
                failures.append(chain["name"])

        figures = f"{len(chains)} chains, lengths {' '.join(measured)}, compile {compile_seconds:.0f} s, run {run_seconds:.1f} s"
        if failures:
            print(f"SCAN SHIFT FAIL: {len(failures)} of {figures} ({', '.join(failures)} broken)", flush=True)
            return 1
        print(f"SCAN SHIFT PASS: {figures}", flush=True)
        return 0
    except Failure as failure:
        print(f"SCAN SHIFT FAIL: {failure}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
