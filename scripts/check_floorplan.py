import argparse
import os
import re
import sys
import traceback

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from utilization import figures, read_block

# TARGETS BY LEVEL
TARGETS = {
    "qrd_tile": {
        "aspect": (0.9, 1.1),
        "height_step_um": 0.54,
        "site_um": (0.054, 0.27),
        "placed_utilization_pct": (50.0, 56.0),  # 60% routed after 7 to 20% growth
        "keepout_um": 1.0,
        "west": ["chain_in_*", "return_out_*"],
        "east": ["chain_out_*", "return_in_*"],
        "south": ["bank_*", "core_clk", "core_rst_n", "scan_*"],
        "partners": [("chain_in_", "chain_out_"), ("return_out_", "return_in_")],
        "edge_layers": ["M4", "M6"],
        "south_layers": ["M5", "M7"],
        "lower_half": ["chain_in_*", "chain_out_*", "return_in_*", "return_out_*"],
        "chains": 2,
        "chain_max_flops": 3000,
        "scan_enable": "scan_en",
        "routing_layers": ("M2", "M6"),
        "supply_layer": "M6",
        "macro_orient": "R0",
    },
}

TRACKS = {                               # offset and pitch from the die origin
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}


PLACED = ("PLACED", "FIXED", "FIRM", "COVER")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def glob_match(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def on_grid(value, step, offset=0.0):
    steps = (value - offset) / step
    return abs(steps - round(steps)) < 1e-6


# OUTLINE AND KEEP-OUTS

def inside_rect(box, rect):
    return (box.xMin() >= rect.xMin() and box.yMin() >= rect.yMin()
            and box.xMax() <= rect.xMax() and box.yMax() <= rect.yMax())


def check_outline(block, target, report):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    low, high = target["aspect"]
    report.item("outline", low <= width / height <= high and on_grid(height, target["height_step_um"])
                and on_grid(die.xMin() / dbu, target["site_um"][0]) and on_grid(width, target["site_um"][0])
                and on_grid(die.yMin() / dbu, target["site_um"][1]),
                f"{width:.3f} x {height:.3f} um, aspect {width / height:.3f}")

    margins = [(core.xMin() - die.xMin()) / dbu, (core.yMin() - die.yMin()) / dbu,
               (die.xMax() - core.xMax()) / dbu, (die.yMax() - core.yMax()) / dbu]
    inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and not inside_rect(inst.getBBox(), core)]
    report.item("keepout", min(margins) >= target["keepout_um"] and not inside,
                f"core inset {min(margins):.3f} um, {len(inside)} cells outside the core {inside[:3]}")


def check_placement(block, target, report):
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.item("placement", not unplaced, f"{len(unplaced)} cells not placed {unplaced[:3]}")

    numbers = figures(block)
    low, high = target["placed_utilization_pct"]
    report.item("utilization", low <= numbers["utilization_pct"] <= high,
                f"{numbers['utilization_pct']:.1f}% of {numbers['core_area_um2']:.0f} um2, band {low:.0f} to {high:.0f}%")

    bad = [f"{inst.getName()} {inst.getOrient()}" for inst in block.getInsts()
           if inst.getMaster().isBlock() and inst.getOrient() != target["macro_orient"]]
    macros = sum(1 for inst in block.getInsts() if inst.getMaster().isBlock())
    report.item("macros", not bad, f"{macros} macros, {len(bad)} not {target['macro_orient']} {bad[:3]}")


# PINS

def pin_box(bterm, dbu):
    pins = bterm.getBPins()
    if len(pins) != 1 or not pins[0].getBoxes():
        return None
    box = pins[0].getBoxes()[0]
    return box.getTechLayer().getName(), box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


