scan-shift-03: scan shift on top-route-04
=========================================

``make scan-shift-top`` at commit bba45e8, on the routed top of run top-route-04 (``build/ramie_xsw/final.def``
written at 04:35 on 24 December) linked with the routed partition of pair-route-01 as ``u_pair0`` to ``u_pair3``, with
the top's 8 chains on ``scan_in[39:32]`` and each partition's 8 through ``scan_in[8k+7:8k]``, 40 in all. The chains
are those of scan-shift-02, since the top was rebuilt from its placement, where they are stitched.

All 40 chains flush after exactly their flop count (1,209 to 1,891 flops), each with the polarity that its cells
give (10 come out not inverted), chain 39 through its lockup latch.

Report lines::

  scan-shift: 40 chains on ramie_xsw, lengths 1209 to 1891
  scan-shift: built in 1022 s
  scan-shift: shifted 2147 cycles at 10 ns in 10 s
  scan-shift: PASS, 40 chains flush on ramie_xsw in 1035 s

Run time 17 min 15 s on 2 cores beside other jobs, almost all of it the simulator's build. The partition alone was
not run again, since its layout is that of scan-shift-01. As before, the simulation has zero delay, so it shows the
chains' order and polarity, not their timing, which flat timing's shift mode covers.
