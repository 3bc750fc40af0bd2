scan-shift-02: scan shift on the routed top with its four partitions
====================================================================

``make scan-shift-top`` at commit 5012b91 (the checks as at 3316a53), on the routed top (``build/ramie_xsw/final.def``
written at 01:25 on 24 December) linked with the routed partition of pair-route-01 as ``u_pair0`` to ``u_pair3``,
and the chains of both levels: the top's 8 chains of ``build/ramie_xsw/scan_chains.json`` on ``scan_in[39:32]`` and
each partition's 8 through ``scan_in[8k+7:8k]``, 40 in all.

All 40 chains flush after exactly their flop count: the 32 partition chains as in scan-shift-01, the top's six
chains of 1,210 flops not inverted and the two of 1,209 inverted, chain 39 through its lockup latch.

Run time: 1156 s on 1 thread (build 1146 s, shift of 2,147 cycles 6 s), of which Verilator's conversion of the 311,000 cells (96,677 at the top and 53,639 in each partition) takes about 12 minutes on
one thread and the compiler most of the rest; the shift takes seconds.
