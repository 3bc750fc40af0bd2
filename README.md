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

<img src="runs/top-route-08-merged.png" width="300" alt="Routed top from the merged GDS: four partitions with their cells and macros down the west side, the spine with sixteen egress banks, the allocator and path state at mid-height">

The picture is the routed top of the release run (top-route-08), drawn from
the merged GDS by `make top-merged-picture`: the partitions' cells and macros
on the west, the spine's banks on the east, and the allocator (magenta) and
path state (cyan) between `u_pair1` and `u_pair2`.

**Status.** Release 1.0 is not made. `make signoff` from a clean checkout of
commit 308791a (run release-01) signed off the partition `port_pair` (SIGNOFF
PASS, 28 checks) and passed every project check, including flat timing across
both levels, but the top's sign-off run was stopped for want of memory after
it had failed one check (electrical, seven pins of one scan_en net at 376 ps
against 320 ps). The flow now repairs that net (commit f3b3a28), and the top
has not yet had a whole sign-off run on the repaired layout. The figures below
come from release-01 unless a row names another run. The RTL was frozen at
commit b6390ef and reopened only for the root clock gates (specification,
RTL freeze).

## Targets and results

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, uniform 256-byte traffic | at least 7.2 beats per cycle | 7.373 on the RTL and on the routed netlists | release-01 (netlist-figures, sign-off bench) |
| First-beat latency, uncontended | at most 26 cycles | 18 for every pair, RTL and routed netlists | release-01 |
| First-beat latency after every section has slept | at most 20 cycles from rx_valid | 19 on all 56 pairs | release-01 (sign-off bench) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps | 1.176 ns met | partition +59.1 ps (sign-off); top +75.5 ps (stage report) | signoff-pair-03; top-route-08 |
| Hold at SS and FF | met | partition +9.2 ps (sign-off); top +7.5 ps (stage report) | signoff-pair-03; top-route-08 |
| Flat timing across both levels, all four placements | met in every mode | func: setup +79.9 ps, hold +7.5 ps; shift: setup +4154.2 ps, hold +7.5 ps | release-01 |
| Sign-off | SIGNOFF PASS at both levels | port_pair: SIGNOFF PASS; ramie_xsw: run stopped, 21 checks passed, electrical failed | signoff-pair-03, signoff-top-03 |
| Size | estimates of about 24,000 cells a partition and 17,000 at the top; planned 38,000 and 56,000 | 38,508 and 59,266 synthesized cells at PATH_SLOTS = 8; the top's size check passes (at most 84,000) | release-01 |
| Die area | goals 26,600 and 176,000 um2 | partition 26,488 (sign-off goal passes); top 175,501 (341.9 x 513.3 um, 1.50 times as tall as wide) | signoff-pair-03; top-route-08 |
| Starting utilization | 52% everywhere | partition 52% at its floorplan; spine 51.9% | top-route-08 |
| Utilization after routing | | partition 62.0%, spine 58.1% (cells and macros) | release-01 (level report) |
| SLVT share | at most 25% of cells | partition 2.8%, top 7.7%, whole die 4.4% | release-01 (level report) |
| Clock over both levels' registers | | clk insertion 485.2 / 293.6 ps and skew 49.3 / 30.8 ps (slow / fast) | release-01 (level report) |
| Scan | 8 chains a partition, 8 at the top | all 40 chains flush on the routed netlists | release-01 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.28%; top passes its 2% share with the partitions' power | signoff-pair-03, signoff-top-03 |
| Idle standard-cell power | at most 15% of the workload's | 8.55% (9.7 of 113.7 mW) | release-01 (idle power) |
| Coverage | 90% of lines and branches | partition lines 99.5%, branches 99.0%; the top's coverage check passes | signoff-pair-03, signoff-top-03 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 19 (90% and 95%); top 28 and 17 | signoff-pair-03; mutants-02 |

Flat timing and sign-off agree at the partition: flat timing of the partition
alone reads setup +63.2 ps and hold +9.4 ps in func (release-01), sign-off
+59.1 ps and +9.2 ps (signoff-pair-03). At the top, flat timing with all four
partitions reads +79.9 ps and +7.5 ps, and the top's stage report +75.5 ps and
+7.5 ps; the top's sign-off slack check passed in signoff-top-03, whose figures
were lost with the run.

## What is closed and what is open

Closed:

* Specification, interface specification and design review table (doc/).
* Protocol models of the credit messages and of the allocator pipeline, a
  packet-level reference model and an induction proof for one mutant
  (model/, `make model`, `make model-proofs`).
