mutants-05: the survivors of release 1.3's mutant check
=======================================================

Sign-off's mutant check of release 1.3 (run release-08) left ten mutants alive: at the top 5 and 11, and
control mutants 96, 100, 107 and 112, and in the partition 3, 22 and 26, and control mutant 105. Each was made
again by hand in a copy of the RTL, in the named instance only. The partition's bench places the partition at
``u_pair0``, so the partition mutants were made there. All fifteen bench runs were run on each copy (Verilator,
seed 1, the RTL's assertions on), and each run's port activity (``rx_ready``, ``rx_crd``, the ``tx`` beats and
the ``ring_out`` words) was compared cycle by cycle with that of the unchanged RTL. Another copy counted, in every
run, the cycles in which each change would act (column Acts in, over the fifteen runs and ``full_memory``). No
copy was committed.

Top survivor 112 is caught by the new run ``full_memory``, and no test was written for the other nine. Sign-off's
own top mutant check, in CI run ci-15 at commit b7b4b8a, then caught its mutant 112 as well (control 17 of 20).

How the changes were read
-------------------------

The check describes each change by a multiplexer in the logic of a register. "The value after X stuck at V" is the
input that the register takes when the branch of statement X is not taken: for control mutant 96 the parked grant
is cleared in every cycle without a new park or a start, where the RTL holds it. Read the other way the change
would alter nothing, and the partition's control mutant 97 of the same wording, which ``framing`` catches, could
not be caught.

Outcomes
--------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Acts in
     - Outcome
   * - top 112 (control)
     - ``u_pair3``'s proto queue keeps its spare block valid after it took the last free block
     - ``full_memory`` only (1,607 cycles)
     - caught by ``full_memory``
   * - top 5
     - bit 1 of ``u_pif3``'s proto grant slot loads 0 in cycles without a grant
     - 7 runs
     - equivalent: the slot is read only with its valid
   * - top 11
     - ``u_pif2``'s space return wake FIFO of side 1 never stores
     - no run
     - equivalent under the two assumptions of the space return proof (reach-01)
   * - top 96 (control)
     - ``u_pair0``'s proto queue drops a parked grant that does not start in the next cycle
     - no run
     - unreachable while no grant parks (reach-02, under the allocator's grant timing)
   * - top 100 (control)
     - ``u_pair1``'s proto enqueue valid ignores the core reset
     - ``resets`` (6 cycles)
     - equivalent for a core reset of at least 2 cycles at the partition
   * - top 107 (control)
     - path 20's list writes its next free entry in every cycle
     - 15 runs
     - equivalent: entries at and above the list's fill are never read
   * - partition 3
     - the lane reverse map is written whenever the held ring access is a lane reverse map write
     - 11 runs
     - equivalent: it repeats the last write's own value
   * - partition 22
     - the write progress is not cleared when a new packet takes the block it names
     - no run
     - unreachable from the top's ports; a partition-level bench could reach it (below)
   * - partition 26
     - the lane table's busy flag falls one cycle after a table read's grant, before the read is done
     - ``resets`` (6 cycles)
     - seen at the ports only as the lane side sleeping one cycle later
   * - partition 105 (control)
     - the proto queue's idle ignores the dequeue stage
     - no run
     - unreachable: the granted slot is busy in that cycle

Every copy passed all fifteen runs, and the port activity was the same as the RTL's in every run except one:
with survivor 26, ``resets`` shows ``up``'s ``rx_ready`` falling one cycle later at six points (cycles 1,866 and
5,803 against 1,865 and 5,802, and four more), as many as the cycles in which the change acted.

Survivor 112 and ``full_memory``
--------------------------------

The free list runs empty only when a packet takes the last of an adapter's 128 blocks. An adapter that keeps to
the interface's rule of at most 25 credits holds at most 125 blocks, so the change needs more credits, as the
no-room case of ``framing`` already gives ``pcie``. ``full_memory`` gives every adapter one path with 26 credits
and no egress credit, fills its memory with 25 packets of 17 beats and one of 10, reads 0 free blocks at every
adapter, and then loads 4 egress credits and sends one more 17-beat packet behind the first returned credit. On the
copy with survivor 112, with the RTL's assertions off as in sign-off's check, the run fails::

  FAIL at 5417.8 ns, cycle 4607: up: packet 207 from dp2 beat 8 is 00000000000000000000000005f000d4, expected 070000cf088661d3c93f0d15651b4bd9
  FAIL at 5419.0 ns, cycle 4608: up: packet 207 from dp2 beat 9 is 070000d70194b5009ba06923c88b6b0e, expected 070000cf09ffb6706b06da1e769e8d15
  BENCH FAIL (2 errors)

The refill packet was written over the 10-beat packet's last block. Run as sign-off runs it (``+test=idle
+then=full_memory``), the copy fails in the same way, and with the RTL's assertions on it stops at
``write_over_unread_beat``. On the RTL ``full_memory`` passes in 0.26 to 0.37 s, and the chained run in 0.37 to
0.40 s against 0.13 to 0.24 s for ``idle`` alone. It also passes in the four-state simulator.

