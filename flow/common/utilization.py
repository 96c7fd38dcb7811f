import sys

import odb

PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"{path}: no block")
    return db.getChip().getBlock()


def is_decap(master):
    return master.getName().startswith("DECAP")


def is_tap(master):
    return master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL")


def logic_cells(block):
    """Standard cells that carry function: no tap, fill, decap or macro."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_tap(master) or master.isFiller() or is_decap(master):
            continue
        if master.getType() in PHYSICAL_ONLY:
            continue
        cells.append(inst)
    return cells


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def figures(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = logic_cells(block)
    cell_area = sum(area_um2(inst.getMaster(), dbu) for inst in cells)
    tap_area = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts() if is_tap(inst.getMaster()))
    macro_area = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock())
    flops = sum(1 for inst in cells if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG"))
    return {
        "core_area_um2": core_area,
        "cell_area_um2": cell_area,
        "tap_area_um2": tap_area,
        "macro_area_um2": macro_area,
        "utilization_pct": 100.0 * (cell_area + tap_area + macro_area) / core_area if core_area else 0.0,
        "cells": len(cells),
        "flops": flops,
    }


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: utilization.py DATABASE")
    block = read_block(sys.argv[1])
    for name, value in figures(block).items():
        print(f"{name:16} {value:12.1f}" if isinstance(value, float) else f"{name:16} {value:10d}")


if __name__ == "__main__":
    main()