* The full RTL of both levels (rtl/), with PATH_SLOTS = 8, including the root
  clock gates that stop each of the 13 clock sections after 64 idle cycles.
  Idle standard-cell power is 8.55% of the workload's (27.98% before them).
* The self-checking testbench (tb/), whose twelve runs pass on the RTL in both
  simulators and on the routed netlists, and a four-state reset check.
  Mutants: two more survivors are caught at the ports, one is proved
  equivalent, and the arguments for the rest stand in runs/mutants-02.rst.
* Constraints for the `func` and `shift` modes at both levels. The partition
  constraint set was revised once from flat timing (flat-timing-04) and is
  frozen at commit 1e5fbc5 (doc/budgets.rst).
* The partition from RTL to GDS, signed off in the release run.
* The top from RTL to GDS at the outline of 52% (175,501 um2, within its goal),
  with the partitions' layout merged, clean in detailed routing.
* Flat timing across both levels in all four placements and both modes, scan
  shift through all 40 chains, the level report, the testbench figures on the
  routed netlists and the idle power ratio, all passing in the release run.
* CI (`make ci`) passed on a clean clone of commit 491bb29 with an empty HOME
  in 1,412 s, on a loaded machine.
* The hand-off views (`make handoff`), the adapter pin order
  (doc/pin_order.rst) and the integration notes for the chip team that places
  the block ([doc/integration.rst](doc/integration.rst)).

Open:

* The top is not signed off. Its run in release-01 was stopped for want of
  memory, and electrical failed on one scan_en net that the flow now repairs
  (commit f3b3a28). On the repaired layout electrical and 17 other checks pass
  (signoff-top-04, partial); its drc, exceptions, clocks, constrained, sdc,
  routing, levels and goals had not finished when this was written. The top's
  figures in runs/signoff.csv are still those of signoff-top-01.
* `signoff run --release` has not been run at the top. At the partition it
  passed on the release run's layout (SIGNOFF PASS, 29 checks,
  signoff-pair-04). Release 1.0 waits for a whole `make signoff` that passes
  at both levels.
* Short packets run at n/max(9,n) beats per cycle on one path, below the rate
  that the design review's finding R3 called too slow (signoff/pending).
* Mutant survivors at the top: a grant slot bit, a space return wake FIFO, the
  parked grant and a reset of u_pair1's enqueue valid that shows only after a
  reset shorter than the interface allows, each argued in runs/mutants-02.rst
  but not proved. No run ever stores an entry in the allocator's enqueue, head,
  end, release or grant wake FIFOs.

## Running it

The test command is `make ci`. It runs sign-off's lock, design, bench,
coverage and mutants checks, places the partition and checks the placed design
against its constraints, floorplan and scan targets, proves the placed
partition equal to its RTL, synthesizes the top and runs the early sign-off of
both levels. CI calls it through `.ci/run`.

Other targets:

| target | what it does |
|---|---|
| `make pair` | partition from RTL to detailed placement and its picture; `make pair-gds` takes it to GDS |
| `make top` | top from RTL to detailed placement, rebuilding the partition views first |
| `make pair-views` | the routed partition's abstract and timing views (slow, typical, fast) that the top and its sign-off read |
| `make top-gds` | top through clock tree, global and detailed route, fill and GDS with the partitions' layout merged; `make top-route-picture` draws it |
| `make signoff` | rebuilds both levels to GDS, runs sign-off on each with `--record` and every check below, side by side where memory allows, and lists what failed |
| `make handoff` | each level's GDS, LEF, Liberty by corner, netlist, SPEF and SDC with a manifest, under build/handoff |
| `make pin-order` | the adapter pin order of the routed top for its neighbours (doc/pin_order.rst) |
| `make tb-runs` | every testbench run, as sign-off runs them |
| `make xcheck` | four-state reset check |
| `make model` | protocol models and reference model cases (needs the Debian package rumur) |
| `make scan-shift` | shifts a pattern through every scan chain of the routed partition and top in the simulator (scripts/scan_shift.py) |
| `make flat-timing` | flat timing of the routed top with its four partitions, func and shift, setup slow and hold fast (scripts/flat_timing.tcl); `make flat-timing-pair` on the partition alone; `make rebudget` proposes partition budgets from both (scripts/rebudget.py) |
| `make level-report` | utilization, SLVT share, clock insertion and skew over both levels |
| `make netlist-figures` | the workload and latency runs on the routed netlists beside the RTL |
| `make idle-power` | idle against workload standard-cell power from testbench activity on the routed netlists |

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
| scripts/ | the project's own checks of the routed design |
| doc/ | specification, interface, design review, budgets, flow guide and integration notes |
| runs/ | run table and records |
