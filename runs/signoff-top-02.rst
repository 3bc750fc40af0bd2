signoff-top-02: the top's size, power and drop with the corrected limits
=========================================================================

Sign-off 1.6d ran ``--only lock,size,power,ir,goals`` on the layout of top-route-04 (commit 36c06e8, partitions
from signoff-pair-01), and ``--only lock,ir`` again after the configuration fault below was mended (commit
8f23f7e). Each run took about half an hour at ``-j 6`` and ``-j 4``.

Size and power now pass. The locked planned size is 56,000 cells, so the size check allows 84,000, and the power
entry names only the spine's banks::

  FAIL  size         2 of 3 items passed, 81 s
          fail pending/*: nothing fails under the pending row ramie_xsw:size: remove the row
  PASS  power        4 of 4 items passed, 836 s
          note: each port_pair counts with the 36.72 mW of its own run

The first drop analysis fed the grid from the top's 28 supply pins on the north and south edges and read 28.3%.
The floorplan writes the bump points of the M9 mesh as sign-off sources (``power_sources.toml``), but the
configuration had never included them. With the 385 and 350 bump points the drop is 3.09% on VDD and 3.45% on
VSS, against 2%::

  OPEN  ir           0 of 2 items passed, 1543 s
          fail drop/VDD: 3.0883 % (at most 2), 21.6 mV at u_pair1 (114.48, 330.297)
          fail drop/VSS: 3.4451 % (at most 2), 24.1 mV at u_pair0 (114.48, 459.513)

The worst nodes are the partitions, each of which draws 36.7 mW (52 mA) through its M6 pins. In the current file
of VDD the 460 M6 to M7 vias over ``u_pair1`` carry 53 mA, so the current does spread over the partition's pins,
and the spine's own cells see at most 8.4 mV (1.2%). The flow's own analysis at placement read 1.47% because it
left the partitions' power out.

Fixes that followed: the committed sources file is now included (``signoff/ramie_xsw.sources.toml``, held to the
floorplan's copy by the rebuilt check), and the top's M8 and M9 mesh runs at 12.5 um instead of 25 um, so that
every bump pad has at least one M8 and M9 crossing under it. M7 straps at 5.4 um over the partitions were tried
too and broke the V6 cut spacing (top-route-05), so they stay at 10.8 um. The drop has not been measured on a
layout with the denser mesh.
