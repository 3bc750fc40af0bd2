# Floorplan and scan check

import argparse
import json
import re
import sys

import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

ADAPTERS = ["up", "pcie", "dn1", "usb3", "dn2", "dp1", "dn3", "dp2"]

LEVELS = {
    "port_pair": {
        "signal_top": "M6",
        "supply_top": "M6",
        "chains": range(0, 8),
        "partitions": 0,
    },
    "ramie_xsw": {
        "signal_top": "M7",
        "supply_top": "M9",
        "chains": range(32, 40),
        "partitions": 4,
    },
}

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
CHANNEL_UM = 12.0
ASPECT = (1.45, 1.55)

failures = []


def report(ok, item, detail):
    print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def top_of_range(text):
    return text.split("-")[-1].strip()


def edge_of(block, box):
    die = block.getDieArea()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    gaps = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(gaps, key=gaps.get), y


def pin_rules(level, block):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    if level == "port_pair":
        return [
            (r"^(lane|proto)_rx_wake$", "east", None, ""),
            (r"^lane_(rx|tx)_", "west", lambda y: y >= middle, "north half"),
            (r"^proto_(rx|tx)_", "west", lambda y: y < middle, "south half"),
            (r"^(lane|proto)_(enq|head|grant|xbi|egr|ecrd)_", "east", None, ""),
            (r"^(clk|rst_n)$", "east", None, ""),
            (r"^(ring_in_|ring_clk$|ring_rst_n$|scan_)", "south", None, ""),
            (r"^ring_out_", "north", None, ""),
        ]
    return [
        (r"^(%s)_" % "|".join(ADAPTERS), "west", None, ""),
        (r"^(clk|rst_n)$", "east", None, ""),
        (r"^(ring_|scan_)", "south", None, ""),
    ]


# Check the starting utilization against the flow's own count
def check_utilization(block, counts_path):
    with open(counts_path) as handle:
        counts = json.load(handle)
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_um2 = core.dx() * core.dy() / scale / scale
    used = counts["cell_area_um2"] + counts["macro_area_um2"]
    utilization = used / core_um2
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{utilization:.3f} at the floorplan ({used:.0f} of {core_um2:.0f} um2), target {UTILIZATION}")
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    print(f"check_floorplan: note placed utilization {placed / scale / scale / core_um2:.3f}")


# Check the top's outline: spine utilization at the floorplan, aspect ratio and channels
# The spine holds the top's cells, after the scan swap, and its banks. The partitions' column and the channels
# around it are left out.
def check_top_outline(block, floorplan_block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / scale, die.dy() / scale
    partitions = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "port_pair"),
                        key=lambda box: -box.yMin())
    if not partitions:
        report(False, "outline", "no partitions")
        return
    column_east = max(box.xMax() for box in partitions)
    spine_um2 = (die.xMax() - column_east) * die.dy() / scale / scale
    used = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        if master.getName() == "port_pair":
            continue
        if inst.isPlaced() and (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < column_east:
            continue
        used += master.getWidth() * master.getHeight() / scale / scale
    utilization = used / spine_um2
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "spine utilization",
           f"{utilization:.4f} at the floorplan ({used:.0f} of {spine_um2:.0f} um2), target {UTILIZATION}")
    aspect = height / width
    report(ASPECT[0] <= aspect <= ASPECT[1], "aspect ratio",
           f"{height:.2f} / {width:.2f} = {aspect:.3f}, from {ASPECT[0]} to {ASPECT[1]}")
    print(f"check_floorplan: note die area {width * height:.0f} um2")
    channels = {"west": partitions[0].xMin() - die.xMin(),
                "north": die.yMax() - partitions[0].yMax(),
                "south": partitions[-1].yMin() - die.yMin()}
    for k in range(len(partitions) - 1):
        channels[f"between {k} and {k + 1}"] = partitions[k].yMin() - partitions[k + 1].yMax()
    for name, gap in channels.items():
        gap /= scale
        report(0 < gap <= CHANNEL_UM, f"channel {name}", f"{gap:.2f} um, at most {CHANNEL_UM}")


