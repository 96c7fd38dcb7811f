import argparse
import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_prove import ProofError, prove  # noqa: E402

FLOP_NAME = re.compile(r"\$_[A-Z0-9_]+_$")
FLOP_MASTER = re.compile(r"^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$")
CELL_STEM = re.compile(r"^(.*?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)[2-5]$|^MAJ$")
TRANSPARENT = re.compile(r"^(BUF|HB[1-4])$")
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = "SDF"
CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


def fail(message):
    print(f"ECO-PATCH ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def stem(master_name):
    match = CELL_STEM.match(master_name)
    return match.group(1) if match else master_name


def flop_key(name):
    return FLOP_NAME.sub("", name)


def db_name(verilog_name):
    return verilog_name.replace("[", "\\[").replace("]", "\\]")


# NETLIST READER
# Reads the flat netlist that the flow's synthesis writes: wire declarations, assigns and
# cell instances with named connections.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[(){},.;=:\[\]]|\S")


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        self.read(path, directions)

    def bits(self, name):
        if name in CONSTANTS:
            return [CONSTANTS[name]]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def constant(self, text):
        width, radix, digits = re.match(r"^(\d+)'([bhd])(\w+)$", text).groups()
        value = int(digits, {"b": 2, "h": 16, "d": 10}[radix])
        return [str((value >> i) & 1) for i in range(int(width) - 1, -1, -1)]

    def expression(self, tokens):
        """The bits of a connection, most significant first."""
        found = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"^\d+'", token):
                found += self.constant(token)
                position += 1
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                numbers = [int(t) for t in tokens[position + 2:close] if t != ":"]
                msb, lsb = numbers[0], numbers[-1]
                step = -1 if msb >= lsb else 1
                found += [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
                position = close + 1
                continue
            found += self.bits(token)
            position += 1
        return found

    def read(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        statements = text.split(";")
        for statement in statements:
            tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(statement)]
            if not tokens:
                continue
            head = tokens[0]
            if head in ("module", "endmodule"):
                if head == "endmodule" and len(tokens) > 1:
                    tokens = tokens[1:]
                    head = tokens[0]
                else:
                    continue
            if head in ("input", "output", "wire", "inout"):
                msb = lsb = None
                rest = tokens[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    if msb is not None:
                        self.widths[name] = (msb, lsb)
                    if head != "wire":
                        self.ports[name] = head
                continue
            if head == "assign":
                split = tokens.index("=")
                left = self.expression(tokens[1:split])
                right = self.expression(tokens[split + 1:])
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            if len(tokens) > 3 and tokens[2] == "(":
                master, name = tokens[0], tokens[1]
                pins = {}
                position = 3
                while position < len(tokens) and tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth = 0
                    end = position + 2
                    while True:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    nets = self.expression(tokens[position + 3:end])
                    width = len(nets)
                    for index, net in enumerate(nets):
                        key = pin if width == 1 and not directions.is_bus(master, pin) else f"{pin}[{width - 1 - index}]"
                        pins[key] = net
                    position = end + 1
                    if position < len(tokens) and tokens[position] == ",":
                        position += 1
                self.cells[name] = (master, pins)

        # Port bits and aliases resolve to one net name each.
        def resolve(net):
            seen = set()
            while net in self.aliases and net not in seen:
                seen.add(net)
                net = self.aliases[net]
            return net
        for name, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = resolve(pins[pin])
        self.port_bits = {}
        for port, kind in self.ports.items():
            for bit in self.bits(port):
                self.port_bits[bit] = (kind, resolve(bit))


class Directions:
    def __init__(self, db):
        self.db = db
        self.cache = {}

    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            fail(f"no master {name} in the database")
        return master

    def is_bus(self, master_name, pin):
        master = self.master(master_name)
        return master.findMTerm(pin) is None and master.findMTerm(f"{pin}[0]") is not None

    def output(self, master_name, pin):
        key = (master_name, pin)
        if key not in self.cache:
            mterm = self.master(master_name).findMTerm(pin)
            if mterm is None:
                fail(f"{master_name} has no pin {pin}")
            self.cache[key] = mterm.getIoType() == "OUTPUT"
        return self.cache[key]


# CELL FUNCTIONS

PATTERNS = 1 << 18
MASK = (1 << PATTERNS) - 1


class Functions:
    """Output functions of the library's cells by function name, from the kit's Liberty."""

    def __init__(self, platform):
        self.compiled = {}
        self.text = {}
        for path in sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_*.lib*"))):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as library:
                text = library.read()
            for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+?)\"?\s*\)\s*\{", text):
                function_name = stem(cell.group(1))
                end = text.find("\n  cell", cell.end())
                body = text[cell.end():end if end > 0 else len(text)]
                for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                    expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                    self.compiled[(function_name, pin.group(1))] = compile(expression, cell.group(1), "eval")
                    self.text[(function_name, pin.group(1))] = expression

    def evaluate(self, function_name, pin, values):
        code = self.compiled.get((function_name, pin))
        if code is None:
            fail(f"no Liberty function for {function_name}/{pin}")
        return eval(code, {}, values) & MASK


