top-place-02: middle band as a placement region
===============================================

This run kept the floorplan of top-place-01 but made the regions after the scan swap, so that the band
held its flops, kept the allocator and path state whole in synthesis so that their logic cells carried the
unit's name (60,443 cells in the band region), and widened the spine to 130 um (band 130 x 86.6 um). A
second run with the same netlist and no regions went side by side.

The global placer takes each region's area for the region's own cells, and the repair buffers that
placement and repair add belong to no region. The band's nets therefore found no room for buffers where
their cells were, and setup repair made things worse: it started at -914 ps with 1,549 ends failing and
stood at -1,045 ps with 3,284 ends when it was stopped after seven minutes.

=============================  ==================  ==================
Figure                         band region         no region
=============================  ==================  ==================
setup WNS, slow                -1,045.3 ps         -33.0 ps
failing setup ends             3,284               2
global placement overflow      0.0971              0.0983
=============================  ==================  ==================

The regions were dropped (commit 5adb06f). Without them the placer gathers the allocator and path state
at mid-spine anyway (top-place-03).
