table-spacing-01: table writes at the shortest spacing against headers of another entry
========================================================================================

Design review row R23 had no run. Its fix argues that the table write rule can leave out headers of other
entries, because two table writes are at least 6 cycles apart and such a header is in the slot records within
2 cycles of a write. The new case ``table_spacing`` (commit 03406fb) drives that spacing at one node (hop 0,
``dn3``'s lane table) and checks it at the ports. It was run on the RTL and on hand-made copies of the RTL under
``build/``, none of them committed (Verilator, seed 1, the RTL's assertions on).

What the case drives
--------------------

HopID 40 owns slot 5 and the slot's credit counter stays 0, so that every packet entering the slot waits there.
In each round the first write disables HopID 40 and waits for the table port under a stream of unsupported
headers. The stream ends with a header of HopID 40 in the cycle before the write. The second write puts HopID 41
onto slot 5, either back to back (the master collects the first write and starts the second in the frame right
behind) or as the first access after a ring reset that cut off the first write. In a racing round the last header
is an accepted packet, which enters the slot. Otherwise it is an over-length probe, which shows the entry without
entering the slot. Probes of HopID 41 every second cycle fix the cycle of the second write. Before the slot is
released, the slot status and both entries are read, and then the packets leave and are checked by egress and
HopID.

The run fails if the second write is taken while a packet of HopID 40 is in the slot, is refused with the slot
empty, or is taken fewer than 6 cycles after the first. No bench-side assertion was needed.

Results on the RTL
------------------

::

  [12656] table_spacing: after a ring reset, over-length header of HopID 40 in cycle 10781, first write in cycle 10782, second write OK in cycle 10789, 7 cycles later, slot 5 held 0 and 6 packets of HopIDs 40 and 41 (9 probes)
  [17778] table_spacing: after a ring reset, accepted header of HopID 40 in cycle 16037, first write in cycle 16038, second write ERROR, slot 5 held 1 and 0 packets of HopIDs 40 and 41 (65 probes)
  [20713] table_spacing: shortest spacing back to back 99 cycles, argued at least 6
  [20713] table_spacing: shortest spacing after a ring reset 7 cycles, argued at least 6
  [20713] table_spacing: a header of HopID 40 entered the slot in 4 of 4 racing rounds

.. list-table::
   :header-rows: 1

   * - Rounds
     - Over-length header, second write
     - Accepted header, second write
   * - back to back
     - OK, 99 and 107 cycles after the first
     - ERROR in both rounds
   * - after a ring reset
     - OK, 7 and 8 cycles after the first
     - ERROR in both rounds

The round of 8 cycles has a probe in the seventh cycle, which holds the write off for one cycle. The documents
bound the spacing at 6 cycles by counting the five states between two writes. The RTL also holds TABLE for a
second cycle on a write (the grant, then the done), which the count leaves out, so 7 is the shortest that the
block gives, and the bound holds.

The back-to-back figure depends on when the master sends its next pass. The case sends it to reach the node on
the first ring edge at which the acknowledge can be seen. A bench copy that sent it one ring edge earlier got
BUSY on that pass and took 191 cycles in that round, and 99 in the next one, so 99 is the shortest that this
master reaches.

Broken copies
-------------

Each copy changes ``pair_registers`` only.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - ``table_spacing``
   * - fast_block
     - a table write goes from IDLE straight to TABLE, with the range and owner cases settled in IDLE
     - fails
   * - late_count_6
     - the write rule sees the slot counts and being-read flags 6 cycles late
     - fails
   * - late_count_5
     - the same, 5 cycles late
     - passes
   * - late_count_2
     - the same, 2 cycles late
     - passes

On fast_block the writes come 5 cycles apart after a ring reset, and the racing rounds still answer ERROR::

  FAIL at 14884.0 ns, cycle 12656: round after a ring reset: table writes in cycles 10782 and 10787, 5 cycles apart

On late_count_6 the second write is taken with the racing packet in the slot. The packet then leaves at the
egress of HopID 41 with the egress HopID of HopID 40, and its credit returns to HopID 41::

  FAIL at 19789.7 ns, cycle 16828: dp2: unexpected packet, header 06400026
  FAIL at 19799.1 ns, cycle 16836: dn3: credit returned for HopID 41 with none owed
  FAIL at 44599.2 ns, cycle 37924: round after a ring reset: HopID 41 written onto slot 5 while a packet of HopID 40 was in it (7 packets in the slot, 6 of them of HopID 41)

The other sixteen runs pass on fast_block and late_count_6, so only ``table_spacing`` catches them.

Run times
---------

``table_spacing`` alone took 0.75 to 1.11 s, and the chained run ``+test=random +then=table_spacing``, as
sign-off runs it, 1.51 to 1.96 s against 0.78 to 1.30 s for ``random`` alone, on a loaded machine. ``make
tb-runs`` passed all seventeen runs in 44.92 s (41.65 s before the case). The case also passes in the four-state
simulator with the same figures.

What the case does not show
---------------------------

* A racing header is in the slot records 2 cycles after the first write (read from the RTL, not seen at the
  ports), and the second write comes 7 cycles after it. The race check therefore fails only when the records lag
  by 6 cycles or more, as late_count_5 shows. A register block that takes writes closer together is caught by the
  spacing check instead.
* Only ``dn3``'s lane table at hop 0 was driven. The other sides run the same RTL but were not run here.
* The rounds are fixed and were run with seed 1 only.
* Sign-off's bench was not run with the new chain.
