#!/usr/bin/env python3
# Top floorplan geometry

import argparse
import json
import math
import re
import sys
import tomllib


def snap_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def snap_down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 4)


def on_track(value, track):
    pitch, offset = track
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def read_macro(lef_path, name):
    """Size and pin shapes of one macro in a LEF file."""
    size = None
    pins = {}
    origin = (0.0, 0.0)
    inside = pin = layer = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and pin not in pins:
            x0, y0, x1, y1 = (float(w) for w in words[1:5])
            pins[pin] = (layer, (x0 + x1) / 2 + origin[0], (y0 + y1) / 2 + origin[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            break
    if size is None:
        raise SystemExit(f"floorplan: no macro {name} in {lef_path}")
    return size, pins


def read_netlist(path):
    """Top ports (name, direction, width) and instances (name, master) of a flat netlist."""
    text = open(path).read()
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((name.strip().lstrip("\\"), direction, width))
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[name.lstrip("\\")] = master
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    outline, spine, pin_settings = settings["outline"], settings["spine"], settings["pins"]
    (part_w, part_h), part_pins = read_macro(args.partition_lef, outline["partition_master"])
    (bank_w, bank_h), _ = read_macro(args.bank_lef, spine["bank_master"])
    (scan_w, scan_h), _ = read_macro(args.cell_lef, outline["scan_flop"])
    (plain_w, plain_h), _ = read_macro(args.cell_lef, outline["plain_flop"])
    counts = json.load(open(args.counts))
    ports, instances = read_netlist(args.netlist)
    print(f"floorplan: partition {part_w} x {part_h} um, bank {bank_w} x {bank_h} um, "
          f"{len(ports)} ports, {len(instances)} instances")

    # Stack the partitions down the west side
    part_names = outline["partitions"]
    for name in part_names:
        if instances.get(name) != outline["partition_master"]:
            raise SystemExit(f"floorplan: {name} is not a {outline['partition_master']} in the netlist")
    part_x = snap_up(outline["west_channel"], outline["partition_x_step"])
    step = outline["partition_y_step"]
    pitch = snap_up(part_h + outline["partition_gap"], step)
    if pitch - part_h > outline["max_channel"]:
        pitch = snap_down(part_h + outline["max_channel"], step)
    part_y = [0.0] * len(part_names)
    y = snap_up(outline["south_margin"], step)
    for k in reversed(range(len(part_names))):
        part_y[k] = y
        y = round(y + pitch, 4)
    gaps = [round(part_y[k] - part_y[k + 1] - part_h, 3) for k in range(len(part_names) - 1)]
    if min(gaps) < 0 or max(gaps) > outline["max_channel"] or part_x > outline["max_channel"]:
        raise SystemExit(f"floorplan: channels {gaps} and west {part_x} must lie within 0 to {outline['max_channel']} um")

    # Size the spine from its cells, the scan swap and its banks at the starting utilization
    top_needed = part_y[0] + part_h + outline["north_margin"]
    die_h = snap_up(top_needed, outline["row_height"])
    bank_count = sum(1 for master in instances.values() if master == spine["bank_master"])
    scan_added = counts["flops"] * (scan_w * scan_h - plain_w * plain_h)
    spine_area = counts["cell_area_um2"] + scan_added + bank_count * bank_w * bank_h
    spine_width = spine_area / outline["spine_utilization"] / die_h
    print(f"floorplan: spine cells {counts['cell_area_um2']:.0f} um2, scan swap {scan_added:.0f} um2, "
          f"{bank_count} banks {bank_count * bank_w * bank_h:.0f} um2, {spine_width:.2f} um wide at "
          f"{outline['spine_utilization']}")

    # Line up two facing bank pairs per stripe against the east edge
    column_x = part_x + part_w
    pair_w = 2 * bank_w + spine["pin_channel"]
    banks_w = 2 * pair_w + spine["pair_gap"]
    x_step = outline["macro_x_step"]
    pair_a_x = snap_up(column_x + spine_width - banks_w - spine["east_margin"], x_step)
    bank_x = [pair_a_x]
    for gap in (spine["pin_channel"], spine["pair_gap"], spine["pin_channel"]):
        bank_x.append(snap_up(bank_x[-1] + bank_w + gap, x_step))
    die_w = snap_up(bank_x[3] + bank_w + spine["east_margin"], outline["site_width"])
    orient = ["MY", "R0", "MY", "R0"]

    # Keep the outer stripes flush with the die and the inner ones away from the middle
    step = outline["macro_y_step"]
    stripe_y = [snap_down(die_h - bank_h, step),
                snap_down(part_y[1] + part_h - bank_h, step),
                snap_up(part_y[2], step),
                0.0]
    band = (column_x, stripe_y[2] + bank_h, die_w, stripe_y[1])
    utilization = spine_area / ((die_w - column_x) * die_h)
    print(f"floorplan: die {die_w} x {die_h} um ({die_w * die_h:.0f} um2, {die_h / die_w:.3f} times as tall as "
          f"wide), spine {die_w - column_x:.2f} um at {utilization:.4f}, channels {gaps} um, "
          f"column {pair_a_x - column_x:.2f} um, middle band {band[3] - band[1]:.2f} um tall")

    # Assign each egress its stripe and pair
    pattern = re.compile(spine["bank_pattern"])
    banks = sorted(name for name, master in instances.items() if master == spine["bank_master"])
    placed_banks = []
    for name in banks:
        match = pattern.search(name)
        if not match:
            raise SystemExit(f"floorplan: bank {name} does not match {spine['bank_pattern']}")
        egress, bank = int(match["egress"]), int(match["bank"])
        stripe, pair = divmod(egress, 2)
        slot = 2 * pair + bank
        placed_banks.append((name, bank_x[slot], stripe_y[stripe], orient[slot], egress))
    if len(placed_banks) != 4 * len(part_names):
        raise SystemExit(f"floorplan: {len(placed_banks)} banks, expected {4 * len(part_names)}")

    # Put each adapter's ports beside its partition's pins
    port_width = {name: width for name, _, width in ports}
    pin_lines = []
    placed_ports = set()
    west_used = set()
    adapters, sides = pin_settings["adapters"], pin_settings["sides"]
    tracks = pin_settings["horizontal_tracks"]
    for index, prefix in enumerate(adapters):
        k, side = divmod(index, 2)
        side = sides[side]
        for name, direction, width in ports:
            if not name.startswith(prefix + "_"):
                continue
            field = name[len(prefix) + 1:]
            for bit in range(width):
                top_bit = f"{name}[{bit}]" if width > 1 else name
                part_bit = f"{side}_{field}[{bit}]" if width > 1 else f"{side}_{field}"
                if part_bit not in part_pins:
                    raise SystemExit(f"floorplan: no partition pin {part_bit} for {top_bit}")
                pin_layer, _, pin_y = part_pins[part_bit]
                layer = pin_layer if pin_layer in tracks else pin_settings["west_layer"]
                y = on_track(part_y[k] + pin_y, tracks[layer])
                while (layer, y) in west_used:
                    y = round(y + tracks[layer][0], 4)
                west_used.add((layer, y))
                placed_ports.add(top_bit)
                pin_lines.append(f"{{{top_bit}}} {layer} 0 {y}")

    # Put clk and rst_n at the middle of the east edge
    middle = (band[1] + band[3]) / 2
    for i, name in enumerate(pin_settings["east_ports"]):
        offset = (i - (len(pin_settings["east_ports"]) - 1) / 2) * pin_settings["east_pitch"]
        y = on_track(middle + offset, tracks[pin_settings["east_layer"]])
        placed_ports.add(name)
        pin_lines.append(f"{name} {pin_settings['east_layer']} {die_w} {y}")

    # Spread the ring and scan ports along the south edge under the last partition
    south = []
    for name in pin_settings["south_order"]:
        width = port_width.get(name)
        if width is None:
            raise SystemExit(f"floorplan: no top port {name}")
        south += [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]
    if "ring_in_valid" in part_pins:
        start = part_x + part_pins["ring_in_valid"][1] - 2.0
    else:
        start = part_x + 2.0
    pitch = pin_settings["south_pitch"]
    if start + pitch * len(south) > pair_a_x:
        start = max(part_x, pair_a_x - pitch * len(south))
    for i, name in enumerate(south):
        x = on_track(start + i * pitch, pin_settings["vertical_tracks"][pin_settings["south_layer"]])
        placed_ports.add(name)
        pin_lines.append(f"{{{name}}} {pin_settings['south_layer']} {x} 0")
    missing = [bit_name for port, _, width in ports
               for bit_name in ([f"{port}[{b}]" for b in range(width)] if width > 1 else [port])
               if bit_name not in placed_ports]
    if missing:
        raise SystemExit(f"floorplan: {len(missing)} ports have no place, such as {missing[:4]}")

    # Name the boxes for the utilization report
    boxes = {"band": band}
    for k in range(len(part_names)):
        low, high = part_y[k], part_y[k] + part_h
        if low < band[3] and high > band[1]:
            low, high = (band[3], high) if high > band[3] else (low, band[1])
        boxes[f"column{k}"] = (column_x, low, pair_a_x, high)

    # Write the geometry for the floorplan step
    tcl = [f"set die_area {{0 0 {die_w} {die_h}}}", "", "set macro_places {"]
    for k, name in enumerate(part_names):
        tcl.append(f"  {name} {part_x} {part_y[k]} R0")
    for name, x, y, orientation, _ in placed_banks:
        tcl.append(f"  {{{name}}} {x:.3f} {y:.3f} {orientation}")
    tcl += ["}", "", "set pin_places {"] + [f"  {line}" for line in pin_lines] + ["}", "", "set utilization_boxes {"]
    tcl.append("  spine {" + " ".join(f"{v:.3f}" for v in (column_x, 0.0, die_w, die_h)) + "}")
    for name, box in boxes.items():
        tcl.append(f"  {name} {{" + " ".join(f"{v:.3f}" for v in box) + "}")
    tcl += ["}", "", f"set report_units {{{' '.join(settings['report']['units'])}}}", ""]
    open(args.tcl, "w").write("\n".join(tcl))

    record = {
        "die": [0.0, 0.0, die_w, die_h],
        "partitions": {name: [part_x, part_y[k], part_x + part_w, part_y[k] + part_h]
                       for k, name in enumerate(part_names)},
        "banks": {name: {"box": [x, y, x + bank_w, y + bank_h], "orientation": o, "egress": e}
                  for name, x, y, o, e in placed_banks},
        "channels": {"west": part_x, "between": gaps, "pin_channel": spine["pin_channel"]},
        "spine": [column_x, 0.0, die_w, die_h],
        "spine_area_um2": round(spine_area, 2),
        "spine_utilization": round(utilization, 4),
        "boxes": boxes,
    }
    json.dump(record, open(args.json, "w"), indent=1)
    print(f"floorplan: wrote {args.tcl} and {args.json}")


if __name__ == "__main__":
    sys.exit(main())
