=========================
Ramie-XSW design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Rows R1
to R9 and the claim that was not upheld come from the record "Ramie-XSW
plan: design review findings". Rows S1 to S4 come from a second review of
the plan, and each of them held. The fixes of these rows are in the
Ramie-XSW specification and the Ramie-XSW interface specification. Rows M1
and M2 are faults that the Murphi models found, and their fixes are in the
specification too. Rows starting with B are faults that the testbench found
in the RTL against the specification. Each of them stands until the run
named beside it passes.

Testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Back-to-back 17-beat packets put 9 beats and the next header on one
       bank, which then needs 18 accesses in 17 cycles. A single holding
       register overflows within 17 to 33 cycles and holds each adapter to
       0.944 beats per cycle (7.56 for the switch).
     - serious
     - Each packet has a start bit that puts its header on the bank opposite
       the last write. Reads have priority, writes wait in a four-entry
       queue and ``rx_ready`` falls only when it is full. The egress buffer
       stripes a running beat address.
     - ``bank_phase`` (256-byte packets in and out of one adapter at every
       read phase, one beat per cycle each way), write queue depth assertion
   * - R2
     - A cut-through read overtakes an ingress that pauses inside a packet
       and sends a stale row. A ``last`` that disagrees with the length
       leaves the top's connection timing wrong.
     - serious
     - The header's length frames the packet. Header faults drop it whole, a
       disagreeing ``last`` is padded or cut to the declared length and
       counted, and a read that reaches its writer waits and leaves a gap.
     - ``framing`` (gaps of 1 to 20 cycles, early and late ``last``, length
       over 256, every beat and drop count checked)
   * - R3
     - The top learned a packet's length only at the crossbar input, so
       grants to one ingress were 7 cycles apart and a 5-beat stream ran at
       0.71 beats per cycle.
     - serious
     - Enqueue and head messages carry beat counts, and an end notice says
       when the rest of a packet is in the banks. Streams of 9 beats or more
       now run at one beat per cycle. Shorter ones still wait for the end
       notice and run at ``n/9`` on one path and ``n/8`` across paths, as the
       specification gives them.
     - ``short_streams`` (1-, 2-, 5- and 17-beat streams on one path and
       across paths, checked against the specification's rates)
   * - R4
     - With the two iterations overlapped, both could grant a path holding
       one credit, so its count reaches -1 and the link partner overruns.
       Accept, mask, grant and decrement in one cycle came to 1,215 ps
       against 1,176 ps.
     - serious
     - One grant stage per egress a cycle, with eligibility read from the
       counters after every earlier grant and refund (about 950 ps). Accept
       follows in the next cycle and a refusal refunds the credit.
     - Murphi models of the messages and of the allocator pipeline,
       ``one_credit`` (one credit per path, 1-beat packets from several
       ingresses to one egress, overrun checked), placed timing of the loop
   * - R5
     - The kit's ``fakeram_256x128`` model ORs each write into the row and its
       ``fakeram7_64x28`` model is an empty stub, so an unknown reaches
       ``tx_valid`` through the header's length.
     - serious
     - The project models each macro. A write replaces the row, contents
       start unknown, and read data is valid in the cycle after a read.
     - ``workload`` (every row reused), four-state reset run
   * - R6
     - Clock gates follow activity, so at reset the gated registers get no
       edge and keep their power-up values.
     - serious
     - Reset forces every clock gate open, and the gate's cycle counts in
       the minimum reset lengths.
     - ``resets``, four-state reset run, random-start reset run
   * - R7
     - Banks laid in rows in R90 put their M4 pins on a horizontal edge that
       no M4 wire can leave.
     - serious
     - Every macro stands upright in R0 or MY, and each adapter's two banks
       face each other across a pin channel of at most 12 um.
     - floorplan check in CI, global route of the placed partition
   * - R8
     - The ring has no flow control, so frames to one node every 20 ns
       outrun a clock crossing of 20 to 40 ns and overwrite its data.
     - moderate
     - Every frame returns with a status, and the master resends a frame that
       a busy node marked BUSY.
     - ``ring_burst`` (back-to-back writes to one node, every entry read
       back)
   * - R9
     - The top's 17,000-cell estimate is below what its units need (about
       19,000), so the spine must be wider, and 2,208 SRAM inputs at the top
       need about 50 ps of hold.
     - moderate
     - Cells are counted at the first synthesis, which sets ``PATH_SLOTS``
       and the spine width. It gave 85,550 top cells at 16 slots, so
       ``PATH_SLOTS`` is 8 and the spine 130 um. Room is left for hold
       buffers beside each pin channel.
     - first synthesis record in runs/, hold at the fast corner after
       routing
   * - Not upheld
     - One pass held that the kit ships a model of ``fakeram7_64x28``.
     - none
     - Its Verilog is a stub with ports alone, so the project writes the
       model as in R5.
     - as R5
   * - S1
     - A bad HEC drops a packet whose HopID is unknown. Returning its credit
       to the wrong HopID, or to none, loses a path credit for good and the
       path hangs.
     - serious
     - No credit is returned for a bad HEC. A rise of the bad HEC counter
       calls for the per-path credit resynchronization.
     - ``path_moves``
   * - S2
     - A path slot reused for a new HopID sends the old packets still queued
       in it to the new egress.
     - serious
     - A path is moved by disabling it, draining it and watching the slot
       status. A table write that reuses a slot still holding packets is
       refused.
     - ``path_moves``
   * - S3
     - After a core reset alone the switch and the adapters disagree on
       credits and framing.
     - serious
     - Initial credits are specified in both directions. On every core
       reset the adapters discard partial packets, empty their buffers and
       reload their credits before paths are enabled.
     - ``resets``
   * - S4
     - A resent busy ring frame can land after a newer frame to the same
       node and put an old value over a newer one.
     - serious
     - After a BUSY the node refuses every later frame until one with the
       retry bit. The master resends in order with the retry bit on the
       first resent frame.
     - ``ring_burst``
   * - M1
     - The Murphi model of the messages found that a head message sampled
       when the grant arrives can report an empty slot although a header
       was committed before the message left. The top then counts a packet
       that never becomes head, and the path stalls.
     - serious
     - The head message is sampled from the slot in the cycle it leaves, so
       it covers every enqueue message sent before it or with it.
     - Murphi messages model
   * - M2
     - The same model shows that after bad HEC drops the ingress adapter
       holds no credits and the path deadlocks. Resynchronization steps that
       reload only the egress side leave it so.
     - serious
     - The procedure also has the ingress adapter reload its credits for
       each path that may be affected (as S1).
     - Murphi messages model, ``path_moves``
   * - B1
     - In four-state simulation the RTL assertions fire before the reset has
       reached them, because ``disable iff`` with an unknown reset does not
       disable them.
     - moderate
     - Every assertion must treat an unknown reset as active. The partition's
       assertions now wait until the reset has been seen low and then high.
     - four-state reset run, every run in the four-state simulator
   * - B2
     - After an ingress pause inside a packet, the read engine sends beats
       that are not yet written (unknown in four-state simulation, stale
       rows otherwise).
     - serious
     - The read engine must send a gap until the stored beat count covers
       the beat, as the specification requires.
     - ``framing``, ``random``, ``resets``
   * - B3
     - Under sustained 256-byte traffic with no pauses, payload beats of
       other packets and a raw ingress header are delivered inside a
       packet, and after a core reset beats of one packet come out of order.
     - serious
     - A packet's first block holds its record and write progress, so it is
       now freed only with the packet's last block.
     - ``workload``, ``resets``
   * - B4
     - With 256-byte packets back to back at varied read phases, a read waits
       about 13 cycles for a beat that was taken about 100 cycles earlier.
     - serious
     - Same cause as B3, and the same fix.
     - ``bank_phase``
   * - B5
     - Ring reads of the path status of ingress adapters 4 to 7 return ERROR,
       because the address decode uses a 7-bit path number.
     - moderate
     - The path status decode must use ``{ingress[2:0], slot[4:0]}`` as the
       credit counters do.
     - ``one_credit``
   * - B6
     - Short streams ran at ``n/9`` beats per cycle and the first-beat latency
       was 18 cycles, where the specification said about ``n/7`` and 17.
     - moderate
     - The top registers its head selection one cycle ahead of the grant
       stage. The specification now gives that pipeline, its 18-cycle
       latency and its rates.
     - ``short_streams`` (checked against the specification's rate table),
       ``latency``
   * - B7
     - Under the sustained workload a crossbar slice received two beats in one
       cycle, which corrupted the packets on that egress.
     - serious
     - A new grant must wait until the open connection's countdown puts its
       first beat after the current last beat, as the specification's
       connection timing states.
     - ``workload``, ``random``, crossbar slice assertion
   * - B8
     - After a core reset in mid-traffic, two paths took packets but never
       delivered them once software had set them up again.
     - serious
     - A core reset must clear every queue, free list and counter, so that
       paths forward again once they are loaded.
     - ``resets``
   * - B9
     - The queue manager's row flags were cleared with an assignment pattern
       that Verilator, the sign-off simulator, does not build.
     - moderate
     - Clear the flags with a nested pattern or a loop.
     - every run in Verilator

The remaining runs check the specification's targets and rules across all
units: ``workload`` (sustained throughput and activity for power),
``latency`` (first-beat latency), ``idle`` (idle power activity),
``resets`` and ``random``.
