#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

from compare_timing import AGREEMENT_PS, CORNERS, MODES, SessionError, read_session

CHAIN = "tile to tile, chain link"
RETURN = "tile to tile, return hop"
OTHER_TILE = "tile to tile, other"
TOP_TO_TILE = "top to tile"
TILE_TO_TOP = "tile to top"
INPUTS = "input ports to registers"
OUTPUTS = "registers to output ports"
TOP_TO_TOP = "top to top"

# Paths are listed for every group but the top's own, which sign-off covers.
# An empty group among the required ones means that the startpoints were not
# resolved, so the report fails rather than hand off a blank section.
LISTED = (CHAIN, RETURN, OTHER_TILE, TOP_TO_TILE, TILE_TO_TOP, INPUTS, OUTPUTS)
REQUIRED = (CHAIN, RETURN, TOP_TO_TILE, TILE_TO_TOP, INPUTS, OUTPUTS)
GROUPS = LISTED + (TOP_TO_TOP,)
TILE = re.compile(r"u_tile(\d+)")


class ReportError(Exception):
    pass


def place(pin):
    if "/" not in pin:
        return "port", None
    match = TILE.fullmatch(pin.split("/", 1)[0])
    return ("tile", int(match.group(1))) if match else ("top", None)


def group_of(kind, endpoint, start):
    if kind == "port":
        return OUTPUTS
    start_place, start_tile = place(start)
    if start_place == "port":
        return INPUTS
    if kind == "register":
        return TILE_TO_TOP if start_place == "tile" else TOP_TO_TOP
    if start_place == "top":
        return TOP_TO_TILE
    step = place(endpoint)[1] - start_tile
    return {1: CHAIN, -1: RETURN}.get(step, OTHER_TILE)


# ONE SESSION PAIR
# Endpoints are joined by name. A tile input pin stands for every endpoint
# inside the tile that the pin reaches, as the view sees it. The group comes
# from the flat startpoint, or from the view's where only the view times it.
def join(flat, model):
    rows = []
    for name in sorted(set(flat) | set(model)):
        kind, flat_slack, flat_start = flat.get(name, (None, None, None))
        model_kind, model_slack, model_start = model.get(name, (None, None, None))
        kind = kind or model_kind
        start = flat_start or model_start
        if start is None:
            continue
        difference = None if flat_slack is None or model_slack is None else flat_slack - model_slack
        rows.append({"kind": kind, "endpoint": name, "start": start, "flat": flat_slack, "model": model_slack,
                     "difference": difference, "group": group_of(kind, name, start)})
    return rows


def slack_text(value):
    return "-" if value is None else f"{value:.1f}"


def difference_text(value):
    return "-" if value is None else f"{value:+.1f}"


