Credit models
=============

Two Murphi models check the credit rules of the Ramie-XSW specification and
the Ramie-XSW interface specification. The credit message model
(model/credit_messages.m) follows the enqueue, head and grant messages
between a partition and the top with the credits in both directions while
paths stay configured. The path move model (model/path_moves.m) runs the
procedure of the specification, section Path moves and credit
resynchronization, while packets flow. Rumur explores every state that each
model can reach from its start states, so each check holds for every order of
events within the model's sizes.

Credit message model
--------------------

The credit message model has two paths from one ingress adapter to one
egress, 2 ingress credits and 1 egress credit a path, a slot queue of 2
packets, a list depth of 1 and an egress buffer of 1 packet. Among its
errors are an overflow of a queue, list or channel, a grant for an empty
slot, a packet out of order on its path and a link partner buffer overrun.
Its invariants keep the ingress and egress credits of each path conserved
and the top's list equal to the packets that the partition has listed, and
its liveness property asks that every credit can come home. It explores
138,000 states in 2 s (``make model-credit_messages``, run model-02). It does
not reconfigure a path.

Path move model
---------------

The path move model runs four paths at once. Software reconfigures path A
and then path B, which reuses A's slot. Paths C and D keep sending to both
egresses throughout, so the drain counts also count their packets.

.. list-table::
   :header-rows: 1

   * - Path
     - Ingress HopID, slot
     - Egress HopID, egress
     - Ingress credits
     - Partner buffers
   * - A
     - A, 0
     - X, 0, then Y
     - 2
     - 3
   * - B
     - B, 0
     - Z, 0
     - 2
     - 3
   * - C
     - C, 1
     - W, 0
     - 1
     - 1
   * - D
     - D, 2
     - V, 1
     - 1
     - 1

Two start states give path A's move target: Y at egress 0 (a new egress
HopID) and Y at egress 1 (a new egress). Software runs one program of 26
lines, and each line is one action of the procedure.

.. list-table::
   :header-rows: 1

   * - Lines
     - Procedure
     - Steps of the specification
   * - 0 to 7
     - resynchronize A in place on X
     - 1 to 6
   * - 8 to 16
     - move A from X to Y
     - 1 to 7
   * - 17 to 22
     - take A down from Y
     - 1 to 4, then Y's reverse map entry with valid 0
   * - 23 to 25
     - set up B on slot 0 with Z
     - 5 and 6

A poll is a guard, so its line waits until the condition holds, and any
traffic can run between two lines. Step 1 stops the adapter, clears the
table entry and its slot's owner valid bit. Step 2 waits for the slot to hold
no packet. Step 3 reads the path status egress (the egress of the slot's
latest enqueued packet), loads that egress's drain count and waits for 0.
Step 4 waits for the partner of the old egress HopID. Step 5 loads the top's
counter with the partner's buffers and reloads the adapter's credits. Step 6
writes the reverse map entry and then the table entry, which the table write
rule can refuse. Step 7 writes X's reverse map entry with valid 0.

Traffic follows the rules of both documents. An adapter sends while it is
enabled and holds a credit. The rx front looks a header up in its table
entry and puts the packet in the entry's slot, or drops it with a credit
when the entry is not valid. The allocator grants a slot that holds a packet
and a credit when the packet's egress has room, and the read returns the
ingress credit to the slot's owner HopID. The packet then waits in its
egress until it leaves the tx port, at any later time, as when the partner
holds ``P_tx_ready`` low. Each departure lowers the egress's drain count. The
partner frees a buffer at any time and sends its credit return over the
link. The return takes the reverse map entry of its egress HopID and raises
the mapped path's counter if the entry is valid and the path status names
the return's egress. Otherwise it is discarded.

Three events stand for the faults that the procedure must survive. One packet of A can be
dropped for a bad HEC, and one credit return of X can be lost, which stands
for a return that met an invalid reverse map entry. Both come only before
the resynchronization's load, which must repair them. After software has
finished the move, the old partner can send one stray return on X, or on Y
after the take-down, which stands for a credit that it still owed.

Abstractions
~~~~~~~~~~~~

The model keeps the order of events and drops their cycles. Each of the
following is one step, and what it leaves unchecked is given beside it.

.. list-table::
   :header-rows: 1

   * - Abstraction
     - Left unchecked
   * - The lookup and the packet's entry into its slot are one step.
     - The write rule's case of a header on its way to its slot never
       arises, and the write rule never refuses a write in the program.
   * - The read of a packet and its ingress credit return are one step.
     - A credit return still in the partition's credit FIFO at step 2.
   * - A credit return takes the reverse map entry and reaches the counter
       in one step.
     - A reverse map write that meets a return on one HopID (interface
       specification, section Requests that meet).
   * - A departure lowers the drain count in the same step.
     - The 3 or 4 cycles until the count reads 0.
   * - The crossbar, egress buffer, skid buffer and tx port register are one
       queue of 3 packets per egress, and a grant needs a free place in it.
     - The 17-beat room test against 512 beats and the egress buffer's beat
       accounting.
   * - Step 2 also waits for every packet that the adapter sent before step
       1 to reach the rx front, because a ring access takes far longer than
       the link.
     - A packet on the adapter link while software polls the slot.
   * - Step 4 ends when the partner holds no packet of the path and every
       return that it sent has reached the switch.
     - How software learns that (see Findings).
   * - Packets have no beats, priority or weight, and the allocator grants
       one slot per step without refunds.
     - The grant pipeline, which the allocator pipeline model checks.
   * - Counters do not saturate, and the discard counters are not kept.
     - Counter 6 and the top's discarded returns register.

