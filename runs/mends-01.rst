mends-01: five defects of release 1.2 and the runs that show them mended
========================================================================

Release 1.2 (RTL of ce13338) lost or misrouted data in five cases that the interface specification allows at
the ports of ``ramie_xsw``. Three sit in the ring node, which both levels share, one in the partition's table
write rule and one in the credit resynchronization procedure. Each case now has a testbench run written from the
documents, which fails on release 1.2 and passes on the mended RTL. The RTL of release 1.3 is commit ddb541d, and the runs are those of commit 58d43d9.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Cause in release 1.2
     - Mend
   * - A frame refused while its node's core is in reset lets a later frame run first, so a write can answer OK
       without taking effect
     - the node answered BUSY for the reset but stayed idle, so the next frame without the retry bit started
       an access, and the refused frame's retry collected it
     - a refusal for core reset sets ``refused``; until a frame with the retry bit starts its own access, every
       frame without it returns BUSY and starts nothing
   * - A ring reset alone gives the cut-off access's answer to the next access
     - the core side acknowledged the old access on ``cfg_done`` whatever its request did meanwhile, and the new
       access took that acknowledge and data as its own
     - the core side marks an access whose synchronized request fell while it ran, drops its answer and goes
       back to idle, where it takes the next request as a new access
   * - A retry in the first ``ring_clk`` edges of a core reset answers OK with 0
     - the reset cleared the held error flag and read data on the edge that cleared the acknowledge, which the
       ring side still saw high for up to 2 edges
     - the held error flag and read data have no reset, so the crossing exception's reason holds through a core
       reset
   * - A table rewrite that races header lookups leaves packets of two entry versions on one path
     - the write rule was evaluated once at the start of the access, from the slot records, which do not count
       headers in the lookup pipeline, and the SRAM word was written later once the port was free
     - the rule is evaluated in the cycle of the write and also refuses a write while a header of the entry is
       in the table read stage or the lookup register
   * - The credit resynchronization loads the counter while packets of the path are still in the switch
     - no register showed packets that had left the ingress banks but not the egress port
     - the partition reports each packet whose last beat leaves the tx port (``S_ecrd_sent``), the top counts
       packets in flight per egress, and a new egress drain count (0x0500 + e) lets the procedure wait for them
       (specification, Path moves and credit resynchronization, step 3)

Runs
----

The sign-off bench takes twelve runs at most, so each new run follows a related one in the same simulation:
``+test=ring_burst +then=ring_resets``, ``+test=path_moves +then=table_race`` and ``+test=one_credit
+then=credit_resync``. ``make tb-runs`` also runs the three on their own.

``ring_resets`` sweeps the release of ``rst_n`` from 0 to 72 cycles after ``ring_rst_n`` at power-up, a 64-cycle
core reset from -30 to +20 ns around the collecting frame of a read followed by a write, a read and a write, a
ring reset while a table read waits for the table port, and the retry of a finished identity read and of a
write to the read-only identity register from 0 to 30 cycles after ``rst_n`` falls. ``table_race`` rewrites
``dn3``'s HopID 5 between two egresses while two headers arrive from 6 cycles before to 24 cycles after the
ring request. ``credit_resync`` follows the six steps with the egress partner stalled for 2,000 cycles, and for
three rounds with the partner ready in 90% of cycles while two other ingresses crowd the egress.

On release 1.2 (Verilator, seed 1; the four-state simulator gave the same lines)::

  ring_resets
  FAIL at 8343.1 ns, cycle 7094: ring read hop 0 address 2028: 00000000, expected 80000402 (mask ffffffff)
  FAIL at 11453.1 ns, cycle 9739: ring frame to hop 3 address 2029 came back with data 52580001, sent 80000501
  FAIL at 12653.2 ns, cycle 10759: ring read hop 0 address f000: 00000000, expected 52580001 (mask ffffffff)
  FAIL at 16503.4 ns, cycle 14033: ring read hop 1 address f000: 00000000, expected 52580001 (mask ffffffff)
  FAIL at 18283.9 ns, cycle 15547: ring write hop 1 address f000: status 0, expected 2
  table_race
  FAIL at 4860.4 ns, cycle 4133: dn1: unexpected packet, header 03201063
  credit_resync
  FAIL at 2775.9 ns, cycle 2360: egress drain count of dn2: write status 2, read status 2, expected OK
  [3835] credit_resync: counter 8 against 4 free buffers of the partner after the stalled drain
  FAIL at 4584.0 ns, cycle 3898: dn2: link partner buffer of HopID 19 overrun (4 packets held)

Each mend was first run alone on release 1.2's RTL with the new runs: the ring node's mend passes
``ring_resets`` and still fails the other two, the write rule's passes only ``table_race``, and the drain count's
passes only ``credit_resync``. With all three, every run passes, seeds 2 to 5 included, and the existing twelve
runs pass unchanged. On the mended RTL the sweeps reached each window: case 1's refusal at 10 of the power-up
delays and the mid-operation reset at 11 offsets; case 3's read answered OK with its own data 23 times and BUSY
then ERROR 8 times; ``table_race`` saw 13 refused writes and 18 taken ones, with no packet of mixed versions;
``credit_resync`` found the path's packets still in the switch at the drain in 3 of 3 random rounds.

A review of the changed plan (design review rows R18 to R24) added two cases: ``credit_resync`` takes a path
down by the documented steps, writes its reverse map entry with valid 0 and gives its slot to another path to the
same egress, with a stray credit return on the old HopID, and ``ring_resets`` applies a core reset under a pending
table read and sweeps frames over the cycles after the reset ends. Both pass on the mended RTL, and each failed on
a scratch copy of the RTL with a planted fault (a reverse map write with valid 0 that leaves the entry valid; a
request left over from a core reset answered OK; a frame refused for core reset that still starts its access).

CI (``.ci/run`` on a clean clone of commit 58d43d9, empty HOME, bare environment, run ci-13) passed. Its longest
step, sign-off's lock, design, bench, coverage and mutant checks, took 1,295 s while both levels were being laid
out beside it. Sign-off's mutant check there caught 28 of 30 mutants and 16 of 20 control mutants
(thresholds 85% and 70%); the survivors are 5 and 11, as in release 1.2, and control mutants 96, 100, 107 and 112.

Open points
-----------

* The control mutant survivors 96 (the parked grant's valid bit held, a state that run reach-02 proves
  unreachable under the grant timing), 100 (a credit FIFO's reset), 107 (a path list entry written on every
  accept) and 112 (the spare block's reset) have no new test yet.

* The bench's runs took 47 s together in sign-off's bench check of run ci-13, above the 40 s that sign-off asks
  for (its note: over 40 s makes gatesim and mutants slow). The new cases add about 4.5 s to it.
* The drain count's exactness rests on accept order at each egress (specification, Connection timing), which is
  argued, not proved. Assertions in the allocator catch an underflow or overflow of the in-flight count.
* The write rule counts headers of the written entry only. A header of another entry that heads for the written
  slot is in the slot records within 2 cycles of the write that changed its entry, and the table port takes
  writes at least 7 cycles apart, so the slot case catches it.
* The credit message model (``model/credit_messages.m``) does not model the path move procedure's steps and was
  not changed.
