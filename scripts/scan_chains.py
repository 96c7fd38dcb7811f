import json
import re
import sys
import traceback

import odb


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"FAIL scan_chains: {path} holds no block")
    return db.getChip().getBlock()


def is_scan_flop(master):
    return master.getName().startswith("SDF")


def inversion(master):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    name = master.getName()
    if re.match(r"(BUF|HB)", name):
        return 0
    if re.match(r"(INV|CKINV)", name):
        return 1
    return None


def loads(net, parity=0, seen=None):
    """Input pins and output ports that a net reaches through buffers and
    inverters, each with the number of inversions on the way (mod 2)."""
    seen = set() if seen is None else seen
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append((bterm, parity))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        step = inversion(iterm.getInst().getMaster())
        if step is None:
            found.append((iterm, parity))
        else:
            output = iterm.getInst().getFirstOutput()
            found += loads(output.getNet() if output else None, parity ^ step, seen)
    return found


def trace(block, index):
    """Follow scan_in[index] to scan_out[index] through the SI-QN links."""
    start = block.findBTerm(f"scan_in[{index}]")
    net = start.getNet()
    flops, inverted = [], 0
    while True:
        reached = loads(net)
        scan_inputs = [(t, p) for t, p in reached if isinstance(t, odb.dbITerm) and t.getMTerm().getName() == "SI"]
        blocks = [t for t, _ in reached if isinstance(t, odb.dbITerm) and t.getInst().getMaster().isBlock()
                  and t.getMTerm().getName().startswith("scan_in")]
        outputs = [(t, p) for t, p in reached if isinstance(t, odb.dbBTerm) and t.getName().startswith("scan_out")]
        if not flops and blocks and not scan_inputs:
            pin = blocks[0]
            return {"through": f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"}
        if len(scan_inputs) > 1:
            return {"fault": f"forks after {len(flops)} flops"}
        if not scan_inputs:
            if len(outputs) != 1 or outputs[0][0].getName() != f"scan_out[{index}]":
                names = [t.getName() for t, _ in outputs]
                return {"fault": f"ends at {names or 'nothing'} after {len(flops)} flops", "flops": flops}
            inverted ^= outputs[0][1]
            return {"length": len(flops), "inverted_links": inverted, "flops": flops}
        iterm, parity = scan_inputs[0]
        inst = iterm.getInst()
        if inst.getName() in flops:
            return {"fault": f"meets {inst.getName()} twice"}
        flops.append(inst.getName())
        inverted ^= parity
        net = inst.findITerm("QN").getNet()


# BLACK BOXES
# Hardened blocks and cells without a function get port-only modules, so the
# netlist elaborates. Buses follow the bracketed pin names.

def port_declarations(master):
    buses = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", mterm.getName())
        name, bit = (match.group(1), int(match.group(2))) if match else (mterm.getName(), None)
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(mterm.getIoType(), "inout")
        entry = buses.setdefault(name, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    return [(name, direction, [max(bits), min(bits)] if bits else None) for name, (direction, bits) in sorted(buses.items())]


def main():
    database, output = sys.argv[1], sys.argv[2]
    block = read_block(database)

    ports = sorted(int(re.search(r"\[(\d+)\]", b.getName()).group(1)) for b in block.getBTerms()
                   if re.fullmatch(r"scan_in\[\d+\]", b.getName()))
    chains = {index: trace(block, index) for index in ports}

    on_chain = {}
    for index, chain in chains.items():
        for name in chain.get("flops", []):
            on_chain.setdefault(name, []).append(index)
    flops = [i for i in block.getInsts() if i.getMaster().isSequential() and not i.getMaster().isBlock()
             and not i.getMaster().getName().startswith("ICG")]
    plain = [i.getName() for i in flops if not is_scan_flop(i.getMaster())]
    unchained = [i.getName() for i in flops if i.getName() not in on_chain]
    shared = [name for name, owners in on_chain.items() if len(owners) > 1]

    masters = {inst.getMaster() for inst in block.getInsts()}
    black_boxes = {m.getName(): port_declarations(m) for m in masters
                   if m.isBlock() or not [t for t in m.getMTerms() if t.getSigType() not in ("POWER", "GROUND")]}
    clock_gates = sorted(m.getName() for m in masters if m.getName().startswith("ICG"))

    summary = {
        "design": block.getName(),
        "database": database,
        "scan_ports": len(ports),
        "flops": len(flops),
        "plain_flops": plain[:10],
        "unchained": unchained[:10],
        "unchained_count": len(unchained),
        "shared": shared[:10],
        "chains": {str(k): {key: v for key, v in c.items() if key != "flops"} for k, c in chains.items()},
        "black_boxes": black_boxes,
        "clock_gates": clock_gates,
        "masters": sorted(m.getName() for m in masters),
        "clocks": [name for name in ("core_clk", "fab_clk") if block.findBTerm(name) is not None],
    }
    with open(output, "w") as out:
        json.dump(summary, out, indent=1)
    for index, chain in chains.items():
        if "length" in chain:
            detail = f"{chain['length']} flops, links {'invert' if chain['inverted_links'] else 'keep polarity'}"
        elif "through" in chain:
            detail = f"enters {chain['through']}"
        else:
            detail = chain["fault"]
        print(f"scan_chains: chain {index}: {detail}")
    print(f"scan_chains: {len(flops)} flops, {len(unchained)} on no chain, {len(shared)} on two chains")


try:
    main()
except SystemExit:
    raise
except Exception:
    traceback.print_exc()
    print("FAIL scan_chains: the trace stopped on an error")
    sys.exit(1)
