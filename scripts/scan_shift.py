"""Scan shift simulation"""

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time

SHIFT_PERIOD_PS = 10000
EXTRA_CYCLES = 256


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


def port_index(name, base):
    match = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", name)
    if not match:
        fail(f"chain port {name} is not scan_in[N] or scan_out[N]")
    return int(match.group(2)) + base


# Read the chains, each with its length and polarity
def read_chains(specs):
    chains = []
    for spec in specs:
        path, _, base = spec.partition(":")
        base = int(base) if base else 0
        if not os.path.isfile(path):
            fail(f"no chain list {path}")
        with open(path) as handle:
            listing = json.load(handle)
        for chain in listing["chains"]:
            cells = chain["cells"]
            flops = sum(1 for cell in cells if cell["kind"] == "flop")
            if flops != chain["flops"]:
                fail(f"{path}: {chain['scan_in']} lists {chain['flops']} flops but has {flops}")
            for cell in cells:
                if cell["kind"] not in ("flop", "lockup") or cell["output"] not in ("Q", "QN"):
                    fail(f"{path}: cell {cell['instance']} is a {cell['kind']} with output {cell['output']}")
            chains.append({
                "source": f"{path}:{base}" if base else path,
                "scan_in": port_index(chain["scan_in"], base),
                "scan_out": port_index(chain["scan_out"], base),
                "length": flops,
                "inverted": sum(1 for cell in cells if cell["output"] == "QN") % 2 == 1,
            })
    return chains


# Read the ports of the top module
def read_ports(netlist, top):
    ports = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", line)
                if match:
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                    ports[match.group(5)] = (match.group(1), width)
    if not ports:
        fail(f"module {top} not found in {netlist}")
    return ports


