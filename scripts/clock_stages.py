#!/usr/bin/env python3
"""Clock network power by level and by stage of the tree.

Reads the clock census of each level's layout (scripts/clock_census.tcl), the cell power table of the workload
window that make idle-power writes, and each level's SPEF. It walks each tree from its clock ports and puts every
clock cell into one stage:

  root        buffers on the ungated tree, from the clock port down to the first gates
  root gates  clock gates on the ungated tree
  mid-tree    buffers behind a root gate, above the next gates
  fine gates  clock gates behind another gate
  leaves      buffers behind a fine gate

For each stage it gives the cells by size, their mean fan-out, the wire and pin capacitance that they drive, the
registers that they clock directly, and their internal and switching power in the workload window. The switching
power of a cell is that of the net it drives, wire and pins. It also counts the registers behind each fine gate,
the tree buffers by drive strength, the clock gates and the hold buffers.
"""
import argparse
import collections
import csv
import gzip
import json
import re
import sys

STAGES = ["root", "root gates", "mid-tree", "fine gates", "leaves"]


def fail(text):
    print(f"clock-stages: FAIL: {text}")
    sys.exit(1)


def read_census(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        fail(f"{path} has no clock nets")
    return rows


def read_spef(path):
    """Wire capacitance of each net in fF."""
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
                if line.startswith("*D_NET"):
                    parts = line.split()
                    caps[parts[1]] = float(parts[2])
            elif in_map and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1].replace("\\", "")
    if unit is None or not caps:
        fail(f"{path} gives no capacitance unit or no nets")
    return {names.get(key, key): value * unit for key, value in caps.items()}


def read_liberty_caps(paths):
    """Input pin capacitance in fF of each cell and pin."""
    caps = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = cell.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else None]
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                value = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", pin.group(2))
                if value:
                    caps[(cell.group(1), pin.group(1))] = float(value.group(1))
    if not caps:
        fail("no pin capacitance in the Liberty files")
    return caps


def is_register(cell):
    return re.match(r"^(SDF|DFF)", cell) is not None


def is_gate(cell):
    return cell.startswith("ICG")


def is_buffer(cell):
    return re.match(r"^(BUF|INV|HB)", cell) is not None


def level_table(census, power, wire, pin_caps, prefix):
    drivers = {row["driver"]: row for row in census}
    stage_of = {}

    def sinks(row):
        return [tuple(item.split(":")) for item in row["sinks"].split(",") if item]

    def walk(driver, stage, depth):
        for inst, cell, pin in sinks(drivers[driver]):
            if is_gate(cell):
                stage_of[inst] = "root gates" if depth == 0 else "fine gates"
                if inst in drivers:
                    walk(inst, "mid-tree" if depth == 0 else "leaves", depth + 1)
            elif is_buffer(cell) and inst in drivers:
                stage_of[inst] = stage
                walk(inst, stage, depth)

    def registers_behind(driver):
        count = 0
        for inst, cell, pin in sinks(drivers[driver]):
            if is_register(cell):
                count += 1
            elif is_buffer(cell) and inst in drivers:
                count += registers_behind(inst)
        return count

    ports = [row["driver"] for row in census if row["driver_cell"] == "PORT"]
    if not ports:
        fail("no clock port drives a clock net")
    for port in ports:
        walk(port, "root", 0)

    table = collections.OrderedDict((stage, {"cells": collections.Counter(), "fanout": 0, "wire": 0.0, "pins": 0.0,
                                             "registers": 0, "internal": 0.0, "switching": 0.0, "unmatched": 0})
                                    for stage in STAGES)
    per_gate = collections.Counter()
    for inst, stage in stage_of.items():
        row = drivers.get(inst)
        entry = table[stage]
        cell = row["driver_cell"] if row else "?"
        entry["cells"][cell] += 1
        if row is None:
            continue
        loads = sinks(row)
        entry["fanout"] += len(loads)
        if row["net"] in wire:
            entry["wire"] += wire[row["net"]]
        elif loads:
            fail(f"clock net {row['net']} is not in the SPEF")
        entry["pins"] += sum(pin_caps.get((cell_name, pin), 0.0) for _, cell_name, pin in loads)
        registers = sum(1 for _, cell_name, pin in loads if is_register(cell_name))
        entry["registers"] += registers
        if stage == "fine gates":
            per_gate[registers_behind(inst)] += 1
        name = (f"{prefix}/{inst}" if prefix else inst).replace("\\", "")
        if name not in power:
            entry["unmatched"] += 1
            continue
        entry["internal"] += power[name][0]
        entry["switching"] += power[name][1]
    for stage, entry in table.items():
        if entry["unmatched"]:
            fail(f"{entry['unmatched']} cells of the {stage} stage have no power in the workload table")
    return table, per_gate