def table(headers, rows, numeric):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = []
    for row in [headers] + rows:
        cells = [str(cell).rjust(width) if index in numeric else str(cell).ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


# Endpoints timed in either design, those that differ by more than the limit,
# and those that only one design times
def counts(rows):
    over = sum(1 for row in rows if row["difference"] is not None and abs(row["difference"]) > AGREEMENT_PS)
    one_sided = sum(1 for row in rows if row["difference"] is None)
    return len(rows), over, one_sided


def worst(rows, key):
    timed = [row for row in rows if row[key] is not None]
    return min(timed, key=lambda row: row[key]) if timed else None


def session_section(mode, analysis, flat_worst, model_worst, rows, paths, differences):
    title = f"{mode} mode, {analysis.split()[0]} at {analysis.split()[1]}"
    lines = [title, "-" * len(title), ""]
    lines += textwrap.wrap(f"Worst slack over the whole design, tile interiors included: flat {flat_worst[0]:.1f} ps "
                           f"at {flat_worst[1]}, views {model_worst[0]:.1f} ps at {model_worst[1]}.", 100)
    lines.append("")

    summary = []
    for group in GROUPS:
        members = [row for row in rows if row["group"] == group]
        if group in REQUIRED and not any(row["flat"] is not None for row in members):
            raise ReportError(f"{mode} {analysis}: no timed endpoint in the group {group}")
        if not members:
            continue
        worst_flat, worst_model = worst(members, "flat"), worst(members, "model")
        largest = max((row for row in members if row["difference"] is not None),
                      key=lambda row: abs(row["difference"]), default=None)
        summary.append([group, *counts(members),
                        slack_text(worst_flat and worst_flat["flat"]),
                        slack_text(worst_model and worst_model["model"]),
                        difference_text(largest and largest["difference"])])
    lines += table(["group", "endpoints", f"over {AGREEMENT_PS:.0f} ps", "one design only", "worst flat",
                    "worst views", "largest difference"], summary, {1, 2, 3, 4, 5, 6})
    lines.append("")

    for group in LISTED:
        members = sorted((row for row in rows if row["group"] == group and row["flat"] is not None),
                         key=lambda row: row["flat"])
        if not members:
            continue
        lines.append(f"Worst paths, {group}:")
        lines += table(["startpoint", "endpoint", "flat", "views", "difference"],
                       [[row["start"], row["endpoint"], slack_text(row["flat"]), slack_text(row["model"]),
                         difference_text(row["difference"])] for row in members[:paths]], {2, 3, 4})
        lines.append("")

    compared = sorted((row for row in rows if row["difference"] is not None),
                      key=lambda row: (-abs(row["difference"]), row["endpoint"]))
    lines.append("Largest differences:")
    lines += table(["endpoint", "group", "flat", "views", "difference"],
                   [[row["endpoint"], row["group"], slack_text(row["flat"]), slack_text(row["model"]),
                     difference_text(row["difference"])] for row in compared[:differences]], {2, 3, 4})
    lines.append("")

    # Bus bits and tile copies are folded, so that a whole bus reads as one line.
    one_sided = {}
    for row in rows:
        if row["difference"] is None:
            pattern = re.sub(r"\[\d+\]", "[*]", TILE.sub("u_tile*", row["endpoint"]))
            key = (pattern, "flat" if row["model"] is None else "views")
            one_sided[key] = one_sided.get(key, 0) + 1
    if one_sided:
        lines.append("Timed in one design only:")
        lines += table(["endpoints", "timed by", "count"],
                       [[pattern, design, count] for (pattern, design), count in sorted(one_sided.items())], {2})
        lines.append("")
    return lines, counts(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="endpoints of the check-flat-timing sessions")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--paths", type=int, default=5, help="worst paths listed per group")
    parser.add_argument("--differences", type=int, default=10, help="largest differences listed")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    title = "Flat timing of rockling_qrd against the qrd_tile views"
    introduction = (
        "The assembled top (its netlist with the qrd_tile netlist linked into u_tile0 to u_tile7, each copy "
        "with the tile's SPEF) is timed flat and again with every tile as its Liberty view. Setup is timed at "
        "SS and hold at FF, in func and in shift mode. Slacks are in ps. A difference is the flat slack minus "
        "the view's, so it is negative where flat timing is worse, and the two must agree within "
        f"{AGREEMENT_PS:.0f} ps.",
        "Every endpoint of the top is listed with the startpoint of its worst flat path. A path into a tile "
        "ends at the tile input pin that it enters, where the view has its check, so its slack is the worst "
        "of the paths through that pin. Startpoints inside a tile are the launching register's output pin. "
        "A slack of - means that the design does not time the endpoint.")
    lines = [title, "=" * len(title), ""]
    for paragraph in introduction:
        lines += textwrap.wrap(paragraph, 100) + [""]
    summary = []
    sections = []
    try:
        for corner, analysis in CORNERS:
            for mode in MODES:
                flat_worst, flat = read_session(args.directory, "flat", mode, corner)
                model_worst, model = read_session(args.directory, "model", mode, corner)
                section, totals = session_section(mode, analysis, flat_worst, model_worst,
                                                  join(flat, model), args.paths, args.differences)
                sections += section
                summary.append([mode, analysis, *totals, f"{flat_worst[0]:.1f}", f"{model_worst[0]:.1f}"])
    except (SessionError, ReportError) as error:
        print(f"FAIL flat_timing_report: {error}")
        sys.exit(1)

    lines += table(["mode", "analysis", "endpoints", f"over {AGREEMENT_PS:.0f} ps", "one design only",
                    "worst flat", "worst views"], summary, {2, 3, 4, 5, 6})
    lines.append("")
    lines += sections
    with open(args.out, "w") as report:
        report.write("\n".join(lines))
    print(f"flat_timing_report: {len(summary)} sections written to {args.out}")


if __name__ == "__main__":
    main()
