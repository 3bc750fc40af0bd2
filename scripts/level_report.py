#!/usr/bin/env python3
# Report over both levels

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CLOCKS = ("clk", "ring_clk")
SKIPPED_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP")}

failures = []
lines = []


def say(text):
    print(f"levels: {text}", flush=True)
    lines.append(text)


def judge(passed, text):
    say(f"{'PASS' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(text)


def stop(text):
    judge(False, text)
    finish(None)


def finish(report):
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"levels: FAIL: {len(failures)} items failed")
        sys.exit(1)
    print("levels: PASS")


def require(path):
    if not os.path.isfile(path):
        stop(f"missing file {path}")


# Size and class of every macro in the LEF files
def read_lefs(paths):
    masters = {}
    for path in paths:
        require(path)
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": (), "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = tuple(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    try:
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        stop(f"{path}: unreadable SIZE of {name}: {line.strip()}")
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


# Instances of a DEF with their master and origin, and the extent of its rows
def read_def(path, masters):
    require(path)
    units = None
    rows = None
    instances = []
    section = False
    entry = ""
    component = re.compile(r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?")
    with open(path) as handle:
        for line in handle:
            if not section:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
                    site = masters.get(words[2])
                    if not site or not site["size"]:
                        stop(f"{path}: row site {words[2]} is in no LEF given")
                    height = round(site["size"][1] * units)
                    x1 = x + max(count_x - 1, 0) * step_x + step_x
                    y1 = y + max(count_y - 1, 0) * step_y + height
                    box = (x, y, x1, y1)
                    rows = box if rows is None else (min(rows[0], x), min(rows[1], y), max(rows[2], x1), max(rows[3], y1))
                elif words[0] == "COMPONENTS":
                    section = True
                continue
            stripped = line.strip()
            if stripped.startswith("END COMPONENTS"):
                break
            entry += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = component.match(entry.strip())
            if not match:
                stop(f"{path}: unparsed component line: {entry.strip()[:120]}")
            name, master, x, y = match.groups()
            if x is None:
                stop(f"{path}: instance {name} is not placed")
            instances.append((name, master, int(x) / units, int(y) / units))
            entry = ""
    if units is None or not section:
        stop(f"{path}: no UNITS or COMPONENTS section")
    if rows is None:
        stop(f"{path}: no rows")
    return instances, [value / units for value in rows]


def master_of(masters, name, path):
    if name not in masters or masters[name]["size"] is None:
        stop(f"{path}: master {name} is in no LEF given")
    return masters[name]


def counted(master):
    return master["class"][:2] not in SKIPPED_CLASSES and master["class"][:1] != ("BLOCK",)


# Cell and macro figures of a whole layout
def level_figures(instances, masters, path):
    cells = slvt = 0
    cell_area = macro_area = 0.0
    for name, master_name, _, _ in instances:
        master = master_of(masters, master_name, path)
        width, height = master["size"]
        if master["class"][:1] == ("BLOCK",):
            macro_area += width * height
        elif master["class"][:2] == ("CORE", "SPACER"):
            continue
        else:
            cell_area += width * height
            if counted(master):
                cells += 1
                if master_name.endswith("_SL"):
                    slvt += 1
    return {"cells": cells, "slvt": slvt, "cell_area": cell_area, "macro_area": macro_area}


# Cells and macro overlap in a box; a cell counts where its origin lies
def box_figures(instances, masters, box, path):
    x0, y0, x1, y1 = box
    cell_area = macro_area = 0.0
    for name, master_name, x, y in instances:
        master = master_of(masters, master_name, path)
        width, height = master["size"]
        if master["class"][:1] == ("BLOCK",):
            dx = min(x1, x + width) - max(x0, x)
            dy = min(y1, y + height) - max(y0, y)
            if dx > 0 and dy > 0:
                macro_area += dx * dy
        elif master["class"][:2] != ("CORE", "SPACER") and x0 <= x < x1 and y0 <= y < y1:
            cell_area += width * height
    return cell_area, macro_area


# Clock figures of one session log
def read_session(label, path):
    if not os.path.isfile(path):
        stop(f"{label}: missing session log {path}")
    text = open(path).read()
    failed = re.findall(r"^levels: FAIL: (.*)$", text, re.M)
    if failed:
        for line in failed:
            judge(False, f"{label}: {line}")
        return None
    if not re.search(r"^levels: \S+: done in \d+ s$", text, re.M):
        judge(False, f"{label}: the session did not finish ({path})")
        return None
    figures = {"clocks": {}, "missing": {}}
    annotation = re.search(r"^levels: \S+: annotation: (\d+) drivers without parasitics, (\d+) of them with loads$",
                           text, re.M)
    if not annotation:
        judge(False, f"{label}: no annotation line in {path}")
        return None
    figures["unannotated"], figures["loaded"] = int(annotation.group(1)), int(annotation.group(2))
    pattern = re.compile(r"^levels: \S+: clock (\S+) scope (\S+) registers (\d+)(?: insertion mean (-?[\d.]+) "
                         r"least (-?[\d.]+) greatest (-?[\d.]+) skew (-?[\d.]+))?$", re.M)
    for clock, scope, count, mean, least, most, skew in pattern.findall(text):
        figures["clocks"][(clock, scope)] = (int(count), *(float(v) if v else None for v in (mean, least, most, skew)))
    for clock, count in re.findall(r"^levels: \S+: clock (\S+) registers without arrival (\d+)$", text, re.M):
        figures["missing"][clock] = int(count)
    slew = re.search(r"^levels: \S+: slew pins (\d+) worst (-?[\d.]+) at (\S*) limit (\S+) over (\d+)$", text, re.M)
    if not slew:
        judge(False, f"{label}: no clock slew line in {path}")
        return None
    figures["slew"] = (int(slew.group(1)), float(slew.group(2)), slew.group(3), slew.group(4), int(slew.group(5)))
    for clock in CLOCKS:
        if (clock, "all") not in figures["clocks"] or clock not in figures["missing"]:
            judge(False, f"{label}: no register figures of {clock} in {path}")
            return None
    name = label.replace("-", "_")
    other = [line for line in text.splitlines()
             if line.startswith("levels: ") and not re.match(
                 rf"levels: {name}: (linked|read|annotation:|clock|slew|done|no parasitics) ", line)]
    if other:
        judge(False, f"{label}: unparsed line '{other[0]}' in {path}")
        return None
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--session", action="append", default=[])
    parser.add_argument("--slvt-limit", type=float, required=True)
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    instances = args.instances.split()

    # Read the kit's and the partition's macros, both layouts and the top's regions
    masters = read_lefs(args.lef)
    require(args.geometry)
    geometry = json.load(open(args.geometry))
    if "spine" not in geometry or len(geometry["spine"]) != 4:
        stop(f"{args.geometry} gives no spine box")
    say(f"reading {args.pair_def}")
    pair_instances, pair_core = read_def(args.pair_def, masters)
    say(f"reading {args.top_def}")
    top_instances, _ = read_def(args.top_def, masters)
    placed = {name: master for name, master, _, _ in top_instances}
    for instance in instances:
        if placed.get(instance) != "port_pair":
            stop(f"{args.top_def}: {instance} is no port_pair instance")

    # Utilization of the partition and of the spine
    pair = level_figures(pair_instances, masters, args.pair_def)
    core_area = (pair_core[2] - pair_core[0]) * (pair_core[3] - pair_core[1])
    say("utilization: cells and macros over the area, and cells over the area the macros leave free")
    for instance in instances:
        judge(True, f"utilization {instance} (port_pair): {100 * (pair['cell_area'] + pair['macro_area']) / core_area:.1f}%"
              f", cells {100 * pair['cell_area'] / (core_area - pair['macro_area']):.1f}% "
              f"({pair['cell_area']:.1f} um2 of cells, {pair['macro_area']:.1f} um2 of macros, core {core_area:.1f} um2)")
    spine = geometry["spine"]
    cell_area, macro_area = box_figures(top_instances, masters, spine, args.top_def)
    spine_area = (spine[2] - spine[0]) * (spine[3] - spine[1])
    judge(True, f"utilization spine: {100 * (cell_area + macro_area) / spine_area:.1f}%, cells "
          f"{100 * cell_area / (spine_area - macro_area):.1f}% ({cell_area:.1f} um2 of cells, {macro_area:.1f} um2 of "
          f"macros, box {spine_area:.1f} um2)")

    # SLVT share of each level and of the whole die
    top = level_figures(top_instances, masters, args.top_def)
    copies = len(instances)
    shares = [("port_pair", pair["slvt"], pair["cells"]), ("ramie_xsw", top["slvt"], top["cells"]),
              ("overall", top["slvt"] + copies * pair["slvt"], top["cells"] + copies * pair["cells"])]
    for label, slvt, cells in shares:
        if not cells:
            stop(f"SLVT share {label}: no cells counted")
        share = 100 * slvt / cells
        judge(share <= args.slvt_limit, f"SLVT share {label}: {share:.1f}% ({slvt} of {cells} cells, limit "
              f"{args.slvt_limit:.0f}%)")

    # Clock figures of every mode and corner
    sessions = dict(spec.split("=", 1) for spec in args.session)
    for mode in MODES:
        for corner in CORNERS:
            label = f"{mode}-{corner}"
            if label not in sessions:
                stop(f"no session log given for {label}")
            figures = read_session(label, sessions[label])
            if figures is None:
                continue
            judge(figures["loaded"] == 0, f"{label}: parasitics: {figures['unannotated']} drivers without them, "
                  f"{figures['loaded']} with loads")
            for clock in CLOCKS:
                for scope in ["all", "top"] + instances:
                    if (clock, scope) not in figures["clocks"]:
                        judge(False, f"{label}: no {clock} figures for {scope}")
                        continue
                    count, mean, least, most, skew = figures["clocks"][(clock, scope)]
                    if not count:
                        say(f"{label}: {clock} {scope}: no registers")
                        continue
                    judge(True, f"{label}: {clock} {scope}: {count} registers, insertion delay {mean:.1f} ps mean, "
                          f"{least:.1f} to {most:.1f} ps, skew {skew:.1f} ps")
                missing = figures["missing"][clock]
                judge(missing == 0, f"{label}: {clock}: {missing} registers without an arrival of the active edge")
            pins, worst, pin, limit, over = figures["slew"]
            if limit == "none":
                say(f"{label}: clock slew: worst {worst:.1f} ps over {pins} clock tree pins (at {pin}); the SDC sets "
                    f"no clock-path slew limit, so none is judged")
            else:
                judge(over == 0, f"{label}: clock slew: worst {worst:.1f} ps over {pins} clock tree pins (at {pin}), "
                      f"{over} over the limit of {limit} ps")
    # Refuse figures from a layout that changed during the run
    require(args.inputs)
    noted = [line.split(" ", 1) for line in open(args.inputs).read().splitlines() if line.strip()]
    if not noted:
        stop(f"{args.inputs} notes no inputs")
    for stamp, path in noted:
        ns = os.stat(path).st_mtime_ns if os.path.isfile(path) else None
        now = f"{ns // 10**9}.{ns % 10**9:09d}" if ns is not None else "missing"
        judge(now == stamp, f"{path} is the one the run started with" if now == stamp
              else f"{path} changed during the run")
    finish(args.report)


if __name__ == "__main__":
    main()
