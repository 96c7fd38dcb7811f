import argparse
import json
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Placed cells as name -> (master, x, y, orient) and routed nets as name -> routing text."""
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = COMPONENT.match(text)
                if match is None:
                    if text.startswith("-"):
                        raise SystemExit(f"FAIL eco_compare: unread component in {path}: {text[:120]}")
                    continue
                name, master, _, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
            else:
                if not text.startswith("-"):
                    continue
                name = text.split()[1]
                routing = ""
                for keyword in ("+ ROUTED", "+ FIXED", "+ COVER"):
                    if keyword in text:
                        routing = text[text.index(keyword):]
                        break
                nets[name] = routing
    if not cells or not nets:
        raise SystemExit(f"FAIL eco_compare: {path} has no placed cells or no nets")
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base_cells, base_nets = read_def(arguments.base)
    eco_cells, eco_nets = read_def(arguments.eco)
    with open(arguments.rerouted) as handle:
        chosen = {line.strip() for line in handle if line.strip()}

    def logic(cells):
        return {n: c for n, c in cells.items() if not FILL.match(c[0])}
    base_logic = logic(base_cells)
    eco_logic = logic(eco_cells)
    common = set(base_logic) & set(eco_logic)
    figures = {
        "cells_added": len(set(eco_logic) - set(base_logic)),
        "cells_removed": len(set(base_logic) - set(eco_logic)),
        "cells_resized": sum(1 for n in common if base_logic[n][0] != eco_logic[n][0]),
        "cells_moved": sum(1 for n in common if base_logic[n][1:] != eco_logic[n][1:]),
        "fill_cells_base": len(base_cells) - len(base_logic),
        "fill_cells_eco": len(eco_cells) - len(eco_logic),
    }
    changed = [n for n in set(base_nets) & set(eco_nets) if base_nets[n] != eco_nets[n]]
    outside = sorted(n for n in changed if n not in chosen)
    figures.update({
        "nets_added": len(set(eco_nets) - set(base_nets)),
        "nets_removed": len(set(base_nets) - set(eco_nets)),
        "nets_rerouted": len(changed),
        "nets_rerouted_in_changed_set": len(changed) - len(outside),
        "nets_rerouted_outside_changed_set": len(outside),
        "nets_outside_first": outside[:40],
        "cells_moved_first": sorted(n for n in common if base_logic[n][1:] != eco_logic[n][1:])[:40],
    })
    with open(arguments.out, "w") as handle:
        json.dump(figures, handle, indent=1)
    for key, value in figures.items():
        if not isinstance(value, list):
            print(f"{key} {value}")
    if outside:
        print("nets rerouted outside the changed set, first: " + " ".join(outside[:10]))


if __name__ == "__main__":
    sys.exit(main())
