die-area-01: outline margins and west channel for the die-area goals
=====================================================================

Release 1.1's logic took both levels over their die-area goals at the 52% starting utilization (release-04):
the partition to 27,073 um2 (goal 26,600) and the die to 180,047 um2 (goal 176,000). The synthesized areas
leave no room for either goal, because the outline follows from them at 52%. The area outside the cores did.
Release-04's partition was 219.888 x 123.120 um around a core of 217.296 x 118.800 um, so 1,258 um2 of each
partition lay in its margins (1.296 um east and west, 2.16 um north and south), and the top's west channel was
8.64 um wide.

Cause
-----

The margins were chosen to keep the core's corner on the sites and on the M2, M4 and M5 tracks, and 2.16 um is
the least step that meets the rows (0.27 um) and both M2 and M4 together. Only the banks need the M4 grid, for
their pins, and they can stand on it from the die's origin instead. The least margins are then 0.432 um across
(sites and M5) and 1.08 um upward (rows and M2). The west channel held 260 um2 of cells in release-04, 2,214
port buffers and 701 hold buffers, 6% of its area.

Change
------

Commit 52b0e7a sets the partition's margins to 0.432 and 1.08 um, places the banks on 2.16 um steps from the
die's origin (1.32 um below the core's north edge, inside the row cut), and makes the partition's core 120.96
um tall, so that the partition stays 123.12 um tall and the top keeps its height, stack and stripes. The west
channel is two partition steps (3.456 um). The top's feed points follow the new die width
(``make top-power-sources``). Nothing else changed: the RTL is that of commit ce13338 and the synthesized
netlists are those of release-04.

Trial layouts
-------------

Both levels were laid out from release-04's build folder with the new floorplan (runs pair-route-09 and
top-route-12, commit 52b0e7a, with the thread counts that make pins).

===================================  ==================  ==================  ==================  ==================
Figure                               pair-route-08       pair-route-09       top-route-11        top-route-12
                                     (release-04)        (trial)             (release-04)        (trial)
===================================  ==================  ==================  ==================  ==================
die                                  219.9 x 123.1 um    214.3 x 123.1 um    350.8 x 513.3 um    340.0 x 513.3 um
die area (goal)                      27,073 (26,600)     26,381 (26,600)     180,047 (176,000)   174,504 (176,000)
utilization at the floorplan         0.520               0.520               0.519 (spine)       0.519 (spine)
setup, slow (route stage)            +29.9 ps            +36.0 ps            +51.2 ps            +45.3 ps
hold, fast (route stage)             +6.5 ps             +6.6 ps             +8.1 ps             +7.3 ps
shift hold, slow / fast              +30.5 / +9.5 ps     +28.7 / +9.7 ps     +24.0 / +8.1 ps     +23.1 / +7.3 ps
cells after routing                  51,744              51,622              99,542              101,194
SLVT share                           2.6%                3.1%                3.4%                7.2%
router violations                    0                   0                   0                   0
===================================  ==================  ==================  ==================  ==================

The narrower west channel now holds 388 um2 of cells (2,219 port buffers and 2,272 hold buffers), about a third
of the rows beside the partitions' halo. The top's first global route read -74.7 ps from ``u_egress_buffer4`` to
``u_pif2``'s egress output register, with 118 ps of clock skew between them, where release-04 read -10.9 ps.
Repair at the global route closed it (+16.2 ps), at the cost of the higher SLVT share, which stays far below the
specification's 25%. Both CI floorplan checks passed on the placed trial layouts (utilization, channels of 3.46
to 4.23 um, aspect 1.51, pins, chains).

Not run on the trial: sign-off, flat timing and the drop. They ran in ``make signoff`` from a clean checkout
(run release-05).
