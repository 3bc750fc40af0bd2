coverage-01: line and branch coverage of the testbench at both levels
======================================================================

Sign-off's coverage check runs the twelve testbench runs in the simulator with line and branch counting and
holds all of them together to 90% of the lines and of the branches. The partition is counted through
``u_pair0`` of the same testbench. No module is held to toggles instead, because every RTL file has
procedures or branches and none is emitted. Each level ran on three cores::

  taskset -c 12-14 signoff run signoff/ramie_xsw.toml --only coverage -j 3 --out build/cov/top
  taskset -c 12-14 signoff run signoff/port_pair.toml --only coverage -j 3 --out build/cov/pair

At commit 08dfa99 both levels already passed. These points were not reached, the two in path state at the top
only and the others at both levels:

======================================  ===========================================================
Place                                   What it needs
======================================  ===========================================================
``path_state.sv:168``                   a credit return onto a counter at 63 (saturation)
``path_state.sv:209``                   more than 65,535 discarded credit returns (saturation)
``pair_registers.sv:259`` (else)        ``cfg_valid`` still high in RELEASE
``pair_registers.sv:263``               a state code outside the six named ones
``queue_manager.sv:454-457, 562, 570``  a grant that arrives while the read engine is busy (parked)
``queue_manager.sv:460``                a header still not in its bank when its read starts
======================================  ===========================================================

Fix
---

Both saturations are specified behavior that no run reached, so the run ``framing`` now ends with two more
steps. It maps egress HopID 43 of every egress but ``dn2`` to slot 3 of ``pcie``, whose egress is ``dn2``, and
has seven link partners return 9,400 credits each on it. The discarded returns register must then read
0xFFFF, clear on a write of 0 and read 0. It then loads that path's counter with 63, returns three credits from
``dn2`` and reads 63. On a copy of the RTL whose two counters wrap instead, the run fails on both reads
(0x0109 and 2). The run now lasts 17,361 cycles instead of 6,601 and takes 0.9 s, and all twelve runs take
17.5 s together.

The other misses cannot be reached from the ports, and each has a ``[[coverage.exclude]]`` entry with its
reason in both sign-off configurations. The register block's state never leaves its six codes. The ring node
lowers ``cfg_valid`` on the edge on which the block enters RELEASE, and raises it again only after a full
handshake through ``ring_clk``. The allocator grants an ingress only after the end notice of its previous
packet with at most 6 cycles of it left, which brings the grant after that packet's last read is issued, so
no grant is parked. This last reason rests on the allocator's connection timing, and the entry should go if
that timing is changed.

Results
-------

At commit 74dddc6, with the figures from ``report.json``:

==========  ========================  ========================  ========================
Level       Figure                    Before (08dfa99)          After (74dddc6)
==========  ========================  ========================  ========================
top         lines                     99.03% (1331 of 1344)     100% (1329 of 1329)
top         branches                  98.21% (605 of 616)       99.83% (601 of 602)
partition   lines                     98.84% (770 of 779)       100% (764 of 764)
partition   branches                  97.72% (386 of 395)       99.74% (380 of 381)
==========  ========================  ========================  ========================

The exclusions leave out 14 points at the top and 14 in the partition, some of them reached (the other arm of
the same line). Each level took 126 to 192 s.

One branch remains at both levels, the take-back of a header read at ``queue_manager.sv:460``. It needs a
header that is still in the write queue when its grant starts the read, about 6 cycles after its enqueue
message, and no run holds a header back that long. It is not shown to be unreachable, so it stays counted.

CI
--

The CI bench step (``make ci-bench``) now runs ``--only lock,design,bench,coverage,mutants -j 8``. Its command
was timed with ``--out build/cov/ci-bench`` on cores 12 to 14, because cores 4 to 11 were busy with other
work. It passed in 2,000 s::

  PASS  design       14 of 14 items passed, 103 s
  PASS  bench        16 of 16 items passed, 242 s
  PASS  coverage     7 of 7 items passed, 265 s
  PASS  mutants      2 of 2 items passed, 1995 s

The checks run side by side, and coverage ended within the first five minutes, while the mutants were still
being prepared. Mutants caught 29 of 30 and 16 of 20, as before. The step on eight cores was not timed.