The model also leaves out a move to another slot, an egress HopID taken over
by another path, a core reset and more than one stray return a run.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - What it states
   * - link partner buffer overrun
     - error at a departure
     - The switch never sends more packets on an egress HopID than its
       partner has buffers (interface specification, section Egress
       credits).
   * - credit returned on another egress HopID raises the path's counter
     - error at a credit return
     - A return reaches only the counter loaded for its own egress HopID, so
       one partner's credit never raises another path's counter.
   * - credit return of a loaded path discarded
     - error at a credit return
     - The reverse map and the egress check never discard a return that a
       loaded path is owed.
   * - packet granted on a credit loaded for another egress HopID
     - error at a grant
     - No packet leaves with an egress or egress HopID other than the one
       whose credit it took, so none leaves with a stale entry.
   * - drain count reads 0 with a packet of the path in the switch
     - error at step 3
     - The drain count covers every packet of the path (specification,
       section Egress drain counts).
   * - slot holds packets of two table entries
     - error at a lookup
     - Old packets of a reused slot never mix with new ones.
   * - adapter receives more credits than it was given
     - error at an ingress credit return
     - No ingress credit is returned twice.
   * - egress credits conserved while a path is loaded
     - invariant
     - From the load to the next stop, the counter plus the path's packets in
       the switch, at the partner and returned on the link equals the
       partner's buffers, less a lost return. After the procedure each
       counter therefore equals its partner's free buffers.
   * - ingress credits conserved while an entry is valid
     - invariant
     - The adapter's credits plus the packets on the link and in the slot
       equal its initial credits, less a bad HEC drop.
   * - every path ends with its credits home
     - liveness
     - From every state, the program can finish and every queue can drain,
       leaving each counter at its partner's buffers.

The 11 covers at the end of the model must each be hit. They include a
packet of a stopped path still in the egress once its slot is empty, a
partner holding a packet and a return on the link at step 4, drain counts
that wait for packets of C and D, and a stray return after B's load.

Running it
~~~~~~~~~~

You run the model with the other protocol models by ``make model``, or alone
by ``make model-path_moves``. On 4 threads it explores 914,904 states of 28
bytes with 5,718,972 rules fired in 31 to 42 s beside a sign-off run, and its
verifier peaks at 64 MB (run model-02).

``make model-faults`` applies each patch of the path move model to a copy of
it and requires its verifier to stop on an error with a trace. The length of
a trace varies with the threads.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Error that stops it
   * - ``drain_skipped``
     - the resynchronization leaves out step 3
     - egress credits conserved while a path is loaded (a packet of A still
       waits at its egress at the load)
   * - ``slot_poll_skipped``
     - the move leaves out step 2
     - drain count reads 0 with a packet of the path in the switch (the
       packet was granted after the drain count's load)
   * - ``early_load``
     - the move loads the counter (step 5) ahead of step 4
     - credit returned on another egress HopID raises the path's counter
       (X's return reaches the counter loaded for Y)
   * - ``old_map_kept``
     - the move leaves out step 7
     - credit returned on another egress HopID raises the path's counter
       (the stray return on X)
   * - ``take_down_map_kept``
     - the take-down leaves Y's reverse map entry valid
     - credit returned on another egress HopID raises the path's counter
       (the stray return on Y reaches B)

Findings
~~~~~~~~

The procedure as documented passes. Four changes to the model, run once and
not kept, show where it rests on its wording (run model-02).

* A take-down without steps 3 and 4 passes with 3,156,498 states, because
  once the reverse map entry is invalid every later return of the old path
  is discarded. The steps then only keep such returns out of counter 6,
  which the model does not keep.
* With A moved to egress 1 and B on egress 0, the egress check does not stop
  a stray return on Y until B's first packet is enqueued, because the path
  status names the egress of the slot's latest enqueued packet.
* A stray return that may come once step 4 of the move has ended, rather
  than after step 7, raises A's counter loaded for Y, because the move
  keeps slot 0 and X's entry names it until step 7.
* If step 4 ends when the partner has sent its returns, a return still on
  the link reaches the counter after the load and puts it one above the
  partner's free buffers.

The fault ``early_load`` and the last change show that the load must wait
until the partner's returns have reached the switch, as step 4 and the
interface specification, section Top registers, now state. The third change
shows a window that the procedure leaves open: a return that the old partner
sends after step 4, which it does not owe, reaches the moved path until step 7.