# Check macro orientation, keep-outs and facing bank pairs
def check_macros(block, halo_um):
    scale = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(bool(macros), "macros", f"{len(macros)} in the layout")

    for inst in macros:
        report(inst.getOrient() in ("R0", "MY"), f"orientation {inst.getName()}", inst.getOrient())

    halo = int(round(halo_um * scale))
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for macro in macros:
        box = macro.getBBox()
        inside = 0
        for cell in cells:
            other = cell.getBBox()
            if (other.xMin() < box.xMax() + halo and other.xMax() > box.xMin() - halo
                    and other.yMin() < box.yMax() + halo and other.yMax() > box.yMin() - halo):
                inside += 1
        report(inside == 0, f"keep-out {macro.getName()}", f"{inside} cells within {halo_um} um")

    pairs = {}
    for inst in macros:
        if inst.getMaster().getName() != "fakeram_256x128":
            continue
        key = re.sub(r"bank(\W*)\d", r"bank\1#", inst.getName().replace("\\", ""))
        pairs.setdefault(key, []).append(inst)
    for key, banks in sorted(pairs.items()):
        if len(banks) != 2:
            report(False, f"bank pair {key}", f"{len(banks)} banks")
            continue
        west, east = sorted(banks, key=lambda inst: inst.getBBox().xMin())
        facing = west.getOrient() == "MY" and east.getOrient() == "R0"
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / scale
        level = west.getBBox().yMin() == east.getBBox().yMin()
        report(facing and level and 0 <= channel <= CHANNEL_UM, f"bank pair {key}",
               f"{west.getOrient()} and {east.getOrient()}, channel {channel:.2f} um, level {level}")


# Check the partitions of the top
def check_partitions(block, expected):
    if not expected:
        return
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "port_pair"]
    report(len(partitions) == expected, "partitions", f"{len(partitions)} of {expected}")
    for inst in partitions:
        report(inst.getOrient() == "R0", f"orientation {inst.getName()}", inst.getOrient())
    order = [inst.getName() for inst in sorted(partitions, key=lambda inst: -inst.getBBox().yMin())]
    report(order == sorted(order), "partition order", "north to south " + " ".join(order))


# Check the side of every pin
def check_pins(level, block):
    rules = pin_rules(level, block)
    wrong = []
    unmatched = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next((rule for rule in rules if re.search(rule[0], name)), None)
        if rule is None:
            unmatched.append(name)
            continue
        for bpin in bterm.getBPins():
            edge, y = edge_of(block, bpin.getBBox())
            if edge != rule[1] or (rule[2] and not rule[2](y)):
                wrong.append(f"{name} on {edge}")
    report(not unmatched, "pin rules", f"{len(unmatched)} pins match no rule {unmatched[:5]}")
    report(not wrong, "pin sides", f"{len(wrong)} pins off their side {wrong[:5]}")
    if level == "ramie_xsw":
        heights = {}
        for bterm in block.getBTerms():
            prefix = bterm.getName().split("_")[0]
            if prefix in ADAPTERS:
                for bpin in bterm.getBPins():
                    heights.setdefault(prefix, []).append(bpin.getBBox().yMin())
        means = [sum(heights[name]) / len(heights[name]) for name in ADAPTERS if name in heights]
        report(len(means) == len(ADAPTERS) and means == sorted(means, reverse=True), "adapter order",
               "adapters 0 to 7 from north to south")


# Check the routing layers in the settings and in the layout
def check_layers(level, block, settings):
    rules = LEVELS[level]
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key)
        ok = value is not None and layer_index(top_of_range(value)) <= layer_index(rules["signal_top"])
        report(ok, f"setting {key}", f"{value}, at most {rules['signal_top']}")
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                name = box.getTechLayer().getName()
                if layer_index(name) > layer_index(rules["signal_top"]):
                    high.add(name)
    report(not high, "pin layers", f"at most {rules['signal_top']}, above it {sorted(high)}")
    high = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer_index(layer.getName()) > layer_index(rules["supply_top"]):
                    high.add(layer.getName())
    report(not high, "supply layers", f"at most {rules['supply_top']}, above it {sorted(high)}")


