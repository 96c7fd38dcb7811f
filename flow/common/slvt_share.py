import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import logic_cells, read_block

LIMIT_PCT = 32.0                         # the specification's SLVT limit


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: slvt_share.py DATABASE")
    cells = logic_cells(read_block(sys.argv[1]))
    if not cells:
        print("FAIL slvt: no cells to count")
        sys.exit(1)

    flavors = {}
    for inst in cells:
        flavor = inst.getMaster().getName().rsplit("_", 1)[-1]
        flavors[flavor] = flavors.get(flavor, 0) + 1
    slvt = flavors.get("SL", 0)
    share = 100.0 * slvt / len(cells)

    for flavor, count in sorted(flavors.items()):
        print(f"{flavor:4} {count:8d} {100.0 * count / len(cells):6.1f}%")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt: {share:.1f}% of {len(cells)} cells, limit {LIMIT_PCT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


main()
