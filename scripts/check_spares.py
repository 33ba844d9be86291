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
FLOP_REACH_UM = 60.0
BUCKET_UM = 40.0
TRACE_DEPTH = 64
EXCLUDED_TYPES = ("CORE_WELLTAP", "CORE_SPACER")
EXCLUDED_MASTERS = r"^sky130_fd_sc_hd__(tap|tapvpwrvgnd|fill|decap|lpflow_decapkapwr)"
TIE_MASTERS = r"^sky130_fd_sc_hd__conb_"
CLOCK_GATE_MASTERS = r"dlclkp"


def say(text):
    print(f"spares: {text}", flush=True)


class Spares:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def centre(self, inst):
        box = inst.getBBox()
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
    """Follow a flop's clock back through buffers and inverters.

    Returns (port name or None, list of cells passed, reason when no port is reached).
    """
    passed = []
    iterm = flop.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    for _ in range(TRACE_DEPTH):
        if net is None:
            return None, passed, "clock pin unconnected"
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], passed, None
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None, passed, f"net {net.getName()} has {len(drivers)} drivers"
        driver = drivers[0].getInst()
        master = driver.getMaster()
        passed.append(f"{driver.getName()} ({master.getName()})")
        if re.search(CLOCK_GATE_MASTERS, master.getName()) or master.findMTerm("GCLK") is not None:
            return None, passed, f"clock gate {driver.getName()}"
        inputs, outputs = signal_pins(master)
        if len(inputs) != 1 or len(outputs) != 1:
            return None, passed, f"{driver.getName()} ({master.getName()}) is not a buffer or inverter"
        net = driver.findITerm(inputs[0]).getNet()
    return None, passed, f"more than {TRACE_DEPTH} cells"


def nearest_distances(points, targets, bucket):
    """Largest Manhattan distance from any point to its nearest target, with the point."""
    grid = {}
    for x, y in targets:
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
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
    apb_points, link_points = [], []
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
        if name.startswith("u_apb"):
            apb_points.append(point)
        if "u_core_link" in name:
            link_points.append(point)
    if unplaced:
        raise CheckError(f"{unplaced} standard cells are unplaced")
    if not cells:
        raise CheckError("no standard cells found")
    say(f"{len(cells)} standard cells and {len(spares)} spare cells, {len(apb_points)} under u_apb, {len(link_points)} under u_core_link")

    # Spare area
    area_pct = 100.0 * spare_area / cell_area

    # Distance to the nearest spare gate or flop
    # Tie cells are left out of the targets, because an ECO cannot use one as a gate.
    if spare_gates:
        worst, worst_point = nearest_distances(cells, spare_gates, BUCKET_UM)
    else:
        worst, worst_point = math.inf, None

    # Reset-capable spare flops on each clock
    flops = {"pclk": [], "clk": []}
    for inst in spares:
        if not is_reset_flop(inst.getMaster()):
            continue
        port, passed, reason = trace_clock(inst)
        x, y = design.centre(inst)
        neighbours = apb_points if port == "pclk" else link_points
        reach = min((abs(px - x) + abs(py - y) for px, py in neighbours), default=math.inf)
        if port in flops:
            flops[port].append((reach, inst.getName(), len(passed)))
        say(f"{inst.getName()} ({inst.getMaster().getName()}) at {x:.1f}, {y:.1f} um: "
            + (f"clock from {port} through {len(passed)} buffers and inverters" if port else f"no clock port ({reason})"))

    lines = [f"database           {args.odb}",
             f"spare cells        {len(spares)}, {spare_area:.0f} um2 of {cell_area:.0f} um2 of standard cells"]
    results = []
    results.append((area_pct >= MIN_AREA_PCT, f"spare area {area_pct:.2f}% of standard-cell area (at least {MIN_AREA_PCT:.0f}%)"))
    where = f" at {worst_point[0]:.1f}, {worst_point[1]:.1f} um" if worst_point else ""
    results.append((worst <= MAX_DISTANCE_UM, f"farthest cell {worst:.1f} um from a spare gate{where} (at most {MAX_DISTANCE_UM:.0f} um)"))
    for port, group, neighbour in (("pclk", "u_apb", "APB registers"), ("clk", "u_core_link", "crossing")):
        found = sorted(flops[port])
        if found:
            reach, name, depth = found[0]
            results.append((reach <= FLOP_REACH_UM, f"reset spare flop {name} on the ungated {port} tree, {reach:.1f} um from {group} "
                            f"({neighbour}, at most {FLOP_REACH_UM:.0f} um)"))
        else:
            results.append((False, f"no reset spare flop on the ungated {port} tree (wanted within {FLOP_REACH_UM:.0f} um of {group})"))
    for passed, text in results:
        print(("ok    " if passed else "FAIL  ") + text, flush=True)
    lines += [("pass  " if passed else "fail  ") + text for passed, text in results]

    failures = [text for passed, text in results if not passed]
    figures = (f"area {area_pct:.2f}%, farthest cell {worst:.1f} um, "
               f"pclk flop {min(flops['pclk'])[0] if flops['pclk'] else math.inf:.1f} um from u_apb, "
               f"clk flop {min(flops['clk'])[0] if flops['clk'] else math.inf:.1f} um from u_core_link")
    verdict = f"check_spares: {'FAIL' if failures else 'PASS'} {figures}"
    write_report(args.out, lines, verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(run_odb_check(__file__, "check_spares", main, 900))
