import argparse
import os
import sys
import traceback

import odb

TECH_LEF = "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
TILE_MASTER = "qrd_tile"
PAIRS = [("chain_in_", "chain_out_"), ("return_out_", "return_in_")]   # west pin, east pin


class Failure(Exception):
    pass


def single_shape(shapes, name):
    if len(shapes) != 1:
        raise Failure(f"{name} has {len(shapes)} pin shapes, not one")
    return shapes[0]


def mterm_shape(mterm):
    shapes = [box for pin in mterm.getMPins() for box in pin.getGeometry()]
    return single_shape(shapes, mterm.getName())


def partner_names(names):
    """West-east name pairs, with every pin of either prefix accounted for."""
    pairs, orphans = [], []
    for west_prefix, east_prefix in PAIRS:
        west = {n[len(west_prefix):] for n in names if n.startswith(west_prefix)}
        east = {n[len(east_prefix):] for n in names if n.startswith(east_prefix)}
        pairs += [(west_prefix + s, east_prefix + s) for s in sorted(west & east)]
        orphans += [west_prefix + s for s in sorted(west - east)] + [east_prefix + s for s in sorted(east - west)]
    return pairs, orphans


# TILE ABSTRACT

def check_tile_lef(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    tech_lef = os.path.expandvars(TECH_LEF)
    if not os.path.isfile(tech_lef):
        raise Failure(f"{tech_lef} is missing")
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    odb.read_lef(db, path)
    master = db.findMaster(TILE_MASTER)
    if master is None:
        raise Failure(f"{path} holds no macro {TILE_MASTER}")
    dbu = db.getTech().getDbUnitsPerMicron()
    width = master.getWidth()

    pairs, orphans = partner_names([m.getName() for m in master.getMTerms()])
    if not pairs or orphans:
        raise Failure(f"{len(pairs)} pin pairs, pins without a partner {orphans[:4]}")

    worst, worst_pair, problems = 0, None, []
    for west_name, east_name in pairs:
        west = mterm_shape(master.findMTerm(west_name))
        east = mterm_shape(master.findMTerm(east_name))
        if west.xMin() != 0 or east.xMax() != width:
            problems.append(f"{west_name} or {east_name} is off its edge")
        if west.getTechLayer().getName() != east.getTechLayer().getName():
            problems.append(f"{west_name} on {west.getTechLayer().getName()}, {east_name} on {east.getTechLayer().getName()}")
        offset = max(abs(west.yMin() - east.yMin()), abs(west.yMax() - east.yMax()))
        if offset > worst or worst_pair is None:
            worst, worst_pair = offset, f"{west_name} / {east_name}"
    return len(pairs), worst / dbu, worst_pair, problems


# ASSEMBLED TOP

def iterm_layer(iterm):
    return mterm_shape(iterm.getMTerm()).getTechLayer().getName()


def check_top(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise Failure(f"{path} holds no block")
    dbu = block.getDbUnitsPerMicron()

    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER),
                   key=lambda inst: inst.getLocation()[0])
    if len(tiles) < 2:
        raise Failure(f"{len(tiles)} {TILE_MASTER} instances")
    unplaced = [inst.getName() for inst in tiles if not inst.isPlaced()]
    if unplaced:
        raise Failure(f"tiles not placed: {unplaced}")
    pairs, orphans = partner_names([m.getName() for m in tiles[0].getMaster().getMTerms()])
    if not pairs or orphans:
        raise Failure(f"{len(pairs)} pin pairs on the tile, pins without a partner {orphans[:4]}")

    worst, worst_link, problems, links = 0, None, [], 0
    for west_tile, east_tile in zip(tiles, tiles[1:]):
        for west_name, east_name in pairs:
            # Across a channel the west tile's east pin meets the east tile's west pin.
            near = west_tile.findITerm(east_name)
            far = east_tile.findITerm(west_name)
            label = f"{west_tile.getName()}/{east_name} - {east_tile.getName()}/{west_name}"
            net = near.getNet()
            if net is None or net != far.getNet():
                problems.append(f"{label} not on one net")
                continue
            if net.getITermCount() != 2 or net.getBTermCount() != 0:
                problems.append(f"{label} net {net.getName()} has {net.getITermCount()} cell pins and {net.getBTermCount()} ports")
                continue
            if iterm_layer(near) != iterm_layer(far):
                problems.append(f"{label} on {iterm_layer(near)} and {iterm_layer(far)}")
            near_box, far_box = near.getBBox(), far.getBBox()
            offset = max(abs(near_box.yMin() - far_box.yMin()), abs(near_box.yMax() - far_box.yMax()))
            links += 1
            if offset > worst or worst_link is None:
                worst, worst_link = offset, label
    return links, worst / dbu, worst_link, problems


def report(name, links, worst, where, problems):
    for problem in problems[:10]:
        print(f"ERROR pin_offsets {name}: {problem}")
    ok = links > 0 and worst == 0 and not problems
    print(f"{'PASS' if ok else 'FAIL'} pin_offsets {name}: {links} pairs, largest offset {worst:.3f} um at {where},"
          f" {len(problems)} other faults")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", help="the tile's abstract")
    parser.add_argument("--top", help="the top's placed or routed database")
    args = parser.parse_args()
    if not args.lef and not args.top:
        raise Failure("give --lef, --top or both")

    ok = True
    if args.lef:
        pairs, worst, where, problems = check_tile_lef(args.lef)
        ok &= report("tile", pairs, worst, where, problems)
    if args.top:
        links, worst, where, problems = check_top(args.top)
        ok &= report("top", links, worst, where, problems)
    sys.exit(0 if ok else 1)


try:
    main()
except SystemExit:
    raise
except Failure as failure:
    print(f"FAIL pin_offsets: {failure}")
    sys.exit(1)
except Exception:
    traceback.print_exc()
    print("FAIL pin_offsets: the check stopped on an error")
    sys.exit(1)
