#!/usr/bin/env python3
# Port pair floorplan geometry

import argparse
import json
import math
import re
import sys
import tomllib

GRID = 0.001


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def um(value):
    return round(round(value / GRID) * GRID, 3)


def lef_size(path, name):
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"^(?:MACRO|SITE)\s+%s\b(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
    if not block:
        sys.exit(f"floorplan: {name} not in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def macro_instances(netlist, master):
    with open(netlist) as handle:
        text = handle.read()
    names = re.findall(r"^\s*%s\s+(\\\S+|\w+)\s*\(" % re.escape(master), text, re.M)
    return sorted(name.lstrip("\\") for name in names)


def by_side(instances, sides, master):
    result = {}
    for side, prefix in sides.items():
        result[side] = [name for name in instances if re.search(r"(^|[._])%s[._]" % prefix, name)]
    claimed = sum(len(names) for names in result.values())
    if claimed != len(instances):
        sys.exit(f"floorplan: {master} instances not matched to one side each: {instances}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--table-lef", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    with open(args.counts) as handle:
        counts = json.load(handle)
    outline = settings["outline"]
    banks = settings["banks"]
    tables = settings["tables"]
    sides = settings["sides"]

    # Read sizes
    site_width, row_height = lef_size(args.cell_lef, "asap7sc7p5t")
    bank_width, bank_height = lef_size(args.bank_lef, banks["master"])
    table_width, table_height = lef_size(args.table_lef, tables["master"])

    # Find the macros
    bank_names = by_side(macro_instances(args.netlist, banks["master"]), sides, banks["master"])
    table_names = by_side(macro_instances(args.netlist, tables["master"]), sides, tables["master"])
    for side in sides:
        if len(bank_names[side]) != 2 or len(table_names[side]) != 1:
            sys.exit(f"floorplan: side {side} needs two banks and one table, has "
                     f"{bank_names[side]} and {table_names[side]}")

    # Size the core from the synthesized area
    cell_area = counts["cell_area_um2"]
    macro_area = counts["macro_area_um2"]
    core_area = (cell_area + macro_area) / outline["utilization"]
    height = outline["core_height"]
    if height < bank_height + outline["min_south_strip"] or abs(snap_up(height, outline["height_step"]) - height) > 1e-6:
        sys.exit(f"floorplan: core height {height} must be a multiple of {outline['height_step']} um "
                 f"and leave {outline['min_south_strip']} um under the banks")
    width = snap_up(core_area / height, outline["width_step"])
    margin_x, margin_y = outline["core_margin_x"], outline["core_margin_y"]
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)
    print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"core {width:.3f} x {height:.3f} um, utilization {(cell_area + macro_area) / (width * height):.3f}")

    # Place the bank pairs in the middle, as near the north core edge as the macro step allows
    # Each pair faces its pins across the channel: the west bank mirrored (MY), the east one in R0.
    channel = banks["channel"]
    cluster_width = 4 * bank_width + 2 * channel + banks["pair_gap"]
    cluster_x = snap_down(core[0] + (width - cluster_width) / 2, site_width * 8)
    bank_y = snap_down(core[3] - bank_height, outline["height_step"])
    placements = []
    x = cluster_x
    for side in sides:
        west_bank, east_bank = bank_names[side]
        placements.append((west_bank, x, bank_y, "MY"))
        placements.append((east_bank, x + bank_width + channel, bank_y, "R0"))
        x += 2 * bank_width + channel + banks["pair_gap"]
    cluster_east = x - banks["pair_gap"]

    # Place the tables near the west edge, lane in the north half and proto in the south half
    table_x = snap_up(core[0] + tables["west_offset"], site_width)
    room = cluster_x - (table_x + table_width + tables["halo"])
    if room < 14.0:
        sys.exit(f"floorplan: only {room:.2f} um of rows between the tables and the banks; rows under 14 um get no taps")
    halves = {"lane": (core[1] + core[3]) / 2 + height / 4, "proto": (core[1] + core[3]) / 2 - height / 4}
    for side, names in table_names.items():
        centre = halves.get(side, (core[1] + core[3]) / 2)
        table_y = snap_down(centre - table_height / 2, outline["height_step"])
        placements.append((names[0], table_x, table_y, "R0"))

    # Write the layout commands
    with open(args.outline, "w") as handle:
        handle.write("# Port pair outline, written by flow/pair/floorplan.py\n\n")
        handle.write("initialize_floorplan -site asap7sc7p5t -die_area {%s} -core_area {%s}\n"
                     % (" ".join(str(um(v)) for v in die), " ".join(str(um(v)) for v in core)))
    with open(args.macros, "w") as handle:
        handle.write("# Port pair macros, written by flow/pair/floorplan.py\n\n")
        for name, x, y, orientation in placements:
            handle.write("place_macro -macro_name {%s} -location {%s %s} -orientation %s\n"
                         % (name, um(x), um(y), orientation))

    # Write the geometry for the pins and the checks
    geometry = {
        "die": [um(v) for v in die],
        "core": [um(v) for v in core],
        "utilization": round((cell_area + macro_area) / (width * height), 4),
        "banks": {"x": um(cluster_x), "east": um(cluster_east), "y": um(bank_y), "top": um(bank_y + bank_height),
                  "channel": channel, "halo": banks["halo"]},
        "tables": {"halo": tables["halo"]},
        "macros": [{"name": n, "x": um(x), "y": um(y), "orientation": o} for n, x, y, o in placements],
    }
    with open(args.json, "w") as handle:
        json.dump(geometry, handle, indent=2)
        handle.write("\n")
    for name, x, y, orientation in placements:
        print(f"floorplan: {name} at ({um(x)}, {um(y)}) {orientation}")


if __name__ == "__main__":
    main()
