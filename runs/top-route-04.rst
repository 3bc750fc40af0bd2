top-route-04: hold margin on the ring inputs
============================================

Flat timing of top-route-03 (run flat-timing-02) failed functional hold by up to 6.3 ps from the top's
``ring_in_data`` ports into ``u_pair3``'s ring node, which the top's stages had met. Flat timing counts those ports
from the mean of every ``ring_clk`` register, the partitions' included, and that mean sits about 56 ps before the
mean of the top's own 117 ring registers that the top counts from. The stages after placement now keep 60 ps more
hold on ``ring_in_valid`` and ``ring_in_data`` than the SDC asks (``flow/top/hold_margins.tcl``). The SDC itself is
unchanged.

``make top-gds top-route-picture`` from placement at commit c45235c on 6 threads (top-route-03 ran on 4), 12 min
22 s beside other jobs. The ring_clk feed buffers landed on the same tree nets as in top-route-03.

Report lines::

  route: 0 violations left
  route: u_pair0 ring_clk at fast: +28.5 ps against its clk pin
  route: u_pair3 ring_clk at slow: +57.0 ps against its clk pin
  route: setup WNS 52.4 ps, TNS 0.0 ps (slow), hold WNS 5.1 ps (fast), 95244 cells (10.5% SLVT), cell area 12680.3 um2, core 186277.8 um2
  route: shift hold WNS 19.5 ps (slow), 5.1 ps (fast)

==============================  ==============  ==============
Figure                          top-route-03    top-route-04
==============================  ==============  ==============
setup WNS, slow (extracted)     +44.4 ps        +52.4 ps
hold WNS, fast                  +5.3 ps         +5.1 ps
shift hold WNS, slow / fast     +19.1 / +5.3    +19.5 / +5.1
global route overflow           0               0
router violations               0               0
wire length                     1,050,871 um    1,050,422 um
cells                           98,308          95,244
SLVT share                      10.2%           10.5%
clk insertion, slow / fast      456 / 274 ps    456 / 274 ps
ring_clk offsets, fast          +13 to +40 ps   +12 to +39 ps
ring_clk offsets, slow          +14 to +59 ps   +13 to +57 ps
==============================  ==============  ==============

The hold WNS of the stage reports counts the ring inputs with the margin, so the ring inputs keep at least 65 ps of
hold by the top's own reference. The tree stage again ended 24.9 ps short in setup on ``scan_out[7]``, which the
global-route repair mended (+29.8 ps there). This run placed 3,064 fewer cells than top-route-03, a difference of
the repair runs between the two and of the thread count, which was not pinned between them. The picture is
``runs/top-route-04.png``. Flat timing of this layout is run flat-timing-03, and its whole sign-off run is
signoff-top-01.
