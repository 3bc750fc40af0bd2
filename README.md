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
`make top-route-picture`; `make top-merged-picture` draws the same layout from
the merged GDS with the partitions' cells and macros (runs/top-route-04-merged.png).

The RTL of both levels was frozen at commit b6390ef. The freeze is lifted for
one change, the root clock gates with sleep and wake that run idle-power-01
calls for (specification, Clock gating). That change is in the RTL and passes
every testbench run, including new cases for the design review's findings R10
to R13, but it is not yet in any routed layout or sign-off run. The figures
below come from the layouts before it: the partition `port_pair` is signed off
(SIGNOFF PASS, run signoff-pair-01, layout of commit 7bc991c), and the top
(layout of commit c45235c) is **not signed off**. Its whole run
(signoff-top-01) passed 26 checks, and with the corrected locked limits its
size and power checks pass too (signoff-top-02), but its static drop from the
bump points is 3.09% and 3.45% against 2%, and its die is over the area goal.
The flow now builds the outline at 52% that meets the goal, with chains
stitched by clock leaf and a denser top grid. The first layouts of the root
clock gates on it (top-route-06, commit 773c296) route the top clean with
setup +10.5 ps and hold +7.4 ps. The partition, once its ring flops sit
inside a chain rather than at its start, routes with setup +101.4 ps, hold
+9.7 ps and shift hold +27.3 ps (pair-route-04).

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
| Sign-off | SIGNOFF PASS at both levels | port_pair: PASS (27 checks); top: SIGNOFF FAIL, 26 checks pass; size and power pass with the corrected limits; ir fails; die area over its goal | runs/signoff.csv, signoff-pair-01, signoff-top-01, signoff-top-02 |
| Size | estimates of about 24,000 cells a partition and 17,000 at the top; planned 38,000 and 56,000 | 37,969 and 55,367 synthesized cells at PATH_SLOTS = 8 (size check passes at the top, 84,000); with the root clock gates 38,377 and 59,056 | synth-01, signoff-top-02; synthesis of commit 155fbeb |
| Die area | goals 26,600 and 176,000 um2 | partition 26,519; top 186,278 (over); the new outline gives 173,949 in the trial top-route-05 | signoff-pair-01, signoff-top-01, top-route-05 |
| Starting utilization | 52% everywhere | partition 51.98% at its floorplan; spine 44.2% in the signed layouts, 51.9% in the trial top-route-05 | specification, RTL freeze; top-route-05 |
| Utilization after routing | | partition 63.3%, spine 50.8% (cells and macros) | levels-01 |
| SLVT share | at most 25% of cells | partition 3.5%, top 10.5%, whole die 5.6% | levels-01 |
| Clock over both levels' registers | | clk insertion 441.3 / 270.0 ps and skew 52.3 / 26.8 ps (slow / fast) | levels-01 |
| Scan | 8 chains a partition, 8 at the top | all 40 chains flush on the routed netlists | scan-shift-01, scan-shift-03 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.74%; top 3.09% (VDD) and 3.45% (VSS) from the bump points, fails | signoff-pair-01, signoff-top-02 |
| Idle standard-cell power | at most 15% of the workload's | 27.98% (32.1 of 114.7 mW), fails | idle-power-01 |
| Coverage | 90% of lines and branches | lines 100% at both levels, branches 99.8% (top) and 99.7% (partition) before the root clock gates; with them the coverage check passes in CI at 79aaf9e | coverage-01; CI at 79aaf9e |
| Mutants | 26 of 30 and 14 of 20 | top 27 and 16 with the root clock gates, partition 27 and 20 before them | CI's mutants check at 79aaf9e; signoff-pair-01 |
| First-beat latency after every section has slept | at most 20 cycles from rx_valid | 19 on all 56 pairs | testbench run `latency`, CI at 79aaf9e |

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
* CI (`make ci`) passed on a clean clone of commit be25df3 with an empty HOME
  in 517 s, with the top placed at the new outline and held to it (spine
  52.40% at the floorplan, aspect 1.502, channels 4.0 to 8.6 um). Later
  commits change only records and documents.
* Coverage in CI, `make signoff`, and the hand-off views with the adapter pin
  order (doc/pin_order.rst).
* Integration notes for the chip team that places the block
  ([doc/integration.rst](doc/integration.rst)).

Open (each stands in signoff/pending with its figure):

* The first layouts of the root clock gates (top-route-06) have not yet had
  the idle power ratio (27.98% against 15% before them, idle-power-01), scan
  shift, flat timing, the one rebudget of the partition constraint set and
  its freeze, or sign-off. The top has not yet been laid out on the partition
  of pair-route-04.
* The top's static drop from the bump points is 3.09% on VDD and 3.45% on VSS
  at the partitions (signoff-top-02). The top grid's M8 and M9 mesh is now
  twice as dense, unmeasured.
* The top's die (186,278 um2) is over its goal of 176,000, and its spine starts
  at 44.2%. The flow now builds the outline at 52% (173,949 um2 in the trial
  top-route-05), whose first detailed route left 373 violations at the
  partitions' east edges; with the fix the top of top-route-06 (175,446 um2)
  routed clean, but has not been signed off.
* The root clock gates add about 3,900 cells to the top (59,056 synthesized),
  above the planned 56,000 but within the size check's 84,000.
* Short packets run at n/max(9,n) beats per cycle on one path, below the rate
  that the design review's finding R3 called too slow (doc/design_review.rst).
* Mutants at 79aaf9e: 27 of 30 and 16 of 20 caught (CI). Among the
  survivors, a wake FIFO whose push is stuck at 0 (u_pif2's space returns)
  and the reset of a partition's rx wake register; the testbench's run never
  fills the allocator's enqueue, head, end and release wake FIFOs, because
  the rx wake line opens the allocator before any such message arrives. The
  earlier survivors (a grant slot register's hold path, the parked grant,
  and the reset of u_pair1's protocol-side enqueue valid) are drawn again.
* Release 1.0 is not done.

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
| doc/ | specification, interface, design review, budgets, flow guide and integration notes |
| runs/ | run table and records |
