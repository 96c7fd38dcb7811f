#!/usr/bin/env python3
"""Runs the extra bench runs of a sign-off configuration on the netlist benches that sign-off's
gatesim compiled, from three random starts and from all ones, as gatesim runs the locked runs."""
import argparse
import json
import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

STARTS = [("seed1", 1, 2), ("seed2", 2, 2), ("seed3", 3, 2), ("ones", 1, 1)]


def run(bench, plusargs, period, start, out, root, timeout):
    name, seed, reset = start
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", bench,
               f"+verilator+seed+{seed}", *plusargs, f"+period_ns={period}",
               f"+verilator+rand+reset+{reset}", f"+verilator+seed+{seed}"]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text, status = f"time-out after {timeout} s\n", None
    with open(out, "w") as log:
        log.write(" ".join(command) + "\n" + text)
    lines = text.splitlines()
    passed = status == 0 and lines.count("BENCH PASS") == 1 and not any(line.startswith("BENCH FAIL") for line in lines)
    first_fail = next((line for line in lines if line.startswith("BENCH FAIL")), "no BENCH PASS line")
    return passed, first_fail if not passed else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--gatesim", required=True, help="sign-off's gatesim folder of the configuration")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    root = os.getcwd()
    with open(args.config, "rb") as source:
        config = tomllib.load(source)
    with open(args.design) as source:
        design = json.load(source)
    period = design["clocks"][0]["period_ns"]
    runs = [plus.split() for bench in config.get("extra_bench", []) for plus in bench.get("plusargs", [])]
    if not runs:
        print(f"FAIL gatesim_extra: {args.config} has no extra bench run")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    jobs = []
    for netlist in ("synth", "final"):
        bench = os.path.join(args.gatesim, netlist, "obj", "bench")
        if not os.access(bench, os.X_OK):
            print(f"FAIL gatesim_extra: no compiled bench {bench}; run sign-off with gatesim first")
            sys.exit(1)
        for plusargs in runs:
            for start in STARTS:
                label = f"{netlist}.{'.'.join(p.lstrip('+') for p in plusargs)}.{start[0]}"
                jobs.append((label, bench, plusargs, start, os.path.join(args.out, label + ".log")))
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: (job[0], run(job[1], job[2], period, job[3], job[4], root,
                                                         args.timeout)), jobs))
    failed = [(label, why) for label, (passed, why) in results if not passed]
    for label, why in failed:
        print(f"FAIL gatesim_extra: {label}: {why}")
    if failed:
        sys.exit(1)
    print(f"PASS gatesim_extra: {len(results)} runs ({len(runs)} extra runs, synthesized and final netlists, "
          f"{len(STARTS)} starts each)")


if __name__ == "__main__":
    main()
