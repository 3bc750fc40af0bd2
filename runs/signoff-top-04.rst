signoff-top-04: the top with the scan_en tree repaired
======================================================

The top was laid out again on the partition of release-01 with the flow of commit f3b3a28, whose route stage
repairs slew with the case-held ports included (build folder of its own, four threads as the make defaults pin
it). The partition rebuilt to the same GDS and views, byte for byte. The route stage found 13 slew violations on
the extracted wires and mended them with 45 resized cells and 56 buffers; the top then read setup +75.5 ps, hold
+7.5 ps and shift hold +21.6/+7.5 ps, with no router violation, and the bump points of the committed sources.

Sign-off ran from a clean clone of commit f3b3a28 with every check of the layout
(``signoff run signoff/ramie_xsw.toml --only lock,rebuilt,size,structure,placement,crossings,equiv,grid,gatesim,
rtl,lvs,power,macros,electrical,parasitics,slack,corners,ir,drc,exceptions,clocks,constrained,sdc,routing,antenna,
frozen,levels,goals,faults -j 8``, with the partition's report of signoff-pair-03). It left out design, bench,
coverage, mutants and record, which the layout does not change and which passed in signoff-top-03, except
record, which did not run there. By 21:22 these checks had passed, electrical among them::

  PASS lock, rebuilt, size, structure, placement, crossings, equiv, grid, gatesim, rtl, power, macros, lvs,
       electrical, parasitics, slack, corners, ir

drc, exceptions, clocks, constrained, sdc, routing, antenna, levels, goals and faults were still running. A
partial run is no sign-off: the top stays open until a whole ``make signoff`` passes.
