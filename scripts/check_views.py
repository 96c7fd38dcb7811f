import argparse
import os
import re
import sys
import traceback

import odb

SUPPLY_USES = {"POWER": "primary_power", "GROUND": "primary_ground"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
LISTED = 8                                  # problems printed of each kind


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def bit_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# LEF

LEF_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY", "SITE", "SHAPE"}


def read_lef(path, macro_name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    found, pin, section, layer = False, None, None, None
    for number, raw in enumerate(read_text(path).split("\n"), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{os.path.basename(path)} line {number}"
        if keyword == "MACRO":
            found = words[1] == macro_name
            if not found:
                raise Failure(f"{where}: macro {words[1]}, not {macro_name}")
        elif keyword in LEF_IGNORED or (keyword == "UNITS" and len(words) == 1):
            pass
        elif keyword == "SIZE" and found and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and len(words) == 3:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN" and len(words) == 2:
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": set()})
            section = "pin"
        elif keyword == "DIRECTION" and pin is not None and words[1] in DIRECTIONS:
            pin["direction"] = DIRECTIONS[words[1]]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "PORT" and pin is not None:
            pass
        elif keyword == "OBS":
            section, pin = "obs", None
        elif keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5 and layer is not None:
            rect = (layer,) + tuple(round(float(value) * 1000) for value in words[1:])
            if section == "pin" and pin is not None:
                pin["shapes"].add(rect)
            elif section == "obs":
                macro["obstructions"].append(rect)
            else:
                raise Failure(f"{where}: RECT outside a pin or OBS")
        elif keyword == "END":
            if len(words) == 2 and pin is not None and words[1] in macro["pins"]:
                pin, section, layer = None, None, None
            elif len(words) == 1 and section in ("pin", "obs"):
                if section == "obs":
                    section = None
                layer = None
            elif len(words) >= 2 and words[1] in ("UNITS", "LIBRARY", macro_name):
                pass
            else:
                raise Failure(f"{where}: unparsed line '{line}'")
        else:
            raise Failure(f"{where}: unparsed line '{line}'")
    if macro["size"] is None:
        raise Failure(f"{path} holds no macro {macro_name} with a SIZE")
    return macro


# LIBERTY

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    position, tokens = 0, []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{os.path.basename(path)} line {line}: unparsed text '{text[position:position + 30]}'")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append((token.strip('"'), text.count("\n", 0, match.start()) + 1))
    return tokens


def liberty_group(tokens, index, path):
    """One statement from tokens[index]: (kind, arguments, value or children), next index."""
    name, line = tokens[index]
    where = f"{os.path.basename(path)} line {line}"
    index += 1
    if index < len(tokens) and tokens[index][0] == ":":
        # A simple attribute ends in ';' or, as Liberty readers accept, at the end of its line.
        if index + 1 >= len(tokens):
            raise Failure(f"{where}: attribute {name} has no value")
        value, value_line = tokens[index + 1]
        if index + 2 < len(tokens) and tokens[index + 2][0] == ";":
            return (name, None, value), index + 3
        if index + 2 < len(tokens) and tokens[index + 2][1] > value_line:
            return (name, None, value), index + 2
        raise Failure(f"{where}: attribute {name} does not end in ';'")
    if index >= len(tokens) or tokens[index][0] != "(":
        raise Failure(f"{where}: unparsed statement at {name}")
    arguments = []
    index += 1
    while index < len(tokens) and tokens[index][0] != ")":
        if tokens[index][0] != ",":
            arguments.append(tokens[index][0])
        index += 1
    if index >= len(tokens):
        raise Failure(f"{where}: {name}( is never closed")
    index += 1
    if index < len(tokens) and tokens[index][0] == ";":
        return (name, arguments, None), index + 1
    if index < len(tokens) and tokens[index][0] == "{":
        index += 1
        children = []
        while index < len(tokens) and tokens[index][0] != "}":
            child, index = liberty_group(tokens, index, path)
            children.append(child)
        if index >= len(tokens):
            raise Failure(f"{where}: group {name} is never closed")
        return (name, arguments, children), index + 1
    if index >= len(tokens):
        return (name, arguments, None), index
    raise Failure(f"{where}: unparsed statement at {name}")


def attribute(children, name):
    values = [value for kind, arguments, value in children if kind == name and arguments is None]
    return values[0] if values else None


def read_liberty(path, cell_name):
    tokens = liberty_tokens(read_text(path), path)
    if not tokens:
        raise Failure(f"{path} is empty")
    library, index = liberty_group(tokens, 0, path)
    if library[0] != "library" or index != len(tokens):
        raise Failure(f"{path} is not one library group")
    types = {}
    cells = []
    for kind, arguments, children in library[2]:
        if kind == "type":
            width = attribute(children, "bit_width")
            first = attribute(children, "bit_from")
            last = attribute(children, "bit_to")
            if None in (width, first, last):
                raise Failure(f"{path}: type {arguments[0]} lacks bit_width, bit_from or bit_to")
            types[arguments[0]] = (int(width), int(first), int(last))
        elif kind == "cell":
            cells.append((arguments[0], children))
    matching = [children for name, children in cells if name == cell_name]
    if len(matching) != 1:
        raise Failure(f"{path} holds cells {[name for name, _ in cells]}, not one {cell_name}")

    view = {"pins": {}, "buses": {}, "supplies": {}, "bare_supplies": set()}
    for kind, arguments, children in matching[0]:
        if kind == "pin":
            view["pins"][arguments[0]] = pin_entry(children, arguments[0], path)
        elif kind == "pg_pin":
            view["supplies"][arguments[0]] = attribute(children, "pg_type")
        elif kind == "bus":
            bus_type = attribute(children, "bus_type")
            if bus_type not in types:
                raise Failure(f"{path}: bus {arguments[0]} has no type {bus_type}")
            members = []
            for member_kind, member_arguments, member_children in children:
                if member_kind == "pin":
                    view["pins"][member_arguments[0]] = pin_entry(member_children, member_arguments[0], path)
                    members.append(bit_name(member_arguments[0])[1])
            width, first, last = types[bus_type]
            view["buses"][arguments[0]] = {"type": (width, first, last), "members": sorted(members)}
    return view


def pin_entry(children, name, path):
    direction = attribute(children, "direction")
    if direction not in ("input", "output", "inout"):
        raise Failure(f"{path}: pin {name} has direction {direction}")
    timing = sum(1 for kind, _, _ in children if kind == "timing")
    return {"direction": direction, "timing": timing, "capacitance": float(attribute(children, "capacitance") or 0)}


# NETLIST

def read_netlist(path, module_name):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module_name) + r"\s*\(([^)]*)\)\s*;", text)
    if not match:
        raise Failure(f"{path} holds no module {module_name}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    body = text[match.end():]
    ports = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        declaration = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement)
        if not declaration:
            if statement.startswith(("wire", "input", "output", "inout")):
                continue
            break
        direction, first, last, names = declaration.groups()
        for name in names.split(","):
            ports[name.strip()] = (direction, None if first is None else (int(first), int(last)))
    undeclared = [name for name in header if name not in ports]
    if undeclared or len(ports) != len(header):
        raise Failure(f"{path}: ports of {module_name} without one declaration, {undeclared[:4]}")
    return ports


# ROUTED DATABASE

def read_database(path, block_name):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != block_name:
        raise Failure(f"{path} holds no block {block_name}")
    scale = 1000 / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    origin = (die.xMin(), die.yMin())
    pins = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(),) + tuple(
                    round((value - origin[axis % 2]) * scale)
                    for axis, value in enumerate((box.xMin(), box.yMin(), box.xMax(), box.yMax()))))
        pins[bterm.getName()] = {"direction": bterm.getIoType().lower(), "use": bterm.getSigType(),
                                 "shapes": shapes}
    return {"size": (round(die.dx() * scale), round(die.dy() * scale)), "pins": pins}


