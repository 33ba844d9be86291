#!/usr/bin/env python3
"""Spare cells of an imd_engine database."""

import argparse
import math
import os
import re
import sys

from check_common import CheckError, run_odb_check, write_report

SPARE_PREFIX = "spare_"
MIN_AREA_PCT = 2.0
MAX_DISTANCE_UM = 60.0
FLOP_DISTANCE_UM = 60.0
UNIT_FLOP_UM = 60.0
BUCKET_UM = 40.0
TRACE_DEPTH = 64
CORE_CHAINS = 8
EXCLUDED_TYPES = ("CORE_WELLTAP", "CORE_SPACER")
EXCLUDED_MASTERS = r"^sky130_fd_sc_hd__(tap|tapvpwrvgnd|fill|decap|lpflow_decapkapwr)"
TIE_MASTERS = r"^sky130_fd_sc_hd__conb_"
CLOCK_GATE_MASTERS = r"dlclkp"

# Group and cell names: spare_12_inv_2, spare_flop_14_sdfrtp_1, spare_apb_0_tie
# A group with a word before its number carries a scan flop.
GROUP_NAME = re.compile(r"^(spare_(?:([a-z]+)_)?\d+)_(\w+)$")
KINDS = (
    ("inverter", r"^sky130_fd_sc_hd__(clk)?inv_"),
    ("NAND2", r"^sky130_fd_sc_hd__nand2_"),
    ("NOR2", r"^sky130_fd_sc_hd__nor2_"),
    ("mux", r"^sky130_fd_sc_hd__mux2i?_"),
    ("buffer", r"^sky130_fd_sc_hd__(clk)?buf_"),
)
SCAN_FLOP_MASTERS = r"^sky130_fd_sc_hd__s[e]?df"

# Spare flops that must stand by a unit: (name prefix, unit, clock port, ungated)
UNIT_FLOPS = (
    ("spare_apb_", "u_apb", "pclk", True),
    ("spare_link_", "u_core_link", "clk", True),
    ("spare_seq_", "u_seq", "clk", False),
    ("spare_cost_", "u_cost", "clk", False),
)


def say(text):
    print(f"spares: {text}", flush=True)


class Spares:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def centre(self, item):
        box = item.getBBox()
        return (self.um(box.xMin() + box.xMax()) / 2, self.um(box.yMin() + box.yMax()) / 2)


def signal_pins(master):
    inputs, outputs = [], []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == "INPUT":
            inputs.append(mterm.getName())
        elif mterm.getIoType() == "OUTPUT":
            outputs.append(mterm.getName())
    return inputs, outputs


def is_reset_flop(master):
    inputs, outputs = signal_pins(master)
    return "CLK" in inputs and "RESET_B" in inputs and any(name in ("Q", "Q_N") for name in outputs)


def trace_clock(flop):
    """Follow a flop's clock back through buffers, inverters and clock gates.

    Returns (port name or None, clock net name, cells passed, gates passed, reason when no port is reached).
    """
    passed, gates = [], 0
    iterm = flop.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    first = net.getName() if net else None
    for _ in range(TRACE_DEPTH):
        if net is None:
            return None, first, passed, gates, "clock pin unconnected"
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], first, passed, gates, None
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None, first, passed, gates, f"net {net.getName()} has {len(drivers)} drivers"
        driver = drivers[0].getInst()
        master = driver.getMaster()
        passed.append(f"{driver.getName()} ({master.getName()})")
        if re.search(CLOCK_GATE_MASTERS, master.getName()) or master.findMTerm("GCLK") is not None:
            gates += 1
            net = driver.findITerm("CLK").getNet()
            continue
        inputs, outputs = signal_pins(master)
        if len(inputs) != 1 or len(outputs) != 1:
            return None, first, passed, gates, f"{driver.getName()} ({master.getName()}) is not a buffer, inverter or clock gate"
        net = driver.findITerm(inputs[0]).getNet()
    return None, first, passed, gates, f"more than {TRACE_DEPTH} cells"


