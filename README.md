# Ramie-XSW

Ramie-XSW is the transport-layer switch of a USB4 dock router, built in ASAP7
for an 850 MHz core clock. It moves packets among eight adapters (one USB4
upstream and three downstream lane adapters, two DisplayPort, one PCIe and one
USB3 protocol adapter) through per-path virtual output queues, an 8x8 crossbar
and one egress buffer per adapter. Four identical hardened partitions
(`port_pair`) each serve a lane and a protocol adapter, and the top
(`ramie_xsw`) holds the allocator, the credit counters, the crossbar and the
egress buffers in a spine east of them. Configuration reaches every level over
a daisy-chained ring clocked at 100 MHz.

<img src="doc/ramie_xsw_placed.png" width="240" alt="Placed top: four partitions down the west side, the spine with sixteen egress banks to the east">

The picture is the placed top (run top-place-06 flow, drawn by
`make readme-picture` from the flow's own picture). The design is **not signed
off**: it has been placed at both levels, and clock trees, routing, extraction
and the full sign-off run are still to come.

## Targets and results

Figures come from commit b6390ef unless the run named beside them says
otherwise. Timing at placement uses the slow corner with 5% OCV derates and
35 ps setup uncertainty, with ideal clocks and estimated wires, so it is an
estimate. The SRAM macros have a typical view only, so every figure through
them is an estimate too.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, uniform 256-byte traffic | at least 7.2 beats per cycle | 7.372 | testbench run `workload` |
| First-beat latency, uncontended | at most 26 cycles | 18 (every pair) | testbench run `latency` |
| Core clock, setup at placement | 1.176 ns | partition +121.5 ps, top +105.4 ps WNS | `make pair-place` at fc16b19, run top-place-06 |
| Hold (SS and FF) | met | not measured (-11 ps at placement with ideal clocks) | open |
| Flat timing across both levels, all placements and modes | met | not run | open |
| Sign-off at both levels | SIGNOFF PASS | lock, design and bench pass; early runs pass sdc, constrained, exceptions, taps | `make ci` |
| Size | about 24,000 cells a partition, 17,000 at the top | 37,677 and 55,487 cells at PATH_SLOTS = 8 | runs/synth-01.rst |
| Starting utilization | 52% | 52.0% at the partition floorplan | floorplan check in `make ci` |
| SLVT share | at most 25% of cells | partition 0.7%, top 10.3% after placement | placement reports |
| Scan | 8 chains a partition, 8 at the top | 8 chains of 1,890 or 1,891 flops a partition, 8 of 1,209 or 1,210 at the top | placement logs |
| Static IR drop | 3% per rail (1% partition, 2% top) | not measured (top placement estimate: 1.68% VDD, 1.83% VSS at the 99th percentile) | open |
| Idle standard-cell power | at most 15% of full load | not measured | open |

## What is closed and what is open

Closed:

* Specification, interface specification and design review table (doc/).
* Protocol models of the credit messages and of the allocator pipeline, and a
  packet-level reference model (model/, `make model`).
* The full RTL of both levels (rtl/), with PATH_SLOTS = 8.
* The self-checking testbench (tb/), whose eleven runs pass on the RTL in both
  simulators, and a four-state reset check with no unknown control output.
* Constraints for the `func` and `shift` modes at both levels (constraints/),
  with the first partition budgets in doc/budgets.rst.
* The flow of both levels through detailed placement with scan stitched, and
  the equivalence of the placed partition with its RTL.

Open (the pending items stand in signoff/pending):

* The top's synthesis has 55,560 cells besides buffers and ties, above the size
  check's 51,000. The partition's 37,677 and the top's count are both above
  the specification's estimates (runs/synth-01.rst).
* Short packets run at n/max(9,n) beats per cycle on one path, below the rate
  that the design review's finding R3 called too slow (doc/design_review.rst).
* 110 slew misses at the partitions' ingress data outputs seen from the top.
* Clock trees, routing, GDS, extraction, the partition views for each corner,
  flat timing, the rebudget, the idle power ratio, the scan shift simulation,
  IR drop, DRC and LVS, coverage and mutants in CI.

## Running it

The test command is `make ci`. It runs sign-off's lock, design and bench
checks, places the partition and checks the placed design against its
constraints, floorplan and scan targets, proves the placed partition equal to
its RTL, synthesizes the top and runs the early sign-off of both levels. CI
calls it through `.ci/run`.

Other targets:

| target | what it does |
|---|---|
| `make pair` | partition from RTL to detailed placement and its picture |
| `make top` | top from RTL to detailed placement, rebuilding the partition views first |
| `make pair-views` | the routed partition's abstract and timing views (slow, typical, fast) that the top and its sign-off read |
| `make top-gds` | top through clock tree, global and detailed route, fill and GDS with the partitions' layout merged; `make top-route-picture` draws it |
| `make tb-runs` | every testbench run, as sign-off runs them |
| `make xcheck` | four-state reset check |
| `make model` | protocol models and reference model cases (needs the Debian package rumur) |
| `make readme-picture` | the picture above (needs the Debian package imagemagick) |
| `make scan-shift` | shifts a pattern through every scan chain of the routed partition and top in Verilator (scripts/scan_shift.py) |
| `make flat-timing` | flat timing of the routed top with its four partitions, func and shift, setup slow and hold fast (scripts/flat_timing.tcl); `make flat-timing-pair` on the partition alone |

## Tools

The project needs the `signoff` command, OpenROAD, Verilator, Python 3, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the team's
synthesis, place-and-route, simulation and equivalence tools. tools/README.rst
gives their versions and which of them runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | simulation models of the SRAM macros and the clock gate cell |
| tb/ | the top-level testbench |
| model/ | protocol models and the reference model |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, placement and scan scripts of both levels |
| mk/, tools/ | make rules; tools/ holds all that names the team's tools |
| signoff/ | sign-off configurations, locked limits and pending items |
| scripts/ | the project's own checks of the placed design |
| doc/ | specification, interface, design review, budgets and flow guide |
| runs/ | run table and records |
