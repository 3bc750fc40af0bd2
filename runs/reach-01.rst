reach-01: logic that no run reaches
====================================

Release 1.0's mutant runs showed the queue manager's parked grant and the wake FIFOs of the enqueue, head, end,
sent, release, grant and space messages storing no entry. On release 1.1's RTL (commit 0686cfd) each was either
reached by a case or put to a proof with SymbiYosys (``make model-proofs``). A proof counts here only if its
assumptions are rules of the interface specification.

==========================  ===========================================================================
Logic                       Outcome
==========================  ===========================================================================
``u_sent_fifo`` (top)       reached: ``one_credit``'s case ``sent_beats_at_sleep`` holds usb3's tx_ready
                            until the allocator section sleeps with a 17-beat packet in the egress
                            buffer; the FIFO holds entries for 8 cycles and the case checks delivery,
                            credits, counters and empty buffers at the end
``u_credit_fifo``           reached: a ``P_tx_crd_valid`` pulse while the side sleeps, which the
(partition)                 interface allows in any cycle (``bank_phase``, ``framing``, ``one_credit``,
                            ``ring_burst``, ``path_moves``)
``u_ecrd_fifo`` (top)       reached: the egress credit message of such a pulse meets a sleeping
                            allocator (``framing``, ``one_credit``, ``ring_burst``, ``path_moves``)
``u_space_fifo`` (top)      proved unreachable under two assumptions, one of which the interface does
                            not state (below), so not taken out
``u_enq_fifo``,             not reached and not proved
``u_head_fifo``,
``u_end_fifo``,
``u_release_fifo`` (top),
``u_grant_fifo``
(partition)
parked grant (partition)    not reached and not proved
==========================  ===========================================================================

Why the others were not proved
------------------------------

The interface specification states no rules on the inputs at the boundary between partition and top: its table
Ports between partition and top describes how each side drives its outputs. When an enqueue, head, end, release
or grant message arrives depends on the partition's pipelines and on the allocator's busy and countdown logic
together. The smallest model whose only assumptions are the document's rules is therefore the whole ``ramie_xsw``
with its ring traffic, which is far beyond k-induction or PDR here. A PDR run on the smaller space return model
was stopped undecided after 25 minutes and is not counted.

A cover bench (not committed) recorded the consuming section's idle count each time one of these messages
arrived, in all twelve runs. Out of the 64 idle cycles after which a section sleeps, the most seen was 4 for
enqueue messages, 2 for release messages and 0 for head, end, space return and grant messages. This is evidence
from simulation, not a proof.

The parked grant has no margin. The read engine comes free in exactly the cycle in which the next grant reaches
the grant register: for a whole packet the next grant comes ``max(2, n)`` cycles later, and for a packet still
being written the engine frees ``r`` cycles after its end notice's confirm (``r`` beats still to read) while the
next grant comes 7 cycles after that confirm, or ``r`` cycles for ``r`` above 7. A copy of the RTL with the
allocator's countdown limit raised by one cycle failed ``grant_while_parked`` in ``u_pair0``'s lane queue in
``short_streams``. So the parked grant is what keeps that design point safe, and it stays in.

Space return proof
------------------

``model/space_return.sby`` holds stripe 0 of the top with its crossbar slices and egress buffers, the real
``pair_interface`` and the partition's two egress stages, with free read data from the queue banks. It proves by
k-induction (depth 10, about 2 s) that no space return meets the stripe asleep, with invariants proved alongside
(space credits conserved, the stripe asleep only when quiet). It assumes:

* that ``S_egr_wake`` is high in the cycle after each beat for its egress at the crossbar input, as the
  interface specification's table Ports between partition and top states for that output of the top;
* that no beat enters a full egress buffer. The allocator reserves a whole packet of buffer at the accept, and
  ``egress_buffer`` asserts it in simulation, but the interface does not state it at the ports.

Its broken variant drops the first assumption and fails at step 148 with a trace in which a beat loads on the
stripe's last idle edge and the buffer sends to the partition while the stripe sleeps. A cover task (run by hand)
reaches a space return after the stripe has slept, so the assumptions leave the wake path open.
