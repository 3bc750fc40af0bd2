reach-02: proofs for the wake FIFOs and the parked grant that no run reaches
============================================================================

Run reach-01 left five wake FIFOs and the queue manager's parked grant neither reached by a case nor proved.
Four more k-induction proofs now settle most of them (``make model-proofs``, commits b5ec7d2 to de708dd). Each
proof has a broken variant that drops one assumption and must fail with a trace, and a cover task, run by hand,
that reaches the message after the section has slept, so the assumptions leave the wake path open. A step is
half a clock cycle, and step 140 is the first in which a section can be asleep after the models' reset and 64
idle cycles.

===================================  =================  =============================  ===========  ==========
Logic                                Outcome            Model                          Proof run    Broken
===================================  =================  =============================  ===========  ==========
``u_grant_fifo`` (partition side)    proved             model/side_grant.sby           206 s        step 140
parked grant (partition)             proved under the   model/parked_grant.sby         64 s         step 30
                                     allocator's grant
                                     timing (below)
``u_release_fifo`` (top)             proved             model/release_end.sby          2 s          step 140
``u_end_fifo`` (top)                 proved             model/release_end.sby          2 s          step 140
``u_head_fifo`` (top)                proved             model/head_message.sby         under 1 s    step 140
``u_enq_fifo`` (top)                 undecided          not committed                  20 min out   \-
``u_space_fifo`` (top)               proved under two   model/space_return.sby         2 s          step 148
                                     assumptions
                                     (reach-01)
===================================  =================  =============================  ===========  ==========

The proof run times are those of ``make model-proofs`` at commit de708dd on three cores beside a sign-off run
(7 min 18 s for all six proofs with their broken variants).

What each proof assumes
-----------------------

Every assumption is either a rule that the specification or the interface specification states, or a
statement of the specification about the design's own idle condition that the model takes in place of a
unit. The second kind is not proved on that unit's RTL.

* Grant FIFO. One partition side (``side_ports``, ``section_control`` with its root gate, ``rx_front`` and
  ``queue_manager``), bank and table data free. It assumes that a grant names a slot holding a packet that
  the side announced and no earlier grant took (specification, Ports and Queue manager), that one side gets no
  grants in consecutive cycles (Queue manager), that the adapter holds at most 25 credits (interface
  specification, Ingress credits), and that a ring table access wakes the side (specification, Ring
  accesses). The last is a statement about the partition's register block, read in its RTL and not proved.
  The credit rule matters: the slot counts are 5 bits wide, so 32 one-beat packets in one slot would read as
  none and let the side sleep. No run shows that case; a 20-minute bounded search stopped at step 175 of the
  about 210 that it needs. Four groups of nets (header checks, write progress, links and the free-list search)
  are cut to free values, which only adds behaviour.
* Parked grant. The partition's stated rules allow a park: two whole 3-beat packets of one slot granted in
  cycles ``g`` and ``g+2`` would park the second grant for one cycle. The proof adds the allocator's grant
  timing from the specification's section Connection timing, restated at the port: every packet granted to a
  side before a grant in cycle ``g`` has its ``S_xbi_last`` by cycle ``g+2``. That rule is not proved on the
  allocator, and its margin is 0 cycles, as reach-01 found.
* Release and end notice FIFOs. Stripe 0, ``pair_interface`` 0 and the allocator section's controller, with
  the allocator replaced by free connection and busy flags. It assumes the ``S_egr_wake`` rule of the interface
  specification's table Ports between partition and top, and two statements of the specification's section
  Sleep: an open or counting connection keeps the allocator section from being idle, and a section's registers
  keep their values through its last edge.
* Head FIFO. ``pair_interface`` 0 and the allocator section's controller, with the accept registers free. It
  assumes that a head message comes two cycles after its grant at the partition port (specification, East port
  timing) and that a valid accept keeps the allocator section busy (section Sleep).

Enqueue FIFO
------------

Two attempts over one side, ``pair_interface`` 0 and the allocator section's controller did not decide it: a
bounded search found no store up to step 157 in 20 minutes, and an unbounded (PDR) run gave no result in 20
minutes. A store needs an enqueue message or end of writes more than about 64 cycles after the ``rx_valid``
that carried its header or last beat. The interface gives ``S_enq_valid`` and ``S_enq_end`` no upper bound
(the header may wait behind pads, and writes wait for banks that reads leave free), so a proof must take the
partition's write path along with a ranking invariant on its remaining work, which was not built.

What remains
------------

None of the proved logic was taken out. Release 1.1's RTL stays as frozen at commit ce13338, on which it was
signed off, so removing the grant, release, end and head FIFOs, with the proved properties kept as assertions,
waits for the next change that reopens the RTL. Before that, the allocator's grant timing and the idle
statements would have to be proved on the allocator, and the enqueue FIFO decided. The rules that these proofs
needed and the documents give only inside a unit are listed above.