# Write the bench
def write_bench(path, top, ports, cycles, pattern_file, out_file):
    for name in ("clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{top} has no port {name}")
    scan_in_width = ports["scan_in"][1]
    scan_out_width = ports["scan_out"][1]
    half = SHIFT_PERIOD_PS // 2
    lines = [
        "// Scan shift bench",
        "",
        "`timescale 1ps/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  logic clk = 1'b0;",
        "  logic ring_clk = 1'b0;",
        f"  logic [{scan_in_width - 1}:0] scan_in = '0;",
        f"  wire [{scan_out_width - 1}:0] scan_out;",
        f"  logic [{scan_in_width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer out_file;",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk", "ring_clk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name == "scan_en":
            connections.append(f"    .{name}(1'b1)")
        elif name in ("rst_n", "ring_rst_n"):
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Sample and drive while both clocks are low, then raise them together",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    out_file = $fopen(\"{out_file}\", \"w\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      #1000;",
        "      $fwrite(out_file, \"%b\\n\", scan_out);",
        "      scan_in = pattern[cycle];",
        f"      #{half - 1000};",
        "      clk = 1'b1;",
        "      ring_clk = 1'b1;",
        f"      #{half};",
        "      clk = 1'b0;",
        "      ring_clk = 1'b0;",
        "    end",
        "    $fclose(out_file);",
        "    $display(\"scan-shift: bench done after %0d cycles\", " + str(cycles) + ");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Find how a failed chain behaves, for the report
def measure(outputs, bits, chain, cycles):
    for lag in range(1, cycles - 16):
        for inverted in (False, True):
            if all(outputs[cycle][chain["scan_out"]] == (bits[cycle - lag] ^ inverted) for cycle in range(lag, cycles)):
                return f"flushes after {lag} cycles{' inverted' if inverted else ''}"
    ones = sum(outputs[cycle][chain["scan_out"]] for cycle in range(cycles))
    return f"does not flush at any length ({ones} ones in {cycles} cycles)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--chains", action="append", required=True, help="scan_chains.json[:port offset]")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default="verilator", help="command that takes Verilator's options")
    arguments = parser.parse_args()
    start = time.time()

    for path in arguments.netlist + arguments.model:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    chains = read_chains(arguments.chains)
    ports = read_ports(arguments.netlist[0], arguments.top)
    for chain in chains:
        if chain["scan_in"] >= ports["scan_in"][1] or chain["scan_out"] >= ports["scan_out"][1]:
            fail(f"chain on scan_in[{chain['scan_in']}] is beyond the ports of {arguments.top}")
    print(f"scan-shift: {len(chains)} chains on {arguments.top}, lengths "
          f"{min(c['length'] for c in chains)} to {max(c['length'] for c in chains)}")

    # Make a random pattern for every chain
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    width = ports["scan_in"][1]
    bits = {chain["scan_in"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    os.makedirs(arguments.build, exist_ok=True)
    pattern_file = os.path.abspath(os.path.join(arguments.build, "pattern.mem"))
    out_file = os.path.abspath(os.path.join(arguments.build, "scan_out.txt"))
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * width
            for index, sequence in bits.items():
                word[width - 1 - index] = str(sequence[cycle])
            handle.write("".join(word) + "\n")
    bench = os.path.join(arguments.build, "scan_shift_tb.sv")
    write_bench(bench, arguments.top, ports, cycles, pattern_file, out_file)

    # Build the bench
    # A few thousand cycles run in a second even unoptimized, while the compiler's optimizer takes minutes.
    model_dir = os.path.join(arguments.build, "model")
    command = [*shlex.split(arguments.simulator), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
               "-j", str(arguments.threads), "--build-jobs", str(arguments.threads), "-Mdir", model_dir,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               bench, *arguments.model, *arguments.netlist]
    print(f"scan-shift: building the bench in {model_dir} with {arguments.simulator}")
    build_start = time.time()
    with open(os.path.join(arguments.build, "build.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"building the bench took over {arguments.timeout} s")
    if status != 0:
        subprocess.run(["tail", "-n", "30", log.name])
        fail(f"building the bench exited {status} (log {log.name})")
    print(f"scan-shift: built in {time.time() - build_start:.0f} s")

    # Shift
    run_start = time.time()
    if os.path.exists(out_file):
        os.remove(out_file)
    binary = os.path.join(model_dir, "Vscan_shift_tb")
    with open(os.path.join(arguments.build, "run.log"), "w") as log:
        try:
            status = subprocess.run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"shifting took over {arguments.timeout} s")
    if status != 0:
        fail(f"the bench exited {status} (log {log.name})")
    with open(out_file) as handle:
        lines = [line.strip() for line in handle]
    if len(lines) != cycles or any(not re.fullmatch(r"[01]+", line) or len(line) != len(lines[0]) for line in lines):
        fail(f"{out_file} holds {len(lines)} lines of 0 and 1, expected {cycles}")
    outputs = [[int(bit) for bit in reversed(line)] for line in lines]
    print(f"scan-shift: shifted {cycles} cycles at {SHIFT_PERIOD_PS / 1000:g} ns in {time.time() - run_start:.0f} s")

    # Check every chain after its length
    failed = 0
    for chain in sorted(chains, key=lambda chain: chain["scan_in"]):
        sequence = bits[chain["scan_in"]]
        expected = [sequence[cycle - chain["length"]] ^ chain["inverted"] for cycle in range(chain["length"], cycles)]
        seen = [outputs[cycle][chain["scan_out"]] for cycle in range(chain["length"], cycles)]
        label = (f"scan_in[{chain['scan_in']}] -> scan_out[{chain['scan_out']}], {chain['length']} flops, "
                 f"{'inverting' if chain['inverted'] else 'not inverting'}")
        if expected == seen:
            print(f"scan-shift: pass  {label}, {len(seen)} bits compared")
        else:
            wrong = sum(1 for a, b in zip(expected, seen) if a != b)
            print(f"scan-shift: FAIL  {label}: {wrong} of {len(seen)} bits wrong, "
                  f"{measure(outputs, sequence, chain, cycles)}")
            failed += 1

    seconds = time.time() - start
    if failed:
        fail(f"{failed} of {len(chains)} chains do not flush ({seconds:.0f} s)")
    print(f"scan-shift: PASS, {len(chains)} chains flush on {arguments.top} in {seconds:.0f} s")


if __name__ == "__main__":
    main()
