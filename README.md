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

<img src="runs/release-08-merged.png" width="300" alt="Routed top of release 1.3 from the merged GDS: four partitions with their cells and macros down the west side, the spine with sixteen egress banks, the allocator and path state at mid-height">

The picture is the routed top of release 1.3 (run release-08), drawn from
the merged GDS by `make top-merged-picture`: the partitions' cells and macros
on the west, the spine's banks on the east, and the allocator (magenta) and
path state (cyan) between `u_pair1` and `u_pair2`.

**Status.** Four releases stand, all signed off at both levels.

* Release 1.3 is commit fc78e04: release 1.2's flow with its RTL mended for
  five defects that lost or misrouted data (run mends-01), each with a
  testbench run that fails on release 1.2 and passes now. A node refused for
  a core reset keeps refusing until the resent first frame starts its
  access, a ring reset drops the answer of the access that it cut off, the
  ring node keeps its held result through a core reset, the table write
  rule is checked in the cycle of the write and counts headers on their way
  to their slot, and a new egress drain count (top register 0x0500 + e,
  fed by the partition output `S_ecrd_sent`) lets the credit
  resynchronization wait for packets still in the switch. Flat timing now
  times hold at SS as well as FF, and `make signoff` and CI run the
  four-state reset check. Run release-09, `make signoff
  SIGNOFF_RECORD=--release` from a clean checkout of a717b84 (release 1.3
  with the figures that run release-08 recorded in runs/signoff.csv) with
  an empty build folder, ended in `signoff: PASS`: SIGNOFF PASS at both
  levels with sign-off's release bars (29 and 31 checks passed) and every
  project check passed. Its layouts are byte for byte those of release-08,
  and every figure that both runs give is the same (runs/release-09.rst).
* Release 1.2 is commit 6d9c5d6: release 1.1's RTL with clock trees and
  clock gates rebuilt for power (runs clock-power-01 and clock-power-02),
  101.30 mW of standard cells in the workload window against release 1.1's
  117.84 mW. Run release-07, `make signoff` from a clean checkout with
  `--record`, gave SIGNOFF PASS at both levels and passed every project
  check. Sign-off's release bars were never run on it.
* Release 1.1 is commit 1ad1b2c, built and signed off with the release bars
  by run release-06 from a clean checkout. It lets short packets run at the
  link rate (design review R3): a stream of `n`-beat packets takes one
  grant every `max(2, n)` cycles, where release 1.0 took `max(9, n)` on one
  path.
* Release 1.0 is commit a344b1d, built and signed off by run release-02.

`make signoff` in a checkout of a release commit rebuilds that release.
Every figure below comes from release-08 (the RTL, constraints and flow of
release 1.3), whose figures release-09 gave again from a clean checkout,
unless a row names another run. Commits after a717b84 change no RTL,
constraint or flow file. They add the bench cases `full_memory` and
`table_spacing` to both levels' sign-off bench, let the partition's bench
continue into the same cases as the top's, and add the path move model,
run records and documents. Sign-off's bench, coverage and mutant figures
therefore differ from runs/signoff.csv there, and the next run of the
release bars needs a new record. The RTL was frozen at commit
b6390ef and reopened three times, for the root clock gates (frozen again at
4d48e35), for release 1.1's grant schedule (ce13338) and for release 1.3's
mends, and is frozen again at ddb541d (specification, RTL freeze).

