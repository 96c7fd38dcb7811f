#!/usr/bin/env python3
"""Parasitics of the nets that cross a tile's edge, for flat timing of the top.

Flat timing reads the top's SPEF and the tile's SPEF once for each tile copy (read_spef -path).
A net that crosses a tile's edge is one net in the flat design, but each SPEF holds only its
own part of it: the top's wire up to the tile's pin, and the tile's wire from its port to the
cells inside. OpenSTA keeps one parasitic network a net, under the highest net of the
hierarchy, so the part read last replaced the others. With top-26 and tile-24, the net from
u_tile4's return_out_data[0] to u_tile3's return_in_data[0] kept only the tile's part, without
the top's wire and the next tile's input wire, and flat timing read that path 15.6 ps better
than the tile's views.

This script writes one D_NET for each top net that reaches a tile's pin: the top's part, with
the part of each tile copy joined at the pin. It is read after both SPEFs, under the top net's
name, and so replaces them for those nets. Coupling capacitances are grounded on this net's
side, as read_spef does without -keep_capacitive_coupling. Names in the output are full
hierarchical names, with the tile's instance path in front of the tile's own names.

Usage: stitch_spef.py --top TOP.spef --tile TILE.spef --tile-cell qrd_tile --out OUT.spef
Exits non-zero, with a line starting 'FAIL stitch_spef:', on anything it cannot read.
"""

import argparse
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


def fail(message):
    print(f"FAIL stitch_spef: {message}")
    sys.exit(1)


