short-packets-01: release 1.1's grant schedule, from RTL to a routed trial of both levels
=========================================================================================

Release 1.1 lets short packets run at the link rate (design review R3). The top keeps a list of up to four beat
counts per path, which the partition fills in queue order through its enqueue and head messages. A packet whose
last beat is in the banks when it is accepted sets the countdowns of its ingress and egress at accept, and its end
notice is passed over. This record holds the rates before and after, the grant loop's worst path at placement,
the cell counts of both levels against release 1.0, and the findings that changed the RTL on the way. The
layouts are trial runs of ``make signoff-pair-layout signoff-top-layout`` in a working tree at commit f83ed73 (RTL
as released in 1.1), with the top's supply mesh of commit cece74c for the second top run. They are not the
release run.

Rates
-----

``short_streams`` measures the cycles between the headers at the egress for streams of whole packets. Release
1.0's figures are those of its specification (the RTL at a344b1d), release 1.1's were measured on the RTL at
commit 0dee1da, seed 1, and every stream runs at exactly the interval in the table.

=====================================  ==============  ==============  ==============  ==============
Stream, beats per cycle                1 beat          2 beats         5 beats         17 beats
=====================================  ==============  ==============  ==============  ==============
one path, 1.0 (``max(9, n)`` cycles)   0.111           0.222           0.556           1.0
several paths, 1.0 (``max(8, n)``)     0.125           0.25            0.625           1.0
every stream, 1.1 (``max(2, n)``)      0.5             1.0             1.0             1.0
=====================================  ==============  ==============  ==============  ==============

The 3- and 9-beat streams run at 1.0 as well. Three ingresses into one egress with weights 1, 2 and 4 follow
the weighted round exactly (21, 42 and 84 of 147 headers). Uniform traffic on every adapter with 1 to 17 beats,
equally likely, delivers 7.518 to 7.532 beats per cycle with seeds 1 to 4 (the mixed-length phase of
``workload``), against 6.509 on release 1.0's RTL, and 256-byte traffic stays at 7.373 (seed 1). First-beat
latency stays 18 cycles, and 19 after an idle window.

Grant loop at placement
-----------------------

The loop from a path's ready bit through the grant stage to its credit counter, at placement with ideal
clocks, at the slow corner with scan flops, clock gates, 5% OCV and 35 ps of uncertainty (the placed trial top at
f83ed73, report of a session on its ``place.odb``)::

  Startpoint: u_path_state.ready[54]$_SDFF_PP0_
  Endpoint: u_path_state.credit[47][5]$_SDFF_PP0_
     59.8   59.8 ^ u_path_state.ready[54]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
     ...      (37 cells through u_allocator's grant search and back into u_path_state)
     11.3 1009.1 ^ u_path_state._30660_/Y (INVx1_ASAP7_75t_L)
   -35.0 1141.0   clock uncertainty
   -28.2 1112.8   library setup time
          103.6   slack (MET)

Release 1.0 met the same loop by 105.4 ps (top-place-06). The list adds only its non-empty term to the ready
bit, and the whole flag and beat count are read in the accept stage, so the loop is unchanged. The worst
endpoint of the placed top is now the round-robin mask (+101.8 ps), which is loaded in the accept stage from the
pointer's next value (design review R16).

Cell counts
-----------

=========================  ==================  ==================
Figure                     release 1.0         1.1 trial
=========================  ==================  ==================
partition cells, synth     38,508              39,902
partition flops            15,229              15,651
partition cell area        7,331 um2           7,573 um2
partition die              215.1 x 123.1 um    219.0 x 123.1 um
top cells, synth           59,266              67,199
top flops                  11,241              12,729
top cell area              8,178 um2           9,174 um2
die                        341.9 x 513.3 um    349.9 x 513.3 um
partition route stage      +19.6 / +5.9 ps     +38.7 / +6.5 ps
top route stage            +75.5 / +7.5 ps     +43.9 / +7.4 ps
=========================  ==================  ==================

Stage figures are setup at the slow corner and hold at the fast one, as each route stage reports them (release
1.0: pair-route-06 and top-route-08). The partition's stage reads its outputs lower than sign-off does
(pair-timing-01). Both die-area goals are missed by the new logic
(1.4% and 2.0%) and stand in signoff/pending with their figures.

Findings on the way
-------------------

* The first RTL (735d0b9) took a packet as whole once its last beat was committed to the write queue. A beat can
  wait there behind reads longer than a grant takes to reach the read engine (design review R15), which the
  queue manager's own assertion showed in the new ``bank_phase`` refill case and in the mixed lengths. Commit
  f83ed73 sends each end from the bank write with its slot, and the top counts each path's packets not yet in the
  banks.
* A separate read of the packet links for the listing cost 2,036 cells in each partition (a 128-way read of 12
  bits a side). The listing now shares the dequeue's read (3b63c30), since the top never grants one side in
  consecutive cycles.
* The round-robin mask followed its pointer a cycle late, which an egress that grants again two cycles after an
  accept would see (R16). It is now loaded with the pointer.
* The allocator section's second clock gate did not open for an end message alone, so ends that came in a cycle
  without other messages were lost in simulation (``framing``, found by the per-path count's overflow
  assertion). The gate now opens on them.

Not run here: sign-off, flat timing, the scan shift and the power checks of these trial layouts, which the release
run does.
