top-route-11: partition feed and ring_clk alignment at the top
===============================================================

Release-03 left two misses at the top. Sign-off's static drop read 2.63% on VDD and 2.38% on VSS against the top's
2%, with the worst node at each partition, and flat timing's shift hold read -1.8 ps at two ring node flops of
``u_pair3``. This trial laid out the top again on release-03's partition views (commit d1dfa28 with the grid
change below, four threads as make pins them) and ran sign-off's power and ir checks alone on it
(``signoff run --only power,ir`` with release-03's full partition report), and flat timing's two hold runs.

Cause of the drop
-----------------

Sign-off's solver takes each partition as one instance whose current enters every M6 pin shape at the middle of
its bounding box (118.584 um, the partitions' centre line). In release-03 the nearest M7 strap of the partition
grid stood 2.92 um east of that point for VDD and 2.06 um for VSS. The current of each pin shape (about 3 mA)
therefore ran along 2.9 um of the 0.288 um M6 shape, about 3.9 ohm, before it reached a via. Sign-off's current
file shows it: on each VDD shape of ``u_pair0``, 2.1 mA flowed from 118.584 to 121.504 um and 1.7 mA rose there
through one 3 x 2 via array, while the straps further out carried a few hundred microamperes. The M8 and M9 mesh
contributed about 5 mV, as in the spine's own cells nearby.

Fix
---

The partition grid now places a VSS and VDD strap pair centred on the partition's middle, one more pair on each
side at 1.728 um, and the 10.8 um pattern through the middle pair (flow/top/pdn.tcl). Each rail thus has straps
0.43, 1.30 and 2.16 um from the feed point, three via arrays in parallel. The offsets follow from the partition's
width in the views, so the bundle moves with a changed outline.

Each partition's ring_clk pin is aligned at the tree stage from a choice of tree nets. Between the tree and the
route, release-03's pins moved by up to 57 ps against their clk pins (``u_pair3`` from -9 ps to -38 ps), while
the global routes came within 5 ps of the extracted wires. The global route stage now reads each pin on the
global routes and puts a BUFx4f in front of its feed until the pin comes no earlier than its clk pin.

Results
-------

=======================================  ==================  ==================
Figure                                   top-route-10        top-route-11
                                         (release-03)        (trial)
=======================================  ==================  ==================
drop, VDD / VSS (sign-off, 313.3 mW)     2.63% / 2.38%       1.64% / 1.57%
worst node                               u_pair0, 18.4 mV    u_pair0, 11.5 mV
ring_clk after clk at fast, routed       +36, +14, -4, -38   +30, +5, +9, +40
delay buffers added at global route      none                one (u_pair2)
flat timing, shift hold (fast)           -1.8 ps             +8.1 ps
setup, slow (route stage)                +36.0 ps            +51.2 ps
hold, fast (route stage)                 +7.2 ps             +8.1 ps
cells after routing                      98,780              99,542
router violations                        0                   0
=======================================  ==================  ==================

Sign-off's ir check on this layout read::

    Worstcase IR drop: 1.15e-02 V
    Percentage drop  : 1.64 %
    ...
    FAIL  ir           2 of 3 items passed, 944 s
          fail pending/*: nothing fails under the pending row ramie_xsw:ir: remove the row

so the pending row was taken out. The ring_clk pins came 25.8, 17.2, -4.1 and 28.8 ps after their clk pins on the
global routes, and ``u_pair2`` took one buffer to +6.0 ps. Between the global and the detailed route the pins
moved by -12 to +11 ps. Flat timing's func hold read +8.1 ps (release-03 +7.2 ps); shift setup and func setup
were not run on this trial.
