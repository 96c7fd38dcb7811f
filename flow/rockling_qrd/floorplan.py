#!/usr/bin/env python3
import argparse
import math
import re
import sys
from fractions import Fraction
from pathlib import Path

# FLOORPLAN RULES (um)
TILES = 8
CHANNEL = Fraction("4.32")        # plain channel between neighbouring tiles
SIDE_MARGIN = Fraction("6.48")    # west and east rows beside the tile row
CORE_MARGIN = Fraction("2.16")    # die edge to core edge on every side
BANK_BAND = Fraction("8.64")      # rows between the bank tops and the tile row
MAX_CHANNEL = Fraction(10)
MAX_SIDE_MARGIN = Fraction(10)


def um(text):
    return Fraction(text)


def read_macro(path, name):
    text = Path(path).read_text()
    body = re.search(rf"MACRO\s+{name}\b(.*?)END\s+{name}\b", text, re.S)
    if body is None:
        sys.exit(f"floorplan: macro {name} not found in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    pins = {}
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body.group(1), re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", pin.group(2)))
        rects = [tuple(um(v) for v in r) for r in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
        pins[pin.group(1)] = (layers, rects)
    return um(size.group(1)), um(size.group(2)), pins


def read_pitches(tech_lef):
    text = Path(tech_lef).read_text()
    pitches = {}
    for layer in re.finditer(r"LAYER\s+(\S+)\s*\n(.*?)END\s+\1\b", text, re.S):
        pitch = re.search(r"PITCH\s+([\d.]+)", layer.group(2))
        if pitch and re.search(r"TYPE\s+ROUTING", layer.group(2)):
            pitches[layer.group(1)] = um(pitch.group(1))
    return pitches


def read_site(cell_lef, site):
    text = Path(cell_lef).read_text()
    body = re.search(rf"SITE\s+{site}\b(.*?)END\s+{site}\b", text, re.S)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    return um(size.group(1)), um(size.group(2))


def lcm(values):
    denominator = math.lcm(*(v.denominator for v in values))
    numerator = math.lcm(*(int(v * denominator) for v in values))
    return Fraction(numerator, denominator)


def snap_up(value, grid):
    return math.ceil(value / grid) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile_w, tile_h, tile_pins = read_macro(args.tile_lef, "qrd_tile")
    bank_w, bank_h, bank_pins = read_macro(args.bank_lef, "fakeregfile_128x64")
    pitches = read_pitches(args.tech_lef)
    site_w, row_h = read_site(args.cell_lef, args.site)

    if CHANNEL > MAX_CHANNEL or SIDE_MARGIN > MAX_SIDE_MARGIN:
        sys.exit("floorplan: channel or side margin above 10 um")

    # Placement grid of the macros
    # A macro origin sits on the site and row grid and on the track grid of every layer that
    # carries its pins, so each pin centre lands on a top-level track.
    vertical_layers = set()
    horizontal_layers = set()
    for macro_w, macro_h, pins in ((tile_w, tile_h, tile_pins), (bank_w, bank_h, bank_pins)):
        for layers, rects in pins.values():
            for x0, y0, x1, y1 in rects:
                if x0 <= 0 or x1 >= macro_w:
                    horizontal_layers |= layers
                else:
                    vertical_layers |= layers
    grid_x = lcm([site_w] + [pitches[layer] for layer in vertical_layers])
    grid_y = lcm([2 * row_h] + [pitches[layer] for layer in horizontal_layers])

    if tile_h % (2 * row_h) or tile_w % site_w:
        sys.exit(f"floorplan: tile {tile_w} x {tile_h} is off the placement grid")

    # Tile row, west to east, flush with the core's north edge
    pitch = snap_up(tile_w + CHANNEL, grid_x)
    channel = pitch - tile_w
    row_w = TILES * tile_w + (TILES - 1) * channel
    core_x0 = snap_up(CORE_MARGIN, grid_x)
    tile_x0 = snap_up(core_x0 + SIDE_MARGIN, grid_x)
    core_x1 = snap_up(tile_x0 + row_w + SIDE_MARGIN, site_w)
    die_x1 = core_x1 + (core_x0 - 0)

    # Bank strip under the row, banks flush with the core's south edge
    core_y0 = snap_up(CORE_MARGIN, grid_y)
    tile_y0 = snap_up(core_y0 + bank_h + BANK_BAND, grid_y)
    core_y1 = tile_y0 + tile_h
    die_y1 = core_y1 + core_y0

    # Rows stop half a channel short of every macro, so no row, tap or endcap is left in a channel.
    if channel / 2 % site_w:
        sys.exit(f"floorplan: half the channel ({float(channel / 2)} um) is off the site grid")
    if channel > MAX_CHANNEL or tile_x0 - core_x0 > MAX_SIDE_MARGIN:
        sys.exit("floorplan: channel or side margin above 10 um after snapping")

    values = {
        "DIE_AREA": f"0 0 {float(die_x1):.3f} {float(die_y1):.3f}",
        "CORE_AREA": f"{float(core_x0):.3f} {float(core_y0):.3f} {float(core_x1):.3f} {float(core_y1):.3f}",
        "TILE_ROW_X": f"{float(tile_x0):.3f}",
        "TILE_ROW_Y": f"{float(tile_y0):.3f}",
        "TILE_PITCH": f"{float(pitch):.3f}",
        "MACRO_GRID_X": f"{float(grid_x):.3f}",
        "MACRO_GRID_Y": f"{float(grid_y):.3f}",
        "MACRO_ROWS_HALO_X": f"{float(channel / 2):.3f}",
    }
    lines = [f"export {key} = {value}" for key, value in values.items()]
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"tile {float(tile_w)} x {float(tile_h)}, bank {float(bank_w)} x {float(bank_h)}")
    print(f"grid {float(grid_x)} x {float(grid_y)} (layers {sorted(vertical_layers)} {sorted(horizontal_layers)})")
    print(f"row {float(row_w)} wide, channel {float(channel)}, strip {float(tile_y0 - core_y0)} high")
    print(f"die {float(die_x1)} x {float(die_y1)}")


if __name__ == "__main__":
    main()