def read_spef(path):
    """Header lines, name map, and each D_NET as (name token, total, conn, caps, res)."""
    header = {}
    name_map = {}
    nets = []
    section = None
    net = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            key = fields[0]
            if net is None:
                if key in HEADER_KEYS:
                    header[key] = " ".join(fields[1:])
                elif key == "*NAME_MAP":
                    section = "map"
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif key == "*D_NET":
                    if len(fields) != 3:
                        fail(f"{path}:{number}: D_NET line '{line}'")
                    net = {"name": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
                    section = None
                elif key == "*R_NET":
                    fail(f"{path}:{number}: reduced nets are not read")
                elif section == "map":
                    if len(fields) != 2 or not key.startswith("*"):
                        fail(f"{path}:{number}: name map line '{line}'")
                    name_map[key] = fields[1]
                elif section == "ports" or key.startswith("*"):
                    continue
                else:
                    fail(f"{path}:{number}: unparsed line '{line}'")
                continue
            if key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                nets.append(net)
                net = None
                section = None
            elif section == "conn" and key in ("*I", "*P"):
                net["conn"].append(fields)
            elif section == "cap" and len(fields) in (3, 4):
                net["cap"].append(fields[1:])
            elif section == "res" and len(fields) == 4:
                net["res"].append(fields[1:])
            else:
                fail(f"{path}:{number}: unparsed line '{line}' in net {net['name']}")
    if net is not None:
        fail(f"{path}: net {net['name']} has no *END")
    for key in HEADER_KEYS:
        if key not in header:
            fail(f"{path}: header has no {key}")
    return header, name_map, nets


def resolve(token, name_map):
    return name_map.get(token, token) if token.startswith("*") else token


def split_node(token, delimiter):
    """(prefix, suffix) for 'prefix:suffix', or (token, None) for a port."""
    if delimiter in token:
        prefix, suffix = token.rsplit(delimiter, 1)
        return prefix, suffix
    return token, None


def own_nodes(net):
    """The nodes of a D_NET itself: its pins and ports, its resistors' ends and grounded caps.
    A coupling capacitance names one of these and a node of another net."""
    nodes = {fields[1] for fields in net["conn"]}
    for fields in net["res"]:
        nodes.update(fields[:2])
    for fields in net["cap"]:
        if len(fields) == 2:
            nodes.add(fields[0])
    return nodes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tile-cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_header, top_map, top_nets = read_spef(args.top)
    tile_header, tile_map, tile_nets = read_spef(args.tile)
    for key in HEADER_KEYS:
        if top_header[key] != tile_header[key]:
            fail(f"{key} is '{top_header[key]}' in the top's SPEF and '{tile_header[key]}' in the tile's")
    delimiter = top_header["*DELIMITER"]
    divider = top_header["*DIVIDER"]

    # The tile's port nets, by port name. A net with two ports would join two top nets into
    # one flat net, which this script does not build.
    tile_ports = {}
    for net in tile_nets:
        ports = [fields[1] for fields in net["conn"] if fields[0] == "*P"]
        if len(ports) > 1:
            fail(f"tile net {resolve(net['name'], tile_map)} joins the ports {', '.join(ports)}")
        if ports:
            tile_ports[resolve(ports[0], tile_map)] = net

    # Tile copies in the top: the instances that a D_NET's *CONN lists with the tile's cell.
    tiles = set()
    for net in top_nets:
        for fields in net["conn"]:
            if fields[0] == "*I" and "*D" in fields and fields[fields.index("*D") + 1] == args.tile_cell:
                tiles.add(split_node(fields[1], delimiter)[0])
    if not tiles:
        fail(f"no instance of {args.tile_cell} in the top's SPEF")

    out = []
    stitched = 0
    joined = 0
    for net in top_nets:
        edge_pins = [split_node(fields[1], delimiter) for fields in net["conn"]
                     if fields[0] == "*I" and split_node(fields[1], delimiter)[0] in tiles]
        if not edge_pins:
            continue
        net_token = net["name"]
        net_name = resolve(net_token, top_map)
        nodes = {}
        next_id = [1000000]

        def new_node():
            next_id[0] += 1
            return f"{net_name}{delimiter}{next_id[0]}"

        # Each tile pin becomes a node inside the stitched net.
        for inst, pin in edge_pins:
            nodes[(inst, pin)] = new_node()

        def top_node(token):
            prefix, suffix = split_node(token, delimiter)
            if suffix is None:
                return resolve(prefix, top_map)
            if prefix == net_token or resolve(prefix, top_map) == net_name:
                return f"{net_name}{delimiter}{suffix}"
            if (prefix, suffix) in nodes:
                return nodes[(prefix, suffix)]
            return f"{resolve(prefix, top_map)}{delimiter}{suffix}"

        conn = []
        caps = {}
        resistors = []
        for fields in net["conn"]:
            if fields[0] == "*I" and split_node(fields[1], delimiter)[0] in tiles:
                continue
            conn.append(" ".join([fields[0], top_node(fields[1])] + fields[2:]))
        own_names = {top_node(token) for token in own_nodes(net)}

        def add_cap(node, value):
            caps[node] = caps.get(node, 0.0) + value

        def add_caps(pairs, to_name, own_names):
            for fields in pairs:
                if len(fields) == 2:
                    add_cap(to_name(fields[0]), float(fields[1]))
                else:
                    first, second = to_name(fields[0]), to_name(fields[1])
                    if first in own_names:
                        add_cap(first, float(fields[2]))
                    elif second in own_names:
                        add_cap(second, float(fields[2]))
                    else:
                        fail(f"coupling capacitance {' '.join(fields)} names no node of net {net_name}")

        add_caps(net["cap"], top_node, own_names)
        for fields in net["res"]:
            resistors.append((top_node(fields[0]), top_node(fields[1]), fields[2]))

        for inst, pin in edge_pins:
            tile_net = tile_ports.get(pin)
            if tile_net is None:
                continue
            joined += 1
            inst_name = resolve(inst, top_map)
            tile_net_token = tile_net["name"]
            base = next_id[0]
            highest = [0]

            def tile_node(token, inst_name=inst_name, tile_net_token=tile_net_token, base=base,
                          highest=highest, pin=pin, inst=inst):
                prefix, suffix = split_node(token, delimiter)
                if suffix is None:
                    if resolve(prefix, tile_map) == pin:
                        return nodes[(inst, pin)]
                    return f"{inst_name}{divider}{resolve(prefix, tile_map)}"
                if prefix == tile_net_token:
                    if not suffix.isdigit():
                        fail(f"node {token} of tile net {resolve(tile_net_token, tile_map)}")
                    highest[0] = max(highest[0], int(suffix))
                    return f"{net_name}{delimiter}{base + int(suffix)}"
                return f"{inst_name}{divider}{resolve(prefix, tile_map)}{delimiter}{suffix}"

            for fields in tile_net["conn"]:
                if fields[0] == "*P":
                    continue
                conn.append(" ".join([fields[0], tile_node(fields[1])] + fields[2:]))
            tile_own_names = {tile_node(token) for token in own_nodes(tile_net)}
            add_caps(tile_net["cap"], tile_node, tile_own_names)
            for fields in tile_net["res"]:
                resistors.append((tile_node(fields[0]), tile_node(fields[1]), fields[2]))
            next_id[0] = base + highest[0] + 1

        total = sum(caps.values())
        out.append(f"*D_NET {net_name} {total:.6g}")
        out.append("*CONN")
        out.extend(conn)
        out.append("*CAP")
        out.extend(f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(caps.items(), 1))
        out.append("*RES")
        out.extend(f"{index} {a} {b} {value}" for index, (a, b, value) in enumerate(resistors, 1))
        out.append("*END")
        out.append("")
        stitched += 1

    if stitched == 0:
        fail("no top net reaches a tile's pin")
    with open(args.out, "w") as stream:
        stream.write('*SPEF "ieee 1481-1999"\n')
        stream.write('*DESIGN "stitched"\n*DATE ""\n*VENDOR ""\n*PROGRAM "scripts/stitch_spef.py"\n*VERSION ""\n')
        stream.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        for key in HEADER_KEYS:
            stream.write(f"{key} {top_header[key]}\n")
        stream.write("*L_UNIT 1 HENRY\n\n")
        stream.write("\n".join(out))
        stream.write("\n")
    print(f"stitch_spef: {stitched} top nets across {len(tiles)} tile copies, {joined} tile port nets joined, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