def short(cell):
    return cell.replace("_ASAP7_75t_", "_")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", action="append", nargs=4, metavar=("NAME", "CENSUS", "SPEF", "PREFIX"),
                        required=True, help="a level: its name, census, SPEF and instance prefix ('-' for none)")
    parser.add_argument("--instances", required=True, help="workload cell power table of make idle-power")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--json", help="write the tables here too")
    args = parser.parse_args()

    power = {}
    for row in csv.DictReader(open(args.instances), delimiter="\t"):
        power[row["instance"]] = (float(row["internal_w"]) * 1e3, float(row["switching_w"]) * 1e3, row["cell"])
    if not power:
        fail(f"{args.instances} has no cells")
    pin_caps = read_liberty_caps(args.liberty)

    report = {}
    for name, census_path, spef_path, prefix in args.level:
        prefix = "" if prefix == "-" else prefix
        table, per_gate = level_table(read_census(census_path), power, read_spef(spef_path), pin_caps, prefix)
        print(f"clock-stages: {name}")
        print(f"  {'stage':11s} {'cells':>6s}  {'by size':44s} {'fan-out':>7s} {'wire fF':>8s} {'pin fF':>8s} "
              f"{'regs':>6s} {'int mW':>7s} {'sw mW':>7s} {'sum mW':>7s}")
        total = 0.0
        for stage, entry in table.items():
            count = sum(entry["cells"].values())
            if count == 0:
                continue
            sizes = " ".join(f"{short(cell)}:{n}" for cell, n in entry["cells"].most_common())
            both = entry["internal"] + entry["switching"]
            total += both
            print(f"  {stage:11s} {count:6d}  {sizes:44s} {entry['fanout'] / count:7.1f} {entry['wire']:8.0f} "
                  f"{entry['pins']:8.0f} {entry['registers']:6d} {entry['internal']:7.3f} {entry['switching']:7.3f} "
                  f"{both:7.3f}")
        print(f"  {'clock network':11s} {total:68.3f} mW")
        gates = sum(per_gate.values())
        registers = sum(n * count for n, count in per_gate.items())
        if gates:
            spread = " ".join(f"{n}:{count}" for n, count in sorted(per_gate.items()))
            print(f"  fine gates: {gates}, {registers / gates:.1f} registers behind each; count by registers {spread}")
        report[name] = {stage: {key: (dict(value) if isinstance(value, collections.Counter) else value)
                                for key, value in entry.items()} for stage, entry in table.items()}
        report[name]["registers_per_fine_gate"] = dict(per_gate)
        # Cell counts of the whole level
        counts = collections.Counter()
        for inst, (_, _, cell) in power.items():
            inside = inst.startswith(prefix + "/") if prefix else not re.match(r"u_pair\d/", inst)
            if not inside:
                continue
            if re.search(r"clkbuf|clkload|memory_clock|_feed", inst) and is_buffer(cell):
                counts[short(cell)] += 1
            elif is_gate(cell):
                counts["clock gates"] += 1
            elif cell.startswith("HB"):
                counts["hold buffers"] += 1
        print("  counts: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
        report[name]["counts"] = dict(counts)
    if args.json:
        json.dump(report, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