## Targets and results

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Throughput, uniform 256-byte traffic | at least 7.2 beats per cycle | 7.373 on the RTL and on the routed netlists | release-08 (netlist-figures, sign-off bench) |
| Throughput, 1 to 17 beats, uniform | at least 7.33 beats per cycle (specification, Connection timing) | 7.530 on the RTL and in sign-off's gate-level runs | release-08 (sign-off bench) |
| Short packets, one path or several | one grant every `max(2, n)` cycles | exactly `max(2, n)` for 1, 2, 3, 5, 9 and 17 beats | release-08 (sign-off bench, `short_streams`) |
| First-beat latency, uncontended | at most 26 cycles | 18 for every pair, RTL and routed netlists | release-08 |
| First-beat latency after every section has slept | at most 20 cycles from rx_valid | 19 on all 56 pairs | release-08 (sign-off bench) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps | 1.176 ns met | partition +24.4 ps, top +54.5 ps (sign-off) | signoff-pair-11, signoff-top-11 |
| Hold at SS and FF | met | partition +26.6 ps at SS and +9.1 ps at FF, top +23.1 and +6.9 ps (sign-off) | signoff-pair-11, signoff-top-11 |
| Flat timing across both levels, all four placements | setup at SS, hold at SS and FF, met in every mode | func: setup +34.6 ps, hold +23.7 ps at SS and +7.2 ps at FF; shift: setup +4039.6 ps, hold +23.7 and +7.2 ps | release-08 |
| Sign-off | SIGNOFF PASS at both levels | port_pair: SIGNOFF PASS, 29 passed; ramie_xsw: SIGNOFF PASS, 31 passed; with the release bars, from a clean checkout | signoff-pair-12, signoff-top-12 (release-09) |
| Size | estimates of about 24,000 cells a partition and 17,000 at the top; planned 38,000 and 56,000 | 38,883 and 66,915 synthesized cells at PATH_SLOTS = 8 (release 1.2: 39,046 and 65,196); both size checks pass | signoff-pair-11, signoff-top-11 |
| Die area | goals 26,600 and 176,000 um2 | partition 25,796 (209.5 x 123.1 um); top 171,954 (335.0 x 513.3 um) | signoff-pair-11, signoff-top-11 |
| Starting utilization | 52% everywhere | partition 51.9% at its floorplan; spine 51.9% | release-08 (floorplan geometry) |
| Utilization after routing | | partition 61.2%, spine 57.8% (cells and macros; release 1.2: 61.4% and 57.7%) | release-08 (level report) |
| SLVT share | at most 25% of cells | partition 2.1%, top 8.8%, whole die 4.4% | release-08 (level report) |
| Clock over both levels' registers | | clk insertion 587.0 / 349.1 ps and skew 69.2 / 48.1 ps (slow / fast; release 1.2: 563.9 / 331.2 and 81.8 / 62.2) | release-08 (level report) |
| Scan | 8 chains a partition, 8 at the top | all 40 chains flush on the routed netlists | release-08 |
| Static IR drop at the workload window's power | 3% per rail (1% partition, 2% top) | partition 0.74%; top 1.34% on VDD and 1.29% on VSS | signoff-pair-11, signoff-top-11 |
| Workload power, 2,000-cycle window of the run workload | release 1.2's target: at most 106.0 mW of standard cells | 100.44 mW of standard cells (release 1.2: 101.30) and 95.59 mW of macros (Liberty), 196.0 mW for the block: a partition 16.23 to 16.39 + 14.5 mW, the top 35.14 + 37.4 mW | release-08 (idle power) |
| Idle standard-cell power | at most 15% of the workload's | 8.74% (8.78 of 100.44 mW; release 1.2: 9.18%); idle cells a partition 0.88 to 0.89 mW, the top 5.25 mW | release-08 (idle power) |
| Coverage | 90% of lines and branches | partition lines 99.1%, branches 98.7%; top lines 99.2%, branches 98.3% | signoff-pair-11, signoff-top-11 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 19 (90% and 95%); top 28 and 16 (93.3% and 80%) | signoff-pair-11, signoff-top-11 |

Release 1.2's power comes from the clock network (runs clock-power-01 and
clock-power-02): release 1.1's tree put a BUFx12f behind each of 2,326
clock gates in a partition, and synthesis had split each enable's
registers into gates of seven, each of whose clock pins took every edge.
Seven attempts were made; the third is release 1.2, and the four after it,
which shortened the partition's tree with a BUFx12f root, left router
violations at the top that more router calls, no hold padding and a full
reroute did not clear.

