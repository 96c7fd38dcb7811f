"""Workload power of one level by unit and by clock branch, from sign-off's instance table."""

import argparse
import collections
import json
import re
import sys

import odb
from openroad import Design, Tech

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
MACROS = ("fakeregfile_128x64", "qrd_tile")
COLUMNS = ("clock free", "clock gated", "gates", "flops free", "flops gated", "logic")


def clock_branches(block, ports):
    """Map each instance on the clock networks to its role and its gate ('free' above every gate)."""
    role = {}
    pending = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"ERROR power_breakdown: no clock port {port}")
        pending.append((bterm.getNet(), "free"))
    seen = set()
    while pending:
        net, gate = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            name = inst.getName().replace("\\", "")
            pin = iterm.getMTerm().getName()
            if master.startswith("ICG") and pin == "CLK":
                role[name] = ("gate", gate)
                pending.append((inst.findITerm("GCLK").getNet(), name))
            elif CLOCK_CELL.match(master) and pin == "A":
                role[name] = ("buffer", gate)
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append((output, gate))
            else:
                role.setdefault(name, ("sink", gate))
    return role


def unit_of(name, level):
    if level == "tile":
        if name.startswith(("u_chain_link.", "u_return_stage.")):
            return name.split(".")[0]
        parts = name.split("/")
        if len(parts) >= 3 and parts[1].startswith("u_"):
            return "/".join(parts[:2])
        if len(parts) >= 2:
            return parts[0]
        return "tile glue"
    if "." in name:
        return name.split(".")[0]
    return "top glue"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--report", help="sign-off's report.json, for the level's totals")
    parser.add_argument("--title", default="")
    args = parser.parse_args(sys.argv[sys.argv.index("--odb"):] if "--odb" in sys.argv else None)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    role = clock_branches(design.getBlock(), args.clock)

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    macros = collections.defaultdict(float)
    counted = 0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"ERROR power_breakdown: unexpected header in {args.instances}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"ERROR power_breakdown: line {number} of {args.instances} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            power_mw = float(fields[5]) * 1e3
            counted += 1
            if cell.startswith(MACROS):
                macros[cell.split("_ASAP7")[0]] += power_mw
                continue
            kind, gate = role.get(name, ("", "free"))
            branch = "free" if gate == "free" else "gated"
            if kind == "buffer":
                table["clock tree"][f"clock {branch}"] += power_mw
            elif kind == "gate":
                table[unit_of(name, args.level)]["gates"] += power_mw
            elif SEQUENTIAL.match(cell):
                table[unit_of(name, args.level)][f"flops {branch}"] += power_mw
            else:
                table[unit_of(name, args.level)]["logic"] += power_mw
    if counted == 0:
        sys.exit(f"ERROR power_breakdown: {args.instances} lists no instance")

    rows = sorted(table.items(), key=lambda item: -sum(item[1].values()))
    totals = collections.defaultdict(float)
    width = max(len(unit) for unit, _ in rows) + 2
    if args.title:
        print(args.title)
    print("power in mW on the workload run, typical corner")
    print(f"{'unit':{width}s}" + "".join(f"{column:>13s}" for column in COLUMNS) + f"{'total':>9s}")
    for unit, values in rows:
        print(f"{unit:{width}s}" + "".join(f"{values[column]:13.3f}" for column in COLUMNS)
              + f"{sum(values.values()):9.3f}")
        for column in COLUMNS:
            totals[column] += values[column]
    print(f"{'own cells':{width}s}" + "".join(f"{totals[column]:13.3f}" for column in COLUMNS)
          + f"{sum(totals.values()):9.3f}")
    for cell, power_mw in sorted(macros.items()):
        print(f"{cell:{width}s}{power_mw:13.3f}")
    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                    "combinational_power_mw", "leakage_power_mw"):
            if key not in figures:
                sys.exit(f"ERROR power_breakdown: {args.report} has no figure {key}")
            print(f"{key:{width}s}{figures[key]:13.3f}")
        # The instance table lists hardened blocks at zero: each copy's power
        # comes from its own run, inside macro_power_mw.
        blocks = figures["macro_power_mw"] - sum(macros.values())
        print(f"{'blocks (macro less listed)':{width}s}{blocks:13.3f}")


main()
