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

<img src="runs/top-route-02.png" width="240" alt="Routed top: four partitions down the west side, the spine with sixteen egress banks to the east">

The picture is the routed top of run top-route-02, drawn by
`make top-route-picture`. The partition `port_pair` is signed off (SIGNOFF
PASS at commit 7bc991c). The top is routed to GDS but **not signed off**: only
sign-off's slack and electrical checks have run on it, its synthesis fails the
size check, and flat timing misses shift-mode hold by 3.3 ps.

## Targets and results

Each figure names the run that made it (records in runs/). The SRAM macros have
a typical timing view only, so every timing figure through them is an estimate.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, uniform 256-byte traffic | at least 7.2 beats per cycle | 7.372 | testbench run `workload` |
| First-beat latency, uncontended | at most 26 cycles | 18 (every pair) | testbench run `latency` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps | 1.176 ns met | partition +44.9 ps, top +47.1 ps | sign-off of port_pair; sign-off slack of top-route-02 |
| Hold at SS and FF | met | partition +7.9 ps, top +4.1 ps | as above |
| Flat timing across both levels, all four placements | met in every mode | func: setup +38.8 ps, hold +4.9 ps; shift: hold -3.3 ps | runs flat-timing-01 |
| Sign-off | SIGNOFF PASS at both levels | port_pair: PASS (27 checks); top: slack and electrical pass, the rest not run | runs/signoff.csv, runs/top-route-02.rst |
| Size | about 24,000 cells a partition, 17,000 at the top | 37,969 and 55,487 synthesized cells at PATH_SLOTS = 8 | runs/synth-01.rst |
| Starting utilization | 52% | 52.0% at the partition floorplan; 63.3% after routing | floorplan check in `make ci`; partition sign-off |
| SLVT share | at most 25% of cells | partition 0.7% at placement, top 7.1% after routing | runs pair-place-02, top-route-02 |
| Scan | 8 chains a partition, 8 at the top | all 40 chains flush on the routed netlists | runs scan-shift-01, scan-shift-02 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.74%; top not measured | partition sign-off |
| Idle standard-cell power | at most 15% of full load | not measured | open |
| Mutants | 26 of 30 and 14 of 20 | top 29 and 16, partition 27 and 20 | sign-off mutants checks |

## What is closed and what is open

Closed:

* Specification, interface specification and design review table (doc/).
* Protocol models of the credit messages and of the allocator pipeline, and a
  packet-level reference model (model/, `make model`).
* The full RTL of both levels (rtl/), with PATH_SLOTS = 8.
* The self-checking testbench (tb/), whose twelve runs pass on the RTL in both
  simulators, and a four-state reset check with no unknown control output.
* Constraints for the `func` and `shift` modes at both levels (constraints/),
  with the first partition budgets in doc/budgets.rst.
* The partition from RTL to GDS, signed off.
* The top from RTL to GDS with the partitions' layout merged, meeting
  sign-off's slack and electrical checks in both modes at SS, TT and FF.
* Scan shift simulation and flat timing scripts, run on the routed netlists.

Open (the pending items stand in signoff/pending):

* The top's synthesis has 55,560 cells besides buffers and ties, above the size
  check's 51,000. Both levels are above the specification's estimates
  (runs/synth-01.rst).
* Short packets run at n/max(9,n) beats per cycle on one path, below the rate
  that the design review's finding R3 called too slow (doc/design_review.rst).
* Flat timing misses shift-mode hold by 3.3 ps at the ring node synchronizer
  in u_pair0 (run flat-timing-01).
* The top's whole sign-off run, the idle power ratio, the rebudget from flat
  timing, RTL freeze and coverage in CI are not done yet.

## Running it

The test command is `make ci`. It runs sign-off's lock, design, bench and
mutants checks, places the partition and checks the placed design against its
constraints, floorplan and scan targets, proves the placed partition equal to
its RTL, synthesizes the top and runs the early sign-off of both levels. CI
calls it through `.ci/run`.

Other targets:

| target | what it does |
|---|---|
| `make pair` | partition from RTL to detailed placement and its picture; `make pair-gds` takes it to GDS |
| `make top` | top from RTL to detailed placement, rebuilding the partition views first |
| `make pair-views` | the routed partition's abstract and timing views (slow, typical, fast) that the top and its sign-off read |
| `make top-gds` | top through clock tree, global and detailed route, fill and GDS with the partitions' layout merged; `make top-route-picture` draws it |
| `make tb-runs` | every testbench run, as sign-off runs them |
| `make xcheck` | four-state reset check |
| `make model` | protocol models and reference model cases (needs the Debian package rumur) |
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