Sign-off's power check counts the workload run's window (`[power]
from_ns` and `to_ns` in each level's configuration). Release 1.0's sign-off
figures (156.23 mW for the block, 22.13 mW a partition) averaged the whole
run, reset and ring configuration included, during most of which the
sections sleep, and its drop figures (1.61% at the top) were taken at that
power (run power-01). At the window's power release-03's top dropped 2.63%,
because sign-off's solver feeds each partition pin shape at the middle of
its outline, where the nearest M7 strap stood 2.9 um away on the thin M6
shape. Release 1.1's top now puts three strap pairs across each partition's
middle, and the drop read 1.64% (run top-route-11), 1.49% in release 1.1
1.35% in release 1.2 and 1.34% in release 1.3. Sign-off's own power
figure for the block over the same window is 296.37 mW (44.1 mW a partition;
release 1.2: 297.05 and 44.3 mW), because it adds the
configuration's `macro_mw` (3.0 mW a bank, 0.6 mW a table) to each macro's
Liberty power (runs/release-04.rst).

Short packets, release 1.0 (a344b1d) against release 1.1 (ce13338), beats
per cycle for streams of whole packets:

| Stream | Cycles between grants | 1 beat | 2 beats | 5 beats | 17 beats |
|---|---|---|---|---|---|
| one path, 1.0 | `max(9, n)` | 0.111 | 0.222 | 0.556 | 1.0 |
| several paths, 1.0 | `max(8, n)` | 0.125 | 0.25 | 0.625 | 1.0 |
| every stream, 1.1 | `max(2, n)` | 0.5 | 1.0 | 1.0 | 1.0 |

Flat timing and sign-off at both levels (ps, release-08):

| Mode, check | Flat, both levels | Top sign-off | Partition flat | Partition sign-off |
|---|---|---|---|---|
| func, setup, SS | +34.6 | +54.5 | +25.5 | +24.4 |
| func, hold, SS | +23.7 | +23.1 | +26.9 | +26.6 |
| func, hold, FF | +7.2 | +6.9 | +9.2 | +9.1 |
| shift, setup, SS | +4039.6 | +4058.1 | +3934.6 | +3940.6 |
| shift, hold, SS | +23.7 | +23.1 | +26.9 | +26.6 |
| shift, hold, FF | +7.2 | +6.9 | +9.2 | +9.1 |

The routers' own stage reports read setup +27.8 ps in the partition and
+34.6 ps at the top, and hold +7.1 and +7.2 ps at FF (release-08's layout
steps).

## What is closed and what is open

Closed:

* Specification, interface specification and design review table (doc/),
  with release 1.1's grant schedule and rows R15 to R17 from a fresh review
  of that change, and rows R18 to R24 from a review of release 1.3's mends,
  each with its fix and the run that covers it.
* Protocol models of the credit messages, of the path move procedure and of
  the allocator pipeline, a packet-level reference model, and induction proofs for one mutant and for
  the wake FIFOs that no run reaches (model/, `make model`, `make
  model-proofs`; runs reach-01 and reach-02). The allocator model with
  release 1.1's end of writes explores 7,974,992 states without an error in
  422 s on 4 threads, and catches each of its fault patches (run model-01).
  The document Allocator pipeline model gives its sizes and limits. The
  path move model explores 914,904 states without an error and catches each
  of its five fault patches (run model-02, document Credit models).
* The full RTL of both levels (rtl/), with PATH_SLOTS = 8: the root clock
  gates that stop each of the 13 clock sections after 64 idle cycles, and
  release 1.1's path lists of four beat counts, the partition's listing by
  its enqueue and head messages, the end of writes from each bank write
  (`S_enq_end`, `S_enq_end_slot`) and the whole-packet countdowns, and
  release 1.3's five mends (run mends-01).
* The self-checking testbench (tb/), whose twelve runs pass on the RTL in
  both simulators and, as release 1.3 has them, on the routed netlists
  (release-09), and a four-state reset check,
  which `make signoff` and CI now run. Sign-off takes twelve runs at most,
  so three of them continue into `ring_resets`, `table_race` and
  `credit_resync`, which fail on release 1.2 and pass on release 1.3, and
  which also cover design review rows R18 and R20, and `idle` continues into
  `full_memory`, which fills every adapter's queue memory to its last block
  and fails on a hand-made copy of the top's mutant 112 (runs/mutants-05.rst),
  and `random` continues into `table_spacing`, which races table writes at
  the register block's shortest spacing against headers of another entry
  and covers design review row R23 (runs/table-spacing-01.rst). These two
  came after release 1.3 and have not run on the routed netlists.
  `every_slot` lists a fifth packet by a head message on every slot of a
  lane and of a protocol queue, which catches the partition's former
  survivor 25.
  `short_streams` measures exactly `max(2, n)` cycles between grants for 1-
  to 17-beat packets on one path, on eight paths, out of one ingress and
  into one egress, with the weighted shares of three ingresses; `workload`
  closes with uniform traffic of 1 to 17 beats (7.53 beats per cycle);
  `one_credit` sends back-to-back 1-beat packets from several ingresses into
  one egress on one credit a path with the link partner failing on any
  overrun.
* Constraints for the `func` and `shift` modes at both levels. The partition
  constraint set is still the one frozen at commit 1e5fbc5 (doc/budgets.rst):
  the boundary signals of releases 1.1 and 1.3 fall in its existing east
  groups (`S_ecrd_sent` in `*_ecrd_*`).
* The block's workload power and the drop at it (run power-01): sign-off's
  configuration now gives its power check the workload window, and `make
  idle-power` and `make ir-drop` measure the same window from the project's
  own activity.
* The partition's stage timing against sign-off (run pair-timing-01): the
  route stage reads outputs 11 to 47 ps lower than sign-off, because the
  router times the port budgets' reference register with its early clock
  arrival and pessimism credit, where sign-off's timer takes the late one.
* Both levels from RTL to GDS in one `make signoff` from a clean checkout
  with an empty build folder (release-09 for release 1.3, release-06 and
  release-07 before), which passed every step: both sign-off runs
  (SIGNOFF PASS, with the release bars in release-09 and release-06), flat timing in both modes across both levels
  and in the partition alone, with hold at SS and FF since release 1.3,
  the four-state reset check, scan shift through all 40 chains, the idle
  power ratio, the testbench figures on the routed netlists and the level
  report.
* Both die-area goals: the partition's margins are the least that keep its
  core on the site, row and track grids (0.432 and 1.08 um), its core is
  120.96 um tall, and the west channel is 3.456 um, which gives 25,796 and
  171,954 um2 at the 52% starting utilization in release 1.3 (171,566 um2
  at the top in release 1.2, 174,504 in release 1.1; run die-area-01).
* Release 1.2's workload power target: 101.30 mW of standard cells in the
  workload window against at most 106.0 mW, with every level below its
  release 1.1 figure, the idle share at 9.18% and the clock network, gates
  and hold buffers counted by stage before and after (runs clock-power-01
  and clock-power-02, `make clock-stages`). Sign-off's supply sources file
  now names its generator in its first line.
* The merge of the partition's layout into the top's: the partition's own
  cells are renamed first, because a partition via with the name but not
  the enclosure of a top via reshaped every copy of the top's and broke
  sign-off's M6.AUX.3 rule in release-05 (runs/release-06.rst).
* The top's static drop at the workload window's power: 1.30% (VDD) and
  1.49% (VSS) against its 2% share, with three strap pairs across each
  partition's middle (run top-route-11; release-03 read 2.63%).
* Flat timing's shift-mode hold: each partition's ring_clk pin now comes
  after its clk pin, with a delay buffer put in at the global route where
  needed, and flat timing reads +8.1 ps (release-03: -1.8 ps).
* The hand-off views (`make handoff`) written from release 1.3's layouts,
  the adapter pin order (doc/pin_order.rst) and the integration notes for
  the chip team that places the block
  ([doc/integration.rst](doc/integration.rst)). `make handoff` first runs
  the project's abstract check (`make lef-check`). The hand-off ran on
  the layouts of release-08 and again on those of release-09, in its
  clean checkout; both abstracts passed each time, and each of eight
  broken copies of each failed.
* CI (`.ci/run`, which calls `make ci`, now with the four-state reset
  check) passed on clean clones with an empty HOME and a bare environment:
  of 58d43d9, the mended RTL and its new runs (run ci-13), and of fc78e04, release 1.3, whose longest step, sign-off's bench, coverage and mutant checks, took 1,235 s (run ci-14), and of b7b4b8a, with the new bench cases and the path move model, in 998 s (run ci-15). Later commits change only documents and run records.

Open (each with its row in signoff/pending where it has one):

* Hold repair put more delay cells into release 1.2 than into release 1.1
  (5,491 a partition and 13,718 at the top, against 4,196 and 10,122). They
  draw 0.5 and 0.7 mW, but why the new trees need them is not analysed.
* A partition tree with a BUFx12f root cell comes 0.7 mW dearer a partition
  but 78 ps shorter and gives the top back release 1.1's timing margins;
  its top placement left router violations under the M7 straps in the
  crossbar that more router calls, no hold padding and a full reroute did
  not clear (runs/clock-power-02). The cause in the placement is not found.

* Mutant survivors: release-08's check left the partition's 3, 22 and 26
  (and 105 in control logic) and the top's 5 and 11 (and control mutants 96,
  100, 107 and 112). `full_memory` fails on a hand-made copy of 112, and
  sign-off's top mutant check in CI at b7b4b8a (run ci-15) caught 112 (28 of
  30, control 17 of 20). The partition's own bench, coverage and mutant
  checks with the new cases (run pair-bench-01, b7b4b8a) leave its same four
  survivors, with lines 99.5% and branches 99.1% (release-09: 99.1% and
  98.7%). The other nine have no test (runs/mutants-05.rst).
  The top's 5 and 107 and the partition's 3 are argued equivalent, 100
  differs only after a core reset shorter than the interface allows, and the
  partition's 22 and 105 are argued unreachable from the top's ports (22
  could be reached by a partition-level bench, which the project does not
  have). 11 and 96 rest on proofs whose assumptions about the allocator are
  not proved on it. The partition's 26 shows at the ports only as a side
  sleeping one cycle later after a ring table read, which the documents do
  not fix to the cycle.
