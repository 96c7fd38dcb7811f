import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan as fp

# South edge from west to east. core_clk sits on the middle track.
SOUTH_ORDER = [
    "scan_in[0]",
    "bank_rdata[*]",
    "bank_raddr[*]",
    "bank_ren",
    "scan_out[0]",
    "core_rst_n",
    "core_clk",
    "scan_en",
    "scan_in[1]",
    "bank_wen",
    "bank_waddr[*]",
    "bank_wdata[*]",
    "scan_out[1]",
]

# West and east edges from south to north: the return stream first, then
# the chain's command, pivot magnitude and pivot row.
FIELD_ORDER = ["return", "cmd", "r", "y"]

PARTNERS = [
    (re.compile(r"chain_in_(.+)"), "chain_out_{}"),
    (re.compile(r"return_out_(.+)"), "return_in_{}"),
]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def field_rank(west_name):
    if west_name.startswith("return_"):
        return FIELD_ORDER.index("return")
    field = west_name[len("chain_in_"):]
    return FIELD_ORDER.index(re.match(r"[a-z]+", field).group(0))


def edge_pairs(names):
    pairs = []
    for name in names:
        for pattern, partner in PARTNERS:
            match = pattern.fullmatch(name)
            if match:
                east = partner.format(match.group(1))
                if east not in names:
                    raise SystemExit(f"pins: {name} has no partner {east}")
                pairs.append((name, east))
    pairs.sort(key=lambda pair: (field_rank(pair[0]), "valid" not in pair[0], re.sub(r"\[\d+\]$", "", pair[0]), bit_index(pair[0])))
    return pairs


def literal_brackets(pattern):
    return "".join({"[": "[[]", "]": "[]]"}.get(c, c) for c in pattern)


def south_pins(names):
    ordered = []
    for pattern in SOUTH_ORDER:
        matched = sorted((n for n in names if fnmatch.fnmatchcase(n, literal_brackets(pattern))), key=bit_index)
        if not matched:
            raise SystemExit(f"pins: nothing matches {pattern}")
        ordered += matched
    return ordered


def place_pin(name, layer, x, y, width, height):
    return f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{width:.3f} {height:.3f}}}"


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(os.environ["RESULTS_DIR"], "1_synth.odb"))
    block = db.getChip().getBlock()
    names = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}

    _, _, width, height = fp.die_area()
    lines = []

    # WEST AND EAST
    pairs = edge_pairs(names)
    first_track = round((fp.EDGE_PIN_START - fp.M4_OFFSET) / fp.M4_PITCH)
    step = round(fp.EDGE_PIN_PITCH / fp.M4_PITCH)
    for index, (west, east) in enumerate(pairs):
        y = fp.M4_OFFSET + (first_track + index * step) * fp.M4_PITCH
        if y > height / 2:
            raise SystemExit(f"pins: {west} at {y:.3f} is above the lower half")
        lines.append(place_pin(west, "M4", fp.PIN_DEPTH / 2, y, fp.PIN_DEPTH, fp.PIN_WIDTH))
        lines.append(place_pin(east, "M4", width - fp.PIN_DEPTH / 2, y, fp.PIN_DEPTH, fp.PIN_WIDTH))

    # SOUTH
    south = south_pins(names)
    middle_track = round((width / 2 - fp.M5_OFFSET) / fp.M5_PITCH)
    clock_index = south.index("core_clk")
    step = round(fp.SOUTH_PIN_PITCH / fp.M5_PITCH)
    for index, name in enumerate(south):
        x = fp.M5_OFFSET + (middle_track + (index - clock_index) * step) * fp.M5_PITCH
        if not fp.CORE_MARGIN < x < width - fp.CORE_MARGIN:
            raise SystemExit(f"pins: {name} at {x:.3f} is off the south edge")
        lines.append(place_pin(name, "M5", x, fp.PIN_DEPTH / 2, fp.PIN_WIDTH, fp.PIN_DEPTH))

    placed = {pin for pair in pairs for pin in pair} | set(south)
    if placed != names:
        raise SystemExit(f"pins: no side for {sorted(names - placed)}")

    # Rewrite only on a change, so that make does not redo the floorplan.
    path = os.environ["FOOTPRINT_TCL"]
    text = "\n".join(lines) + "\n"
    if not os.path.exists(path) or open(path).read() != text:
        with open(path, "w") as out:
            out.write(text)
    print(f"pins: {len(pairs)} west and east pairs, {len(south)} south pins")


main()
