#!/usr/bin/env python3
# Cell counts of a gate netlist

import argparse
import collections
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MACRO.finditer(text):
            size = SIZE.search(match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def kind_of(cell, macros):
    if cell in macros:
        return "macro"
    if re.match(r"(S?DFF|SDF)", cell):
        return "flop"
    if re.match(r"(DHL|DLL)", cell):
        return "latch"
    if cell.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "physical"
    return "logic"


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    # Read the views
    cell_sizes = lef_sizes(args.lef)
    macro_sizes = lef_sizes(args.macro_lef)
    sizes = dict(cell_sizes, **macro_sizes)

    # Find the top module
    with open(args.netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"cell_counts: module {args.top} not in {args.netlist}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    # Count instances
    by_kind = collections.Counter()
    area_by_kind = collections.Counter()
    by_cell = collections.Counter()
    flops_by_unit = collections.Counter()
    cells_by_unit = collections.Counter()
    unknown = set()
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), match.group(2)
        if cell in KEYWORDS:
            continue
        if cell not in sizes:
            unknown.add(cell)
            continue
        kind = kind_of(cell, macro_sizes)
        width, height = sizes[cell]
        by_kind[kind] += 1
        area_by_kind[kind] += width * height
        by_cell[cell] += 1
        if kind != "macro":
            cells_by_unit[unit_of(name)] += 1
        if kind == "flop":
            flops_by_unit[unit_of(name)] += 1
    if unknown:
        sys.exit(f"cell_counts: no LEF size for {sorted(unknown)}")

    # Sum up
    standard = sum(count for kind, count in by_kind.items() if kind != "macro")
    slvt = sum(count for cell, count in by_cell.items() if cell.endswith("_SL"))
    result = {
        "netlist": args.netlist,
        "cells": standard,
        "logic_cells": by_kind["logic"],
        "flops": by_kind["flop"],
        "latches": by_kind["latch"],
        "clock_gates": by_kind["clock_gate"],
        "buffers": by_kind["buffer"],
        "ties": by_kind["tie"],
        "macros": by_kind["macro"],
        "slvt_cells": slvt,
        "slvt_share": round(slvt / standard, 4) if standard else 0.0,
        "cell_area_um2": round(sum(a for k, a in area_by_kind.items() if k != "macro"), 2),
        "macro_area_um2": round(area_by_kind["macro"], 2),
        "area_by_kind_um2": {k: round(a, 2) for k, a in sorted(area_by_kind.items())},
        "cells_by_unit": dict(cells_by_unit.most_common()),
        "flops_by_unit": dict(flops_by_unit.most_common()),
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")

    # Report progress
    print(f"cell_counts: {standard} cells ({result['logic_cells']} logic, {result['flops']} flops, "
          f"{result['buffers']} buffers, {result['ties']} ties), {result['macros']} macros, "
          f"SLVT {100 * result['slvt_share']:.1f}%, cell area {result['cell_area_um2']} um2")


if __name__ == "__main__":
    main()
