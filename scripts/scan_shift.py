#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests/scan_shift/scan_shift_tb.sv")
LIBRARIES = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
             "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
THRESHOLD_TYPES = ["LVT", "RVT", "SLVT"]
PATTERN_BITS = 256
RUN_TIMEOUT_S = 1500

CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def run(command, log, timeout=None, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} did not end within {timeout} s")
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{' '.join(command[:2])} exited with {result.returncode}, see {log}")
    return result.stdout


# CELL MODELS
# Yosys builds a model of every cell from its Liberty function. Clock gates
# have only a state table there, so they get their own model, and hardened
# blocks and physical cells get ports only.

def write_models(chains, out):
    library_dir = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM")
    libraries = [os.path.join(library_dir, "asap7sc7p5t_" + name.format(vt=vt))
                 for vt in THRESHOLD_TYPES for name in LIBRARIES]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        fail(f"Liberty files missing: {missing}")
    cells = os.path.join(out, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], os.path.join(out, "yosys.log"))
    with open(cells) as models:
        modelled = set(re.findall(r"^module (\S+)\(", models.read(), re.M))

    lines = []
    for name, ports in sorted(chains["black_boxes"].items()):
        lines.append(f"module {name} ({', '.join(port for port, _, _ in ports)});")
        for port, direction, bits in ports:
            lines.append(f"  {direction} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{port};")
        lines.append("endmodule\n")
    for name in chains["clock_gates"]:
        lines.append(CLOCK_GATE_MODEL.format(name=name))
    black_boxes = os.path.join(out, "black_boxes.v")
    with open(black_boxes, "w") as models:
        models.write("\n".join(lines))

    covered = modelled | set(chains["black_boxes"]) | set(chains["clock_gates"])
    missing = [name for name in chains["masters"] if name not in covered]
    if missing:
        fail(f"no model for {missing[:5]}")
    return [cells, black_boxes]


# COMPARISON

def arrival(sent, seen, delay, invert):
    """Bits of seen that match sent, delay edges later and inverted or not."""
    window = range(delay - 1, len(seen))
    good = sum(1 for j in window if seen[j] == str(int(sent[j - delay + 1]) ^ invert))
    return good, len(window)


def diagnose(sent, seen, length):
    if "x" in seen[length - 1:] or "z" in seen[length - 1:]:
        unknown = sum(1 for bit in seen[length - 1:] if bit in "xz")
        return f"{unknown} unknown bits at scan_out after {length} edges"
    for delay in range(1, len(seen) - PATTERN_BITS // 2):
        for invert in (0, 1):
            good, total = arrival(sent, seen, delay, invert)
            if good == total:
                return f"the pattern arrives after {delay} edges{' inverted' if invert else ''}"
    return "no delay and polarity reproduce the pattern"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in [args.database, BENCH] + ([args.netlist] if args.netlist else []):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # STRUCTURE
    chain_file = os.path.join(out, "chains.json")
    trace = run(["openroad", "-exit", "-no_splash", "-python", os.path.join(ROOT, "scripts/scan_chains.py"),
                 args.database, chain_file], os.path.join(out, "chains.log"))
    print("".join(line + "\n" for line in trace.splitlines() if line.startswith("scan_chains")), end="")
    with open(chain_file) as summary:
        chains = json.load(summary)
    design = chains["design"]

    faults = [f"chain {k} {c['fault']}" for k, c in chains["chains"].items() if "fault" in c]
    if chains["plain_flops"]:
        faults.append(f"flops without scan {chains['plain_flops']}")
    if chains["unchained_count"]:
        faults.append(f"{chains['unchained_count']} flops on no chain {chains['unchained']}")
    if chains["shared"]:
        faults.append(f"flops on two chains {chains['shared']}")
    checked = sorted((int(k) for k, c in chains["chains"].items() if "length" in c))
    through = sorted((int(k) for k, c in chains["chains"].items() if "through" in c))
    if not checked:
        faults.append("no chain of this level's own flops")
    for fault in faults:
        print(f"ERROR scan_shift {design}: {fault}")
    if faults:
        fail(f"{design}: {len(faults)} structural faults")

    # NETLIST AND MODELS
    netlist = args.netlist
    if netlist is None:
        netlist = os.path.join(out, f"{design}.v")
        environment = dict(os.environ, SCAN_DATABASE=os.path.abspath(args.database), SCAN_NETLIST=netlist)
        run(["openroad", "-exit", "-no_splash", os.path.join(ROOT, "scripts/scan_netlist.tcl")],
            os.path.join(out, "netlist.log"), env=environment)
    models = write_models(chains, out)

    # STIMULUS
    width = chains["scan_ports"]
    lengths = {k: chains["chains"][str(k)]["length"] for k in checked}
    cycles = max(lengths.values()) + PATTERN_BITS
    generator = random.Random(args.seed)
    sent = {k: [generator.randint(0, 1) for _ in range(cycles)] for k in checked}
    stimulus = os.path.join(out, "stimulus.mem")
    with open(stimulus, "w") as words:
        for n in range(cycles):
            words.write("".join(str(sent[k][n]) if k in sent else "0" for k in reversed(range(width))) + "\n")

    # SIMULATION
    image = os.path.join(out, "scan_shift.vvp")
    defines = [f"-DSCAN_TOP={design}", f"-DSCAN_WIDTH={width}"]
    if "fab_clk" in chains["clocks"]:
        defines.append("-DFAB_CLOCK")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + defines + [BENCH, netlist] + models,
        os.path.join(out, "compile.log"))
    response = os.path.join(out, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    run(["vvp", "-n", image, f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"],
        os.path.join(out, "run.log"), timeout=RUN_TIMEOUT_S)

    if not os.path.isfile(response):
        fail("the simulation wrote no response")
    with open(response) as words:
        rows = words.read().split()
    if len(rows) != cycles or any(not re.fullmatch(rf"[01xz]{{{width}}}", row) for row in rows):
        fail(f"{response} does not hold {cycles} words of {width} bits")
    seen = {k: "".join(row[width - 1 - k] for row in rows) for k in checked}

    # VERDICT
    failed = 0
    for k in checked:
        chain = chains["chains"][str(k)]
        invert = (chain["length"] + chain["inverted_links"]) % 2
        good, total = arrival(sent[k], seen[k], chain["length"], invert)
        if good == total:
            print(f"scan_shift {design}: chain {k}: {total} bits arrive after {chain['length']} edges"
                  f"{' inverted' if invert else ''}, as the {chain['length']} flops give")
        else:
            failed += 1
            print(f"ERROR scan_shift {design}: chain {k}: {total - good} of {total} bits wrong for "
                  f"{chain['length']} flops, {diagnose(sent[k], seen[k], chain['length'])}")
    if through:
        blocks = sorted({chains["chains"][str(k)]["through"].split("/")[0] for k in through})
        print(f"scan_shift {design}: chains {through[0]} to {through[-1]} enter {', '.join(blocks)}, "
              f"whose chains only the block's own run (check-scan-tile) shifts")
    if failed:
        fail(f"{design}: {failed} of {len(checked)} chains")
    print(f"PASS scan_shift {design}: {len(checked)} chains, {sum(lengths.values())} flops")


if __name__ == "__main__":
    main()
