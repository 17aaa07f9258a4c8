#!/usr/bin/env python3
"""Split the top's and the tile's SPEF for flat timing, with each net across the tile's edge in one piece."""

import argparse
import re
import sys
from pathlib import Path

# OpenSTA keeps a net's parasitics only when its driver is a node of them. A
# net across the tile's edge is in two files, the top's (up to the tile pin)
# and the tile's (from the pin), and read apart with read_spef -path neither
# half is used for a driver inside the tile, while the tile's half is dropped
# for a driver in the top. Such nets are joined here at the tile pin and
# written whole under the top's net name, and both files lose them.


def unescape(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.end = None
        self.conns = []
        self.caps = []
        self.resistors = []


def read_spef(path):
    """Header lines, name map and nets (with the line span of each D_NET) of one SPEF file."""
    lines = path.read_text(errors="replace").splitlines()
    header = {}
    names = {}
    nets = []
    section = None
    net = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        keyword = words[0]
        if net is None:
            if keyword == "*D_NET":
                net = Net(expand(words[1], names), number)
                section = None
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = keyword
            elif section == "names" and re.fullmatch(r"\*\d+", keyword) and len(words) == 2:
                names[keyword] = words[1]
            elif keyword.startswith("*") and not re.fullmatch(r"\*\d+", keyword):
                header[keyword] = words[1:]
                section = None
            elif section is None or section == "names":
                sys.exit(f"flat_spef: {path}:{number + 1}: cannot read '{line.strip()}'")
            continue
        if keyword in ("*CONN", "*CAP", "*RES"):
            section = keyword
        elif keyword == "*END":
            net.end = number
            nets.append(net)
            net = None
        elif section == "*CONN" and keyword in ("*P", "*I") and len(words) >= 3:
            net.conns.append((keyword, expand(words[1], names), " ".join(words[2:])))
        elif section == "*CAP" and len(words) == 3:
            net.caps.append((expand(words[1], names), None, float(words[2])))
        elif section == "*CAP" and len(words) == 4:
            net.caps.append((expand(words[1], names), expand(words[2], names), float(words[3])))
        elif section == "*RES" and len(words) == 4:
            net.resistors.append((expand(words[1], names), expand(words[2], names), float(words[3])))
        else:
            sys.exit(f"flat_spef: {path}:{number + 1}: cannot read '{line.strip()}' in {section or 'D_NET'}")
    if net is not None:
        sys.exit(f"flat_spef: {path}: net {net.name} has no *END")
    if not nets:
        sys.exit(f"flat_spef: {path} holds no D_NET")
    return lines, header, nets


def expand(name, names):
    """A name with its *N prefix taken from the name map."""
    match = re.match(r"(\*\d+)(.*)", name)
    if not match:
        return name
    if match.group(1) not in names:
        sys.exit(f"flat_spef: {match.group(1)} is not in the name map")
    return names[match.group(1)] + match.group(2)


def without(lines, nets, path):
    """The file with the given nets' D_NET blocks left out."""
    drop = set()
    for net in nets:
        drop.update(range(net.start, net.end + 1))
    path.write_text("\n".join(line for number, line in enumerate(lines) if number not in drop) + "\n")


def joined_net(name, top_net, pins, tile_ports, delimiter, divider):
    """D_NET lines of one net across the tile's edge, from the top's part (if any) and the tiles' parts."""
    ids = {}

    def node_name(key):
        if key not in ids:
            ids[key] = f"{name}{delimiter}{len(ids) + 1}"
        return ids[key]

    conns = []
    caps = {}
    resistors = []
    junctions = {f"{instance}{delimiter}{pin}" for instance, pin in pins}
    parts = []
    if top_net is not None:
        top_pins = {node for _, node, _ in top_net.conns}
        plain = {unescape(node) for node in junctions}

        def top_node(node):
            if unescape(node) in plain:
                return node_name(("junction", unescape(node)))
            return node if node in top_pins else node_name(("top", node))

        conns += [(kind, node, rest) for kind, node, rest in top_net.conns if unescape(node) not in plain]
        parts.append((top_net, top_node))
    for instance, pin in pins:
        tile_net, port_node = tile_ports[pin]
        tile_pins = {node for kind, node, _ in tile_net.conns if kind == "*I"}

        def tile_node(node, instance=instance, pin=pin, port_node=port_node, tile_pins=tile_pins):
            if node == port_node:
                return node_name(("junction", unescape(f"{instance}{delimiter}{pin}")))
            if node in tile_pins:
                return f"{instance}{divider}{node}"
            return node_name((instance, node))

        for kind, node, rest in tile_net.conns:
            if kind == "*I":
                conns.append(("*I", tile_node(node), rest))
            elif node != port_node:
                sys.exit(f"flat_spef: the tile's net {tile_net.name} reaches two ports, {port_node} and {node}")
        parts.append((tile_net, tile_node))

    # Coupling is kept as capacitance to ground on this net's own node
    for net, rename in parts:
        own = {node for _, node, _ in net.conns}
        for first, second, value in net.caps:
            local = first
            if second is not None and first not in own and not first.startswith(net.name + delimiter):
                local = second
            key = rename(local)
            caps[key] = caps.get(key, 0.0) + value
        for first, second, value in net.resistors:
            resistors.append((rename(first), rename(second), value))

    lines = [f"*D_NET {name} {sum(caps.values()):.6g}", "*CONN"]
    lines += [f"{kind} {node} {rest}" for kind, node, rest in conns]
    lines.append("*CAP")
    lines += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(caps.items(), 1)]
    lines.append("*RES")
    lines += [f"{index} {first} {second} {value:.6g}" for index, (first, second, value) in enumerate(resistors, 1)]
    return lines + ["*END", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, type=Path)
    parser.add_argument("--tile", required=True, type=Path)
    parser.add_argument("--instances", required=True, nargs="+", help="the tile instances' names in the netlist")
    parser.add_argument("--out", required=True, type=Path, help="folder for top_inner.spef, tile_inner.spef and boundary.spef")
    arguments = parser.parse_args()

    top_lines, top_header, top_nets = read_spef(arguments.top)
    tile_lines, tile_header, tile_nets = read_spef(arguments.tile)
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if "".join(top_header.get(key, [])) != "".join(tile_header.get(key, [])):
            sys.exit(f"flat_spef: {key} differs: {top_header.get(key)} in the top, {tile_header.get(key)} in the tile")
    divider = top_header["*DIVIDER"][0]
    delimiter = top_header["*DELIMITER"][0]

    # Tile nets that reach a port, by port
    tile_ports = {}
    for net in tile_nets:
        for kind, node, _ in net.conns:
            if kind == "*P":
                tile_ports[unescape(node)] = (net, node)

    # Top nets that reach a tile pin, with the instance's spelling in the top's file
    instances = {unescape(name) for name in arguments.instances}
    spelling = {}
    joined = {}
    for net in top_nets:
        for kind, node, _ in net.conns:
            instance, _, pin = node.rpartition(delimiter)
            if kind == "*I" and unescape(instance) in instances:
                spelling[unescape(instance)] = instance
                if unescape(pin) not in tile_ports:
                    sys.exit(f"flat_spef: {node} in the top's net {net.name} is no port of the tile's SPEF")
                joined.setdefault(net.name, (net, []))[1].append((instance, unescape(pin)))
    if set(spelling) != instances:
        sys.exit(f"flat_spef: no net of the top's SPEF reaches {sorted(instances - set(spelling))[:3]}")

    # Each joined net: the top's part and one tile part for every tile pin on
    # it. A tile pin that the top leaves open keeps the tile's part alone,
    # under the instance's own net name.
    pieces = [(name, top_net, pins) for name, (top_net, pins) in joined.items()]
    reached = {(unescape(instance), pin) for _, _, pins in pieces for instance, pin in pins}
    for instance in sorted(spelling.values()):
        for pin, (tile_net, _) in sorted(tile_ports.items()):
            if (unescape(instance), pin) not in reached:
                pieces.append((f"{instance}{divider}{tile_net.name}", None, [(instance, pin)]))
    out = []
    for name, top_net, pins in pieces:
        out += joined_net(name, top_net, pins, tile_ports, delimiter, divider)
    open_pins = len(pieces) - len(joined)

    arguments.out.mkdir(parents=True, exist_ok=True)
    without(top_lines, [net for net, _ in joined.values()], arguments.out / "top_inner.spef")
    without(tile_lines, [net for net, _ in tile_ports.values()], arguments.out / "tile_inner.spef")
    header = [line for line in top_lines[:top_nets[0].start]
              if not re.match(r"\s*\*\d+\s", line) and not line.strip().startswith("*NAME_MAP")]
    (arguments.out / "boundary.spef").write_text("\n".join(header + out) + "\n")
    print(f"flat_spef: {len(joined)} nets joined across {len(instances)} tile instances, {open_pins} tile pins "
          f"open at the top, {len(top_nets) - len(joined)} nets left in the top, "
          f"{len(tile_nets) - len(tile_ports)} in the tile")


if __name__ == "__main__":
    main()
