pair-timing-01: output ports read against the reference register's early clock
==============================================================================

The route stage of pair-route-06 reports setup at +19.6 ps, sign-off on the same layout (signoff-pair-05) +59.1 ps
and the flat timing of the partition in release-02 +63.2 ps. All three read the same functional SDC at the slow
corner with the kit's SS libraries, the 5% derates, 35 ps of setup uncertainty, propagated clocks and extracted
wires, and their worst setup ends are the same few ports: ``lane_xbi_valid``, ``proto_xbi_valid`` and the path
from ``lane_rx_valid`` into ``u_lane_rx.reserved[3]``. Every port delay of the SDC counts from the clock arrival
at one register near the mean (``-reference_pin``, which sign-off's ``at_mean_arrival`` picks as the SDC is read).

The gap lies in how the two timers read that reference pin at an output. The router times it as a capture clock,
at its early arrival plus the pessimism removed for the tree it shares with the launching register. OpenSTA, the timer
in the OpenROAD that sign-off runs and in the ``sta`` that flat timing runs, takes its late arrival and removes
nothing. In the route stage's own report::

  1478.9 ^ u_proto_egress.map_adapter[44][0]$_SDFFE_PP0P_/CLK   (early 302.9 ps)
    12.2     clock reconvergence pessimism
   596.1     data required time at lane_xbi_valid, slack 19.6

and in sign-off's, against the register that its slow session picks::

  1531.6 ^ u_lane_queue.tail_block[1][6]$_DFFE_PP_/CLK          (late 355.6 ps)
     0.0     clock reconvergence pessimism
   636.6     data required time at lane_xbi_valid, slack 59.1

The reading accounts for 46.7 ps at ``lane_xbi_valid`` (361.8 minus 302.9 minus 12.2 ps). The choice of register
takes 6.2 ps off again, because the stage reads the SDC with the slow and fast corners defined and ``at_mean_arrival``
picks the register nearest the mean at both, where sign-off's slow session picks at SS alone. Sign-off's own
extraction of ``final.odb`` makes the path 0.9 ps slower than ``route.spef`` does. Flat timing reads the pin as sign-off
does, against a third register (late 359.2 ps), so it lands 4.1 ps from sign-off. The paths between registers
and from the inputs read the same in both timers under the stage's settings (+60.5 ps into
``u_lane_rx.reserved[3]``), so there the stage and sign-off differ only by the register and the parasitics.

Over the 655 timed outputs the router reads 11 to 47 ps less slack than OpenROAD under the same settings. The
gap is 44 to 47 ps at 320 outputs, all on the lane side but two, whose registers share only the root of the tree
with the reference register in the protocol half. It is 24 to 34 ps at the other 316 on the protocol side, and
11 to 19 ps at the 17 ring outputs and two scan outputs.

The same reading applies to hold, where the router takes the register's late arrival less the shared part. The
route stage found ``lane_xbi_valid`` at -4.5 ps at the fast corner before its hold repair (against 211.5 ps less
6.9 ps), and the repair put ``hold9585`` and ``hold9586`` on it, which took its setup from +68.8 ps (route_first) to
+19.6 ps. Sign-off reads hold there at +44.7 ps with both cells in.

Each session loaded the signed-off layout, read the stage's settings and changed one thing. The figures are setup
slacks at the slow corner in ps.

============================================  ==================  ==================  ===================  ======================  =====
Session                                       Reference register  ``lane_xbi_valid``  ``proto_xbi_valid``  ``lane_rx_valid`` path  Worst
============================================  ==================  ==================  ===================  ======================  =====
Route stage, pair-route-06 (router)           map_adapter[44][0]  +19.6               +53.0                +60.5                   +19.6
                                              early 302.9, CRPR
Same session, ``lane_xbi_valid`` at 361.8 ps  none                +66.3
Same session, slow corner alone               credit_fifo[22][0]  +16.4               +49.9                +66.0                   +16.4
                                              early 299.7, CRPR
Stage's settings in OpenROAD                  map_adapter[44][0]  +66.2               +87.0                +60.5                   +60.5
                                              late 361.8
OpenROAD, slow corner alone                   queue_data[0][0]    +61.5               +82.2                +65.3                   +61.5
                                              late 357.1
Flat timing, release-02                       next_block[62][5]   +63.6               +84.3                +63.2                   +63.2
                                              late 359.2
Sign-off, signoff-pair-05                     tail_block[1][6]    +59.1               +78.0                +68.9                   +59.1
                                              late 355.6
============================================  ==================  ==================  ===================  ======================  =====

The flow is left as it is. The stage reads the SDC, libraries, derates, uncertainty, parasitics and clocks that
sign-off reads, and no setting of the router changes how it reads a reference pin short of rewriting the output
delays, which the frozen constraint set rules out. The difference is no margin that anyone set either. Until the
two timers agree, a stage figure at an output port reads lower than sign-off's by the reference register's clock
spread at the slow corner (58.9 ps here) less the part of the tree shared with the launching register, and the
stage's hold repair pads outputs that sign-off would pass. The reference register moves by a few ps with the
corners that a session defines and with the timer, so the stage and sign-off can differ by that much at every port.

The router sessions ran with ``$(PAIR_PNR)`` at ``PAIR_THREADS=4`` on ``build/port_pair/final.odb`` (13 s each)::

  source flow/pair/settings.tcl
  source flow/pair/route_settings.tcl
  read_db build/port_pair/final.odb
  source flow/common/corners.tcl
  set_mode func
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  source flow/pair/shift_mode.tcl
  read_spef build/port_pair/route.spef
  report_checks -path_delay max -corner slow -to [get_ports {lane_xbi_valid proto_xbi_valid}] -format full_clock_expanded

with ``PAIR_SDC`` and ``PAIR_SHIFT_SDC`` as ``mk/pair.mk`` sets them and ``PAIR_BUILD`` on a scratch folder,
so that nothing was written under ``build/``. The late-arrival session added ``report_arrival -scene slow`` on the
reference pin (302.9:361.8) and ``set_output_delay -max -clock clk 498.2 [get_ports lane_xbi_valid]``, and the
single-corner one set ``corners`` to ``{slow SS}``. Both left out the shift mode. The OpenROAD sessions (``openroad -no_init -no_splash -threads 4 -exit``, 110 s each) read the same
corners' Liberty first, then the kit's technology, cell and memory LEFs and ``build/port_pair/final.def``, because
OpenROAD cannot read the router's database (schema 0.139 against 0.129). They left out ``set_dont_use``, which needs a
linked design, and the shift mode, which the router's figures did not depend on (+19.6 ps with and without it).
A last pair of sessions printed the worst setup slack at each output in both timers.

Not run: no stage of the layout, no sign-off and no flat timing. Sign-off and flat timing figures are those of
release-02. Sign-off's own parasitics were not read, so its 0.9 ps is taken from the two reports. The hold reading
was not reproduced in OpenROAD, and the shift mode was not compared.
