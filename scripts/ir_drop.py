"""Static IR drop of both levels at the workload's power"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

NETS = ("VDD", "VSS")
REPORT_LINE = re.compile(r"^(Total power|Supply voltage|Worstcase IR drop|Percentage drop)\s*:\s*([-+.0-9eE]+)",
                         re.MULTILINE)


def say(message):
    print(f"ir-drop: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


class DropError(Exception):
    pass


# Read each cell's power and split it by level
# Macros take the specification's figure in place of their Liberty's, when one is given.
def level_powers(path, instances, macro_mw):
    levels = {name: {} for name in [*instances, "top"]}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise DropError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise DropError(f"{path}:{number}: unparsed line")
            name, cell = fields[0], fields[1]
            watts = macro_mw[cell] * 1e-3 if cell in macro_mw else float(fields[5])
            head, _, rest = name.partition("/")
            if rest and head in levels:
                levels[head][rest] = watts
            elif "/" in name:
                raise DropError(f"{path}:{number}: {name} lies in no partition of {' '.join(instances)}")
            else:
                levels["top"][name] = watts
    for level, cells in levels.items():
        if not cells:
            raise DropError(f"{path} holds no cell of {level}")
    return levels


def write_powers(path, cells):
    with open(path, "w") as out:
        for name, watts in cells.items():
            out.write(f"{name}\t{watts:.6e}\n")


# Copy the flow's feed points with the corner's supply
def write_sources(flow_path, out_path, volts):
    points = 0
    with open(flow_path) as handle, open(out_path, "w") as out:
        for number, line in enumerate(handle, 1):
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != 4:
                raise DropError(f"{flow_path}:{number}: unparsed feed point")
            out.write(f"{fields[0]}, {fields[1]}, {fields[2]}, {volts:.3f}\n")
            points += 1
    if points == 0:
        raise DropError(f"{flow_path} holds no feed point")
    return points


# Analyze one net of one layout in its own session
def analyze(arguments, label, def_path, lefs, powers, net, sources):
    folder = os.path.join(arguments.build, label)
    log_path = os.path.join(folder, f"{net}.log")
    environment = dict(os.environ, IR_DEF=def_path, IR_LEFS=" ".join(lefs), IR_POWERS=powers, IR_NET=net,
                       IR_VOLTAGE=str(arguments.voltage), IR_SOURCES=sources,
                       IR_VOLTAGE_FILE=os.path.join(folder, f"{net}_voltage.csv"),
                       IR_M8_RESISTANCE=str(arguments.m8_resistance), IR_M9_RESISTANCE=str(arguments.m9_resistance))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_drop.tcl")
    command = ["timeout", str(arguments.timeout), "openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               script]
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log_path) as log:
        text = log.read()
    if status == 124:
        raise DropError(f"{label} {net} ran over {arguments.timeout} s ({log_path})")
    failure = re.search(r"^ir-drop: FAIL: (.*)$", text, re.MULTILINE)
    if failure:
        raise DropError(f"{label} {net}: {failure.group(1)}")
    if status != 0 or f"ir-drop: {net}: done" not in text:
        raise DropError(f"{label} {net}: analysis exited {status} ({log_path})")
    found = dict(REPORT_LINE.findall(text))
    if len(found) != 4:
        raise DropError(f"{label} {net}: no drop report in {log_path}")
    drawn = re.search(rf"^ir-drop: {net}: (\d+) instances drawing ([.0-9]+) mW$", text, re.MULTILINE)
    if not drawn:
        raise DropError(f"{label} {net}: no power count in {log_path}")
    return {"power_mw": 1e3 * float(found["Total power"]), "set_mw": float(drawn.group(2)),
            "drop_mv": 1e3 * float(found["Worstcase IR drop"]), "percent": float(found["Percentage drop"]),
            "seconds": time.time() - start}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--pair-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--pair-lef", required=True)
    parser.add_argument("--top-sources", required=True, help="folder of the flow's bumps_NET.vsrc")
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW")
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--pair-limit", type=float, default=1.0)
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--m8-resistance", type=float, default=8.4e-3)
    parser.add_argument("--m9-resistance", type=float, default=8.9e-3)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    start = time.time()

    inputs = [arguments.instances, arguments.pair_def, arguments.top_def, arguments.pair_lef,
              *(os.path.join(arguments.top_sources, f"bumps_{net}.vsrc") for net in NETS)]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    stamps = {path: os.stat(path).st_mtime_ns for path in inputs}
    for layout in (arguments.pair_def, arguments.top_def):
        if stamps[layout] > stamps[arguments.instances]:
            fail(f"{layout} is newer than the power table {arguments.instances}")
    macro_mw = {}
    for entry in arguments.macro_mw:
        cell, _, value = entry.partition("=")
        try:
            macro_mw[cell] = float(value)
        except ValueError:
            fail(f"--macro-mw {entry} gives no power")

    # Write each level's powers and the top's feed points
    jobs = []
    try:
        levels = level_powers(arguments.instances, arguments.instance, macro_mw)
        for level, cells in levels.items():
            os.makedirs(os.path.join(arguments.build, level), exist_ok=True)
            write_powers(os.path.join(arguments.build, level, "powers.tsv"), cells)
        say(" ".join(f"{level} {1e3 * sum(cells.values()):.3f} mW" for level, cells in levels.items()))
        top_cells = dict(levels["top"])
        for instance in arguments.instance:
            top_cells[instance] = sum(levels[instance].values())
        write_powers(os.path.join(arguments.build, "top", "powers.tsv"), top_cells)
        for net in NETS:
            points = write_sources(os.path.join(arguments.top_sources, f"bumps_{net}.vsrc"),
                                   os.path.join(arguments.build, "top", f"bumps_{net}.vsrc"),
                                   arguments.voltage if net == "VDD" else 0.0)
            say(f"top {net}: {points} pads")
    except (DropError, OSError, ValueError) as error:
        fail(str(error))
    for level in levels:
        for net in NETS:
            powers = os.path.join(arguments.build, level, "powers.tsv")
            if level == "top":
                jobs.append((level, arguments.top_def, [arguments.pair_lef], powers, net,
                             os.path.join(arguments.build, "top", f"bumps_{net}.vsrc")))
            else:
                jobs.append((level, arguments.pair_def, [], powers, net, ""))

    # Analyze every net of every level, the top first since it takes longest
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(analyze, arguments, *job): job[:1] + job[4:5] for job in reversed(jobs)}
        for future in concurrent.futures.as_completed(futures):
            level, net = futures[future]
            try:
                results[level, net] = result = future.result()
            except DropError as error:
                errors.append(str(error))
                say(f"{level} {net}: FAIL: {error}")
                continue
            say(f"{level} {net}: {result['percent']:.2f}% ({result['drop_mv']:.2f} mV) at "
                f"{result['power_mw']:.3f} mW in {result['seconds']:.0f} s")
    if errors:
        fail("; ".join(errors))

    changed = [path for path in inputs if not os.path.isfile(path) or os.stat(path).st_mtime_ns != stamps[path]]
    if changed:
        fail(f"inputs changed during the run: {' '.join(changed)}")

    # Judge each level against its share of the drop
    failed = []
    say(f"{'level':10} {'net':4} {'power':>11} {'drop':>9} {'share':>7} {'limit':>6}")
    for level in levels:
        limit = arguments.top_limit if level == "top" else arguments.pair_limit
        for net in NETS:
            result = results[level, net]
            # The report gives the power to three digits
            expected = 1e3 * sum((top_cells if level == "top" else levels[level]).values())
            if abs(result["set_mw"] - expected) > 1e-4 * expected or abs(result["power_mw"] - expected) > 6e-3 * expected:
                failed.append(f"{level} {net} analyzed {result['power_mw']:.3f} mW, not the table's {expected:.3f} mW")
            say(f"{level:10} {net:4} {result['power_mw']:8.3f} mW {result['drop_mv']:6.2f} mV {result['percent']:6.2f}% "
                f"{limit:5.1f}%")
            if result["percent"] > limit:
                failed.append(f"{level} {net} drops {result['percent']:.2f}%, above {limit:.1f}%")
    seconds = time.time() - start
    if failed:
        fail(f"{'; '.join(failed)} ({seconds:.0f} s)")
    say(f"PASS, every partition within {arguments.pair_limit:.1f}% and the top within {arguments.top_limit:.1f}% "
        f"({seconds:.0f} s)")


if __name__ == "__main__":
    main()
