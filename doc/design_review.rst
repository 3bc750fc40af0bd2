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
in the RTL against the specification, each with the commit that fixed it and
the run that now passes. At commit fd8c2f9 all eleven runs pass in both the
two-state and the four-state simulator, and so do the four-state reset check
and the random-start run with seeds 1 and 3.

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
     - Open. Enqueue and head messages carry beat counts, and an end notice
       says when the rest of a packet is in the banks. Streams of 9 beats or
       more run at one beat per cycle. The registered boundaries put 7 cycles
       between a grant and its first beat at the crossbar input, so shorter
       streams run at ``n/9`` on one path and ``n/8`` across paths. A 5-beat
       stream on one path runs at 0.556 beats per cycle, below this case's
       0.71, and the fix does not reach it.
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
       (met with ideal clocks in run top-place-06)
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
     - Partly open. The first syntheses set ``PATH_SLOTS`` to 8 and the
       spine to 130 um. The top has 85,550 cells at 16 slots and 55,647 at
       8. Its 55,560 cells besides buffers and ties are still 4,560 over
       the size check of 51,000 after three attempts.
       Room is left for hold buffers beside each pin channel.
     - run record synth-01, hold at the fast corner after routing (not yet
       run)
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
     - In four-state simulation the assertions fire before the reset has
       reached them, because ``disable iff`` with an unknown reset does not
       disable them.
     - moderate
     - Each unit enables its assertions once its reset has been low for 8
       edges and is high again (a7094e3 in the partition, 221c393 at the
       top).
     - four-state reset check, random-start run, every four-state run
   * - B2
     - After an ingress pause inside a packet, the read sends beats that are
       not yet written.
     - serious
     - A block's link is taken at the first beat of the next block
       (e25360d), and a packet's first block is freed with its last
       (d2f76d6).
     - ``framing``, ``random``, ``resets``
   * - B3
     - Under sustained 256-byte traffic, beats of other packets come out
       inside a packet, and after a core reset beats come out of order.
     - serious
     - The first block holds the packet's record and write progress, so it
       is freed with the last block (d2f76d6).
     - ``workload``, ``resets``
   * - B4
     - A read waits about 13 cycles for a beat taken long before.
     - serious
     - Same cause and fix as B3 (d2f76d6).
     - ``bank_phase``
   * - B5
     - Path status reads of ingress adapters 4 to 7 return ERROR, because the
       decode uses a 7-bit path number.
     - moderate
     - The decode uses ``{ingress[2:0], slot[4:0]}`` as the credit counters
       do, from the top's first commit (8d8b560).
     - ``one_credit``
   * - B6
     - Short streams run at ``n/9`` and the first-beat latency is 18 cycles,
       where the specification said about ``n/7`` and 17.
     - moderate
     - No RTL change. The specification gives the registered head selection,
       its latency and rates (f09214a), and the testbench checks them exactly
       (d5b9822).
     - ``short_streams``, ``latency``
   * - B7
     - Under the workload a crossbar slice received two beats in one cycle.
     - serious
     - No change to the allocator. Not seen again since d2f76d6 and 306ccbb,
       which points to B3's corrupted packet records. The cause was not
       isolated.
     - ``workload``, ``random``, crossbar slice assertion
   * - B8
     - After a core reset in traffic, two paths take packets and never
       deliver them.
     - serious
     - As B7, not seen again since d2f76d6 and 306ccbb. The cause was not
       isolated.
     - ``resets``
   * - B9
     - The queue manager's row flags are cleared with a pattern that the
       two-state simulator used by sign-off does not build.
     - moderate
     - The flags are one packed vector (306ccbb).
     - every run in the two-state simulator

The remaining runs check the specification's targets and rules across all
units: ``workload`` (sustained throughput and activity for power),
``latency`` (first-beat latency), ``idle`` (idle power activity),
``resets`` and ``random``.

Review of the clock-section change
==================================

The root clock gates with sleep and wake, made for run idle-power-01, were
reviewed from the specification before their RTL was written. The fixes are
in the Ramie-XSW specification, section Clock gating, and in the Ramie-XSW
interface specification, section Clock sections. The testbench cases named
below are written from those documents, and a case not yet in the testbench
is marked so.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R10
     - The first 17-beat packet after an idle window reaches a sleeping
       egress stripe. The ingress bus has no ready, so beats 2 and 3 arrive
       during the 2-cycle wake and a one-deep capture loses two. The same
       happens at the partition's egress stage, and at a sleeping rx front
       whose ``rx_ready`` stays high.
     - critical
     - The accept wakes the egress stripe from cycle 11 and the egress side
       from cycle 13, ahead of the first beat in cycles 14 and 16, through
       the connection level and ``S_egr_wake``. ``rx_ready`` is driven from an
       always-on register that is low while the side sleeps and rises one
       cycle after ``rx_valid``. A beat into a sleeping section is asserted
       against.
     - first packet after every section has slept, on every ingress and
       egress pair (to be written); a ring write and read to a sleeping
       section (to be written)
   * - R11
     - Credit returns on ``tx_crd`` in cycles t, t+1 and t+2 meet a sleeping
       side with a one-deep capture, so credits are lost for good. At the
       top, an egress buffer's space reserved by a grant while its stripe
       sleeps is lost, and the buffer later overruns.
     - critical
     - Every input that carries a message without back-pressure into a
       section that can sleep passes through an always-on wake FIFO of 3
       entries, one more than the wake, whose valid wakes the section. The
       reserved beats of each egress buffer are counted in the allocator
       section, with sent beats and releases coming through wake FIFOs, and
       a stripe sleeps only with its 8 space credits at home.
     - credit returns on consecutive cycles from the cycle a section goes to
       sleep through each cycle of its wake, and the same for the spine's
       messages (to be written); wake FIFO overflow assertions
   * - R12
     - The first beat meets four sleeping sections in turn, each adding a
       2-cycle wake, so 18 cycles become 26 or 28 against the 26-cycle
       limit.
     - high
     - Only the ingress side's wake lies on the first-beat path. Activity at
       an ingress wakes the allocator section over ``S_rx_wake``, and the
       accept wakes the egress stripe and side. The first beat after an
       idle window leaves 19 cycles after ``rx_valid`` rises, 18 after the
       handshake.
     - ``latency`` after an idle window long enough for every section to
       sleep (to be written)
   * - R13
     - An ingress pauses inside a cut-through packet, the egress stripe and
       egress side drain and sleep, and the rest arrives with no
       back-pressure and loses beats.
     - high
     - A section is not idle while a packet is open through it. The
       connection level holds the stripe and, through ``S_egr_wake``, the
       egress side from the accept to the last beat at the crossbar input,
       and both also track an open packet at their own inputs.
     - an ingress pause inside a packet longer than the idle count (to be
       written); ``rst_n`` alone and ``ring_rst_n`` alone while a section
       sleeps and while it wakes (to be written); scan shift with the root
       gates in place
   * - R14
     - The die of 345 by 510 um (1.48) with a spine of about 116 um, both
       levels at 52%.
     - medium
     - Open. The change adds about 1,560 registers and 3,900 cells to the
       spine, mostly wake FIFOs, and about 100 registers and 400 cells to
       each partition (specification, Size). The outline that the die-area
       goals call for is drawn in the layout flow.
     - floorplan check in CI, die-area goals of sign-off
