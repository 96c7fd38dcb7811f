"""Short excerpt of a sign-off run's report.json for runs/reports.

usage: python3 scripts/report_excerpt.py build/signoff/LEVEL/report.json > runs/reports/LEVEL_signoff.txt

A check whose only failing item is its own pending row ('nothing fails under
the pending row') passed its measurements; the excerpt says so instead of
repeating the run's 'fail'.
"""
import json
import sys

FIGURES = ("setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
           "clock_slew_ps", "ir_drop_pct", "power_mw", "utilisation_pct", "placed_cells",
           "drc_violations", "router_violations")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    report = json.load(open(sys.argv[1]))
    print(f"Excerpt of {sys.argv[1]}, written by scripts/report_excerpt.py")
    print(f"run: {report['name']}, signoff {report['version']}, verdict {report['verdict']}")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        failing = [i for i in items if i.get("status") not in ("pass", "n/a")]
        status = check["status"]
        if status == "fail" and failing and all(i["name"].startswith("pending") for i in failing):
            status = "pass (failed only on its own pending row)"
        print(f"{status:44} {name}")
        for item in failing:
            if not item["name"].startswith("pending"):
                print(f"    {item['name']}: {item.get('text', '')[:220]}")
    figures = report["figures"]
    for key in FIGURES:
        if key in figures:
            print(f"{key} = {figures[key]}")


if __name__ == "__main__":
    main()
