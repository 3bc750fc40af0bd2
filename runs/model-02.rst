model-02: the path move model and its faults
=============================================

The credit message model had no path moves. The path move model
(model/path_moves.m, commit 73079db) runs the procedure of the specification,
section Path moves and credit resynchronization, against traffic: path A is
resynchronized in place, moved to a new egress HopID on its own egress or on
the other one, and taken down, and path B then takes A's slot while paths C
and D keep sending. Commit 48c6056 adds five fault patches to ``make
model-faults``. The document Credit models gives the model's sizes,
abstractions and properties.

Runs
----

All runs are on the same machine with Rumur v2025.02.02, ``cc -O2`` and 4
threads, beside a sign-off run in another work tree.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``make model-credit_messages``
     - 138,000
     - 699,008
     - 2 s
     - no error
   * - ``make model-path_moves``
     - 914,904
     - 5,718,972
     - 42 s
     - no error, every cover hit
   * - the same verifier again, alone
     - 914,904
     - 5,718,972
     - 33 s
     - no error, 64 MB at its peak (``/usr/bin/time``)
   * - ``make model-murphi``, path move model
     - 914,904
     - 5,718,972
     - 31 s
     - no error
   * - ``make model-murphi``, allocator model
     - 7,974,992
     - 27,061,347
     - 541 s
     - no error (422 s in run model-01)

``make model-murphi`` ran the three models one after another in 604 s.
``make model-faults`` ran the allocator's two faults and the five new ones in
98 s::

  model: fault drain_skipped caught, invariant "egress credits conserved while a path is loaded" failed, 9 steps
  model: fault slot_poll_skipped caught, drain count reads 0 with a packet of the path in the switch, 15 steps
  model: fault early_load caught, credit returned on another egress HopID raises the path's counter, 19 steps
  model: fault old_map_kept caught, credit returned on another egress HopID raises the path's counter, 19 steps
  model: fault take_down_map_kept caught, credit returned on another egress HopID raises the path's counter, 26 steps

Each fault stops within 161,415 states and 2 s. In ``drain_skipped`` a
packet of A is granted, software passes steps 2 and 4 and loads 3 credits
while the packet still waits at its egress. In ``take_down_map_kept`` B is
loaded on slot 0 and the old partner's stray return on Y reaches slot 0
through the entry that the take-down left valid.

A temporary patch that left out steps 3 and 4 of the take-down was not
caught, and the check failed as it must::

  model: fault take_down_undrained was not caught (exit 1, log build/model/fault_take_down_undrained.log)

Changes run once and not kept
-----------------------------

Four changes of the model were run to see where the procedure rests on its
wording. None is committed.

.. list-table::
   :header-rows: 1

   * - Change
     - Threads
     - Outcome
   * - the take-down leaves out steps 3 and 4
     - 4
     - no error in 3,156,498 states (52 s), one cover not hit because the
       take-down writes no drain count
   * - ``take_down_map_kept`` with A moved to egress 1 only
     - 1
     - 32 steps: B on egress 0 is loaded before its first packet, and the
       stray return on Y at egress 1 passes the egress check, because the
       path status still names egress 1
   * - the stray return on X allowed once step 4 of the move has ended
     - 1
     - 16 steps: the move loads slot 0 for Y, and the stray return on X
       reaches slot 0 through X's entry, which stays valid until step 7
   * - step 4 ends once the partner holds no packet, with returns still on
       the link
     - 1
     - 11 steps: A's packet leaves and is freed, its return is still on the
       link at the load, and the counter and that return add up to one more
       than the partner's buffers

The document Credit models, section Findings, states what these show.

Not checked
-----------

``make model`` was not run as a whole, so the reference model cases and the
proofs, which this change does not touch, did not run. The model's abstractions leave out the
cycle timing of the lookup, the credit return path and the drain count, a
move to another slot, an egress HopID taken over by another path, core
resets and counter saturation.
