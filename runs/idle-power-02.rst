idle-power-02: idle power with the root clock gates
===================================================

``make idle-power`` with the scripts of commit 9ac385b, as in idle-power-01, on the routed top of top-route-07
with the routed partition of pair-route-05 as ``u_pair0`` to ``u_pair3``, each with its own SPEF, on the team's
simulator (``POWER_SIMULATOR`` of tools/sim.mk) at four threads. The check passes.

=========  ==========  =========  ================  ==============  =========
Run        Window      Pins       Clock gates       Standard cells  Macros
                       annotated  passing clock
=========  ==========  =========  ================  ==============  =========
workload   2,000 cyc   100%       5,010 of 10,348   112.358 mW      95.594 mW
idle       3,000 cyc   100%       13 of 10,348      9.465 mW        5.156 mW
=========  ==========  =========  ================  ==============  =========

::

  idle-power: PASS, idle standard-cell power 8.42% of workload (limit 15%), 2405 s

Idle standard-cell power fell from 32.1 mW (27.98%, idle-power-01) to 9.5 mW (8.42%). Through the idle window
the 13 root gates are closed after their 64 idle cycles, and with them every gate and register below them. The
13 gates that still pass the clock are the always-on ones above the roots. The workload's own power changed
little (114.7 to 112.4 mW), since every section on a packet's path runs while packets flow.
