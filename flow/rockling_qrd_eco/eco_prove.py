"""Combinational proof of cone pairs for the ECO stage.

Each point is a pair of cones that the stage would take as the same logic: two nets, each of
a netlist that describes its nodes as leaves (registers, ports, macro outputs, clock gates),
constants or gates with a Boolean expression of their input pins. Both cones of every point
are written as two Verilog modules with the same inputs (one per leaf name) and one output
per point, and Yosys proves each output pair equal with a SAT solver (equiv_make,
equiv_simple, equiv_status). A point is proved only where equiv_status names it as proved;
a point that is disproved, left undecided, or missing from the report is not proved.
"""

import os
import re
import subprocess

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]")


class ProofError(Exception):
    pass


class ConeWriter:
    """Writes the cones of one side as a module. node(net) of the side's netlist returns
    ("leaf", name), ("const", "0" or "1") or ("gate", expression, [(pin, net), ...])."""

    def __init__(self, prefix, node, leaves):
        self.prefix = prefix
        self.node = node
        self.leaves = leaves
        self.names = {}
        self.lines = []

    def leaf_port(self, name):
        if name not in self.leaves:
            self.leaves[name] = f"l{len(self.leaves)}"
        return self.leaves[name]

    def wire(self, net):
        if net in self.names:
            return self.names[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            entry = self.node(current)
            if entry[0] == "leaf":
                self.names[current] = self.leaf_port(entry[1])
            elif entry[0] == "const":
                self.names[current] = "1'b1" if entry[1] == "1" else "1'b0"
            elif entry[0] == "gate":
                _, expression, inputs = entry
                pending = [n for _, n in inputs if n not in self.names]
                if pending:
                    stack.extend(pending)
                    continue
                pins = {pin: self.names[n] for pin, n in inputs}

                def substitute(match):
                    token = match.group(0)
                    if token in ("0", "1"):
                        return f"1'b{token}"
                    if token not in pins:
                        raise ProofError(f"expression {expression!r} reads pin {token}, which is not connected")
                    return pins[token]
                name = f"{self.prefix}{len(self.lines)}"
                self.lines.append(f"  wire {name} = {IDENTIFIER.sub(substitute, expression)};")
                self.names[current] = name
            else:
                raise ProofError(f"unknown node kind {entry[0]!r}")
            stack.pop()
        return self.names[net]


def write_modules(points, path):
    """points: [(name, (node_a, net_a), (node_b, net_b))]. Returns the output name of each point."""
    leaves = {}
    writers = {}
    outputs = {}
    body = {"a": [], "b": []}
    for index, (name, side_a, side_b) in enumerate(points):
        outputs[f"o{index}"] = name
        for key, (node, net) in (("a", side_a), ("b", side_b)):
            writer = writers.setdefault((key, id(node)), ConeWriter(f"{key}{len(writers)}_", node, leaves))
            body[key].append(f"  assign o{index} = {writer.wire(net)};")
    ports = [f"input {p}" for p in leaves.values()] + [f"output o{i}" for i in range(len(points))]
    with open(path, "w") as out:
        for key in ("a", "b"):
            out.write(f"module cones_{key} (\n  " + ",\n  ".join(ports) + "\n);\n")
            for (side, _), writer in writers.items():
                if side == key:
                    out.write("\n".join(writer.lines) + "\n")
            out.write("\n".join(body[key]) + "\nendmodule\n\n")
    return outputs


def prove(points, workdir, yosys="yosys", timeout=3600):
    """Proves each point's two cones equal. Returns {name: True or False}: True only where
    equiv_status lists the point's output as proved. Raises ProofError where Yosys cannot run,
    fails, times out or reports what this reader does not parse."""
    if not points:
        return {}
    os.makedirs(workdir, exist_ok=True)
    verilog = os.path.join(workdir, "cones.v")
    outputs = write_modules(points, verilog)
    script = os.path.join(workdir, "prove.ys")
    with open(script, "w") as out:
        out.write(f"read_verilog {verilog}\n"
                  "equiv_make cones_a cones_b equiv\n"
                  "hierarchy -top equiv\n"
                  "equiv_simple\n"
                  "equiv_status\n")
    log = os.path.join(workdir, "prove.log")
    try:
        result = subprocess.run([yosys, "-q", "-l", log, "-s", script], capture_output=True, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise ProofError(f"{yosys} is not installed")
    except subprocess.TimeoutExpired:
        raise ProofError(f"the proof did not end within {timeout} s")
    if result.returncode != 0:
        raise ProofError(f"yosys ended with status {result.returncode}: {result.stderr.strip()[-400:]}")
    return read_status(open(log).read(), outputs)


STATUS_FOUND = re.compile(r"^Found (\d+) \$equiv cells in equiv:$", re.M)
STATUS_SUMMARY = re.compile(r"^\s*Of those cells (\d+) are proven and (\d+) are unproven\.$", re.M)
STATUS_ALL = re.compile(r"^\s*Equivalence successfully proven!$", re.M)
STATUS_UNPROVEN = re.compile(r"^\s*Unproven \$equiv \S+: \\?(\S+)_gold \\?(\S+)_gate$", re.M)


def read_status(text, outputs):
    """The proof status of each point from equiv_status's report."""
    sections = text.split("Executing EQUIV_STATUS pass")
    if len(sections) != 2:
        raise ProofError("no equiv_status report in the log")
    report = sections[1]
    found = STATUS_FOUND.search(report)
    summary = STATUS_SUMMARY.search(report)
    if not found or not summary:
        raise ProofError("equiv_status's report has no cell count or summary")
    total, proven, unproven = int(found.group(1)), int(summary.group(1)), int(summary.group(2))
    if total != len(outputs) or proven + unproven != total:
        raise ProofError(f"equiv_status counts {total} cells ({proven} proven, {unproven} unproven) "
                         f"for {len(outputs)} points")
    failed = set()
    for match in STATUS_UNPROVEN.finditer(report):
        gold = match.group(1)
        if gold not in outputs or match.group(2) != gold:
            raise ProofError(f"equiv_status names an unknown signal {gold}")
        failed.add(gold)
    if len(failed) != unproven:
        raise ProofError(f"equiv_status lists {len(failed)} unproven outputs of {unproven}")
    if unproven == 0 and not STATUS_ALL.search(report):
        raise ProofError("equiv_status reports no unproven cell but no success line either")
    return {name: output not in failed for output, name in outputs.items()}
