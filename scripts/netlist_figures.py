"""Testbench figures on the routed netlists"""

import argparse
import concurrent.futures
import os
import sys
import time

from bench_runs import RunError, figures, passed, run_test

# Figure of each run, and its goal as a bound and a direction
GOALS = {
    "workload": ("beats_per_cycle", 7.2, "at least"),
    "latency": ("first_beat_latency_cycles", 26, "at most"),
}


def say(message):
    print(f"netlist-figures: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


# Run one test on one bench and read its figure
def measure(bench, label, run, arguments):
    log_path = os.path.join(arguments.build, f"{label}_{run}.log")
    status, text, seconds = run_test(bench, run, log_path, arguments.timeout, arguments.period, label == "netlist")
    if not passed(status, text):
        raise RunError(f"{run} does not pass on the {label} ({log_path}, exit {status})")
    name = GOALS[run][0]
    found = figures(text)
    if name not in found:
        raise RunError(f"{run} on the {label} printed no FIGURE {name} ({log_path})")
    say(f"{label:8} {run:9} passes in {seconds:6.0f} s, {name} {found[name]:g}")
    return found[name], seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist-bench", required=True)
    parser.add_argument("--rtl-bench", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--build", required=True)
    parser.add_argument("--period", type=float, default=1.176)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    start = time.time()

    # Note the inputs, which a layout written anew during the run would change
    inputs = [arguments.netlist_bench, arguments.rtl_bench, *arguments.netlist]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    stamps = {path: os.stat(path).st_mtime_ns for path in inputs}
    for netlist in arguments.netlist:
        if stamps[netlist] > stamps[arguments.netlist_bench]:
            fail(f"{netlist} is newer than the bench {arguments.netlist_bench}")
    os.makedirs(arguments.build, exist_ok=True)

    # Run every test on both benches side by side
    benches = {"netlist": arguments.netlist_bench, "RTL": arguments.rtl_bench}
    results = {}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
            jobs = {(label, run): pool.submit(measure, bench, label, run, arguments)
                    for label, bench in benches.items() for run in GOALS}
        for key, job in jobs.items():
            results[key] = job.result()
    except RunError as error:
        fail(str(error))

    changed = [path for path in inputs if not os.path.isfile(path) or os.stat(path).st_mtime_ns != stamps[path]]
    if changed:
        fail(f"inputs changed during the run: {' '.join(changed)}")

    # Judge the netlist's figures against the goals and compare them with the RTL
    failed = []
    say(f"{'figure':26} {'netlist':>9} {'RTL':>9}  goal")
    for run, (name, bound, sense) in GOALS.items():
        netlist = results[("netlist", run)][0]
        rtl = results[("RTL", run)][0]
        say(f"{name:26} {netlist:9g} {rtl:9g}  {sense} {bound:g}")
        if (sense == "at least" and netlist < bound) or (sense == "at most" and netlist > bound):
            failed.append(f"{name} {netlist:g} on the netlist misses {sense} {bound:g}")
        if netlist != rtl:
            say(f"note: {name} on the netlist differs from the RTL's")
    seconds = time.time() - start
    if failed:
        fail(f"{'; '.join(failed)} ({seconds:.0f} s)")
    say(f"PASS, both figures meet their goals on the netlist, {seconds:.0f} s")


if __name__ == "__main__":
    main()
