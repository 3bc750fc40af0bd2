pair-route-04: the partition's shift hold with the ring flops inside a chain
=============================================================================

The partition of top-route-06 missed shift hold by 44.6 ps (slow) and 25.8 ps (fast). A shift-mode hold report
of its routed database at the fast corner gave one failing end::

  Startpoint: scan_in[0] (input port clocked by clk)
  Endpoint: u_ring_node.access_addr[12]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
   168.9  168.9   clock network delay (propagated)
    12.4  182.0 v hold13411/Y (HB1xp67_ASAP7_75t_L)
         196.2   data arrival time
   206.1  206.1   clock network delay (propagated)
         -25.8   slack (VIOLATED)

Every chain then started on the ring's flops, and the ring tree, delayed to the core's insertion, ended 37 ps
after the core's mean arrival, from which the scan_in budget counts. Repair could add little delay there,
because the same input also has almost no setup room into the ring flops (+2.4 ps in pair-route-02). The cause
was the chain order of commit 51b04c5, not the root clock gates.

The ring's flops now follow the first core flop of the first chain, with a lockup latch on each side, so that
neither a scan input nor a scan output meets the ring tree. The same RTL and flow otherwise (commit 773c296 with
this chain order), in a build folder of its own at 8 threads:

===========================  =================  =================
Figure                       top-route-06       this run
===========================  =================  =================
setup, slow (extracted)      +11.4 ps           +101.4 ps
hold, fast (extracted)       +8.6 ps            +9.7 ps
shift hold, slow / fast      -44.6 / -25.8 ps   +27.3 / +9.7 ps
cells after routing          51,063             50,615
SLVT share                   3.5%               1.9%
===========================  =================  =================

The top has not been laid out with this chain order yet. This partition has not had views, flat timing, scan
shift or sign-off.
