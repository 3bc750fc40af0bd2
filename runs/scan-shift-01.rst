scan-shift-01: scan shift on the routed partition
=================================================

``make scan-shift-pair`` at commit 3316a53, on the routed partition of pair-route-01 (``build/port_pair/final.def``
written at 00:22 on 24 December) and its ``scan_chains.json``. The netlist is written from the DEF without taps,
fill and decaps; the cells are modelled from the kit's typical Liberty (LVT and SLVT) and the two fakeram macros by
their bench models.

With ``scan_en`` high and ``clk`` and ``ring_clk`` in phase at 10 ns, a random pattern goes into all eight
``scan_in`` pins together for 2,147 cycles. Each ``scan_out`` gives it back after exactly its chain's flop count:
the seven ``clk`` chains (1,891 flops each) inverted, and chain 7 (1,780 ``clk`` flops, the lockup latch
``scan_lockup_7`` and 110 ``ring_clk`` flops, 1,890 stages) not inverted, as its even number of QN stages gives.
The lockup latch adds no cycle.

Report lines::

  scan-shift: 8 chains on port_pair, lengths 1890 to 1891
  scan-shift: built in 196 s
  scan-shift: shifted 2147 cycles at 10 ns in 1 s
  scan-shift: pass  scan_in[0] -> scan_out[0], 1891 flops, inverting, 256 bits compared
  scan-shift: pass  scan_in[7] -> scan_out[7], 1890 flops, not inverting, 257 bits compared
  scan-shift: PASS, 8 chains flush on port_pair in 198 s

Run time: 198 s on 2 threads, nearly all of it building the bench; the shift itself takes a second. An earlier
build with the compiler's optimizer on took 346 s on 3 threads.

Not run: ``scan-shift-top``, which waits for ``build/ramie_xsw/final.def`` and fails until it exists.
