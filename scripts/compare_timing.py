#!/usr/bin/env python3
import argparse
import os
import re
import sys

AGREEMENT_PS = 10.0
KINDS = ("register", "port", "tile_pin")
MODES = ("func", "shift")
CORNERS = (("slow", "setup SS"), ("fast", "hold FF"))
HEADER = re.compile(r"session (\S+) (\S+) (\S+) (setup|hold) (-?\d+\.\d+) (\S+)")
LINE = re.compile(r"(\S+) (\S+) (INF|-?\d+\.\d+) (\S+)")


class SessionError(Exception):
    pass


# ENDPOINT FILES
# One file a session, named design_mode_corner.txt. The first line names the
# session and its worst slack over the whole design, and every other line an
# endpoint with its slack and the startpoint of its worst path.
def session_path(directory, design, mode, corner):
    return os.path.join(directory, f"{design}_{mode}_{corner}.txt")


def read_session(directory, design, mode, corner):
    path = session_path(directory, design, mode, corner)
    if not os.path.isfile(path):
        raise SessionError(f"{path} is missing")
    endpoints = {}
    with open(path) as report:
        header = HEADER.fullmatch(report.readline().strip())
        if header is None or header.group(1, 2, 3) != (design, mode, corner):
            raise SessionError(f"{path}:1 does not name the session {design} {mode} {corner}")
        worst = (float(header.group(5)), header.group(6))
        for number, line in enumerate(report, 2):
            match = LINE.fullmatch(line.strip())
            if match is None or match.group(1) not in KINDS:
                raise SessionError(f"{path}:{number} cannot be read: {line.strip()}")
            kind, name, slack, start = match.groups()
            if name in endpoints:
                raise SessionError(f"{path}:{number} repeats {name}")
            if (slack == "INF") != (start == "-"):
                raise SessionError(f"{path}:{number} has a startpoint only with a slack: {line.strip()}")
            endpoints[name] = (kind, None if slack == "INF" else float(slack), None if start == "-" else start)
    if not endpoints:
        raise SessionError(f"{path} holds no endpoints")
    return worst, endpoints


def fail(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(1)


# COMPARISON
def compare(label, flat, model):
    faults = []
    only_flat, only_model = sorted(set(flat) - set(model)), sorted(set(model) - set(flat))
    if only_flat or only_model:
        faults.append(f"{len(only_flat)} endpoints only flat {only_flat[:3]}, "
                      f"{len(only_model)} only in the model {only_model[:3]}")

    worst = {kind: (0.0, "-") for kind in KINDS}
    unconstrained = 0
    over = 0
    one_sided = 0
    for name in sorted(set(flat) & set(model)):
        kind, flat_slack, _ = flat[name]
        model_slack = model[name][1]
        if flat_slack is None and model_slack is None:
            unconstrained += 1
            continue
        if flat_slack is None or model_slack is None:
            one_sided += 1
            faults.append(f"{name} is timed only {'in the model' if flat_slack is None else 'flat'}")
            continue
        difference = flat_slack - model_slack
        if abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, name)
        if abs(difference) > AGREEMENT_PS:
            over += 1
            faults.append(f"{name}: flat {flat_slack:.1f} ps, model {model_slack:.1f} ps")

    timed = len(set(flat) & set(model)) - unconstrained
    for kind in KINDS:
        difference, name = worst[kind]
        print(f"flat_timing {label}: {kind} largest difference {difference:+.1f} ps at {name}")
    flat_worst = min((slack for _, slack, _ in flat.values() if slack is not None), default=None)
    model_worst = min((slack for _, slack, _ in model.values() if slack is not None), default=None)
    print(f"flat_timing {label}: {timed} endpoints compared, {unconstrained} unconstrained in both, "
          f"worst slack flat {flat_worst} ps, model {model_worst} ps, {over} differ by more than {AGREEMENT_PS:.0f} ps, "
          f"{one_sided} timed in one design only")
    for fault in faults[:15]:
        print(f"ERROR flat_timing {label}: {fault}")
    if len(faults) > 15:
        print(f"ERROR flat_timing {label}: {len(faults) - 15} more")
    return timed, faults


# In shift mode scan_en holds every scan flop on its scan input, so the data
# inputs are timed in func mode only. Scan inputs should be timed in both, and
# those that are not are counted apart.
def mode_coverage(analysis, flat_by_mode):
    timed = {mode: {name for name, (_, slack, _) in endpoints.items() if slack is not None}
             for mode, endpoints in flat_by_mode.items()}
    func_only = sorted(timed["func"] - timed["shift"])
    shift_only = sorted(timed["shift"] - timed["func"])
    scan_inputs = [name for name in func_only
                   if name.endswith("/SI") or "/scan_in[" in name or name.startswith("scan_out[")]
    print(f"flat_timing {analysis}: {len(func_only)} endpoints timed flat in func mode only, "
          f"{len(scan_inputs)} of them on the scan path {scan_inputs[:3]}, "
          f"{len(shift_only)} in shift mode only {shift_only[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="holds the endpoints of every session, as design_mode_corner.txt")
    args = parser.parse_args()

    total, failed, counts = 0, 0, []
    for corner, analysis in CORNERS:
        flat_by_mode = {}
        for mode in MODES:
            try:
                _, flat = read_session(args.directory, "flat", mode, corner)
                _, model = read_session(args.directory, "model", mode, corner)
            except SessionError as error:
                fail(str(error))
            timed, faults = compare(f"{mode} {analysis}", flat, model)
            flat_by_mode[mode] = flat
            total += timed
            failed += len(faults)
            counts.append(f"{mode} {analysis} {len(faults)} of {timed}")
        mode_coverage(analysis, flat_by_mode)

    if total == 0:
        fail("no endpoint is timed in both designs")
    if failed:
        fail(f"{failed} endpoints differ by more than {AGREEMENT_PS:.0f} ps or are missing, of {total} "
             f"({', '.join(counts)})")
    print(f"PASS flat_timing: {total} endpoints agree within {AGREEMENT_PS:.0f} ps in func and shift mode "
          f"at SS setup and FF hold")


if __name__ == "__main__":
    main()
