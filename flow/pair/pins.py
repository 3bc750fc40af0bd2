#!/usr/bin/env python3
# Port pair pin sides

import argparse
import json
import re
import sys
import tomllib

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


def port_bits(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"pins: module {top} not in {netlist}")
    header_end = text.index(");", start.end())
    body = text[header_end:text.index("endmodule", header_end)]
    bits = []
    for match in DECLARATION.finditer(body):
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if match.group(2) is None:
                bits.append(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
    return bits


def base(bit):
    return bit.split("[", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    with open(args.geometry) as handle:
        geometry = json.load(handle)
    pins = settings["pins"]
    sides = list(settings["sides"].items())
    bits = port_bits(args.netlist, args.top)

    # Work out the edge stretches
    x0, y0, x1, y1 = geometry["die"]
    middle = (y0 + y1) / 2
    gap = pins["corner_avoidance"]
    west_stretch = {sides[0][0]: (middle, y1 - gap), sides[1][0]: (y0 + gap, middle)}
    east_middle = (middle - 4 * gap, middle + 4 * gap)
    east_stretch = {sides[0][0]: (east_middle[1], y1 - gap), sides[1][0]: (y0 + gap, east_middle[0])}
    north_stretch = (x0 + gap, geometry["banks"]["x"] - gap)

    # Sort the ports into groups
    groups = []
    for side, prefix in sides:
        west = [re.compile(p.format(side=prefix)) for p in pins["west"]]
        east = [re.compile(p.format(side=prefix)) for p in pins["east"]]
        groups.append((f"{side} adapter link", "left", west_stretch[side], west))
        groups.append((f"{side} spine interface", "right", east_stretch[side], east))
    groups.append(("clock and core reset", "right", east_middle, [re.compile(p) for p in pins["east_middle"]]))
    groups.append(("ring in and scan", "bottom", None, [re.compile(p) for p in pins["south"]]))
    groups.append(("ring out", "top", north_stretch, [re.compile(p) for p in pins["north"]]))

    members = {name: [] for name, _, _, _ in groups}
    for bit in bits:
        matched = [name for name, _, _, patterns in groups if any(p.search(base(bit)) for p in patterns)]
        if len(matched) != 1:
            sys.exit(f"pins: port {bit} matches {len(matched)} groups {matched}")
        members[matched[0]].append(bit)

    # Write the pin commands
    lines = ["# Port pair pin sides, written by flow/pair/pins.py", ""]
    for name, edge, stretch, _ in groups:
        if not members[name]:
            sys.exit(f"pins: group {name} has no ports")
        region = f"{edge}:*" if stretch is None else f"{edge}:{stretch[0]:.3f}-{stretch[1]:.3f}"
        lines.append(f"# {name}")
        lines.append(f"set_io_pin_constraint -region {region} -pin_names {{{' '.join(members[name])}}}")
        print(f"pins: {name}: {len(members[name])} pins on {region}")
    lines.append("")
    lines.append("place_pins -hor_layers {%s} -ver_layers {%s} -corner_avoidance %s"
                 % (" ".join(pins["horizontal_layers"]), " ".join(pins["vertical_layers"]), gap))
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
