"""Testbench runs and their figures"""

import re
import subprocess
import time

FIGURE = re.compile(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)")


class RunError(Exception):
    pass


# Run one test of a built bench
# A netlist starts from random register values, since it has no initial values and Verilator's zeros would hide a
# missing reset; the RTL runs as sign-off runs it.
def run_test(binary, test, log_path, timeout, period_ns, random_start=True, extra=()):
    command = [binary, f"+test={test}", f"+period_ns={period_ns}", *extra]
    if random_start:
        command += ["+verilator+rand+reset+2", "+verilator+seed+1"]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise RunError(f"{test} ran over {timeout} s ({log_path})")
    with open(log_path) as log:
        text = log.read()
    return status, text, time.time() - start


# Judge a run as sign-off does
# Exit status 0, BENCH PASS as the last line before Verilator's closing lines, and no failure anywhere.
def passed(status, text):
    if status != 0:
        return False
    lines = [line for line in text.splitlines()]
    while lines and lines[-1].startswith("- "):
        lines.pop()
    if not lines or lines[-1] != "BENCH PASS":
        return False
    return not re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed|ProcAssertFail", text)


# Read every FIGURE line, refusing one that does not parse
def figures(text):
    found = {}
    for line in text.splitlines():
        if "FIGURE" not in line:
            continue
        match = FIGURE.fullmatch(line.strip())
        if not match:
            raise RunError(f"unparsed figure line {line.strip()!r}")
        if match.group(1) in found:
            raise RunError(f"figure {match.group(1)} given twice")
        found[match.group(1)] = float(match.group(2))
    return found
