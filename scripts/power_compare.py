#!/usr/bin/env python3
"""Power by unit before and after: two outputs of 'make report-power' side by side.

Each input is the text that scripts/power_breakdown.py prints for the tile and then the top
(build/checks/power/qrd_tile.txt and rockling_qrd.txt, or one file with both, as in
runs/reports/). The output is one reStructuredText list-table a level, with each unit's total
in mW before and after, and the power figures of the run. A line that is not understood, or a
level or figure missing from one side, stops the script with 'FAIL power_compare:'.

Usage: power_compare.py --before BEFORE.txt [MORE.txt] --after AFTER.txt [MORE.txt]
       [--before-name NAME] [--after-name NAME]
"""

import argparse
import re
import sys

UNIT_ROW = re.compile(r"^(?P<unit>\S.*?)\s+" + r"\s+".join([r"(-?\d+\.\d+)"] * 7) + r"$")
VALUE_ROW = re.compile(r"^(?P<name>[A-Za-z_][\w ()]*?)\s+(?P<value>-?\d+\.\d+)$")
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw")


def fail(message):
    print(f"FAIL power_compare: {message}")
    sys.exit(1)


def read_levels(paths):
    """Levels in the order of the files: each a dict of unit totals, single values and order."""
    levels = []
    level = None
    for path in paths:
        level = None
        with open(path) as stream:
            for number, raw in enumerate(stream, 1):
                line = raw.rstrip("\n")
                if not line.strip():
                    continue
                if line.startswith("power in mW on the workload run"):
                    level = {"units": {}, "values": {}, "order": []}
                    levels.append(level)
                    continue
                if level is None:
                    # Lines ahead of a file's first table (a note on the run) are kept out.
                    continue
                if line.startswith("unit "):
                    continue
                match = UNIT_ROW.match(line)
                if match:
                    unit = match.group("unit").strip()
                    level["units"][unit] = float(match.group(8))
                    level["order"].append(unit)
                    continue
                match = VALUE_ROW.match(line)
                if match:
                    level["values"][match.group("name").strip()] = float(match.group("value"))
                    continue
                fail(f"{path}:{number}: unparsed line '{line}'")
    if len(levels) != 2:
        fail(f"{len(levels)} power tables in {', '.join(paths)}, not 2 (tile, then top)")
    return levels


def table(title, before, after, before_name, after_name):
    rows = []
    # A unit with no cells of its own in one run (a bank's clock gates, new in release 1.3) has
    # no row there, and is shown as '-' on that side.
    for unit in after["order"] + [unit for unit in before["order"] if unit not in after["units"]]:
        rows.append((unit, before["units"].get(unit), after["units"].get(unit)))
    for name in FIGURES:
        if name not in before["values"] or name not in after["values"]:
            fail(f"{title}: figure {name} is missing in one run")
        rows.append((name, before["values"][name], after["values"][name]))
    blocks = [name for name in after["values"] if name not in FIGURES]
    for name in blocks:
        if name not in before["values"]:
            fail(f"{title}: '{name}' is in one run only")
        rows.append((name, before["values"][name], after["values"][name]))
    lines = [f".. list-table:: {title} (mW on the workload run, typical corner)", "   :header-rows: 1", "",
             "   * - unit", f"     - {before_name}", f"     - {after_name}", "     - change"]
    for name, old, new in rows:
        change = (new or 0.0) - (old or 0.0)
        lines += [f"   * - {name}", "     - -" if old is None else f"     - {old:.3f}",
                  "     - -" if new is None else f"     - {new:.3f}", f"     - {change:+.3f}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    args = parser.parse_args()
    before = read_levels(args.before)
    after = read_levels(args.after)
    print("..  Written by scripts/power_compare.py from two outputs of make report-power.\n")
    for title, old, new in (("qrd_tile", before[0], after[0]), ("rockling_qrd", before[1], after[1])):
        print(table(title, old, new, args.before_name, args.after_name))
        print()


if __name__ == "__main__":
    main()
