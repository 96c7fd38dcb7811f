#!/usr/bin/env python3
import argparse
import os
import re
import sys

AGREEMENT_PS = 10.0
KINDS = ("register", "port", "tile_pin")


def fail(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(1)


def read_endpoints(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    endpoints = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            match = re.fullmatch(r"(\S+) (\S+) (INF|-?\d+\.\d+)", line.strip())
            if match is None or match.group(1) not in KINDS:
                fail(f"{path}:{number} cannot be read: {line.strip()}")
            kind, name, slack = match.groups()
            if name in endpoints:
                fail(f"{path}:{number} repeats {name}")
            endpoints[name] = (kind, None if slack == "INF" else float(slack))
    if not endpoints:
        fail(f"{path} holds no endpoints")
    return endpoints


def compare(analysis, flat_path, model_path):
    flat, model = read_endpoints(flat_path), read_endpoints(model_path)
    faults = []
    only_flat, only_model = sorted(set(flat) - set(model)), sorted(set(model) - set(flat))
    if only_flat or only_model:
        faults.append(f"{len(only_flat)} endpoints only flat {only_flat[:3]}, {len(only_model)} only in the model {only_model[:3]}")

    worst = {kind: (0.0, "-") for kind in KINDS}
    unconstrained = 0
    for name in sorted(set(flat) & set(model)):
        kind, flat_slack = flat[name]
        model_slack = model[name][1]
        if flat_slack is None and model_slack is None:
            unconstrained += 1
            continue
        if flat_slack is None or model_slack is None:
            faults.append(f"{name} is timed only {'in the model' if flat_slack is None else 'flat'}")
            continue
        difference = flat_slack - model_slack
        if abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, name)
        if abs(difference) > AGREEMENT_PS:
            faults.append(f"{name}: flat {flat_slack:.1f} ps, model {model_slack:.1f} ps")

    timed = len(set(flat) & set(model)) - unconstrained
    for kind in KINDS:
        difference, name = worst[kind]
        print(f"flat_timing {analysis}: {kind} largest difference {difference:+.1f} ps at {name}")
    flat_worst = min((s for _, s in flat.values() if s is not None), default=None)
    model_worst = min((s for _, s in model.values() if s is not None), default=None)
    print(f"flat_timing {analysis}: {timed} endpoints compared, {unconstrained} unconstrained in both, "
          f"worst slack flat {flat_worst} ps, model {model_worst} ps")
    for fault in faults[:15]:
        print(f"ERROR flat_timing {analysis}: {fault}")
    if len(faults) > 15:
        print(f"ERROR flat_timing {analysis}: {len(faults) - 15} more")
    return timed, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="holds flat_slow.txt, model_slow.txt, flat_fast.txt and model_fast.txt")
    args = parser.parse_args()

    total, failed = 0, 0
    for corner, analysis in (("slow", "setup SS"), ("fast", "hold FF")):
        timed, faults = compare(analysis, os.path.join(args.directory, f"flat_{corner}.txt"),
                                os.path.join(args.directory, f"model_{corner}.txt"))
        total += timed
        failed += len(faults)
    if total == 0:
        fail("no endpoint is timed in both designs")
    if failed:
        fail(f"{failed} endpoints differ by more than {AGREEMENT_PS:.0f} ps or are missing, of {total}")
    print(f"PASS flat_timing: {total} endpoints agree within {AGREEMENT_PS:.0f} ps at SS setup and FF hold")


if __name__ == "__main__":
    main()
