levels-01: utilization, SLVT share and clock figures over both levels
=====================================================================

``make level-report`` at commit 92233bd, on the routed top of top-route-04 (``build/ramie_xsw/final.def`` and
``route.spef``, written at 04:35 on 24 December) linked with the routed partition of pair-route-01 as ``u_pair0`` to
``u_pair3``, each with the partition's SPEF read under its instance path. The clock figures come from four sta
sessions (func and shift, each at the slow and the fast corner, one corner a session), two at a time on two cores,
in 34 min 40 s in all. The func sessions took 1,528 and 1,548 s beside a sign-off run and a simulator build, and the
shift sessions 504 and 531 s. Every net with a load was annotated in every session (the 347 drivers without
parasitics have no load). The report ends with ``levels: PASS``.

Utilization and SLVT share
--------------------------

Utilization is given as cells and macros over the area, as the specification counts it, and as cells over the
area that the macros leave free, as the top's placement report counts the spine. A cell counts in the spine when
its origin lies there. Fill is left out, and the SLVT share counts every cell but fill and taps.

=========================  ================  ==================  ==============================
Region or level            Cells and macros  Cells in free area  SLVT share
=========================  ================  ==================  ==============================
``port_pair`` (each copy)  63.3%             52.2%               3.5% (1,879 of 53,639 cells)
spine of ``ramie_xsw``     50.8%             27.2%
``ramie_xsw`` (own cells)                                        10.5% (9,984 of 95,244 cells)
whole die                                                        5.6% (17,500 of 309,800 cells)
=========================  ================  ==================  ==============================

Every share is far below the specification's 25%. Both SLVT shares are higher than the earlier figures, which were read at placement for the partition and at top-route-02 for the top. The cause of the rise was not traced.

=========================  ===================================  =========
Figure                     Earlier                              levels-01
=========================  ===================================  =========
``port_pair`` utilization  63.3% (partition sign-off)           63.3%
Spine, cells in free area  25.9% (top placement, top-place-06)  27.2%
``port_pair`` SLVT share   0.7% (pair-place-02)                 3.5%
``ramie_xsw`` SLVT share   7.1% (top-route-02)                  10.5%
=========================  ===================================  =========

Clock insertion delay and skew
------------------------------

Each register counts at the middle of its early and late arrival, and the skew is the spread of those arrivals.
Macros and clock gates are left out. The shift mode gives the same figures as the functional one, since both
clocks pass the same trees (see the note below). Shift gave exactly the functional figures at both corners.

============  ======  =========  ==============  =================  ========  ===========================
Clock         Corner  Registers  Mean insertion  Least to greatest  Skew      Skew in each level
============  ======  =========  ==============  =================  ========  ===========================
``clk``       slow    69,629     441.3 ps        423.5 to 475.8 ps  52.3 ps   top 34.3, partition 23.8 ps
``clk``       fast    69,629     270.0 ps        257.0 to 283.8 ps  26.8 ps   top 21.0, partition 16.6 ps
``ring_clk``  slow    557        321.0 ps        273.3 to 410.0 ps  136.7 ps  top 25.3, partition 2.6 ps
``ring_clk``  fast    557        203.0 ps        172.1 to 260.5 ps  88.4 ps   top 19.5, partition 2.2 ps
============  ======  =========  ==============  =================  ========  ===========================

The top's own registers (9,561 on ``clk`` and 117 on ``ring_clk``) come last. At the slow corner the mean ``clk``
insertion is 456.0 ps at the top and 434.3 to 443.5 ps in the four partitions (``u_pair2`` earliest, ``u_pair0``
latest), so the top's tree lands its registers about 12 to 22 ps after the partitions' on average. On ``ring_clk`` the
partitions' registers lie well ahead of the top's (273.3 to 332.5 ps against 384.7 to 410.0 ps slow), because each
partition's ``ring_clk`` pin is fed shortly after its ``clk`` pin, as top-route-03 set it up. That spread lies between
nodes of the ring, whose transfers take half the 10 ns ring period.

Clock slew
----------

The SDCs of both levels set no ``set_max_transition -clock_path``, so no clock slew is judged. For reference, the
slowest edge at any of the 113,329 clock tree pins is 86.7 ps at slow and 80.7 ps at fast, at
``clkbuf_6_3__f_ring_clk/A`` in both.

What failed and what is unchecked
---------------------------------

The first shift sessions stopped with a Tcl domain error. The shift SDC holds ``scan_en`` at 1, and OpenSTA passes
no clock edge through a clock gate whose test enable is held there, so 14,251 of a partition's 15,017 ``clk``
registers had an infinite arrival. The sessions now lift that case analysis before they measure, and a register
without a finite arrival fails the report. A later run, during a rebuild of the top, took its clock figures from
top-route-03 and its cell figures from top-route-04. The report now notes its inputs' dates first and fails when
one changed, as it did when shown a stale date:

::

  levels: FAIL: build/ramie_xsw/route.spef changed during the run
  levels: FAIL: 1 items failed

With the top's SPEF missing, every session stops before it reads the design, and the report fails:

::

  levels: FAIL: func-slow: func_slow: missing file 'build/checks/levels_bad/route.spef'
  levels: FAIL: func-fast: func_fast: missing file 'build/checks/levels_bad/route.spef'
  levels: FAIL: shift-slow: missing session log build/checks/levels_bad/clocks_shift-slow.log
  levels: FAIL: 3 items failed

The banks' clock pins load the tree through their typical-only view, and the banks are not counted as registers.
No limit is set for skew or insertion delay, so those figures are reported and not judged. ``make handoff`` then wrote the hand-off views of
both levels from the same layouts in 95 s, with the top's three timing views in sessions of their own.
