Allocator pipeline model
========================

The allocator pipeline model (model/allocator_pipeline.m) follows release 1.1's
grant schedule cycle by cycle: the partitions' write queue, end FIFO, slot
queues and read engine, the boundary registers, the top's path state and
allocator, the crossbar slices, the egress buffers and the link partners. It
keeps the delays and rules of the Ramie-XSW specification, sections Queue
manager, Path state, Allocator and Crossbar and egress buffer, and the wake
FIFOs of section Wake FIFOs. Rumur explores every state that the model can
reach from reset, so each check below holds for every input sequence within
the model's sizes.

Start configurations
--------------------

Two start configurations share one run. Path 0 goes from ingress 0 to
egress 0 and carries 1- and 3-beat packets, path 1 goes from ingress 0 to
egress 1 and path 2 from ingress 1 to egress 0, both with 1-beat packets.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Packets waiting in a slot
     - Credits
     - What it reaches
   * - ``DEEP_LIST``
     - path 0 alone, up to 6
     - 3
     - a full list of 4 with two unlisted packets behind it, head messages,
       three whole packets of one ingress in flight
   * - ``SHARED_PORTS``
     - each path, 1
     - 2 on path 0, 1 on the others
     - one ingress granted toward two egresses and one egress from two
       ingresses back to back

Sizes
-----

The model keeps the design's timing (``GRANT_TO_BEAT`` of 7 cycles, the whole
lead of 4 and the list depth of 4) and scales the buffers down.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Design
     - Why the smaller size still shows the rule
   * - ``MAX_BEATS``
     - 3
     - 17
     - a 1-beat packet has no payload to wait for, a 3-beat one can be
       granted while it is written and leave a gap
   * - ``EGRESS_BEATS``
     - 9
     - 512
     - three reservations of ``MAX_BEATS``
   * - ``WRITE_QUEUE``
     - 2
     - 8
     - it holds two 1-beat packets, which end together when both beats are
       written in one cycle
   * - ``WRITE_WAIT``
     - 2
     - about 16
     - one cycle of wait is enough for an end to fall behind a later enqueue
       message (the covers for such an end and for the longest wait are
       hit)
   * - ``END_FIFO``
     - 3
     - 16
     - one more than the write queue, the bound that section Queue manager
       derives

The write queue and its wait were 3 entries and 3 cycles at commit 4bc72b9,
and that model did not finish within its time-out (run model-01).

Checks
------

The model stops on an error inside the clock (list or FIFO overflow, a grant
that breaks the grant rules, two beats at one crossbar slice, a packet out of
order on its path, a buffer overrun, an end notice taken against its whole
flag and a whole packet read before it is in the banks). Its invariants tie
the credits, reservations, path lists, count mirrors and unbanked counts to
the partition's state. After any reachable state the rule ``stop new
packets`` lets the written packets finish and every buffer drain, and a
cycle that changes nothing short of that is a deadlock. The covers at the
end of the model must each be hit, and they are hit only by the two
configurations together.

Two steps merge states that behave alike, so they do not change what the
model can do. Each path's sequence numbers are renumbered every
cycle so that the next packet expected at its egress has number 0, because
the model only compares them for equality and succession. A round-robin
pointer that never has a second candidate is held at its reset value, which
is the case for egress 1, ingress 1 and, in ``DEEP_LIST``, for every pointer.

Running it
----------

You run the model with the other protocol models by ``make model``. Each
verifier must end with ``No error found`` within ``MODEL_TIMEOUT`` (900 s), and
a time-out or a missing summary fails the target. ``MODEL_THREADS`` (4) sets
the verifier's threads. On 4 threads the allocator model explores 7,974,992
states in 422 s and stays near 1 GB (run model-01), about half the
time-out.

``make model-faults`` (part of ``make model``) applies each patch in
model/faults to a copy of the model and requires its verifier to stop on an
error with a trace.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Error that stops it
   * - ``whole_head``
     - the head counts as whole while the count mirror equals the unbanked
       count
     - whole packet read before all its beats are in the banks
   * - ``accepted_refund``
     - the accept stage refunds the accepted grant's credit as well
     - credit above the link partner buffer

Limits
------

The credits into each egress total three packets, which 9 beats always hold,
so the egress room term of eligibility never decides a grant in this model. A
fault in the grant stage's credit test alone does not show either, because
head selection tests the same credit one cycle ahead. The end FIFO reaches 2
entries of its 3, which a write queue of 2 allows.
