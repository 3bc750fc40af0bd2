pair-route-02: the partition at the new outline with chains stitched by clock leaf
===================================================================================

A trial of the partition RTL of commit b6390ef (before the root clock gates) on the flow of commit af4f844 and
the uncommitted chain order of commit 51b04c5, in ``build/trial_pair`` at 6 threads. The core is 211.2 x 118.8 um
at 52%.

About 6,100 hold buffers in each partition were mostly shift hops from QN to the next scan input between flops on
different tree branches. The CTS stage now takes the chains apart after the tree is built and stitches them again
with the flops of each leaf net together (``flow/common/scan_reorder.tcl``). A count of the hold buffers by the
pins they end on, in the routed pair-route-01 and in this trial after the tree:

=====================  ==============  ==================
Ends of hold buffers   pair-route-01   after leaf order
=====================  ==============  ==================
scan inputs (SI)       5,812           663
register D pins        1,794           1,588
bank write data        1,680           1,519
=====================  ==============  ==================

(A buffer counts once for every end below it.) Hold ends before repair fell from 3,192 to 1,608 and hold buffers
at the tree from 5,813 to 3,898. The D pins that remain are the rx port registers and the egress input registers
behind input ports with a minimum delay of 0, and the ring's held data into the core in shift. A chain of 10 to 13
buffers at the ring tree's root then brings the ring's registers from 80 ps to within 10 ps of the core's
insertion at the fast corner (``flow/common/ring_clock_delay.tcl``), which saved about 200 more buffers.

The delay moved the scan outputs of chains that ended on ring flops 120 ps later, and the trial top missed
``scan_out[7]`` by 74.9 ps at placement. Every chain now starts on the ring's flops instead, and the top then met
every setup end at placement with +110.0 ps.

=========================  ================  =================
Figure                     pair-route-01     this trial
=========================  ================  =================
cells after routing        53,639            49,615
cell area                  9,954.1 um2       9,685.8 um2
hold buffers at the tree   6,070             3,659
setup, slow (extracted)    +51.0 ps          +2.4 ps
hold, fast (extracted)     +8.7 ps           +9.2 ps
shift hold, slow / fast    +16.2 / +8.7 ps   +12.9 / +5.1 ps
=========================  ================  =================

The worst setup end is now ``scan_in[0]`` into a ring flop, which the delayed ring tree brings near its budget.
Nothing of this trial goes to sign-off: the RTL has changed since.
