"""Idle power ratio on the routed netlists"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

from bench_runs import RunError, figures, passed, run_test

RUNS = ("workload", "idle")
MACRO_CELLS = ("fakeram_256x128", "fakeram7_64x28")
ACTIVITY_LINE = re.compile(r"(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)")
DURATION_LINE = re.compile(r"\(DURATION (\d+)\)")
TIMESCALE_LINE = re.compile(r"\(TIMESCALE (\d+) ?(s|ms|us|ns|ps|fs)\)")
PICOSECONDS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
LEVEL_KINDS = ("registers", "clock buffers", "clock gates", "hold buffers", "other logic", "macros")
CLOCK_BUFFER = re.compile(r"clkbuf|clkload|memory_clock|ring_clock_delay|_feed")


def say(message):
    print(f"idle-power: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


# Find the rising clock edge that a printed window time stands for
# The bench prints times to 0.1 ns, and every edge of clk falls on a whole number of half periods.
def edge_ns(printed, period_ns):
    half = period_ns / 2
    cycles = round((printed / half - 1) / 2)
    edge = (2 * cycles + 1) * half
    if abs(edge - printed) > 0.06:
        raise RunError(f"window time {printed} ns is no rising edge of a {period_ns} ns clock")
    return edge


# Take the activity of a window as the difference of two runs from time zero
# Only the scope's instances are written, since the reader takes a single top instance.
def window_activity(before_path, until_path, out_path, scope):
    before_duration = until_duration = None
    entries = 0
    groups = []
    with open(before_path) as before, open(until_path) as until, open(out_path, "w") as out:
        for number, (early, late) in enumerate(zip(before, until), 1):
            line = late.strip()
            path = [name for kind, name, kept in groups if kind == "INSTANCE"]
            inside = path[:len(scope)] == scope
            late_match = ACTIVITY_LINE.fullmatch(late.rstrip("\n"))
            if late_match:
                early_match = ACTIVITY_LINE.fullmatch(early.rstrip("\n"))
                if not early_match or early_match.group(2) != late_match.group(2):
                    raise RunError(f"{before_path} and {until_path} differ in names at line {number}")
                if not inside:
                    continue
                span = until_duration - before_duration
                high = int(late_match.group(4)) - int(early_match.group(4))
                toggles = int(late_match.group(5)) - int(early_match.group(5))
                if high < 0 or toggles < 0 or high > span:
                    raise RunError(f"{until_path}:{number}: activity of {late_match.group(2)} goes backwards")
                out.write(f"{late_match.group(1)}({late_match.group(2)} (T0 {span - high}) (T1 {high}) "
                          f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                entries += 1
                continue
            duration = DURATION_LINE.fullmatch(line)
            if duration:
                early_match = DURATION_LINE.fullmatch(early.strip())
                if not early_match:
                    raise RunError(f"{before_path}:{number}: no DURATION beside {until_path}")
                before_duration = int(early_match.group(1))
                until_duration = int(duration.group(1))
                out.write(f"(DURATION {until_duration - before_duration})\n")
                continue
            if early != late:
                raise RunError(f"{before_path} and {until_path} differ in structure at line {number}")
            if line.startswith("(INSTANCE "):
                name = line.split(maxsplit=1)[1]
                grown = path + [name]
                kept = grown[:len(scope)] == scope or scope[:len(grown)] == grown
                groups.append(("INSTANCE", name, kept))
            elif line == "(NET":
                kept = inside
                groups.append(("NET", "", kept))
            elif line == ")" and groups:
                kept = groups.pop()[2]
            else:
                kept = True
            if kept:
                out.write(late)
        if next(before, None) is not None or next(until, None) is not None:
            raise RunError(f"{before_path} and {until_path} differ in length")
    if until_duration is None or entries == 0:
        raise RunError(f"no activity under {'/'.join(scope)} in {until_path}")
    return until_duration - before_duration, entries


# Check that an activity file holds exactly the window of its run, under the scope that power reads
# The scope's clock port must toggle twice in every cycle of the window and nowhere else.
def check_window(path, scope, start, end, period_ns):
    cycles = round((end - start) / period_ns)
    scale = duration = clock = None
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            timescale = TIMESCALE_LINE.fullmatch(text)
            found = DURATION_LINE.fullmatch(text)
            if timescale:
                scale = int(timescale.group(1)) * PICOSECONDS[timescale.group(2)]
            elif found:
                duration = int(found.group(1))
            elif text.startswith("(INSTANCE "):
                groups.append(text.split(maxsplit=1)[1])
            elif text == "(NET":
                groups.append("")
            elif text == ")" and groups:
                groups.pop()
            else:
                match = ACTIVITY_LINE.fullmatch(line.rstrip("\n"))
                if not match:
                    continue
                instance = [name for name in groups if name]
                if instance[:len(scope)] != scope:
                    raise RunError(f"{path}:{number}: {match.group(2)} lies in {'/'.join(instance)}, outside the "
                                   f"scope {'/'.join(scope)}")
                if match.group(2) == "clk" and instance == scope:
                    clock = match
                    break
    if clock is None:
        raise RunError(f"{path}: no clk in the scope {'/'.join(scope)}")
    if scale is None or duration is None:
        raise RunError(f"{path}: no TIMESCALE or DURATION before line {number}")
    span_ps = duration * scale
    if abs(span_ps - (end - start) * 1000) > 1:
        raise RunError(f"{path} spans {span_ps / 1000:.3f} ns, not the window's {end - start:.3f} ns "
                       f"({start:.3f} to {end:.3f} ns)")
    toggles = int(clock.group(5))
    high_ps = int(clock.group(4)) * scale
    if toggles != 2 * cycles or abs(high_ps - span_ps / 2) > cycles:
        raise RunError(f"{path}: clk toggles {toggles} times and is high {high_ps / 1000:.3f} ns, not {2 * cycles} "
                       f"times and {span_ps / 2000:.3f} ns as {cycles} cycles of {period_ns} ns give")
    return cycles


# Simulate one run, then record its activity up to the window's start and up to its end
def measure_run(arguments, run):
    folder = os.path.join(arguments.build, run)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".saif"):
            os.remove(os.path.join(folder, name))
    status, text, seconds = run_test(arguments.bench, run, os.path.join(folder, "run.log"), arguments.timeout,
                                     arguments.period)
    if not passed(status, text):
        raise RunError(f"{run} does not pass on the netlist ({folder}/run.log, exit {status})")
    found = figures(text)
    for edge in ("start", "end"):
        if f"{run}_{edge}_ns" not in found:
            raise RunError(f"{run} printed no FIGURE {run}_{edge}_ns")
    start = edge_ns(found[f"{run}_start_ns"], arguments.period)
    end = edge_ns(found[f"{run}_end_ns"], arguments.period)
    if end <= start:
        raise RunError(f"{run} window ends at {end:.3f} ns, before its start at {start:.3f} ns")
    say(f"{run}: passes on the netlist in {seconds:.0f} s, window {start:.3f} to {end:.3f} ns "
        f"({round((end - start) / arguments.period)} cycles)")

    # Take a given activity file as it is, and judge it as a recorded one
    if run in arguments.given:
        window = arguments.given[run]
        if not os.path.isfile(window):
            raise RunError(f"{run}: no activity file {window}")
        cycles = check_window(window, arguments.scope.split("/"), start, end, arguments.period)
        say(f"{run}: given activity {window} holds the window's {cycles} cycles")
        return window, end - start

    # Cut just before each rising edge, so that the window holds whole cycles
    cuts = {"before": start - arguments.offset, "until": end - arguments.offset}
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for label, cut in cuts.items():
            saif = os.path.join(folder, f"{label}.saif")
            extra = (f"+activity_file={saif}", f"+activity_until_ns={cut:.3f}")
            jobs[label] = pool.submit(run_test, arguments.bench, run, os.path.join(folder, f"{label}.log"),
                                      arguments.timeout, arguments.period, True, extra)
    for label, job in jobs.items():
        status, text, seconds = job.result()
        saif = os.path.join(folder, f"{label}.saif")
        if status != 0 or "activity-dump: " not in text or re.search(r"BENCH FAIL|%Error|%Fatal", text):
            raise RunError(f"{run}: activity run up to the window's {label} failed ({folder}/{label}.log)")
        if not os.path.isfile(saif):
            raise RunError(f"{run}: no activity file {saif}")
        say(f"{run}: activity up to {cuts[label]:.3f} ns recorded in {seconds:.0f} s")

    window = os.path.join(folder, "window.saif")
    duration, entries = window_activity(os.path.join(folder, "before.saif"), os.path.join(folder, "until.saif"),
                                        window, arguments.scope.split("/"))
    if abs(duration - round((end - start) * 1000)) > 1:
        raise RunError(f"{run}: window activity spans {duration} ps, not {end - start:.3f} ns")
    cycles = check_window(window, arguments.scope.split("/"), start, end, arguments.period)
    say(f"{run}: {entries} activities over {duration} ps ({cycles} cycles) in {window}")
    return window, end - start


# Read the reports of one run
def read_reports(report_dir, run, macro_count):
    with open(os.path.join(report_dir, f"{run}_annotation.rpt")) as handle:
        text = handle.read()
    counts = {}
    for line in text.split("Unannotated pins:")[0].splitlines():
        match = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip() and not line.startswith("Annotated "):
            raise RunError(f"unparsed annotation line {line.strip()!r}")
    if "saif" not in counts or "unannotated" not in counts:
        raise RunError(f"no saif or unannotated count in {run}_annotation.rpt")
    with open(os.path.join(report_dir, f"{run}_power.json")) as handle:
        total = float(json.load(handle)["Total"]["total"])
    macros = 0.0
    seen = 0
    with open(os.path.join(report_dir, f"{run}_macros.rpt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and re.fullmatch(r"[-+.0-9e]+", fields[3]):
                macros += float(fields[3])
                seen += 1
    if seen != macro_count:
        raise RunError(f"{run}_macros.rpt lists {seen} macros, not {macro_count}")
    return counts, total, macros


# Sum each level's power by kind of cell
# The clocks are removed for the reports, so the clock trees and gates are counted here by their cells and names.
def breakdown(path, instances, total):
    levels = {name: dict.fromkeys(LEVEL_KINDS, 0.0) for name in [*instances, "top"]}
    counts = {name: dict.fromkeys(LEVEL_KINDS, 0) for name in levels}
    summed = 0.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise RunError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise RunError(f"{path}:{number}: unparsed line")
            name, cell, watts = fields[0], fields[1], float(fields[5])
            head, _, rest = name.partition("/")
            level = head if rest and head in levels else "top"
            leaf = rest if level != "top" else name
            if cell.startswith("fakeram"):
                kind = "macros"
            elif cell.startswith("ICG"):
                kind = "clock gates"
            elif re.match(r"S?DFF|SDF|DLL", cell):
                kind = "registers"
            elif cell.startswith("HB"):
                kind = "hold buffers"
            elif CLOCK_BUFFER.search(leaf):
                kind = "clock buffers"
            else:
                kind = "other logic"
            levels[level][kind] += watts
            counts[level][kind] += 1
            summed += watts
    if abs(summed - total) > 1e-3 * total:
        raise RunError(f"{path} sums to {1e3 * summed:.3f} mW, not the report's {1e3 * total:.3f} mW")
    return levels, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--instance", action="append", default=[])
    parser.add_argument("--instance-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", default="ramie_tb/dut")
    parser.add_argument("--build", required=True)
    parser.add_argument("--period", type=float, default=1.176)
    parser.add_argument("--offset", type=float, default=0.1)
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--annotated", type=float, default=0.99)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--activity", action="append", default=[], metavar="RUN=FILE")
    arguments = parser.parse_args()
    arguments.given = {}
    for entry in arguments.activity:
        run, _, path = entry.partition("=")
        if run not in RUNS or not path:
            fail(f"--activity {entry} names no run of {', '.join(RUNS)}")
        arguments.given[run] = path
    start = time.time()

    # Note the inputs, which a layout written anew during the run would change
    inputs = [arguments.bench, *arguments.netlist, arguments.spef, arguments.instance_spef, arguments.sdc]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    stamps = {path: os.stat(path).st_mtime_ns for path in inputs}
    for netlist in arguments.netlist:
        if stamps[netlist] > stamps[arguments.bench]:
            fail(f"{netlist} is newer than the bench {arguments.bench}")
    os.makedirs(arguments.build, exist_ok=True)

    # Simulate both runs side by side
    windows = {}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            jobs = {run: pool.submit(measure_run, arguments, run) for run in RUNS}
        for run, job in jobs.items():
            windows[run] = job.result()
    except RunError as error:
        fail(str(error))

    # Power of both runs in one session
    report_dir = os.path.join(arguments.build, "reports")
    environment = dict(os.environ,
                       POWER_TOP=arguments.top, POWER_NETLISTS=" ".join(arguments.netlist),
                       POWER_SPEF=arguments.spef, POWER_INSTANCES=" ".join(arguments.instance),
                       POWER_INSTANCE_SPEF=arguments.instance_spef, POWER_SDC=arguments.sdc,
                       POWER_SCOPE=arguments.scope, POWER_REPORTS=report_dir, POWER_ANNOTATED=str(arguments.annotated),
                       POWER_ACTIVITIES=" ".join(f"{run} {windows[run][0]}" for run in RUNS))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
    log_path = os.path.join(arguments.build, "power.log")
    say(f"power of {', '.join(RUNS)} at the typical corner (log {log_path})")
    command = ["timeout", str(arguments.timeout), "sta", "-no_init", "-no_splash", "-threads", str(arguments.threads),
               "-exit", script]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        for line in process.stdout:
            log.write(line)
            if line.startswith("idle-power: "):
                print(line, end="", flush=True)
            # Stop at the first parasitics line that the netlist does not match, such as a layout written anew
            if re.match(r"Warning \d+: .*\.spef line", line):
                process.kill()
                process.wait()
                fail(f"parasitics that do not match the netlist: {line.strip()}")
        status = process.wait()
    if status == 124:
        fail(f"power ran over {arguments.timeout} s")
    with open(log_path) as log:
        text = log.read()
    if status != 0 or "idle-power: done in " not in text:
        fail(f"power session exited {status} ({log_path})")
    match = re.search(r"^idle-power: (\d+) macros, (\d+) clock gates$", text, re.MULTILINE)
    if not match or int(match.group(1)) == 0:
        fail(f"no macro count in {log_path}")
    macro_count = int(match.group(1))

    changed = [path for path in inputs if not os.path.isfile(path) or os.stat(path).st_mtime_ns != stamps[path]]
    if changed:
        fail(f"inputs changed during the run: {' '.join(changed)}")

    # Judge the ratio
    results = {}
    try:
        for run in RUNS:
            results[run] = read_reports(report_dir, run, macro_count)
    except (RunError, OSError, ValueError, KeyError) as error:
        fail(str(error))
    failed = []
    say(f"{'run':10} {'window':>10} {'annotated':>10} {'gates open':>11} {'standard cells':>16} {'macros':>12}")
    for run in RUNS:
        counts, total, macros = results[run]
        share = counts["saif"] / sum(counts.values())
        gates = re.search(rf"^idle-power: {run}: (\d+) of \d+ clock gates pass the clock$", text, re.MULTILINE)
        if not gates:
            fail(f"no clock gate count of {run} in {log_path}")
        say(f"{run:10} {windows[run][1]:8.1f} ns {100 * share:9.2f}% {gates.group(1):>11} "
            f"{1e3 * (total - macros):13.3f} mW {1e3 * macros:9.3f} mW")
        if share < arguments.annotated:
            failed.append(f"{run} has {100 * share:.2f}% of pins annotated, below {100 * arguments.annotated:.0f}%")

    # Break each run down by level and kind of cell
    for run in RUNS:
        try:
            levels, counts = breakdown(os.path.join(report_dir, f"{run}_instances.tsv"), arguments.instance,
                                       results[run][1])
        except (RunError, OSError, ValueError) as error:
            fail(str(error))
        with open(os.path.join(report_dir, f"{run}_breakdown.tsv"), "w") as out:
            out.write("level\tkind\tcells\tpower_mw\n")
            for level, kinds in levels.items():
                for kind, watts in kinds.items():
                    out.write(f"{level}\t{kind}\t{counts[level][kind]}\t{1e3 * watts:.4f}\n")
        say(f"{run}: mW by level  " + " ".join(f"{kind:>13}" for kind in LEVEL_KINDS) + f" {'cells':>9}")
        for level, kinds in levels.items():
            cells = sum(watts for kind, watts in kinds.items() if kind != "macros")
            say(f"{run}: {level:12} " + " ".join(f"{1e3 * watts:13.3f}" for watts in kinds.values())
                + f" {1e3 * cells:9.3f}")

    workload = results["workload"][1] - results["workload"][2]
    idle = results["idle"][1] - results["idle"][2]
    if workload <= 0:
        fail(f"workload standard-cell power is {workload} W")
    ratio = idle / workload
    if ratio > arguments.limit:
        failed.append(f"idle standard-cell power is {100 * ratio:.2f}% of workload, above {100 * arguments.limit:.0f}%")
    seconds = time.time() - start
    if failed:
        fail(f"{'; '.join(failed)} ({seconds:.0f} s)")
    say(f"PASS, idle standard-cell power {100 * ratio:.2f}% of workload (limit {100 * arguments.limit:.0f}%), "
        f"{seconds:.0f} s")


if __name__ == "__main__":
    main()