def check_pins(block, target, report):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    signals = {b.getName(): b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    boxes = {name: pin_box(bterm, dbu) for name, bterm in signals.items()}

    missing = [name for name, box in boxes.items() if box is None or not block.findBTerm(name).getFirstPinPlacementStatus() in PLACED]
    report.item("pins placed", not missing, f"{len(signals)} pins, {len(missing)} unplaced {missing[:3]}")

    wrong = []
    for name, box in boxes.items():
        if box is None:
            continue
        layer, x0, y0, x1, y1 = box
        if glob_match(name, target["west"]):
            ok = x0 == 0 and layer in target["edge_layers"]
        elif glob_match(name, target["east"]):
            ok = abs(x1 - width) < 1e-6 and layer in target["edge_layers"]
        elif glob_match(name, target["south"]):
            ok = y0 == 0 and layer in target["south_layers"]
        else:
            ok = False
        if ok and glob_match(name, target["lower_half"]):
            ok = y1 <= height / 2
        if ok:
            offset, pitch = TRACKS[layer]
            centre = (y0 + y1) / 2 if layer in ("M4", "M6") else (x0 + x1) / 2
            ok = on_grid(centre, pitch, offset)
        if not ok:
            wrong.append(f"{name} {layer} ({x0:.3f} {y0:.3f})")
    report.item("pin sides", not wrong, f"{len(wrong)} pins off their edge, half, layer or track {wrong[:3]}")

    offsets = []
    pairs = 0
    for west_prefix, east_prefix in target["partners"]:
        for name in signals:
            if not name.startswith(west_prefix):
                continue
            partner = east_prefix + name[len(west_prefix):]
            pairs += 1
            if partner not in boxes or boxes[name] is None or boxes[partner] is None:
                offsets.append(f"{name} has no placed {partner}")
                continue
            west, east = boxes[name], boxes[partner]
            if west[0] != east[0] or west[2] != east[2] or west[4] != east[4]:
                offsets.append(f"{name} {west[0]} {west[2]:.3f} / {partner} {east[0]} {east[2]:.3f}")
    report.item("pin offsets", pairs > 0 and not offsets, f"{pairs} west-east pairs, {len(offsets)} apart {offsets[:3]}")


# SCAN CHAINS

def is_through_cell(master):
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None


def reachable_loads(net, seen=None):
    """Input pins and ports that a net reaches through buffers and inverters."""
    seen = set() if seen is None else seen
    pins, ports = [], []
    if net is None or net.getId() in seen:
        return pins, ports
    seen.add(net.getId())
    ports += [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if is_through_cell(master):
            output = iterm.getInst().getFirstOutput()
            more_pins, more_ports = reachable_loads(output.getNet() if output else None, seen)
            pins += more_pins
            ports += more_ports
        else:
            pins.append(iterm)
    return pins, ports


def check_chains(block, target, report):
    flops = [i for i in block.getInsts() if i.getMaster().isSequential() and not i.getMaster().getName().startswith("ICG")]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("SDF")]
    report.item("scan flops", flops and not plain, f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")

    visited = set()
    lengths = []
    problems = []
    for chain in range(target["chains"]):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None:
            problems.append(f"no scan_in[{chain}]")
            continue
        net = start.getNet()
        length = 0
        while True:
            pins, ports = reachable_loads(net)
            scan_inputs = [p for p in pins if p.getMTerm().getName() == "SI"]
            if not scan_inputs:
                if f"scan_out[{chain}]" not in ports or len([p for p in ports if p.startswith("scan_out")]) != 1:
                    problems.append(f"chain {chain} ends at {ports or 'nothing'} after {length} flops")
                break
            if len(scan_inputs) > 1:
                problems.append(f"chain {chain} forks after {length} flops")
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in visited:
                problems.append(f"chain {chain} meets {inst.getName()} twice")
                break
            visited.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)

    left_out = [i.getName() for i in flops if i.getName() not in visited]
    longest = max(lengths, default=0)
    ok = (not problems and not left_out and len(lengths) == target["chains"]
          and 0 < longest <= target["chain_max_flops"] and longest - min(lengths) <= 1)
    report.item("chains", ok, f"lengths {lengths}, {len(left_out)} flops on no chain {left_out[:2]}, {problems[:3]}")

    enable = block.findBTerm(target["scan_enable"])
    pins, _ = reachable_loads(enable.getNet() if enable else None)
    reached = {(p.getInst().getName(), p.getMTerm().getName()) for p in pins}
    unreached = [i.getName() for i in block.getInsts()
                 if re.match(r"(SDF|ICG)", i.getMaster().getName())
                 and (i.getName(), "SE") not in reached]
    report.item("scan enable", enable is not None and not unreached,
                f"{len(unreached)} scan flops or clock gates off {target['scan_enable']} {unreached[:3]}")


# ROUTING LAYERS

def check_layers(block, target, settings, report):
    low, high = target["routing_layers"]
    report.item("routing layers", settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
                f"flow routes {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, target {low} to {high}")

    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(high).getRoutingLevel()
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    above.add(layer.getName())
    supply_layers = set()
    supply_pins = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    supply_pins += 1
                    supply_layers.add(box.getTechLayer().getName())
    report.item("supply layers", supply_pins > 0 and supply_layers == {target["supply_layer"]} and not above,
                f"{supply_pins} supply pin shapes on {sorted(supply_layers)}, grid above {high}: {sorted(above)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("database")
    args = parser.parse_args()

    block = read_block(args.database)
    target = TARGETS[block.getName()]
    settings = read_settings(args.config)
    report = Report()
    check_outline(block, target, report)
    check_placement(block, target, report)
    check_pins(block, target, report)
    check_chains(block, target, report)
    check_layers(block, target, settings, report)
    print(f"floorplan check of {block.getName()}: {'FAIL' if report.failed else 'PASS'}")
    sys.exit(1 if report.failed else 0)


try:
    main()
except SystemExit:
    raise
except Exception:
    traceback.print_exc()
    print("floorplan check: ERROR")
    sys.exit(2)
