#!/usr/bin/env python3
"""Register, kit-cell and port names of a database, for the idle power check."""

import sys

import odb


def main(odb_path, out_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL  {odb_path} holds no block", flush=True)
        return 1
    block = chip.getBlock()
    registers = 0
    with open(out_path, "w") as out:
        for bterm in block.getBTerms():
            if bterm.getSigType() not in ("POWER", "GROUND"):
                out.write(f"port {bterm.getName()}\n")

        # List each register's outputs and every pin of the other clocked cells
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
                continue
            pins = {}
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pins[mterm.getName()] = mterm.getIoType()
            clocked = "CLK" in pins or "GCLK" in pins or master.isBlock()
            if not clocked:
                continue
            outputs = [name for name in ("Q", "Q_N") if pins.get(name) == "OUTPUT"]
            if "CLK" in pins and outputs and "GCLK" not in pins:
                out.write(f"register {inst.getName()} {master.getName()} {' '.join(outputs)}\n")
                registers += 1
            else:
                out.write(f"cell {inst.getName()} {master.getName()} {' '.join(sorted(pins))}\n")
    print(f"idle_power: {registers} registers listed from {odb_path}", flush=True)
    return 0 if registers else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