* Logic that no run reaches (runs reach-01 and reach-02): k-induction
  proofs now show that the grant, release, end notice and head wake FIFOs
  never store an entry. They assume stated rules of the other side, and
  the release, end and head proofs also take the specification's idle
  condition of the allocator section in place of the allocator, which is
  not proved on its RTL. The parked grant is proved unreachable only under
  the allocator's grant timing, restated at the port and not proved on the
  allocator, with no cycle of margin. The enqueue FIFO is undecided, and
  the space return FIFO is proved under an assumption that the interface
  does not state. None of this logic was taken out, because releases 1.1
  to 1.3 are signed off on RTL that keeps it. The sent-beat, tx credit and
  egress credit FIFOs are reached by cases whose traffic checks.
* The allocator model runs on reduced sizes (a 2-entry write queue, waits
  of 1 to 2 cycles, 3-beat packets); the document Allocator pipeline model
  states them and what they leave unchecked.
* The rtl check of the top rests 16 of its compare points (the path state's
  discard counter) on 20,000 random cycles, not on a proof, as its note
  says.
* Sign-off's lef check cannot judge either abstract: it serves the kinds
  cells and analog on sky130 and IHP, and sign-off 1.6d takes no lef check
  for a block at all (`--only lef` is refused; tried again). The item stays
  open as a tool row (lef_abstracts), and scripts/lef_check.py stands in: it
  passes on both abstracts of release-06 and fails on each of eight broken
  copies of each.
