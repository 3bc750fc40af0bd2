pair-route-05: memories clocked ahead of their registers
=========================================================

The partition's hold repair put 3,810 delay cells in at the tree stage of pair-route-04, and that of a top laid
out on its views with the same flow 13,890 (that top was not kept as a run). A count of the routed top by the first register or macro
pin that each hold buffer feeds gave 11,835 on bank write data alone (the partition: 1,791 of 5,248). A fast
hold path into a bank showed why::

  287.9 ^ u_egress_buffer5.queue_data[1][52]$_DFFE_PP_/CLK
  467.4 ^ u_egress_buffer5.g_bank[1].u_bank_ram.u_ram/wd_in[52]   (five HB3 cells on the way)
  363.1 ^ u_egress_buffer5.g_bank[1].u_bank_ram.u_ram/clk
   50.0     library hold time

The bank hung on the deepest leaf of its gate's tree, behind a buffer of its own, 75 ps after the register that
drives its write data, and hold repair added 50 ps besides on top of the 50 ps that the bank's Liberty asks.
Since commit 4167b49 each memory is hung on the tree net whose arrival, plus its own buffer, comes 20 ps ahead
of the mean of the registers below its root, and the extra hold margin at the memories is 10 ps, for their
typical-only view. The same RTL, constraints and flow otherwise, at eight threads:

===========================  =================  =================
Figure                       pair-route-04      this run
===========================  =================  =================
hold buffers at the tree     3,810              2,169
setup, slow (extracted)      +101.4 ps          +88.5 ps
hold, fast (extracted)       +9.7 ps            +9.7 ps
shift hold, slow / fast      +27.3 / +9.7 ps    +22.8 / +9.7 ps
cells after routing          50,615             49,071
===========================  =================  =================

The clock tree below the two root gates holds 2,336 buffers and 2,258 other gates, and 103 buffers lie above
the root gates (``scripts/clock_tree_counts.tcl`` on the tree stage's database). The ring tree has 41.

The partition's whole sign-off run on this layout (signoff-pair-02) failed only its crossings check, on an
entry for scan outputs driven from ring flops that no chain has any longer.
