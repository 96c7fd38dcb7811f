"""Negative input for the SLVT share check: every cell with an SLVT twin is
swapped to it, and the copy is written where the check can read it.

usage: openroad -python slvt_negative.py IN.odb OUT.odb
"""
import sys

import odb


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: slvt_negative.py IN.odb OUT.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    swapped = 0
    for inst in block.getInsts():
        if inst.isDoNotTouch():
            continue
        name = inst.getMaster().getName()
        for flavor in ("_R", "_L"):
            if name.endswith(flavor):
                twin = db.findMaster(name[: -len(flavor)] + "_SL")
                if twin is not None:
                    inst.swapMaster(twin)
                    swapped += 1
                break
    print(f"slvt_negative: {swapped} cells swapped to SLVT")
    if swapped == 0:
        raise SystemExit("slvt_negative: nothing to swap")
    odb.write_db(db, sys.argv[2])


if __name__ == "__main__":
    main()