* The bench's runs take 51 s together in sign-off's bench check (run
  ci-15; 47 s in ci-13), above the 40 s that sign-off asks for, which slows
  its gate-level and mutant checks. Release 1.3's cases add about 4.5 s, and
  `full_memory` after `idle` and `table_spacing` after `random` about 0.2 s
  and 0.7 s in Verilator.
* The egress drain count is exact only because packets leave an egress in
  the order of their accepts (specification, Connection timing), which is
  argued, not proved; assertions catch an underflow or overflow of the
  in-flight count. `table_spacing` checks the write rule's argument for
  not counting headers of other entries (design review R23) at one node and
  one table, with table writes 7 cycles apart at the closest; it catches a
  register block that takes writes 5 cycles apart and slot records 6
  cycles late, but not 5 or fewer cycles late (run table-spacing-01).
* The credit message model (`model/credit_messages.m`) does not model the
  path move procedure. A second model, `model/path_moves.m` (`make
  model-path_moves`, document Credit models, run model-02), runs a
  resynchronization in place, a move to another egress HopID on the same or
  another egress, a take-down and a second path on the freed slot against
  the traffic of two other paths, and each of its five fault patches of an
  omitted or reordered step stops it with a trace. It takes each lookup,
  read and credit return as one step, takes step 4 as every return having
  reached the switch, and lets the old partner send a stray return only
  after software has finished with its HopID. It leaves out moves to
  another slot, an egress HopID taken over by another path, core resets,
  counter saturation and the discard counters, and it passes a take-down
  without steps 3 and 4. It shows a window that the procedure leaves open:
  a return that the old partner sends after step 4, which it does not owe,
  reaches a moved path that keeps its slot until step 7 invalidates the old
  reverse map entry. The cover build (`make tb-cover`) does not count
  the departure wake FIFO.