def next_in_chain(net):
    """Scan flops and scan_out ports that a net reaches through buffers, inverters and delay cells."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(("flop", inst))
                continue
            master = inst.getMaster()
            if master.isBlock() or inst.findITerm("CLK") is not None:
                continue
            inputs, outputs = signal_pins(master)
            if len(inputs) == 1 and len(outputs) == 1:
                output = inst.findITerm(outputs[0]).getNet()
                if output is not None:
                    pending.append(output)
    return found


def walk_chains(block):
    """Follow every chain from its scan_in port; returns {index: [flops]} and the faults found."""
    chains, faults = {}, []
    limit = len(block.getInsts())
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        port = block.findBTerm(f"scan_in[{index}]")
        net, flops = port.getNet(), []
        while True:
            if net is None:
                faults.append(f"chain {index} breaks after {len(flops)} flops")
                break
            found = next_in_chain(net)
            if len(found) != 1:
                faults.append(f"chain {index} reaches {len(found)} scan inputs or ports after {len(flops)} flops")
                break
            kind, item = found[0]
            if kind == "port":
                if item != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {item}")
                break
            flops.append(item)
            if len(flops) > limit:
                faults.append(f"chain {index} loops")
                break
            output = item.findITerm("Q")
            net = output.getNet() if output is not None else None
        chains[index] = flops
        index += 1
    if not chains:
        faults.append("no scan_in port")
    return chains, faults


def nearest_distances(points, targets, bucket):
    """Largest Manhattan distance from any point to its nearest target, with the point."""
    grid = {}
    for x, y in targets:
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
    if not grid:
        return math.inf, None
    reach = max(max(key[0] for key in grid) - min(key[0] for key in grid),
                max(key[1] for key in grid) - min(key[1] for key in grid)) + 2
    worst, worst_point = 0.0, None
    for x, y in points:
        column, row = int(x // bucket), int(y // bucket)
        best = math.inf
        ring = 0
        # Every target outside ring r lies at least r buckets away
        while ring <= reach and best > (ring - 1) * bucket:
            for dx in range(-ring, ring + 1):
                for dy in (range(-ring, ring + 1) if abs(dx) == ring else (-ring, ring) if ring else (0,)):
                    for tx, ty in grid.get((column + dx, row + dy), ()):
                        distance = abs(tx - x) + abs(ty - y)
                        if distance < best:
                            best = distance
            ring += 1
        if best > worst:
            worst, worst_point = best, (x, y)
    return worst, worst_point


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/flow/results/6_final.odb")
    parser.add_argument("--out", default="build/measure/spares.rpt")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        raise CheckError(f"{args.odb} is missing")

    import odb

    say(f"reading {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError(f"{args.odb} holds no block")
    block = db.getChip().getBlock()
    design = Spares(block)

    # Sort the instances
    spare_area = cell_area = 0.0
    spares, spare_gates, cells = [], [], []
    unit_points = {unit: [] for _, unit, _, _ in UNIT_FLOPS}
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock() or master.getType() in EXCLUDED_TYPES or re.match(EXCLUDED_MASTERS, master.getName()):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        area = design.um(master.getWidth()) * design.um(master.getHeight())
        cell_area += area
        point = design.centre(inst)
        if name.startswith(SPARE_PREFIX):
            spare_area += area
            spares.append(inst)
            if not re.match(TIE_MASTERS, master.getName()):
                spare_gates.append(point)
            continue
        cells.append(point)
        for unit, points in unit_points.items():
            if name.startswith(unit + "/"):
                points.append(point)
    if unplaced:
        raise CheckError(f"{unplaced} standard cells are unplaced")
    if not cells:
        raise CheckError("no standard cells found")
    say(f"{len(cells)} standard cells and {len(spares)} spare cells, "
        + ", ".join(f"{len(points)} under {unit}" for unit, points in unit_points.items()))

    # Group the spares and sort their contents into kinds
    groups, strays = {}, []
    for inst in spares:
        match = GROUP_NAME.match(inst.getName())
        if not match:
            strays.append(inst.getName())
            continue
        group = groups.setdefault(match.group(1), {"flop_wanted": match.group(2) is not None, "kinds": set(), "flops": []})
        master = inst.getMaster().getName()
        for kind, pattern in KINDS:
            if re.match(pattern, master):
                group["kinds"].add(kind)
        if re.match(SCAN_FLOP_MASTERS, master):
            group["flops"].append(inst)
    flop_groups = sum(1 for group in groups.values() if group["flop_wanted"])
    say(f"{len(groups)} groups, {flop_groups} of them with a scan flop")
    missing = []
    for name, group in sorted(groups.items()):
        lacks = [kind for kind, _ in KINDS if kind not in group["kinds"]]
        if group["flop_wanted"] and not group["flops"]:
            lacks.append("scan flop")
        if not group["flop_wanted"] and group["flops"]:
            lacks.append("no scan flop (it has one)")
        if lacks:
            missing.append(f"{name} lacks {', '.join(lacks)}")
    for text in missing[:10]:
        say(text)

    # Follow the chains
    say("following the scan chains from scan_in")
    chains, chain_faults = walk_chains(block)
    for text in chain_faults:
        say(text)
    chain_of = {}
    for index, flops in chains.items():
        for inst in flops:
            chain_of[inst.getName()] = index
    core_lengths = [len(chains[index]) for index in range(CORE_CHAINS) if index in chains]
    wire_total = 0.0
    for index, flops in sorted(chains.items()):
        points = [design.centre(block.findBTerm(f"scan_in[{index}]"))] + [design.centre(inst) for inst in flops] \
            + [design.centre(block.findBTerm(f"scan_out[{index}]"))]
        wire = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        wire_total += wire
        end = f", last flop {flops[-1].getName()} {abs(points[-1][0] - points[-2][0]) + abs(points[-1][1] - points[-2][1]):.0f} um from scan_out[{index}]" if flops else ""
        say(f"chain {index}: {len(flops)} flops{end}, {wire:.0f} um of scan wire")
    say(f"{wire_total:.0f} um of scan wire in all, Manhattan from pin to pin through every flop")

    # Trace every spare flop's clock and find its chain
    flop_points, flop_faults, nets = [], [], {}
    unit_flops = {prefix: [] for prefix, _, _, _ in UNIT_FLOPS}
    for name, group in sorted(groups.items()):
        for inst in group["flops"]:
            port, net, passed, gates, reason = trace_clock(inst)
            point = design.centre(inst)
            flop_points.append(point)
            chain = chain_of.get(inst.getName())
            if port not in ("clk", "pclk"):
                flop_faults.append(f"{inst.getName()} has no clock from clk or pclk ({reason})")
            nets[net] = nets.get(net, 0) + 1
            if chain is None:
                flop_faults.append(f"{inst.getName()} is in no scan chain")
            elif (chain == CORE_CHAINS) != (port == "pclk"):
                flop_faults.append(f"{inst.getName()} on {port} is in chain {chain}")
            for prefix, unit, unit_port, ungated in UNIT_FLOPS:
                if inst.getName().startswith(prefix):
                    reach = min((abs(px - point[0]) + abs(py - point[1]) for px, py in unit_points[unit]), default=math.inf)
                    fits = port == unit_port and (gates == 0 or not ungated)
                    unit_flops[prefix].append((not fits, reach, inst.getName(), port, gates))
    for text in flop_faults[:10]:
        say(text)
    say(f"{len(flop_points)} spare flops" + (" on " + ", ".join(f"{net} ({count})" for net, count in sorted(nets.items(), key=lambda item: -item[1])) if nets else ""))

    # Spare area and distances
    area_pct = 100.0 * spare_area / cell_area
    # Tie cells are left out of the targets, because an ECO cannot use one as a gate.
    worst, worst_point = nearest_distances(cells, spare_gates, BUCKET_UM)
    flop_worst, flop_point = nearest_distances(cells, flop_points, BUCKET_UM)

    lines = [f"database           {args.odb}",
             f"spare cells        {len(spares)}, {spare_area:.0f} um2 of {cell_area:.0f} um2 of standard cells",
             f"spare groups       {len(groups)}, {flop_groups} with a scan flop",
             f"spare flops        {len(flop_points)}, on " + ", ".join(f"{net} ({count})" for net, count in sorted(nets.items(), key=lambda item: -item[1])),
             f"scan chains        " + ", ".join(str(len(chains[index])) for index in sorted(chains)) + " flops"]
    results = []
    results.append((area_pct >= MIN_AREA_PCT, f"spare area {area_pct:.2f}% of standard-cell area (at least {MIN_AREA_PCT:.0f}%)"))
    where = f" at {worst_point[0]:.1f}, {worst_point[1]:.1f} um" if worst_point else ""
    results.append((worst <= MAX_DISTANCE_UM, f"farthest cell {worst:.1f} um from a spare gate{where} (at most {MAX_DISTANCE_UM:.0f} um)"))
    where = f" at {flop_point[0]:.1f}, {flop_point[1]:.1f} um" if flop_point else ""
    results.append((flop_worst <= FLOP_DISTANCE_UM, f"farthest cell {flop_worst:.1f} um from a spare flop{where} (at most {FLOP_DISTANCE_UM:.0f} um)"))
    results.append((not missing and not strays and flop_groups > 0,
                    f"{len(groups) - len(missing)} of {len(groups)} groups hold an inverter, NAND2, NOR2, mux and buffer, and a scan flop where named for one"
                    + (f"; {missing[0]}" if missing else "") + (f"; {len(strays)} spare cells fit no group, first {strays[0]}" if strays else "")))
    results.append((not flop_faults and bool(flop_points),
                    f"{len(flop_points) - len(set(text.split()[0] for text in flop_faults))} of {len(flop_points)} spare flops on a clk or pclk net and in a chain of their clock"
                    + (f"; {flop_faults[0]}" if flop_faults else "")))
    balanced = len(core_lengths) == CORE_CHAINS and max(core_lengths) - min(core_lengths) <= 1
    results.append((balanced and not chain_faults,
                    f"{len(core_lengths)} clk chains of {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops (within one)"
                    + (f"; {chain_faults[0]}" if chain_faults else "")))
    for prefix, unit, port, ungated in UNIT_FLOPS:
        found = sorted(unit_flops[prefix])
        tree = f"the ungated {port} tree" if ungated else f"a {port} leaf"
        if found and not found[0][0]:
            _, reach, name, _, gates = found[0]
            results.append((reach <= UNIT_FLOP_UM, f"spare flop {name} on {tree}, {reach:.1f} um from {unit} (at most {UNIT_FLOP_UM:.0f} um)"))
        elif found:
            _, reach, name, found_port, gates = found[0]
            results.append((False, f"spare flop {name} is on {found_port} through {gates} clock gates, wanted on {tree} by {unit}"))
        else:
            results.append((False, f"no spare flop named {prefix}* (wanted on {tree} within {UNIT_FLOP_UM:.0f} um of {unit})"))
    for passed, text in results:
        print(("ok    " if passed else "FAIL  ") + text, flush=True)
    lines += [("pass  " if passed else "fail  ") + text for passed, text in results]

    failures = [text for passed, text in results if not passed]
    figures = (f"area {area_pct:.2f}%, farthest cell {worst:.1f} um from a gate and {flop_worst:.1f} um from a flop, "
               f"{len(groups)} groups, {len(flop_points)} flops, clk chains {min(core_lengths, default=0)} to {max(core_lengths, default=0)}")
    verdict = f"check_spares: {'FAIL' if failures else 'PASS'} {figures}"
    write_report(args.out, lines, verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(run_odb_check(__file__, "check_spares", main, 900))
