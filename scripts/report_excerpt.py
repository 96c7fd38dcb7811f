"""Short excerpt of a sign-off run for the run records (runs/reports).

Writes, from the report.json that 'signoff run' leaves in its --out folder, one
line for each check (status, items passed, seconds, notes) in the order of
the run, the items that name a figure asked for with --item, and the verdict.
Runs of 'make signoff' go side by side, so their console lines interleave in
make_signoff.log; report.json is each run's own. Exits 1 if the file is
missing or holds no checks.

    python3 scripts/report_excerpt.py REPORT_JSON --title TEXT [--item PREFIX ...]
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--item", action="append", default=[],
                        help="also print every item whose name starts with this")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR report_excerpt: {args.report}: {error}")
        return 1
    if not checks:
        print(f"ERROR report_excerpt: {args.report}: no checks")
        return 1
    print(f"# {args.title}")
    print(f"# written by scripts/report_excerpt.py from {report.get('name')}'s report.json")
    for name, check in checks.items():
        items = check.get("items") or []
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check["status"].upper()
        if status == "N/A":
            print(f"N/A   {name:12s} {'; '.join(check.get('notes') or [])}")
            continue
        seconds = check.get("seconds")
        timing = f", {seconds:.0f} s" if seconds is not None else ""
        print(f"{status:5s} {name:12s} {passed} of {len(items)} items passed{timing}")
        for note in check.get("notes") or []:
            print(f"        note: {note}")
        for item in items:
            if item.get("status") != "pass" or any(item["name"].startswith(p) for p in args.item):
                print(f"   {item['status']} {item['name']}: {item.get('text', '')}")
    not_run = report.get("not_run") or []
    print(f"verdict {report.get('verdict')}; release {report.get('release')}; not run: {', '.join(not_run) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
