synth-02: fewest registers per inferred clock gate
==================================================

Synthesis puts in about one clock gate for every seven registers (2,260 in a partition), and each gate costs a
gate cell and a branch of the tree. A floor on the registers that an inferred gate may drive trades gates for
enable multiplexers. The partition was synthesized and taken through its clock tree stage twice, with the flow of
commit 4167b49 (memories hung ahead of their registers) at four threads: once as the flow stands, once with
``SYNTH_GATE_MIN_BITS=8``. The tree counts come from ``scripts/clock_tree_counts.tcl`` on each ``cts.odb``. An
earlier trial with a floor of 16 gave 563 gates for 10% more cell area, and was not taken further.

==============================  =============  =============
Figure                          as the flow    floor of 8
==============================  =============  =============
synthesized cells               38,377         42,440
cell area after synthesis       7,319.5 um2    7,573.3 um2
inferred clock gates            2,258          1,727
clk tree buffers below roots    2,336          2,064
clk tree buffers above roots    103            97
core after the floorplan        25,250.2 um2   25,712.1 um2
hold buffers at the tree        2,169          2,107
setup after the tree (slow)     +40.4 ps       +75.1 ps
==============================  =============  =============

The floor takes out 531 gates and 272 tree buffers, but the multiplexers that replace the gates add 4,063 cells
and 3.5% of cell area. The floorplan sizes the core from the cell area at 52%, so the partition would grow by
462 um2 to about 26,950 um2 of die, over the goal of 26,600 um2. The floor was not adopted. The clock power of
either netlist was not measured.