def exercised(word):
    """A word that is neither almost always 0 nor almost always 1 can stand for its function.
    Rare decodes are matched by structure only."""
    ones = bin(word).count("1")
    return 16 <= ones <= PATTERNS - 16


def random_word(name):
    """A fixed random word for a leaf. The patterns mix even bits with bits that are mostly 0
    or mostly 1, so that wide decodes and compares are reached too."""
    generator = random.Random(name)
    word = 0
    slice_width = PATTERNS // 8
    for part, bias in enumerate((0, 0, 0, 1, 2, 3, 4, 5)):
        value = generator.getrandbits(slice_width)
        for _ in range(bias % 3 + (bias > 0)):
            other = generator.getrandbits(slice_width)
            value = value & other if bias in (1, 2, 3) else value | other
        word |= value << (part * slice_width)
    return word


# STRUCTURAL SIGNATURES

class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.rename = {}
        self.alias = {}
        self.classes = None
        self.driver = {}
        self.loads = {}
        self.flops = {}
        self.gates = {}
        self.macros = {}
        for name, (master, pins) in netlist.cells.items():
            kind = self.kind(master)
            if kind == "flop":
                key = flop_key(name)
                if key in self.flops:
                    fail(f"{netlist.path}: two flops named {key}")
                self.flops[key] = name
            elif kind == "icg":
                self.gates[name] = name
            elif kind == "macro":
                self.macros[name] = name
            for pin, net in pins.items():
                if net in CONSTANTS.values():
                    continue
                if directions.output(master, pin):
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}
        self.values = {}

    def key(self, name):
        key = flop_key(name)
        return self.rename.get(key, key)

    def rename_flops(self, pairs):
        self.rename.update(pairs)
        self.flops = {self.key(name): name for name in self.flops.values()}
        self.signatures = {}
        self.values = {}

    def set_classes(self, classes):
        self.classes = classes
        self.signatures = {}
        self.values = {}

    @staticmethod
    def kind(master):
        if master.startswith("DFF"):
            return "flop"
        if master.startswith("ICG"):
            return "icg"
        if master.startswith("TIE"):
            return "tie"
        if not master.endswith(("_R", "_L", "_SL")):
            return "macro"
        return "gate"

    def leaf(self, net):
        if net in ("0", "1"):
            return f"C:{net}"
        if net not in self.driver:
            if self.netlist.port_bits.get(net, ("",))[0] == "input":
                return f"P:{net}"
            return "U"
        name, pin = self.driver[net]
        master, pins = self.netlist.cells[name]
        kind = self.kind(master)
        if kind == "flop":
            key = self.key(name)
            if self.classes is not None and key in self.classes:
                return f"F:#{self.classes[key]}"
            key = self.alias.get(key, key)
            return f"F:{key}"
        if kind == "icg":
            return f"G:{name}"
        if kind == "macro":
            return f"M:{name}/{pin}"
        if kind == "tie":
            return "C:1" if master.startswith("TIEHI") else "C:0"
        return None

    def inputs(self, net):
        name, pin = self.driver[net]
        master, pins = self.netlist.cells[name]
        return master, [(p, n) for p, n in sorted(pins.items()) if p != pin]

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = leaf
                stack.pop()
                continue
            master, inputs = self.inputs(current)
            pending = [n for _, n in inputs if n not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            function = stem(master)
            if TRANSPARENT.match(function):
                self.signatures[current] = self.signatures[inputs[0][1]]
            else:
                parts = [(p, self.signatures[n]) for p, n in inputs]
                if SYMMETRIC.match(function):
                    parts = [("", s) for s in sorted(s for _, s in parts)]
                text = function + "(" + ",".join(f"{p}={s}" for p, s in parts) + ")"
                self.signatures[current] = "S:" + hashlib.sha1(text.encode()).hexdigest()[:20]
            stack.pop()
        return self.signatures[net]

    def value(self, net, functions):
        """The net's word over the random patterns of the leaves."""
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = {"C:0": 0, "C:1": MASK, "U": 0}.get(leaf) if leaf in ("C:0", "C:1", "U") \
                    else random_word(leaf)
                stack.pop()
                continue
            master, inputs = self.inputs(current)
            pending = [n for _, n in inputs if n not in values]
            if pending:
                stack.extend(pending)
                continue
            _, out_pin = self.driver[current]
            values[current] = functions.evaluate(stem(master), out_pin, {p: values[n] for p, n in inputs})
            stack.pop()
        return values[net]

    def node(self, net, functions):
        """The net for the proof (eco_prove.py): a leaf, a constant or a gate with the Liberty
        function of its output pin. An undriven net reads 0, as in the simulation."""
        leaf = self.leaf(net)
        if leaf in ("C:0", "C:1"):
            return ("const", leaf[2])
        if leaf == "U":
            return ("const", "0")
        if leaf is not None:
            return ("leaf", leaf)
        master, inputs = self.inputs(net)
        _, out_pin = self.driver[net]
        expression = functions.text.get((stem(master), out_pin))
        if expression is None:
            fail(f"no Liberty function for {stem(master)}/{out_pin}")
        return ("gate", expression, inputs)

    def sinks(self):
        """Every sink as (kind, key, net): flop data and clock pins, gate enables and clocks,
        macro inputs and output ports."""
        found = {}
        for name, (master, pins) in self.netlist.cells.items():
            kind = self.kind(master)
            for pin, net in pins.items():
                if kind == "flop" and pin in ("D", "CLK"):
                    found[("flop", self.key(name), pin)] = net
                elif kind == "icg" and pin in ("ENA", "CLK", "SE"):
                    found[("icg", name, pin)] = net
                elif kind == "macro" and not self.directions.output(master, pin):
                    found[("macro", name, pin)] = net
        for bit, (kind, net) in self.netlist.port_bits.items():
            if kind == "output":
                found[("port", bit, "")] = net
        return found


# ROUTED DATABASE

class Placed:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()

    def inst(self, verilog_name):
        return self.block.findInst(db_name(verilog_name))

    def output_net(self, inst, pin):
        iterm = inst.findITerm(pin)
        return iterm.getNet() if iterm is not None else None

    def port_net(self, name):
        """The net that the logic behind an input port reads: after the port buffer, if any."""
        bterm = self.block.findBTerm(name)
        if bterm is None:
            fail(f"no port {name} in the routed database")
        net = bterm.getNet()
        loads = [t for t in net.getITerms() if t.isInputSignal()]
        if len(loads) == 1 and stem(loads[0].getInst().getMaster().getName()) == "BUF":
            output = loads[0].getInst().findITerm("Y")
            if output.getNet() is not None:
                return output.getNet()
        return net


# PATCH

class Patch:
    def __init__(self, base, eco, placed, functions):
        self.functions = functions
        self.base = base
        self.eco = eco
        self.placed = placed
        self.cells = {}            # new cell -> master
        self.connections = []      # (cell, pin, net) on new cells
        self.reconnections = []    # (cell or port, pin, old net, new net) on existing cells
        self.new_nets = []
        self.built = {}            # eco net -> ("db", net name) or ("new", net name)
        self.counter = 0
        self.base_by_signature = {}
        for net, (name, pin) in base.driver.items():
            master, _ = base.netlist.cells[name]
            if base.kind(master) == "gate":
                entry = (name, pin, stem(master))
                self.base_by_signature.setdefault(base.signature(net), []).append(entry)
        self.reused = 0

    def new_net(self):
        self.counter += 1
        name = f"eco_net_{self.counter}"
        self.new_nets.append(name)
        return name

    def new_cell(self, eco_name, master):
        name = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", eco_name).strip("_")
        while name in self.cells or self.placed.inst(name) is not None:
            name += "_"
        self.cells[name] = master
        return name

    def flop_cell(self, key):
        """The database cell of a register, made as a scan flop if it is new."""
        if key in self.base.flops:
            inst = self.placed.inst(self.base.flops[key])
            if inst is None:
                fail(f"register {key} is missing from the routed database")
            return inst.getName(), False
        eco_name = self.eco.flops[key]
        name = db_name(eco_name)
        if name not in self.cells:
            master = self.eco.netlist.cells[eco_name][0]
            match = FLOP_MASTER.match(master)
            if not match:
                fail(f"new register {eco_name} is a {master}, which has no scan twin")
            edge, drive, suffix = match.groups()
            self.cells[name] = f"SDF{edge}x{drive}_{suffix}"
        return name, True

    def build(self, net):
        """A database net that carries the eco netlist's net, made from new cells where the
        routed database holds no gate of the same signature."""
        if net in self.built:
            return self.built[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.built:
                stack.pop()
                continue
            signature = self.eco.signature(current)
            result = self.existing(current, signature)
            if result is None and signature.startswith("S:"):
                master, inputs = self.eco.inputs(current)
                if TRANSPARENT.match(stem(master)):
                    source = inputs[0][1]
                    if source not in self.built:
                        stack.append(source)
                        continue
                    result = self.built[source]
                else:
                    pending = [n for _, n in inputs if n not in self.built]
                    if pending:
                        stack.extend(pending)
                        continue
                    eco_name, out_pin = self.eco.driver[current]
                    cell = self.new_cell(eco_name, master)
                    result = ("new", self.new_net())
                    self.connections.append((cell, out_pin, result[1]))
                    for pin, source in inputs:
                        if self.built[source] is not None:
                            self.connections.append((cell, pin, self.built[source][1]))
            elif result is None:
                result = self.leaf(signature)
            self.built[current] = result
            stack.pop()
        return self.built[net]

    def existing(self, net, signature):
        """A net of the routed database that carries the same logic: the output of a gate of the
        base with the same structural signature, which still exists there with the same function.
        A gate that only agrees over the random patterns is not taken: in eco-5 one such gate
        (an OR of 28 AHB write-data bits, 1 in every pattern) put a path from ahb_hwdata into
        ahb_hrdata that the patched netlist does not have."""
        for name, pin, function in self.base_by_signature.get(signature, []):
            inst = self.placed.inst(name)
            if inst is not None and stem(inst.getMaster().getName()) == function:
                output = self.placed.output_net(inst, pin)
                if output is not None:
                    self.reused += 1
                    return ("db", output.getName())
        return None

    def leaf(self, signature):
        kind, _, value = signature.partition(":")
        if kind == "F":
            cell, is_new = self.flop_cell(value)
            if is_new:
                key = ("flop_qn", cell)
                if key not in self.built:
                    self.built[key] = ("new", self.new_net())
                    self.connections.append((cell, "QN", self.built[key][1]))
                return self.built[key]
            net = self.placed.block.findInst(cell).findITerm("QN").getNet()
            return ("db", net.getName())
        if kind == "P":
            return ("db", self.placed.port_net(value).getName())
        if kind == "M":
            inst_name, pin = value.split("/", 1)
            inst = self.placed.inst(inst_name)
            if inst is None:
                fail(f"macro {inst_name} is missing from the routed database")
            return ("db", inst.findITerm(pin).getNet().getName())
        if kind == "C":
            cell = self.new_cell(f"tie_{self.counter}", "TIEHIx1_ASAP7_75t_R" if value == "1" else "TIELOx1_ASAP7_75t_R")
            net = self.new_net()
            self.connections.append((cell, "H" if value == "1" else "L", net))
            return ("new", net)
        if kind == "U":
            return None
        fail(f"cannot build a net of kind {signature}")


# APPLY

def signal_net(net):
    return net is not None and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


def net_loads(net):
    return [t for t in net.getITerms() if t.isInputSignal()] + list(net.getBTerms())


def sweepable(inst):
    name = inst.getMaster().getName()
    return inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW") and not inst.isDoNotTouch() \
        and not name.startswith((SCAN_FLOP, "ICG", "TAPCELL", "FILLER", "DECAP"))


class Applier:
    def __init__(self, block, patch):
        self.block = block
        self.db = block.getDb()
        self.patch = patch
        self.changed = set()
        self.removed_cells = []
        self.removed_nets = []
        self.new_cells = {}
        self.positions = {}

    def net(self, name):
        net = self.block.findNet(name)
        if net is None:
            fail(f"net {name} of the patch is not in the database")
        return net

    def connect(self, iterm, net):
        if iterm.getNet() is not None:
            self.changed.add(iterm.getNet().getName())
            iterm.disconnect()
        if net is not None:
            iterm.connect(net)
            self.changed.add(net.getName())

    def logic(self):
        for name in self.patch["nets_added"]:
            if odb.dbNet_create(self.block, name) is None:
                fail(f"net {name} exists already")
        for name, master_name in self.patch["cells_added"].items():
            master = self.db.findMaster(master_name)
            if master is None:
                fail(f"no master {master_name}")
            inst = odb.dbInst_create(self.block, master, name)
            if inst is None:
                fail(f"cell {name} exists already")
            self.new_cells[name] = inst
        for cell, pin, net in self.patch["connections"]:
            self.connect(self.block.findInst(cell).findITerm(pin), self.net(net))
        old_nets = []
        for cell, pin, old, new in self.patch["reconnections"]:
            new_net = self.net(new) if new else None
            if cell == "PORT":
                bterm = self.block.findBTerm(pin)
                bterm.disconnect()
                if new_net is not None:
                    bterm.connect(new_net)
                    self.changed.add(new)
            else:
                self.connect(self.block.findInst(cell).findITerm(pin), new_net)
            if old:
                old_nets.append(old)
                self.changed.add(old)
        self.sweep(old_nets)

    def sweep(self, names):
        """Cells that drive nothing any more, back from the nets that lost a sink."""
        work = [self.block.findNet(n) for n in names]
        while work:
            net = work.pop()
            if net is None or net.getName() in self.removed_nets or not signal_net(net):
                continue
            if net_loads(net):
                continue
            drivers = [t for t in net.getITerms() if t.isOutputSignal()]
            if not drivers:
                if not list(net.getITerms()) and not list(net.getBTerms()):
                    self.removed_nets.append(net.getName())
                    odb.dbNet_destroy(net)
                continue
            inst = drivers[0].getInst()
            if not sweepable(inst):
                continue
            outputs = [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
            if any(net_loads(n) for n in outputs):
                continue
            inputs = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and signal_net(t.getNet())]
            self.removed_cells.append([inst.getName(), inst.getMaster().getName()])
            odb.dbInst_destroy(inst)
            for output in outputs:
                if not list(output.getITerms()) and not list(output.getBTerms()):
                    self.removed_nets.append(output.getName())
                    odb.dbNet_destroy(output)
            for input_net in inputs:
                self.changed.add(input_net.getName())
                work.append(input_net)

    def place(self, fixed=()):
        """A first place for every new cell: the mean of the cells and ports it connects to,
        found again while new cells move, as a start for legalization. Cells named in fixed
        keep the places that they have."""
        def point(iterm):
            inst = iterm.getInst()
            if inst.getName() in self.new_cells:
                return self.positions.get(inst.getName())
            box = inst.getBBox()
            return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

        nets = {}
        for name, inst in self.new_cells.items():
            nets[name] = [t.getNet() for t in inst.getITerms()
                          if signal_net(t.getNet()) and len(t.getNet().getITerms()) <= 40]
        core = self.block.getCoreArea()
        for _ in range(40):
            for name, inst in self.new_cells.items():
                if name in fixed:
                    continue
                xs, ys = [], []
                for net in nets[name]:
                    points = [point(t) for t in net.getITerms() if t.getInst().getName() != name]
                    points += [((b.getBBox().xMin() + b.getBBox().xMax()) / 2, (b.getBBox().yMin() + b.getBBox().yMax()) / 2)
                               for b in net.getBTerms()]
                    points = [p for p in points if p is not None]
                    if points:
                        xs.append(sum(p[0] for p in points) / len(points))
                        ys.append(sum(p[1] for p in points) / len(points))
                if xs:
                    self.positions[name] = (sum(xs) / len(xs), sum(ys) / len(ys))
        for name, inst in self.new_cells.items():
            x, y = self.positions.get(name, ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2))
            self.positions[name] = (x, y)
            master = inst.getMaster()
            inst.setLocation(int(x - master.getWidth() / 2), int(y - master.getHeight() / 2))
            inst.setPlacementStatus("PLACED")

    def clock_leaves(self, root):
        """Nets below a clock root, through buffers and inverter pairs but not through clock
        gates, that clock scan flops, with those flops."""
        leaves = {}
        work = [(root, 0)]
        seen = set()
        while work:
            net, parity = work.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith(SCAN_FLOP) and iterm.getMTerm().getName() == "CLK" and parity == 0:
                    leaves.setdefault(net.getName(), []).append(inst)
                elif CLOCK_CELL.match(master) and not inst.getMaster().isBlock():
                    output = inst.findITerm("Y")
                    if output is not None and output.getNet() is not None:
                        work.append((output.getNet(), parity ^ (1 if "INV" in master else 0)))
        return leaves

    def clocks_and_chains(self, radius_um):
        leaves_by_root = {}
        added = {}
        self.clock_choice = {}
        for cell, signature in sorted(self.patch["clocks"].items()):
            kind, _, value = signature.partition(":")
            if kind == "P":
                root = self.block.findBTerm(value).getNet()
            elif kind == "G":
                gate = self.block.findInst(db_name(value))
                if gate is None:
                    fail(f"clock gate {value} is missing from the routed database")
                root = gate.findITerm("GCLK").getNet()
            else:
                fail(f"register {cell} has a clock of kind {signature}")
            if signature not in leaves_by_root:
                leaves_by_root[signature] = self.clock_leaves(root)
            x, y = self.positions[cell]
            # A leaf takes new registers up to a third of its own (at least four) while another leaf has room,
            # so that its load and slew stay near the tree's.
            best = None
            for capped in (True, False):
                for leaf, flops in leaves_by_root[signature].items():
                    if capped and added.get(leaf, 0) >= max(4, len(flops) // 3):
                        continue
                    for flop in flops:
                        box = flop.getBBox()
                        distance = abs((box.xMin() + box.xMax()) / 2 - x) + abs((box.yMin() + box.yMax()) / 2 - y)
                        if best is None or distance < best[0]:
                            best = (distance, leaf)
                if best is not None:
                    break
            if best is None:
                fail(f"no clock leaf of {signature} for {cell}")
            _, leaf = best
            added[leaf] = added.get(leaf, 0) + 1
            self.connect(self.new_cells[cell].findITerm("CLK"), self.net(leaf))
            self.clock_choice[cell] = leaf

        # A new register stays within radius_um of its leaf's driver, on the line to the place
        # that its data pins give it: the tree's leaves are not repaired after the ECO, and a
        # register placed by its data alone came 75 um from its leaf buffer in run eco-5, where its
        # clock pin read 82 ps of slew against 60. The new logic then takes its places again
        # around the registers' places.
        radius = radius_um * self.block.getDbUnitsPerMicron()
        for cell, leaf in sorted(self.clock_choice.items()):
            drivers = [t for t in self.net(leaf).getITerms() if t.isOutputSignal()]
            if len(drivers) != 1:
                fail(f"clock leaf {leaf} of {cell} has {len(drivers)} drivers")
            box = drivers[0].getInst().getBBox()
            dx, dy = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            x, y = self.positions[cell]
            distance = ((x - dx) ** 2 + (y - dy) ** 2) ** 0.5
            if distance > radius:
                x, y = dx + (x - dx) * radius / distance, dy + (y - dy) * radius / distance
            self.positions[cell] = (x, y)
        self.place(fixed=set(self.clock_choice))

        # Each new register goes into the chain just ahead of its nearest register on the same
        # clock leaf, the farthest first, so no chain changes its ends.
        chained = {}
        for cell, leaf in sorted(self.clock_choice.items()):
            x, y = self.positions[cell]
            best = None
            for iterm in self.net(leaf).getITerms():
                flop = iterm.getInst()
                if flop.getName() in self.new_cells or not iterm.isInputSignal() \
                        or not flop.getMaster().getName().startswith(SCAN_FLOP):
                    continue
                box = flop.getBBox()
                distance = abs((box.xMin() + box.xMax()) / 2 - x) + abs((box.yMin() + box.yMax()) / 2 - y)
                if best is None or distance < best[0]:
                    best = (distance, flop)
            if best is None:
                fail(f"clock leaf {leaf} of {cell} clocks no register of the base")
            chained.setdefault(best[1].getName(), []).append((best[0], cell))
        self.scan_inserted = {}
        for neighbour_name, group in sorted(chained.items()):
            neighbour = self.block.findInst(neighbour_name)
            scan_input = neighbour.findITerm("SI")
            previous = scan_input.getNet()
            enable = neighbour.findITerm("SE").getNet()
            for _, cell in sorted(group, reverse=True):
                inst = self.new_cells[cell]
                self.connect(inst.findITerm("SI"), previous)
                self.connect(inst.findITerm("SE"), enable)
                output = inst.findITerm("QN")
                if output.getNet() is None:
                    net = odb.dbNet_create(self.block, f"{cell}_scan_qn".replace("\\", ""))
                    output.connect(net)
                    self.changed.add(net.getName())
                previous = output.getNet()
            self.connect(scan_input, previous)
            self.scan_inserted[neighbour_name] = [c for _, c in sorted(group, reverse=True)]

    def record(self):
        alive = {n for n in self.changed if self.block.findNet(n) is not None}
        return {
            "cells_removed": self.removed_cells,
            "nets_removed": self.removed_nets,
            "nets_changed": sorted(alive),
            "clock_leaves": self.clock_choice,
            "scan_inserted_before": self.scan_inserted,
        }



def correspond(base, eco, functions):
    """Synthesis merges registers whose cones are equal and keeps one name of each group, not
    always the same one in both runs. A register that both netlists name is the same register.
    The others, those of the base that the patched netlist lacks and its new ones, are sorted
    into classes that are refined until stable: a register's class is its clock and the word of
    its data cone over the random patterns, read with every unpaired register as its class.
    Registers of one class pair up, and a new register takes the base's name. A register of the
    base left over reads as a register of the same name group that both keep, where that gives
    its cone the same word (synthesis merged it there)."""
    missing = sorted(set(base.flops) - set(eco.flops))
    extra = sorted(set(eco.flops) - set(base.flops))
    classes = {("B", k): 0 for k in missing}
    classes.update({("E", k): 0 for k in extra})
    count = 1
    while classes:
        base.set_classes({k: classes[("B", k)] for k in missing})
        eco.set_classes({k: classes[("E", k)] for k in extra})
        forms = {}
        for side, graph, keys in (("B", base, missing), ("E", eco, extra)):
            sinks = graph.sinks()
            for key in keys:
                forms[(side, key)] = (classes[(side, key)], graph.value(sinks[("flop", key, "D")], functions),
                                      graph.signature(sinks[("flop", key, "CLK")]))
        numbers = {}
        classes = {member: numbers.setdefault(form, len(numbers)) for member, form in forms.items()}
        if len(numbers) == count:
            break
        count = len(numbers)
    base.set_classes(None)
    eco.set_classes(None)

    groups = {}
    for (side, key), number in classes.items():
        groups.setdefault(number, {"B": [], "E": []})[side].append(key)
    renamed = {}
    for group in groups.values():
        renamed.update(zip(sorted(group["E"]), sorted(group["B"])))
    eco.rename_flops(renamed)

    merged = {}
    base_sinks = base.sinks()
    for key in sorted(set(base.flops) - set(eco.flops)):
        family = re.sub(r"\[[0-9]+\]$", "", key)
        clock = base.signature(base_sinks[("flop", key, "CLK")])
        for other in sorted(eco.flops):
            if other not in base.flops or re.sub(r"\[[0-9]+\]$", "", other) != family \
                    or base.signature(base_sinks[("flop", other, "CLK")]) != clock:
                continue
            base.alias = dict(merged, **{key: other})
            base.values = {}
            if base.value(base_sinks[("flop", key, "D")], functions) == base.value(base_sinks[("flop", other, "D")], functions):
                merged[key] = other
                break
    base.alias = merged
    base.values = {}
    base.signatures = {}
    return renamed, merged, {}


def compare(base, eco, functions, proof_dir):
    """Sinks of the patched netlist whose cone differs from the base's. A cone of another
    structure (synthesis maps the same logic differently when the netlist around it changes)
    is kept only where its exercised word is the base's and a SAT proof (eco_prove.py) finds
    both cones equal, with registers, ports, macro outputs and clock gates as free inputs;
    every other sink of another structure is changed. The registers that correspond() paired
    or merged by their words are proved the same way, each pair's data cones with the pairs
    as leaves, so the pairing holds by induction from equal start states."""
    base_sinks = base.sinks()
    eco_sinks = eco.sinks()
    missing = sorted(set(base.flops) - set(eco.flops) - set(base.alias))
    eco_sinks = {sink: net for sink, net in eco_sinks.items()
                 if not (sink[0] == "flop" and sink[1] in eco.alias)}
    if missing:
        fail(f"{len(missing)} registers of the base are missing from the patched netlist, first {missing[:5]}")
    for kind, names in (("clock gate", (base.gates, eco.gates)), ("macro", (base.macros, eco.macros))):
        if set(names[0]) != set(names[1]):
            fail(f"the {kind}s differ: {sorted(set(names[0]) ^ set(names[1]))[:5]}")
    changed = []
    candidates = []
    for sink, net in sorted(eco_sinks.items()):
        if sink not in base_sinks:
            changed.append(sink)
            continue
        if base.signature(base_sinks[sink]) == eco.signature(net):
            continue
        if sink[2] != "CLK":
            value = eco.value(net, functions)
            if exercised(value) and value == base.value(base_sinks[sink], functions):
                candidates.append(sink)
                continue
        changed.append(sink)

    def base_node(net):
        return base.node(net, functions)

    def eco_node(net):
        return eco.node(net, functions)
    points = [("sink", sink, (base_node, base_sinks[sink]), (eco_node, eco_sinks[sink])) for sink in candidates]
    points += [("merged", key, (base_node, base_sinks[("flop", key, "D")]), (base_node, base_sinks[("flop", other, "D")]))
               for key, other in sorted(base.alias.items())]
    try:
        proved = prove([(str(i), a, b) for i, (_, _, a, b) in enumerate(points)], proof_dir)
    except ProofError as error:
        fail(f"the proof of the cones kept by value did not run: {error}")
    by_value = 0
    unproved = []
    for index, (kind, key, _, _) in enumerate(points):
        if proved[str(index)]:
            by_value += kind == "sink"
            continue
        if kind == "merged":
            fail(f"register {key} of the base, merged into {base.alias[key]} by its word, is not proved equal")
        unproved.append(key)
        changed.append(key)
    with open(os.path.join(proof_dir, "unproved.txt"), "w") as out:
        out.write("".join(" ".join(sink) + "\n" for sink in unproved))
    print(f"ECO-PATCH: {len(points)} cone pairs of equal words proved: {len(points) - len(unproved)} equal, "
          f"{len(unproved)} not proved and changed, first {[' '.join(s) for s in unproved[:4]]}")
    return sorted(changed), by_value


def write_named(eco_path, out_path, pairs):
    """The patched netlist with each register of pairs (its instance name to the base's) renamed,
    so that the final netlist, which keeps the base's registers, names every register as this
    netlist does. Each old name must stand exactly once as an instance name, and no new name
    may stand at all."""
    text = open(eco_path).read()
    seen = {}

    def rename(match):
        name = match.group(1)
        if name in pairs:
            seen[name] = seen.get(name, 0) + 1
            return "\\" + pairs[name]
        if name in targets:
            fail(f"register {name} of the base stands in {eco_path} already")
        return match.group(0)
    targets = set(pairs.values())
    text = re.sub(r"(?<=\s)\\(\S+)(?=\s)", rename, text)
    for old in pairs:
        if seen.get(old) != 1:
            fail(f"register {old} stands {seen.get(old, 0)} times in {eco_path}, not once")
    with open(out_path, "w") as out:
        out.write(f"// Generated by eco_patch.py from {os.path.basename(eco_path)}: {len(pairs)} registers that "
                  "synthesis merged under another name than in the base carry the base's name.\n")
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--applied", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--proof-dir", help="folder of the cone proof (default: the patch list's name with _proof)")
    parser.add_argument("--named-netlist",
                        help="writes the patched netlist with the registers that synthesis merged under another "
                             "name than in the base renamed to the base's name")
    parser.add_argument("--leaf-radius", type=float, default=10.0,
                        help="largest distance in um from a new register to its clock leaf's driver")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    directions = Directions(db)
    base = Graph(Netlist(arguments.base_netlist, directions), directions)
    eco = Graph(Netlist(arguments.eco_netlist, directions), directions)
    placed = Placed(block)

    functions = Functions(arguments.platform)
    renamed, merged, duplicated = correspond(base, eco, functions)
    print(f"ECO-PATCH: registers of equal logic: {len(renamed)} kept under another name, {len(merged)} of "
          f"the base merged into another, {len(duplicated)} new ones read as a kept one")
    proof_dir = arguments.proof_dir or os.path.splitext(arguments.patch)[0] + "_proof"
    changed, by_value = compare(base, eco, functions, proof_dir)
    if arguments.named_netlist:
        write_named(arguments.eco_netlist, arguments.named_netlist,
                    {eco.flops[key]: base.flops[key] for key in renamed.values()})
    print(f"ECO-PATCH: {by_value} sinks of another structure but the same logic")
    new_flops = sorted(set(eco.flops) - set(base.flops) - set(eco.alias))
    for sink in changed:
        if sink[0] in ("flop", "icg") and sink[2] in ("CLK", "SE") and sink[1] in base.flops:
            fail(f"the clock of {sink[1]} changed, which this stage does not support")
        if sink[0] == "icg" and sink[2] != "ENA":
            fail(f"clock gate {sink[1]} changed its {sink[2]}")
    print(f"ECO-PATCH: {len(changed)} sinks changed, {len(new_flops)} new registers")

    patch = Patch(base, eco, placed, functions)
    eco_sinks = eco.sinks()
    clocks = {}
    for sink in changed:
        kind, name, pin = sink
        if kind == "flop" and pin == "CLK":
            clocks[db_name(eco.flops[name])] = eco.signature(eco_sinks[sink])
            continue
        target = patch.build(eco_sinks[sink])
        target_net = target[1] if target else None
        if kind == "flop":
            cell, is_new = patch.flop_cell(name)
            if is_new:
                if target_net:
                    patch.connections.append((cell, "D", target_net))
                continue
            old = block.findInst(cell).findITerm("D").getNet()
            patch.reconnections.append((cell, "D", old.getName() if old else None, target_net))
        elif kind in ("icg", "macro"):
            inst = placed.inst(name)
            old = inst.findITerm(pin).getNet()
            patch.reconnections.append((inst.getName(), pin, old.getName() if old else None, target_net))
        else:
            bterm = block.findBTerm(name)
            net = bterm.getNet()
            driver = net.getFirstOutput() if net is not None else None
            if driver is not None and stem(driver.getInst().getMaster().getName()) == "BUF" \
                    and driver.getInst().getName().startswith("output"):
                buffer_input = driver.getInst().findITerm("A")
                old = buffer_input.getNet()
                patch.reconnections.append((driver.getInst().getName(), "A", old.getName() if old else None, target_net))
            else:
                patch.reconnections.append(("PORT", name, net.getName() if net else None, target_net))

    result = {
        "patterns": PATTERNS,
        "base_netlist": arguments.base_netlist,
        "eco_netlist": arguments.eco_netlist,
        "database": arguments.odb,
        "sinks_changed": [list(s) for s in changed],
        "registers_added": [db_name(eco.flops[k]) for k in new_flops],
        "registers_renamed": renamed,
        "registers_merged": merged,
        "registers_duplicated": duplicated,
        "cells_added": patch.cells,
        "nets_added": patch.new_nets,
        "connections": patch.connections,
        "reconnections": patch.reconnections,
        "clocks": clocks,
        "gates_reused": patch.reused,
        "sinks_same_by_value": by_value,
    }
    with open(arguments.patch, "w") as out:
        json.dump(result, out, indent=1)
    print(f"ECO-PATCH: {len(patch.cells)} cells to add ({len(new_flops)} registers), "
          f"{len(patch.reconnections)} pins to reconnect, {patch.reused} gates of the base reused")

    # The database is changed from the written list alone.
    with open(arguments.patch) as listing:
        written = json.load(listing)
    applier = Applier(block, written)
    applier.logic()
    applier.place()
    applier.clocks_and_chains(arguments.leaf_radius)
    applied = applier.record()
    with open(arguments.applied, "w") as out:
        json.dump(applied, out, indent=1)
    # Plain lists for the routing step: the nets whose pins changed and the new cells.
    stem_path = os.path.splitext(arguments.applied)[0]
    with open(stem_path + "_nets.txt", "w") as out:
        out.write("".join(name + "\n" for name in applied["nets_changed"]))
    with open(stem_path + "_cells.txt", "w") as out:
        out.write("".join(name + "\n" for name in written["cells_added"]))
    odb.write_db(db, arguments.out)
    print(f"ECO-PATCH: {len(applied['cells_removed'])} cells removed, {len(applied['nets_changed'])} nets "
          f"changed, {len(applier.scan_inserted)} chain positions, {len(set(applier.clock_choice.values()))} clock leaves")


if __name__ == "__main__":
    main()