# COMPARISON

class Verdict:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def fail(self, problems, what):
        for problem in problems[:LISTED]:
            print(f"FAIL views {self.level}: {problem}")
        if len(problems) > LISTED:
            print(f"FAIL views {self.level}: {len(problems) - LISTED} more {what}")
        self.failed += len(problems)


def compare(level, lef, liberties, netlist, database, verdict):
    signal_lef = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}
    supply_lef = {name: pin for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}
    signal_database = {name: pin for name, pin in database["pins"].items() if pin["use"] not in SUPPLY_USES}
    supply_database = {name: pin for name, pin in database["pins"].items() if pin["use"] in SUPPLY_USES}

    # Pin names and directions, bit by bit
    netlist_bits = {}
    for name, (direction, bounds) in netlist["ports"].items():
        if bounds is None:
            netlist_bits[name] = direction
        else:
            for bit in range(min(bounds), max(bounds) + 1):
                netlist_bits[f"{name}[{bit}]"] = direction
    views = [("the LEF", {name: pin["direction"] for name, pin in signal_lef.items()}),
             ("the netlist", netlist_bits),
             ("the routed database", {name: pin["direction"] for name, pin in signal_database.items()})]
    for label, liberty in liberties:
        bare = {name for name, pin in liberty["pins"].items()
                if name in supply_lef and pin["timing"] == 0 and pin["capacitance"] == 0}
        views.append((label, {name: pin["direction"] for name, pin in liberty["pins"].items() if name not in bare}))
        liberty["bare_supplies"] = bare
    reference = views[0][1]
    names = set().union(*(set(pins) for _, pins in views))
    missing, turned = [], []
    for name in sorted(names):
        present = {label: pins.get(name) for label, pins in views}
        absent = [label for label, direction in present.items() if direction is None]
        if absent:
            missing.append(f"{name} is missing from {', '.join(absent)}")
            continue
        if len(set(present.values())) > 1:
            turned.append(f"{name} is " + ", ".join(f"{direction} in {label}" for label, direction in present.items()))
    verdict.fail(missing, "pins missing from a view")
    verdict.fail(turned, "pins of another direction")

    # Bus widths
    buses = {}
    for label, pins in views:
        for name in pins:
            base, bit = bit_name(name)
            if bit is not None:
                buses.setdefault(base, {}).setdefault(label, []).append(bit)
    widths = []
    for base, by_view in sorted(buses.items()):
        bounds = {label: (max(bits), min(bits), len(bits)) for label, bits in by_view.items()}
        declared = netlist["ports"].get(base, (None, None))[1]
        if declared is not None:
            bounds["the netlist's declaration"] = (max(declared), min(declared), abs(declared[0] - declared[1]) + 1)
        for label, liberty in liberties:
            bus = liberty["buses"].get(base)
            if bus is None:
                widths.append(f"bus {base} has no bus group in {label}")
                continue
            width, first, last = bus["type"]
            bounds[f"the bus type of {label}"] = (max(first, last), min(first, last), width)
        for label, (high, low, count) in bounds.items():
            if count != high - low + 1:
                widths.append(f"bus {base} has {count} bits from {low} to {high} in {label}")
        if len(set(bounds.values())) > 1:
            widths.append(f"bus {base} is " + ", ".join(
                f"[{high}:{low}] of {count} in {label}" for label, (high, low, count) in bounds.items()))
    for label, liberty in liberties:
        for base in sorted(set(liberty["buses"]) - set(buses)):
            widths.append(f"bus {base} of {label} has no bits elsewhere")
    verdict.fail(widths, "bus faults")

    # Supply pins
    supplies = []
    if set(supply_lef) != set(supply_database):
        supplies.append(f"supply pins {sorted(supply_lef)} in the LEF, {sorted(supply_database)} in the routed database")
    for name, pin in sorted(supply_lef.items()):
        for label, liberty in liberties:
            pg_type = liberty["supplies"].get(name)
            if pg_type is None and name not in liberty["bare_supplies"]:
                supplies.append(f"supply pin {name} is neither a pg_pin nor a bare pin in {label}")
            elif pg_type is not None and pg_type != SUPPLY_USES[pin["use"]]:
                supplies.append(f"supply pin {name} is {pg_type} in {label}, USE {pin['use']} in the LEF")
    verdict.fail(supplies, "supply faults")
    for label, liberty in liberties:
        if liberty["bare_supplies"]:
            print(f"note views {level}: {', '.join(sorted(liberty['bare_supplies']))} stand in {label} as"
                  " plain inputs without arcs, not as pg_pin")

    # Outline and pin shapes
    outline = []
    size = tuple(round(value * 1000) for value in lef["size"])
    if lef["origin"] != (0.0, 0.0):
        outline.append(f"the LEF's origin is {lef['origin']}, not 0 0")
    if size != database["size"]:
        outline.append(f"the LEF's size is {size[0] / 1000:.3f} by {size[1] / 1000:.3f} um, the routed die"
                       f" {database['size'][0] / 1000:.3f} by {database['size'][1] / 1000:.3f} um")
    for layer, x1, y1, x2, y2 in lef["obstructions"]:
        if x1 < 0 or y1 < 0 or x2 > size[0] or y2 > size[1]:
            outline.append(f"an obstruction on {layer} leaves the outline")
            break
    verdict.fail(outline, "outline faults")

    moved = []
    for name, pin in sorted(lef["pins"].items()):
        routed = database["pins"].get(name)
        if routed is None:
            continue
        if not pin["shapes"]:
            moved.append(f"pin {name} has no shape in the LEF")
        elif pin["shapes"] != routed["shapes"]:
            lef_only = sorted(pin["shapes"] - routed["shapes"])
            routed_only = sorted(routed["shapes"] - pin["shapes"])
            moved.append(f"pin {name} sits at {shape_text(lef_only)} in the LEF, at {shape_text(routed_only)}"
                         " in the routed database")
    verdict.fail(moved, "pins off their routed shapes")

    return len(reference), len(buses), len(supply_lef)


