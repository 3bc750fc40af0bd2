model-01: the allocator pipeline model within its time-out
==========================================================

Release 1.1's end of writes (commit 4bc72b9) gave the allocator pipeline
model a write queue of 3 beats whose head waits 1 to 3 cycles, a 4-entry end
FIFO and ends travelling beside the enqueue messages. The timing of the bank
writes multiplies every other state of the pipeline, and ``make model``
stopped at its 900 s time-out with the state count still growing. A queue of
2 entries with waits of 1 to 2 cycles alone did not finish either.

Two steps now merge states that behave alike. Each path's sequence numbers
are renumbered every cycle so that the next packet expected at its egress
has number 0, and a round-robin pointer with a single candidate is held at
reset. With these steps the queue of 2 beats and waits of 1 to 2 cycles
finish. The list depth of 4, the six packets of ``DEEP_LIST`` and the three
credits of path 0 are unchanged, and every invariant, error and cover of the
model is kept. The document Allocator pipeline model, section Sizes, gives
the sizes and their reasons.

Runs
----

All runs are on the same machine with Rumur v2025.02.02 and ``cc -O2``. The
runs of one configuration alone start the model in that configuration only,
so they cannot hit the covers of the other one. The single-thread runs ran
four side by side.

.. list-table::
   :header-rows: 1

   * - Model
     - Configuration
     - Threads
     - States
     - Rules fired
     - Time
     - Result
   * - 4bc72b9
     - ``SHARED_PORTS``
     - 2
     - 20.0 M
     - 32 M
     - 878 s
     - time-out, 1.6 M states queued
   * - 4bc72b9 with renumbering and pointer reset
     - ``DEEP_LIST``
     - 2
     - 15.2 M
     - 32 M
     - 920 s
     - stopped, 1.6 M states queued
   * - queue of 2, waits of 1 to 2, no renumbering or pointer reset
     - ``SHARED_PORTS``
     - 1
     - 6.6 M
     - 17.5 M
     - 1,036 s
     - stopped, 1.3 M states queued
   * - same
     - ``DEEP_LIST``
     - 1
     - 5.8 M
     - 17.3 M
     - 1,047 s
     - stopped, 1.0 M states queued
   * - this change
     - ``SHARED_PORTS``
     - 1
     - 3,283,750
     - 10,807,575
     - 614 s
     - no error (covers of the other configuration not hit)
   * - this change
     - ``DEEP_LIST``
     - 1
     - 4,691,242
     - 16,253,772
     - 972 s
     - no error (covers of the other configuration not hit)
   * - this change, ``make model``
     - both
     - 4
     - 7,974,992
     - 27,061,347
     - 422 s
     - no error, every cover hit

``make model`` on 4 threads (build/model/allocator_pipeline.log)::

  model: allocator_pipeline passed, 7974992 states, 27061347 rules fired in 422s.

Each state takes 108 bytes, and the largest process of ``make model`` peaked
at 1.06 GB (``/usr/bin/time``). The whole target, with the credit messages
model, the fault checks, the reference model cases and the proof, took
7 min 53 s of wall time.

Faults
------

``make model-faults`` checks that the model still catches a fault. Each
patch in model/faults must make the verifier stop on an error with a trace::

  model: fault whole_head caught, whole packet read before all its beats are in the banks, 9 steps
  model: fault accepted_refund caught, credit above the link partner buffer, 20 steps

The threads find their traces in varying order, so the length of a trace can
change from run to run (11 and 20 steps in the next run). The check itself
fails on a fault that the model cannot see and on a patch that no longer
applies. Both patches were temporary, the first granting at a credit of 0
(section Not checked) and run with ``MODEL_TIMEOUT=30``::

  model: fault zero_credit was not caught (exit 124, log build/model/fault_zero_credit.log)
  1 out of 1 hunk FAILED

``whole_head`` takes the head as whole while its own last beat is not yet
in the banks. The top then times the packet from its beat count and passes
over its end notice, and the read engine starts a packet that is still
missing beats. On one thread the trace is 9 cycles long. A 3-beat header is
committed and reaches its bank a cycle late while the payload waits, the
path is granted with the whole flag, and the read engine starts with 2 beats
not yet written (16,106 states, 1 s).

Not checked
-----------

Two other faults were tried and did not show, each for a reason of the model
and not of the checks. A grant stage that grants at a credit of 0 runs for
600 s on one thread without an error, because head selection already tests the credit one
cycle earlier and an egress with a pending offer does not grant. An egress
room test that asks for 1 beat in place of 3 runs for 300 s on one thread
without an error, because the credits into each egress total three packets, which 9
beats always hold. A model with an end FIFO of 2 entries also passes in full
(7,974,992 states), so the FIFO reaches 2 of its 3 entries.
