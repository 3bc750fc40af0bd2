#!/usr/bin/env python3
# Top-level pin order

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys
import textwrap
import tomllib

EDGE_TOLERANCE_UM = 0.1


def fail(message):
    print(f"pin-order: FAIL: {message}")
    sys.exit(1)


# Turn a point of a pin shape by the pin's orientation
def orient(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }
    if orientation not in turns:
        fail(f"unknown pin orientation {orientation}")
    return turns[orientation]


# Read the die and the signal pins of a DEF
def read_pins(path):
    units = die = None
    pins = {}
    section = False
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = numbers[:4]
                elif words[0] == "PINS":
                    section = True
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            if words[0] == "-" and entry:
                parse_pin(entry, pins)
                entry = []
            entry += words
        if entry:
            parse_pin(entry, pins)
    if not section:
        fail(f"{path} has no PINS section")
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA before its pins")
    for pin in pins.values():
        if pin.get("place"):
            x, y = pin["place"]
            pin["x"], pin["y"] = x / units, y / units
    return [value / units for value in die], pins


def parse_pin(words, pins):
    name = words[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "layer": None, "place": None}
    rect = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER" and pin["layer"] is None:
            pin["layer"] = words[index + 1]
            numbers = [float(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            if len(numbers) < 4:
                fail(f"pin {name}: unreadable shape on {pin['layer']}")
            rect = numbers[:4]
        elif word in ("FIXED", "PLACED", "COVER") and pin["place"] is None:
            x, y = float(words[index + 2]), float(words[index + 3])
            orientation = words[index + 5]
            dx, dy = (0.0, 0.0)
            if rect:
                dx, dy = orient((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, orientation)
            pin["place"] = (x + dx, y + dy)
        index += 1
    pins[name] = pin


# Sort a port name by its base and bit
def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    if abs(pin["x"] - x0) < EDGE_TOLERANCE_UM:
        return "west"
    if abs(pin["x"] - x1) < EDGE_TOLERANCE_UM:
        return "east"
    if abs(pin["y"] - y0) < EDGE_TOLERANCE_UM:
        return "south"
    if abs(pin["y"] - y1) < EDGE_TOLERANCE_UM:
        return "north"
    return None


def table(headers, rows):
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def source_commit(output):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                                  f":!{output}"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    return commit + (" with local changes" if changes else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the pin settings and the routed pins
    if not os.path.isfile(args.def_path):
        fail(f"no DEF {args.def_path}")
    if not os.path.isfile(args.settings):
        fail(f"no floorplan settings {args.settings}")
    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)["pins"]
    print(f"pin-order: reading the pins of {args.def_path}")
    die, pins = read_pins(args.def_path)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        fail(f"{args.def_path} has no signal pins")
    for pin in signals.values():
        if pin["place"] is None or pin["layer"] is None or pin["direction"] is None:
            fail(f"port {pin['name']} has no placed shape or no direction in {args.def_path}")
        pin["edge"] = edge_of(pin, die)
        if pin["edge"] is None:
            fail(f"port {pin['name']} at ({pin['x']:.3f}, {pin['y']:.3f}) um lies on no edge of the die")

    # Sort the ports into adapters and edge groups
    adapters = settings["adapters"]
    sides = settings["sides"]
    south_bases = settings["south_order"]
    east_names = settings["east_ports"]
    groups = {adapter: [] for adapter in adapters}
    south, east = [], []
    for name, pin in signals.items():
        base = bit_key(name)[0]
        owner = next((adapter for adapter in adapters if name.startswith(adapter + "_")), None)
        if owner:
            if pin["edge"] != "west":
                fail(f"adapter port {name} is on the {pin['edge']} edge, not the west")
            groups[owner].append(pin)
        elif base in south_bases:
            if pin["edge"] != "south":
                fail(f"ring or scan port {name} is on the {pin['edge']} edge, not the south")
            south.append(pin)
        elif name in east_names:
            if pin["edge"] != "east":
                fail(f"port {name} is on the {pin['edge']} edge, not the east")
            east.append(pin)
        else:
            fail(f"port {name} belongs to no adapter and to no south or east group")
    for adapter in adapters:
        if not groups[adapter]:
            fail(f"adapter {adapter} has no ports in {args.def_path}")
    for name in east_names:
        if name not in signals:
            fail(f"no port {name} in {args.def_path}")
    missing = [base for base in south_bases if not any(bit_key(pin["name"])[0] == base for pin in south)]
    if missing:
        fail(f"no south ports {', '.join(missing)} in {args.def_path}")

    # Identify the source
    with open(args.def_path, "rb") as handle:
        digest = hashlib.sha256()
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    written = datetime.datetime.fromtimestamp(os.path.getmtime(args.def_path), datetime.timezone.utc)
    commit = source_commit(args.out)

    # Write the document
    lines = ["==================", "Top-level pin order", "==================", ""]
    lines[0] = lines[2] = "=" * len(lines[1])
    lines += [
        f"This is the pin order of the routed ``ramie_xsw``, for the blocks that sit beside it. The die is "
        f"{die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um. Each adapter's link ports lie on the west edge, "
        f"beside the pins of the partition that serves it, the ring, scan and ring clock ports lie on the south "
        f"edge, and ``clk`` and ``rst_n`` lie on the east edge. Positions are the centres of the pin shapes, "
        f"in um from the die's lower left corner.",
        "",
        f"The file is generated by ``scripts/pin_order.py`` from ``{args.def_path}`` (sha256 "
        f"{digest.hexdigest()[:16]}, written {written:%Y-%m-%d %H:%M} UTC) at commit {commit}. "
        f"You rebuild it with ``make pin-order`` whenever the top's layout changes, rather than editing it.",
        "",
        "Adapters",
        "========",
        "",
        "Each adapter's ports are listed from the south end of its span to the north, by the y of their centres.",
        "",
    ]
    rows = []
    for index, adapter in enumerate(adapters):
        ports = groups[adapter]
        rows.append([f"``{adapter}``", f"``u_pair{index // 2}``", sides[index % 2], str(len(ports)),
                     f"{min(p['y'] for p in ports):.3f}", f"{max(p['y'] for p in ports):.3f}"])
    lines += table(["Adapter", "Partition", "Side", "Ports", "Lowest y (um)", "Highest y (um)"], rows) + [""]
    for index, adapter in enumerate(adapters):
        title = f"``{adapter}`` (``u_pair{index // 2}``, {sides[index % 2]} side)"
        lines += [title, "-" * len(title), ""]
        ports = sorted(groups[adapter], key=lambda p: (p["y"], p["layer"], bit_key(p["name"])))
        rows = [[f"``{p['name']}``", p["direction"].lower(), p["layer"], f"{p['y']:.3f}"] for p in ports]
        lines += table(["Port", "Direction", "Layer", "y (um)"], rows) + [""]

    lines += ["South edge", "==========", "",
              "The ring, ring clock, ring reset and scan ports are listed from west to east, by the x of their centres.",
              ""]
    ports = sorted(south, key=lambda p: (p["x"], bit_key(p["name"])))
    rows = [[f"``{p['name']}``", p["direction"].lower(), p["layer"], f"{p['x']:.3f}"] for p in ports]
    lines += table(["Port", "Direction", "Layer", "x (um)"], rows) + [""]

    lines += ["East edge", "=========", ""]
    ports = sorted(east, key=lambda p: p["y"])
    rows = [[f"``{p['name']}``", p["direction"].lower(), p["layer"], f"{p['y']:.3f}"] for p in ports]
    lines += table(["Port", "Direction", "Layer", "y (um)"], rows)

    text = "\n".join(textwrap.fill(line, 110, break_on_hyphens=False) if len(line) > 110 and not line.startswith("=")
                     else line for line in lines)
    with open(args.out + ".new", "w") as handle:
        handle.write(text + "\n")
    os.replace(args.out + ".new", args.out)
    counts = ", ".join(f"{adapter} {len(groups[adapter])}" for adapter in adapters)
    print(f"pin-order: {counts}; south {len(south)}; east {len(east)}")
    print(f"pin-order: wrote {args.out} from {args.def_path} at commit {commit}")


if __name__ == "__main__":
    main()