def shape_text(shapes):
    if not shapes:
        return "no other shape"
    layer, x1, y1, x2, y2 = shapes[0]
    more = f" and {len(shapes) - 1} more" if len(shapes) > 1 else ""
    return f"{layer} ({x1 / 1000:.3f} {y1 / 1000:.3f}) ({x2 / 1000:.3f} {y2 / 1000:.3f}){more}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True)
    args = parser.parse_args()

    verdict = Verdict(args.level)
    try:
        lef = read_lef(args.lef, args.level)
        liberties = [(os.path.basename(path), read_liberty(path, args.level)) for path in args.liberty]
        netlist = {"ports": read_netlist(args.netlist, args.level)}
        database = read_database(args.database, args.level)
        signals, buses, supplies = compare(args.level, lef, liberties, netlist, database, verdict)
    except Failure as failure:
        print(f"FAIL views {args.level}: {failure}")
        sys.exit(1)
    size = database["size"]
    summary = (f"{signals} signal pins, {buses} buses and {supplies} supply pins in the LEF, "
               f"{len(liberties)} Liberty views and the netlist, outline {size[0] / 1000:.3f} by "
               f"{size[1] / 1000:.3f} um")
    if verdict.failed:
        print(f"FAIL views {args.level}: {verdict.failed} faults; {summary}")
        sys.exit(1)
    print(f"PASS views {args.level}: {summary}")


try:
    main()
except SystemExit:
    raise
except Exception:
    traceback.print_exc()
    print("FAIL views: the check stopped on an error")
    sys.exit(1)
