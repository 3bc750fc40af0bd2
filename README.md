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

<img src="runs/top-route-04.png" width="240" alt="Routed top: four partitions down the west side, the spine with sixteen egress banks to the east">

The picture is the routed top of run top-route-04, drawn by
`make top-route-picture`. The RTL of both levels was frozen at commit b6390ef.
The freeze is lifted for one change, the root clock gates with sleep and wake
that run idle-power-01 calls for (specification, Clock gating), which is in
the RTL but not yet in any layout or sign-off run below. The partition `port_pair` is signed off (SIGNOFF PASS, run
signoff-pair-01, layout of commit 7bc991c). The top is routed to GDS with the
partitions merged has had its whole sign-off run (signoff-top-01, layout of
commit c45235c), but it is **not signed off**: the run ended in SIGNOFF FAIL with 26 checks
passed, its synthesis is over the size check, and sign-off's power and IR drop
checks stop on a locked power entry for a macro that lies only inside the
partitions.

## Targets and results

Each figure names the run that made it (records in runs/). The partition's
figures come from the layout of commit 7bc991c and the top's from that of commit
c45235c. The SRAM macros have a typical timing view only, so every timing
figure through them is an estimate.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, uniform 256-byte traffic | at least 7.2 beats per cycle | 7.372 on the RTL and on the routed netlists | testbench run `workload`; netlist-figures-01 |
| First-beat latency, uncontended | at most 26 cycles | 18 for every pair, RTL and routed netlists | testbench run `latency`; netlist-figures-01 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps | 1.176 ns met | partition +44.9 ps, top +58.3 ps | signoff-pair-01, signoff-top-01 |
| Hold at SS and FF | met | partition +7.9 ps, top +4.3 ps | signoff-pair-01, signoff-top-01 |
| Flat timing across both levels, all four placements | met in every mode | func: setup +52.8 ps, hold +5.1 ps; shift: setup +4244.1 ps, hold +5.1 ps | flat-timing-03 |
| Sign-off | SIGNOFF PASS at both levels | port_pair: PASS (27 checks); top: SIGNOFF FAIL, 26 checks pass, size open, power and ir stop with an error (tool rows in signoff/pending) | runs/signoff.csv, signoff-pair-01, signoff-top-01 |
| Size | about 24,000 cells a partition, 17,000 at the top | 37,969 and 55,367 synthesized cells at PATH_SLOTS = 8; the top fails the size check (51,000) | synth-01, signoff-top-01 |
| Starting utilization | 52% everywhere | partition 51.98% at its floorplan; spine 44.2% (open) | specification, RTL freeze |
| Utilization after routing | | partition 63.3%, spine 50.8% (cells and macros) | levels-01 |
| SLVT share | at most 25% of cells | partition 3.5%, top 10.5%, whole die 5.6% | levels-01 |
| Clock over both levels' registers | | clk insertion 441.3 / 270.0 ps and skew 52.3 / 26.8 ps (slow / fast) | levels-01 |
| Scan | 8 chains a partition, 8 at the top | all 40 chains flush on the routed netlists | scan-shift-01, scan-shift-03 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.74%; top 1.47% (VDD) and 1.50% (VSS) in the flow's analysis at placement, as sign-off's stops | signoff-pair-01, signoff-top-01 |
| Idle standard-cell power | at most 15% of the workload's | 27.98% (32.1 of 114.7 mW), fails | idle-power-01 |
| Coverage | 90% of lines and branches | lines 100% at both levels, branches 99.8% (top) and 99.7% (partition) | coverage-01 |
| Mutants | 26 of 30 and 14 of 20 | top 29 and 17, partition 27 and 20 | CI's mutants check at a3c1023; signoff-pair-01 |

## What is closed and what is open

Closed:

* Specification, interface specification and design review table (doc/).
* Protocol models of the credit messages and of the allocator pipeline, and a
  packet-level reference model (model/, `make model`).
* The full RTL of both levels (rtl/), with PATH_SLOTS = 8, including the root
  clock gates that stop each of the 13 clock sections after 64 idle cycles.
  Outside that change a change needs a reason from a report, a review
  finding or a failing test (specification, RTL freeze).
* The self-checking testbench (tb/), whose twelve runs pass on the RTL in both
  simulators and on the routed netlists, and a four-state reset check with no
  unknown control output.
* Constraints for the `func` and `shift` modes at both levels (constraints/),
  with the partition budgets and their flat slack at every port group before
  the rebudget (doc/budgets.rst).
* The partition from RTL to GDS, signed off.
* The top from RTL to GDS with the partitions' layout merged, meeting every
  timing, layout and logic check of its whole sign-off run (signoff-top-01).
* Flat timing across both levels in all four placements and both modes, scan
  shift through all 40 chains, the level report, the testbench figures on the
  routed netlists and the idle power ratio, each a make target of its own.
* Coverage in CI, `make signoff`, and the hand-off views with the adapter pin
  order (doc/pin_order.rst).

Open (each stands in signoff/pending with its figure):

* The top's synthesis has 55,367 cells besides buffers and ties, above the size
  check's 51,000. Both levels are above the specification's estimates, and the
  locked planned sizes are twice those estimates (synth-01).
* Sign-off's power and IR drop checks of the top stop on the locked power
  entry for fakeram7_64x28, which lies only inside the partitions; the
  flow's drop analysis stands in (signoff/pending, rows beginning 'tool:').
* Idle standard-cell power is 27.98% of the workload's, against 15%. Two thirds
  of it is the clock trees above the closed fine gates (idle-power-01). The
  RTL now stops each clock section at its root gate, but the ratio has not
  been measured on a layout of it, and the testbench cases of the design
  review's findings R10 to R13 are still to be written.
* The root clock gates add about 3,900 cells to the top, which synthesizes to
  59,076 cells, above the planned 56,000 (specification, Size).
* The spine starts at 44.2% utilization, not 52%, because it keeps the 130 um
  width of the 16-slot design.
* Short packets run at n/max(9,n) beats per cycle on one path, below the rate
  that the design review's finding R3 called too slow (doc/design_review.rst).
* The one rebudget of the partition from flat timing follows in closure.
* Three of the top's mutants survive: two that the testbench cannot tell from
  the design (a grant slot register's hold path, and the parked grant that the
  allocator's timing never causes), and one that skips the reset of u_pair1's
  protocol-side enqueue valid, which only a check inside the partition has
  caught so far.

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
| `make signoff` | rebuilds both levels to GDS, runs sign-off on each and every check below, one step at a time, and lists what failed |
| `make handoff` | each level's GDS, LEF, Liberty by corner, netlist, SPEF and SDC with a manifest, under build/handoff |
| `make pin-order` | the adapter pin order of the routed top for its neighbours (doc/pin_order.rst) |
| `make tb-runs` | every testbench run, as sign-off runs them |
| `make xcheck` | four-state reset check |
| `make model` | protocol models and reference model cases (needs the Debian package rumur) |
| `make scan-shift` | shifts a pattern through every scan chain of the routed partition and top in the simulator (scripts/scan_shift.py) |
| `make flat-timing` | flat timing of the routed top with its four partitions, func and shift, setup slow and hold fast (scripts/flat_timing.tcl); `make flat-timing-pair` on the partition alone |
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
| doc/ | specification, interface, design review, budgets and flow guide |
| runs/ | run table and records |
