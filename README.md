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

<img src="runs/release-02-merged.png" width="300" alt="Routed top from the merged GDS: four partitions with their cells and macros down the west side, the spine with sixteen egress banks, the allocator and path state at mid-height">

The picture is the routed top of the release run (release-02), drawn from
the merged GDS by `make top-merged-picture`: the partitions' cells and macros
on the west, the spine's banks on the east, and the allocator (magenta) and
path state (cyan) between `u_pair1` and `u_pair2`.

**Status.** Release 1.0 is commit a344b1d, built and signed off by run
release-02: `make signoff` from a clean checkout of that commit, with an
empty build folder, gave SIGNOFF PASS at both levels (`port_pair` 28 checks,
`ramie_xsw` 30 checks) and passed every project check, flat timing across
both levels among them. Commit 2b981f9 adds the figures that sign-off wrote
to runs/signoff.csv and nothing else. Under sign-off's release bars
(`signoff run --release`, which also compares each run's figures with
runs/signoff.csv) both levels passed at 2b981f9 on the same layouts:
`port_pair` with 29 checks (signoff-pair-06) and `ramie_xsw` with 31
(signoff-top-06). Later commits change no design, constraint or flow file:
they add records, documents, the hand-off's abstract check (`make
lef-check`) and its row in the pending list. Two items stay open beside the
release, each with its row in signoff/pending: the short-packet rate, and
sign-off's lef check, which cannot judge a block in this kit (below). Every
figure below comes from release-02 unless a row names another run. The RTL
was frozen at commit b6390ef and reopened only for the root clock gates
(specification, RTL freeze).

## Targets and results

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, uniform 256-byte traffic | at least 7.2 beats per cycle | 7.373 on the RTL and on the routed netlists | release-02 (netlist-figures, sign-off bench) |
| First-beat latency, uncontended | at most 26 cycles | 18 for every pair, RTL and routed netlists | release-02 |
| First-beat latency after every section has slept | at most 20 cycles from rx_valid | 19 on all 56 pairs | release-02 (sign-off bench) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps | 1.176 ns met | partition +59.1 ps, top +81.2 ps (sign-off) | signoff-pair-05, signoff-top-05 |
| Hold at SS and FF | met | partition +9.2 ps, top +7.2 ps (sign-off) | signoff-pair-05, signoff-top-05 |
| Flat timing across both levels, all four placements | met in every mode | func: setup +79.9 ps, hold +7.5 ps; shift: setup +4154.4 ps, hold +7.5 ps | release-02 |
| Sign-off | SIGNOFF PASS at both levels | port_pair: SIGNOFF PASS, 28 checks; ramie_xsw: SIGNOFF PASS, 30 checks | signoff-pair-05, signoff-top-05 |
| Size | estimates of about 24,000 cells a partition and 17,000 at the top; planned 38,000 and 56,000 | 38,508 and 59,266 synthesized cells at PATH_SLOTS = 8; both size checks pass (the top's at most 84,000) | signoff-pair-05, signoff-top-05 |
| Die area | goals 26,600 and 176,000 um2 | partition 26,488 (215.1 x 123.1 um); top 175,501 (341.9 x 513.3 um, 1.50 times as tall as wide); both goals pass | signoff-pair-05, signoff-top-05 |
| Starting utilization | 52% everywhere | partition 52% at its floorplan; spine 51.9% | release-02 (floorplan geometry) |
| Utilization after routing | | partition 62.0%, spine 58.1% (cells and macros) | release-02 (level report) |
| SLVT share | at most 25% of cells | partition 2.8%, top 7.7%, whole die 4.4% | release-02 (level report) |
| Clock over both levels' registers | | clk insertion 485.2 / 293.6 ps and skew 49.2 / 30.8 ps (slow / fast) | release-02 (level report) |
| Scan | 8 chains a partition, 8 at the top | all 40 chains flush on the routed netlists | release-02 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.28%; top 1.61% with the partitions' power | signoff-pair-05, signoff-top-05 |
| Workload power | | 156.23 mW for the whole block (144.99 mW in macros); 22.13 mW a partition | signoff-top-05, signoff-pair-05 |
| Idle standard-cell power | at most 15% of the workload's | 8.55% (9.7 of 113.7 mW) | release-02 (idle power) |
| Coverage | 90% of lines and branches | partition lines 99.5%, branches 99.0%; top 99.1% and 98.2% | signoff-pair-05, signoff-top-05 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 19 (90% and 95%); top 28 and 17 (93.3% and 85%) | signoff-pair-05, signoff-top-05 |

Flat timing and sign-off agree at both levels (ps, setup at SS and hold at
FF, release-02):

| Mode, check | Flat, both levels | Top sign-off | Partition flat | Partition sign-off |
|---|---|---|---|---|
| func, setup | +79.9 | +81.2 | +63.2 | +59.1 |
| func, hold | +7.5 | +7.2 | +9.4 | +9.2 |
| shift, setup | +4154.4 | +4140.9 | +4094.1 | +4099.6 |
| shift, hold | +7.5 | +7.2 | +9.4 | +9.2 |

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
* Both levels from RTL to GDS and signed off in one `make signoff` from a
  clean checkout (release-02): the partition, and the top at the outline of
  52% with the partitions' layout merged.
* Flat timing across both levels in all four placements and both modes, scan
  shift through all 40 chains, the level report, the testbench figures on the
  routed netlists and the idle power ratio, all passing in release-02.
* The hand-off views (`make handoff`), written from release-02's signed-off
  layouts, the adapter pin order (doc/pin_order.rst) and the integration
  notes for the chip team that places the block
  ([doc/integration.rst](doc/integration.rst)). `make handoff` first runs
  the project's abstract check (`make lef-check`), which passes on both
  abstracts (see the open items for why it stands in for sign-off's).
* CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit
  61de7c9 with an empty HOME and a bare environment in 548 s, with nothing
  else running.

Open:

* Short packets run at n/max(9,n) beats per cycle on one path, below the rate
  that the design review's finding R3 called too slow (signoff/pending).
* Mutant survivors at the top: a grant slot bit, a space return wake FIFO, the
  parked grant and a reset of u_pair1's enqueue valid that shows only after a
  reset shorter than the interface allows, each argued in runs/mutants-02.rst
  but not proved. No run ever stores an entry in the allocator's enqueue, head,
  end, release or grant wake FIFOs.
* The rtl check of the top rests 16 of its 39,384 compare points (the path
  state's discard counter) on 20,000 random cycles, not on a proof, as its
  note in signoff-top-05 says.
* Sign-off's lef check cannot judge either abstract: it serves the kinds
  cells and analog on sky130 and IHP, and refuses a `port_pair:lef` or
  `ramie_xsw:lef` row as no check of a block. The item stays open as a
  tool row (signoff/pending, lef_abstracts), and scripts/lef_check.py
  stands in: it passes on both abstracts of release-02 and fails on each of
  eight broken copies of each.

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
| `make lef-check` | checks both LEF abstracts against their layouts and sees eight broken copies of each fail (scripts/lef_check.py); `make handoff` runs it first |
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
