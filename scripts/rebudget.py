#!/usr/bin/env python3
"""Partition port budgets from flat timing."""

import argparse
import csv
import fnmatch
import math
import re
import sys
from collections import defaultdict

DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[\d.]+)\s+(.+)$")
PORT_SET = re.compile(r"^set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]\s*$")
PORTS = re.compile(r"^\[get_ports\s+\{?([^}\]]*)\}?\]$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")


def fail(text):
    sys.exit(f"rebudget: FAIL: {text}")


def read_budgets(path):
    """Return the SDC's delay lines as (direction, bound, value, label, patterns, period) in order."""
    sets = {}
    lines = []
    periods = {}
    references = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            match = CLOCK.match(line)
            if match:
                periods[match.group(1)] = float(match.group(2))
                continue
            match = REFERENCE.match(line)
            if match:
                references[match.group(1)] = match.group(2)
                continue
            match = PORT_SET.match(line)
            if match:
                sets[match.group(1)] = match.group(2).split()
                continue
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line)
            if not match:
                fail(f"{path}:{number}: unread delay line '{line}'")
            direction, reference, bound, value, target = match.groups()
            if references.get(reference) not in periods:
                fail(f"{path}:{number}: no clock period for the reference ${reference}")
            period = periods[references[reference]]
            if target.startswith("$"):
                name = target[1:]
                if name not in sets:
                    fail(f"{path}:{number}: unknown port set {target}")
                patterns, label = sets[name], name
            else:
                ports = PORTS.match(target)
                if not ports:
                    fail(f"{path}:{number}: unread port list '{target}'")
                patterns = ports.group(1).split()
                label = " ".join(patterns)
            lines.append((direction, bound, float(value), label, patterns, period))
    if not lines:
        fail(f"{path}: no delay lines")
    return lines


def budget_of(lines, port, direction, bound):
    """Return the last matching line's value and label, as the timer applies them."""
    found = None
    for line_direction, line_bound, value, label, patterns, period in lines:
        if line_direction != direction or line_bound != bound:
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            found = (value, label, period)
    return found


def read_slacks(path):
    """Return {(boundary, pin): (direction, slack)} from a flat timing pin file."""
    slacks = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["boundary", "pin", "direction", "slack_ps"]:
            fail(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            slack = None if row["slack_ps"] == "none" else float(row["slack_ps"])
            slacks[(row["boundary"], row["pin"])] = (row["direction"], slack)
    if not slacks:
        fail(f"{path}: no pins")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the partition's SDC of the mode")
    parser.add_argument("--check", required=True, choices=["setup", "hold"])
    parser.add_argument("--alone", required=True, help="pin slacks of the partition alone")
    parser.add_argument("--flat", required=True, help="pin slacks across both levels")
    parser.add_argument("--step", type=float, default=5.0, help="rounding of a new budget in ps")
    parser.add_argument("--margin", type=float, default=20.0, help="margin beyond the top's share in ps")
    parser.add_argument("--csv", help="write the table here")
    args = parser.parse_args()

    budgets = read_budgets(args.sdc)
    alone = read_slacks(args.alone)
    flat = read_slacks(args.flat)
    bound = "max" if args.check == "setup" else "min"

    # Derive the top's share at each pin of each instance
    # Setup: the budget that would give the partition alone the flat slack at that pin is the budget plus the
    # partition's own slack less the flat slack. Hold: the budget plus the flat slack less the partition's own.
    groups = defaultdict(list)
    missing = 0
    for (boundary, pin), (direction, flat_slack) in sorted(flat.items()):
        if direction not in ("input", "output"):
            continue
        key = ("port_pair", pin)
        if key not in alone:
            fail(f"{args.alone}: no pin {pin}")
        alone_slack = alone[key][1]
        if flat_slack is None or alone_slack is None:
            missing += 1
            continue
        found = budget_of(budgets, pin, direction, bound)
        if found is None:
            continue
        value, label, period = found
        if args.check == "setup":
            share = value + alone_slack - flat_slack
        else:
            share = value + flat_slack - alone_slack
        groups[(direction, label, value, period)].append((share, flat_slack, alone_slack, boundary, pin))

    # Propose a budget for each port of each delay line
    # A setup budget rises to the top's largest share plus the margin, and a hold budget falls to the least share
    # less the margin. Neither moves the other way, so that the partition never counts on time that the top may
    # take. Ports whose proposals differ by more than the split threshold want lines of their own.
    rows = []
    for (direction, label, value, period), items in sorted(groups.items()):
        ports = defaultdict(list)
        for item in items:
            ports[item[4].split("[")[0]].append(item)
        for port, port_items in sorted(ports.items()):
            if args.check == "setup":
                share, flat_slack, alone_slack, boundary, pin = max(port_items)
                new = max(value, math.ceil((share + args.margin) / args.step) * args.step)
            else:
                share, flat_slack, alone_slack, boundary, pin = min(port_items)
                new = min(value, math.floor((share - args.margin) / args.step) * args.step)
            worst_alone = min(item[2] for item in port_items)
            rows.append({
                "direction": direction, "line": label, "port": port, "budget_ps": f"{value:.0f}",
                "pins": len(port_items), "top_share_ps": f"{share:.1f}", "at": f"{boundary}/{pin}",
                "worst_flat_slack_ps": f"{min(item[1] for item in port_items):.1f}",
                "alone_slack_ps": f"{worst_alone:.1f}", "new_budget_ps": f"{new:.0f}",
                "alone_slack_after_ps": f"{worst_alone - abs(new - value):.1f}",
            })
    if not rows:
        fail("no boundary pin has a budget and a slack in both runs")

    # Report
    print(f"rebudget: {args.check} from {args.flat} against {args.alone}, {missing} pins without a path in one run")
    for row in rows:
        print(f"rebudget: {row['direction']:6s} {row['port']:20s} budget {row['budget_ps']:>5s}, "
              f"top share {row['top_share_ps']:>7s} at {row['at']}, flat slack {row['worst_flat_slack_ps']:>7s}, "
              f"alone {row['alone_slack_ps']:>7s}, new {row['new_budget_ps']:>5s}, alone then {row['alone_slack_after_ps']:>7s}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)


if __name__ == "__main__":
    main()
