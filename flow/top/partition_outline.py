#!/usr/bin/env python3
# Planned partition outline

import argparse
import json
import sys
import tomllib

SIDES = ("lane", "proto")
WEST_FIELDS = ("rx_", "tx_")
SOUTH_PORTS = ("ring_in_", "ring_clk", "ring_rst_n", "scan_en", "scan_in")
NORTH_PORTS = ("ring_out_", "scan_out")


def port_bits(ports):
    bits = []
    for name, port in ports.items():
        width = len(port["bits"])
        if width == 1:
            bits.append((name, port["direction"]))
        else:
            bits.extend((f"{name}[{i}]", port["direction"]) for i in range(width))
    return bits


def edge_of(name):
    if name.startswith(SOUTH_PORTS):
        return "south"
    if name.startswith(NORTH_PORTS):
        return "north"
    for side in SIDES:
        if name.startswith(tuple(f"{side}_{field}" for field in WEST_FIELDS)):
            return "west"
    return "east"


def spread(names, low, high, pitch, offset):
    """Centres on the track grid, evenly over [low, high]."""
    if not names:
        return []
    step = (high - low) / len(names)
    centres = []
    for i in range(len(names)):
        wanted = low + (i + 0.5) * step
        track = round((wanted - offset) / pitch)
        centres.append(offset + track * pitch)
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="port list in the JSON layout of Yosys")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    plan = settings["partition_plan"]
    width, height = plan["width"], plan["height"]
    ports = json.load(open(args.ports))["modules"]["port_pair"]["ports"]

    # Sort the bits by edge and half
    edges = {"west": {"lane": [], "proto": []}, "east": {"lane": [], "proto": [], "core": []},
             "south": {"all": []}, "north": {"all": []}}
    for name, direction in port_bits(ports):
        edge = edge_of(name)
        if edge in ("south", "north"):
            edges[edge]["all"].append((name, direction))
        else:
            half = next((side for side in SIDES if name.startswith(side + "_")), "core")
            edges[edge][half].append((name, direction))

    # Place lane pins on the north half, proto on the south half
    horizontal, vertical = plan["pin_layer_horizontal"], plan["pin_layer_vertical"]
    h_pitch, h_offset = plan["horizontal_track"]
    v_pitch, v_offset = plan["vertical_track"]
    depth = plan["pin_depth"]
    pins = []
    for edge, x in (("west", 0.0), ("east", width)):
        middle = height / 2
        core = edges[edge].get("core", [])
        halves = [("lane", middle + 2.0, height - 1.0), ("proto", 1.0, middle - 2.0)]
        for half, low, high in halves:
            names = edges[edge][half]
            for (name, direction), y in zip(names, spread(names, low, high, h_pitch, h_offset)):
                pins.append((name, direction, horizontal, edge, x, y))
        for (name, direction), y in zip(core, spread(core, middle - 1.5, middle + 1.5, h_pitch, h_offset)):
            pins.append((name, direction, horizontal, edge, x, y))
    for edge, y in (("south", 0.0), ("north", height)):
        names = edges[edge]["all"]
        for (name, direction), x in zip(names, spread(names, width * 0.55, width - 2.0, v_pitch, v_offset)):
            pins.append((name, direction, vertical, edge, x, y))

    # Write the abstract
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO port_pair",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN port_pair 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    half_width = plan["pin_width"] / 2
    for name, direction, layer, edge, x, y in pins:
        if edge == "west":
            rect = (0.0, y - half_width, depth, y + half_width)
        elif edge == "east":
            rect = (width - depth, y - half_width, width, y + half_width)
        elif edge == "south":
            rect = (x - half_width, 0.0, x + half_width, depth)
        else:
            rect = (x - half_width, height - depth, x + half_width, height)
        use = "CLOCK" if name in ("clk", "ring_clk") else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;",
                  "    PORT", f"      LAYER {layer} ;",
                  "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect), "    END", f"  END {name}"]

    # Add the supply straps on the top layer of the partition
    supply_layer = plan["supply_layer"]
    strap_width, strap_pitch = plan["supply_width"], plan["supply_pitch"]
    straps = {"VDD": [], "VSS": []}
    y = strap_pitch / 2
    net = "VDD"
    while y + strap_width / 2 < height - 0.5:
        straps[net].append(y)
        net = "VSS" if net == "VDD" else "VDD"
        y += strap_pitch / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {supply_layer} ;"]
        lines += [f"        RECT 0.000 {y - strap_width / 2:.3f} {width:.3f} {y + strap_width / 2:.3f} ;"
                  for y in straps[net]]
        lines += ["    END", f"  END {net}"]

    # Block the routing layers inside the pin depth
    inner = (depth + 0.1, depth + 0.1, width - depth - 0.1, height - depth - 0.1)
    lines.append("  OBS")
    for layer in plan["blocked_layers"]:
        lines.append(f"    LAYER {layer} ;")
        if layer != supply_layer:
            lines.append("      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*inner))
            continue
        # Leave the straps themselves open to the vias from above
        edges = sorted(y for net in straps.values() for y in net)
        low = inner[1]
        for y in edges:
            high = y - strap_width / 2 - 0.1
            if high > low:
                lines.append(f"      RECT {inner[0]:.3f} {low:.3f} {inner[2]:.3f} {high:.3f} ;")
            low = y + strap_width / 2 + 0.1
        if inner[3] > low:
            lines.append(f"      RECT {inner[0]:.3f} {low:.3f} {inner[2]:.3f} {inner[3]:.3f} ;")
    lines += ["  END", "END port_pair", "END LIBRARY", ""]
    open(args.output, "w").write("\n".join(lines))
    print(f"partition_outline: {len(pins)} pins on a {width} x {height} um outline, {args.output}")


if __name__ == "__main__":
    sys.exit(main())