Arguments for the others
------------------------

* Top 5. ``pair_grant_slot`` loads the allocator's slot in every cycle with a grant, which the change leaves
  alone. In the partition the grant wake FIFO stores the slot only with its valid, and the queue manager's grant
  register, head message and dequeue stage use a slot only in the cycle after a valid grant.
* Top 11. The proof of reach-01 covers stripe 0, and the four stripes are the same logic. Its assumptions, the
  egress wake after each crossbar beat and no beat into a full egress buffer, are properties of the top's own
  logic, which the change does not touch, but they are not proved on it.
* Top 96. A parked grant must wait two cycles for the change to act. reach-02 proves that no grant parks under
  the allocator's grant timing, restated at the port and not proved on the allocator, with no cycle of margin.
* Top 100. The partition and the top's boundary registers leave reset on the same edge, two stages behind the
  synchronizer. The changed register can be high only in the cycle after the reset's first edge, and the
  boundary register is still in reset at the next edge. The interface asks for 64 cycles of ``rst_n``. The
  6 cycles counted in ``resets`` are such edges, and the ports did not change.
* Top 107. The written entry is the one at the list's fill after the cycle's accept, so it lies beyond the
  entries that the path holds. The allocator reads the oldest entry only for an accepted path, whose list is not
  empty, and the path status reads it only while the head is known.
* Partition 3. The ring node holds the last access's address and data until the next access and clears them at
  a core reset, and only a reverse map write or a core reset changes the map. The change repeats the held write,
  from the access's first cycle instead of its second, which the ports cannot resolve because the ring crosses
  into ``clk`` through synchronizers.
* Partition 22. The stale progress matters only if the new packet's header is read before any bank write
  follows its commit. Reads take one bank in at most two cycles in a row, so a write follows within three cycles,
  while the top's grant reaches the partition's grant register 8 cycles after the commit at the earliest
  (specification, Packet flow and latency). A bench that drives the partition's east ports could grant the slot
  sooner, because the specification sets no such delay at the partition's ports. The partition's sign-off bench is the
  top-level bench with the partition at ``u_pair0``, so only a partition-level bench, which the project does not
  have, could reach it.
* Partition 26. After a ring table read the lane table is read once more at the same address, unless a header is
  looked up in that cycle. This changes no answer, and the side's last activity moves by one cycle. The documents
  give a table read as "about 6 cycles" and a side's sleep as no earlier than 64 cycles after its last activity,
  so a test from them cannot fix the sleep to that cycle. A test that did would check the RTL's own timing.
* Partition 105. The dequeue stage is valid in the cycle after a grant, and the grant set the slot's being-read
  flag at that edge, so the slot still holds its packet and the queue is not idle anyway. Only a grant to an
  empty slot, a protocol error of the top, would differ.

At this record's commit the partition's sign-off bench ran the twelve runs of ``designs/port_pair.json``, which
continued into no second test, so ``full_memory``, like ``ring_resets``, ``table_race`` and ``credit_resync``, did
not run there. The runs of ``designs/port_pair.json`` now continue into the same cases as those of
``design.json``.
