#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["tests/models/ICGx1_ASAP7_75t_R.sv", "rtl/macro/fakeregfile_128x64.sv"]
BENCH = "tests/four_state/four_state_tb.sv"
RUN_TIMEOUT_S = 600


def fail(message):
    print(f"FAIL four_state: {message}")
    sys.exit(1)


def source_line(path, number):
    try:
        with open(os.path.join(ROOT, path)) as source:
            return source.read().splitlines()[number - 1].strip()
    except (OSError, IndexError):
        return "(line not readable)"


# Icarus reports "file:line: message", sometimes with the construct's name on
# a neighbouring line, so every such line is kept with its source text.
def parse_errors(log):
    found = []
    for line in log.splitlines():
        match = re.match(r"(\S+?):(\d+): (.*)", line)
        if match and re.search(r"error|sorry", match.group(3)) and "cannot be synthesized" not in match.group(3):
            found.append((match.group(1), int(match.group(2)), match.group(3)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/four_state"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the design file RTL")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    with open(os.path.join(ROOT, "design.json")) as description:
        files = json.load(description)["files"]
    replacements = dict(item.split("=", 1) for item in args.replace)
    unknown = set(replacements) - set(files)
    if unknown:
        fail(f"--replace names files outside the design: {sorted(unknown)}")
    sources = MODELS + [replacements.get(path, path) for path in files] + [BENCH]
    missing = [path for path in sources if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        fail(f"missing source files {missing}")
    for original, copy in replacements.items():
        print(f"four_state: {copy} stands in for {original}")

    # COMPILE
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    image = os.path.join(args.out, "four_state.vvp")
    # The RTL carries no timescale, so every file is given the bench's.
    command_file = os.path.join(args.out, "timescale.f")
    with open(command_file, "w") as commands:
        commands.write("+timescale+1ns/1ps\n")
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-gsupported-assertions", "-c", command_file, "-s", "four_state_tb", "-o", image]
        + sources,
        cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(args.out, "compile.log"), "w") as log:
        log.write(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        errors = parse_errors(compile_run.stdout + compile_run.stderr)
        for path, number, message in errors:
            print(f"ERROR four_state: {path}:{number}: {message}: {source_line(path, number)}")
        if not errors:
            print(compile_run.stdout + compile_run.stderr)
        fail(f"Icarus cannot compile the design ({len(errors)} messages, see {args.out}/compile.log)")

    # SIMULATE
    try:
        run = subprocess.run(["vvp", "-n", image], cwd=args.out, capture_output=True, text=True,
                             timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {RUN_TIMEOUT_S} s")
    output = run.stdout + run.stderr
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(output)
    print(output, end="")

    lines = output.splitlines()
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) four_state", line)]
    bench_errors = [line for line in lines if line.startswith("ERROR four_state")]
    armed = [re.match(r"four_state: checked from (\d+) ps \(core\) and (\d+) ps \(fab\)", line) for line in lines]
    armed = [match for match in armed if match]
    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode}")
    if len(armed) != 1:
        fail("the bench did not report when its checks started")
    checked_from = min(int(armed[0].group(1)), int(armed[0].group(2)))

    # RTL assertions see X on every input until the reset has acted, so only
    # those that fire later count.
    late, early = [], 0
    for number, line in enumerate(lines):
        if not line.startswith(("ERROR:", "FATAL:")):
            continue
        time = re.match(r"\s+Time: (\d+) ", lines[number + 1]) if number + 1 < len(lines) else None
        if time is None:
            fail(f"cannot read the time of RTL assertion line {number + 1}: {line}")
        if int(time.group(1)) < checked_from:
            early += 1
        else:
            late.append(f"{line.strip()} at {time.group(1)} ps")
    print(f"four_state: {early} RTL assertion messages before the reset acted, {len(late)} after")
    for line in late[:10]:
        print(f"ERROR four_state: {line}")

    if verdicts != ["PASS four_state"] or bench_errors or late:
        fail(f"{len(bench_errors)} unknown outputs or failed reads, {len(late)} RTL assertions, "
             f"bench verdict {verdicts or 'missing'}")
    print("PASS four_state: no control output unknown after reset")


if __name__ == "__main__":
    main()