* The partition's sign-off times its outputs against the port budgets'
  reference register at its late clock arrival (pair-timing-01). Flat
  timing across both levels checks the real paths and passes, but the
  partition's own output figures may be optimistic by up to 47 ps.

## Running it

The test command is `make ci`. It runs sign-off's lock, design, bench,
coverage and mutants checks and the four-state reset check, places the
partition and checks the placed design against its constraints, floorplan and
scan targets, proves the placed partition equal to its RTL, synthesizes the top
and runs the early sign-off of both levels. CI calls it through `.ci/run`.

Other targets:

| target | what it does |
|---|---|
| `make pair` | partition from RTL to detailed placement and its picture; `make pair-gds` takes it to GDS |
| `make top` | top from RTL to detailed placement, rebuilding the partition views first |
| `make pair-views` | the routed partition's abstract and timing views (slow, typical, fast) that the top and its sign-off read |
| `make top-gds` | top through clock tree, global and detailed route, fill and GDS with the partitions' layout merged; `make top-route-picture` draws it |
| `make signoff` | rebuilds both levels to GDS, runs sign-off on each with `--record` and the project's checks (`xcheck`, `flat-timing-pair`, `scan-shift-pair`, `flat-timing`, `scan-shift-top`, `idle-power`, `netlist-figures`, `level-report`), side by side where memory allows, and lists what failed; `make signoff SIGNOFF_RECORD=--release` runs sign-off's release bars in place of the record, against the figures in runs/signoff.csv |
| `make handoff` | each level's GDS, LEF, Liberty by corner, netlist, SPEF and SDC with a manifest, under build/handoff |
| `make lef-check` | checks both LEF abstracts against their layouts and sees eight broken copies of each fail (scripts/lef_check.py); `make handoff` runs it first |
| `make pin-order` | the adapter pin order of the routed top for its neighbours (doc/pin_order.rst) |
| `make tb-runs` | every testbench run, as sign-off runs them |
| `make xcheck` | four-state reset check |
| `make model` | protocol models, their fault checks and reference model cases (needs the Debian package rumur) |
| `make scan-shift` | shifts a pattern through every scan chain of the routed partition and top in the simulator (scripts/scan_shift.py) |
| `make flat-timing` | flat timing of the routed top with its four partitions, func and shift, setup slow and hold slow and fast (scripts/flat_timing.tcl); `make flat-timing-pair` on the partition alone; `make rebudget` proposes partition budgets from both (scripts/rebudget.py) |
| `make level-report` | utilization, SLVT share, clock insertion and skew over both levels |
| `make netlist-figures` | the workload and latency runs on the routed netlists beside the RTL |
| `make idle-power` | idle against workload standard-cell power from testbench activity of each run's window on the routed netlists, by level and kind |
| `make clock-stages` | after `make idle-power`: each level's clock network by stage of the tree (root, root gates, mid-tree, fine gates, leaves), with cells by size, fan-out, wire and pin capacitance and workload power (scripts/clock_stages.py) |
| `make ir-drop` | static drop of each level at the workload window's power from the project's own activity (scripts/ir_drop.py) |
| `make tb-cover` | the testbench with the wake FIFO and parked-grant cover compiled in |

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
| doc/ | specification, interface, design review, budgets, flow guide, allocator and credit model guides and integration notes |
| runs/ | run table and records |