# Follow one chain from its input port to its output port
def next_links(net):
    links = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI":
            links.append(("flop", inst, inst.findITerm("QN") or inst.findITerm("Q")))
        elif pin == "D" and master.startswith("DLL"):
            links.append(("lockup", inst, inst.findITerm("Q")))
        elif pin == "A" and re.match(r"^(BUF|HB|INV)", master):
            links.append(("buffer", inst, inst.findITerm("Y")))
    return links


# A chain may pass through a buffer tree, such as the reset's, on its way to the next scan input.
def next_stage(net, scan_out, seen):
    frontier = [net]
    visited = {net.getId()}
    for _ in range(64):
        buffered = []
        for current in frontier:
            if any(other.getName() == scan_out for other in current.getBTerms()):
                return "end", None, None
            for kind, inst, output in next_links(current):
                if inst.getId() in seen or output is None or output.getNet() is None:
                    continue
                if kind != "buffer":
                    return kind, inst, output
                if output.getNet().getId() not in visited:
                    visited.add(output.getNet().getId())
                    buffered.append(output.getNet())
        frontier = buffered
    return None, None, None


def trace_chain(block, scan_in, scan_out):
    bterm = block.findBTerm(scan_in)
    if bterm is None or bterm.getNet() is None:
        return None, f"no net on {scan_in}"
    net = bterm.getNet()
    flops = []
    seen = set()
    while True:
        kind, inst, output = next_stage(net, scan_out, seen)
        if kind == "end":
            return flops, ""
        if kind is None:
            return None, f"ends after {len(flops)} flops"
        seen.add(inst.getId())
        if kind == "flop":
            flops.append(inst.getId())
        net = output.getNet()


def check_chains(level, block):
    ports = LEVELS[level]["chains"]
    lengths = []
    chained = set()
    for k in ports:
        flops, problem = trace_chain(block, f"scan_in[{k}]", f"scan_out[{k}]")
        if flops is None:
            report(False, f"chain {k}", problem)
            continue
        lengths.append(len(flops))
        chained.update(flops)
    scan_flops = sum(1 for inst in block.getInsts() if inst.findITerm("SI") is not None)
    report(len(lengths) == len(ports), "chains", f"{len(lengths)} of {len(ports)} from scan_in to scan_out")
    report(len(chained) == scan_flops and scan_flops > 0, "full scan",
           f"{len(chained)} of {scan_flops} scan flops on a chain")
    if lengths:
        spread = max(lengths) - min(lengths)
        report(spread <= max(1, 0.01 * max(lengths)), "chain balance", f"{min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--floorplan-def", help="the top's floorplan, for the spine's starting utilization")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    database = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), args.def_file)
    if chip is None:
        report(False, "layout", f"{args.def_file} does not read")
        sys.exit(1)
    block = chip.getBlock()
    settings = read_settings(args.settings)

    print("check_floorplan: checking utilization and macros")
    if args.level == "ramie_xsw":
        if not args.floorplan_def:
            report(False, "outline", "the top needs --floorplan-def")
        else:
            floorplan_database = odb.dbDatabase.create()
            for lef in args.lef:
                odb.read_lef(floorplan_database, lef)
            floorplan_chip = odb.read_def(floorplan_database.getTech(), args.floorplan_def)
            if floorplan_chip is None:
                report(False, "outline", f"{args.floorplan_def} does not read")
            else:
                check_top_outline(block, floorplan_chip.getBlock())
    else:
        check_utilization(block, args.counts)
    check_macros(block, float(settings.get("macro_halo", "0")))
    check_partitions(block, LEVELS[args.level]["partitions"])

    print("check_floorplan: checking pins and layers")
    check_pins(args.level, block)
    check_layers(args.level, block, settings)

    print("check_floorplan: tracing the scan chains")
    check_chains(args.level, block)

    if failures:
        print(f"check_floorplan: FAIL {len(failures)} items in {args.def_file}")
        sys.exit(1)
    print(f"check_floorplan: PASS {args.def_file}")


main()
