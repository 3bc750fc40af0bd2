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
     - Release 1.1 fixes this. The top keeps a list of up to 4 beat counts
       per path, which the partition fills in queue order through its
       enqueue messages (``S_enq_known``) and head messages. A packet that
       is whole when accepted sets the countdowns of its ingress and egress
       to ``n+4`` at accept, and its end notice is ignored. A path can then
       be granted every ``max(2, n)`` cycles, so streams of 2 beats or more
       run at one beat per cycle and 1-beat streams at 0.5, because an
       ingress with an offer takes no grant in the next cycle. Release 1.0
       ran a 5-beat stream on one path at 0.556. Rows R15 to R17 are
       findings against this change.
     - Release 1.1: ``short_streams`` (1-, 2-, 3-, 5-, 9- and 17-beat
       packets on one path, on eight disjoint paths, from one ingress to
       three egresses and from three ingresses to one egress, grant
       intervals checked exactly, and the weighted shares of three
       ingresses into one egress) and the mixed-length phase of
       ``workload`` (uniform traffic of 1 to 17 beats on every adapter, at
       least 7.33 beats per cycle)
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
     - ``latency``: a 17-beat packet on each of the 56 pairs after every
       section has slept, with the clock sections registers read first and
       ``rx_ready`` checked at the waking side; ``ring_burst``: ring reads,
       writes and table accesses to sleeping sections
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
     - ``one_credit``: four credit returns in consecutive cycles, the first
       from 3 cycles before an egress side's sleep entry to 4 after it, at a
       lane and a proto side, and headers from four ingresses in consecutive
       cycles 40 to 84 cycles after the last link activity; wake FIFO
       overflow assertions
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
     - ``latency``, which prints the count from ``rx_valid`` after an idle
       window as ``first_beat_latency_after_idle_cycles`` and fails above 20
   * - R13
     - An ingress pauses inside a cut-through packet, the egress stripe and
       egress side drain and sleep, and the rest arrives with no
       back-pressure and loses beats.
     - high
     - A section is not idle while a packet is open through it. The
       connection level holds the stripe and, through ``S_egr_wake``, the
       egress side from the accept to the last beat at the crossbar input,
       and both also track an open packet at their own inputs.
     - ``framing``: ingress pauses of 150 to 800 cycles inside packets, with
       the clock sections registers read during one; ``resets``: ``rst_n``
       alone and ``ring_rst_n`` alone while every section sleeps and while a
       side wakes; scan shift with the root gates in place
   * - R14
     - The die of 345 by 510 um (1.48) with a spine of about 116 um, both
       levels at 52%.
     - medium
     - Open. The change adds about 1,560 registers and 3,900 cells to the
       spine, mostly wake FIFOs, and about 100 registers and 400 cells to
       each partition (specification, Size). The outline that the die-area
       goals call for is drawn in the layout flow.
     - floorplan check in CI, die-area goals of sign-off

Review of the short-packet change
=================================

Release 1.1 lets short packets run at the link rate. The top keeps a list of
up to 4 beat counts per path, the partition lists packets to it through its
enqueue and head messages, a whole packet sets its countdowns at accept, and
the end notice of a whole packet is ignored. The change was reviewed from
the Ramie-XSW specification (sections Top units to Wake FIFOs, and the
partition's east ports, queue manager and egress stage) and from the
Ramie-XSW interface specification, sections Adapter links and Credits, by
working cases cycle by cycle before its RTL was written. Nothing was
simulated on the design or timed for this review, and the grant shares in
R16 come from stepping the pointer rules of section Allocator over 300
grants. Cycles are counted as in section Packet flow and latency. A
packet's enqueue message is at the partition port in cycle ``e``, its grant
stage is in cycle ``G`` (``e+3`` at the earliest) and its ``S_grant_valid``
is at the partition port in ``g = G+3``.

These cases were worked and held:

* Credits and buffers under 1-beat grants every 2 cycles to one ingress or
  one egress. A path with one credit loses its ready bit at the edge of the
  grant, as in R4. An egress has 4 or 5 accepts in flight, at most 85
  reserved beats against the limit of 495. The egress buffer's write queue
  keeps its 2 entries because addresses still alternate across packets.
  The egress stage needs 3 of its 8 space credits at 0.5 beats per cycle.
  The credit FIFO of an ingress holds at most the adapter's 25 credits.
* The destination queue of an ingress holds at most 4 entries, reached
  with 2-beat packets every 2 cycles. One packet can straddle a cycle and
  three more first beats fit in the 5 cycles between an accept and its first
  beat.
* A cut-through packet whose adapter pauses, followed by whole packets on
  its ingress or egress. The open state holds both until the end notice, and
  the per-ingress count of whole packets puts each later end notice with
  its packet, because the read engine serves grants in order.
* ``S_enq_end`` and the writing mark. Every beat of a packet, pads included,
  passes the lookup register before the next header, so ``S_enq_end``
  reaches the port at least one cycle before the next enqueue message. A
  packet dropped by any of the five checks is decided at its header before
  commit and sends neither message, and beats past the declared length come
  after ``S_enq_end``.
* Listing. The top's list of a path stays within the slot's listed count,
  because the top removes an entry at accept, before the grant reaches the
  slot, and adds one after the slot counts it. A slot has unlisted packets
  only while 4 are listed, so an enqueue and a grant in one cycle list at
  most one packet, and a grant that arrives while the only unlisted packet
  is enqueued lists it by the enqueue message. With 25 packets on one slot,
  4 are listed and 21 unlisted, and each grant lists one more. The entry of
  a head message is in the path state in cycle ``G+8``, just in time for the
  grant in that cycle.
* Path moves, credit resynchronization and table writes. The table write
  rule refuses a write with valid 1 while the slot holds packets, and the
  drain of step 2 empties the slot's listed and unlisted counts, the top's
  list and the count mirror before the credit counter is loaded.
* Sleep and wake. ``S_rx_wake`` wakes the allocator section before any
  enqueue message, and ``S_enq_end`` after pads comes about 20 cycles after
  the last ``rx_valid``, well inside the 64 idle cycles. A head message
  arrives while the countdown of its grant keeps the section awake, and a
  grant cannot meet a sleeping side, because the side holds the packet.
* A core reset in mid-stream clears the lists, marks, counts and countdowns
  at both levels in the same cycle. List entries and the oldest unlisted
  packet's record are data registers that are read only under a count.
* The grant loop gains no logic. The list reaches the ready bit only
  through its non-empty term, which follows messages and the accept, not the
  grant, and joins the final AND. The whole flag and the countdown load are
  in the accept stage and end in registers, and the countdown enters the
  grant stage from its register as in release 1.0. The end notice is now
  gated by the whole-packet count, a local register, on its way to the
  countdowns. The placed figure of section Allocator (run top-place-06)
  should be taken again on the release 1.1 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R15
     - A packet counts as whole once its last beat is committed to the write
       queue, but the read engine sends only beats that are in a bank.
       Adapter 0 writes 2-beat packets to slot A and 1-beat packets to slot
       B in turn, and B's path has no credits. A's headers then alternate
       between the banks, and reading A's packets back to back takes the
       banks in the order 0, 1, 1, 0, so the write queue writes one beat
       every 2 cycles and stays full. Because ``rx_ready`` lets 8 beats
       wait for the banks, a 1-beat packet of slot C committed behind 5
       beats reaches its bank in ``e+10`` (section Sleep allows about 16
       cycles of wait). Granted in ``G = e+3``, its header is needed in a
       bank by the end of ``e+6``, so it leaves 4 cycles late, with both
       countdowns already set to 5. A 1-beat packet of ingress 2 to the
       same egress, granted in ``G+4``, reaches the crossbar slice in
       ``G+11`` together with C's header. Ingress 0 keeps taking a grant
       every 2 cycles, so a grant arrives while another is parked, and its
       destination queue needs 5 entries.
     - critical
     - ``S_enq_end`` is sent when the stored beat count reaches the
       packet's beat count, so every beat is in a bank, and it carries its
       slot. It can then come after the next packet's enqueue message, so
       the top counts for each path the packets not yet wholly in the banks
       (1-beat packets included) and takes the head as whole while the count
       mirror is above that count. The end notice of a whole packet is
       asserted to come on its header with remain ``n-1``.
       Taken in release 1.1: the queue manager sends each end from the bank
       write, with its slot, through a FIFO (16 entries), and the path state
       counts the packets not yet in the banks. The assertion on the whole
       packet's end notice was not added; the crossbar slice's assertion
       against two beats in one cycle stands in.
     - ``short_streams``, a case with reads holding the banks as here;
       crossbar slice, parked grant and destination queue assertions;
       model invariant that a whole packet is read without a gap
   * - R16
     - The grant mask follows its pointer one cycle late, which release 1.0
       hid because an egress that had just accepted was open in the next
       cycle. An egress that accepts a whole 1- or 2-beat packet in ``G+1``
       now grants again in ``G+2`` from the mask of the pointer before that
       accept. With three ingresses sending 1-beat packets to one egress
       and weights of 1, grants run 0, 0, 1, 0, 1 and ingress 2 gets no
       grant, when the count of 1 after an accept of another ingress takes
       effect at the next accept. When it takes effect at once, weights 1,
       2 and 4 give ingress 0 one grant in about 150 instead of one in 7.
     - serious
     - The accept stage decodes the pointer's next value into the mask
       register, so that the pointer and the mask change at the same edge.
       The grant stage and its loop are unchanged. The specification should
       also say when the count of 1 is checked against the weight.
       Taken in release 1.1: the mask is registered with its pointer, and
       its assertion now holds in every cycle. The weight rule's wording is
       unchanged.
     - ``short_streams``, three ingresses to one egress with weights 1, 2
       and 4, grants per ingress checked against the weights
   * - R17
     - Section East port timing still gives ``S_head_valid`` in ``g+3``
       once for every grant, and lets the head message report an enqueue
       whose ``S_enq_valid`` is in ``g+3`` or earlier. Both are the release
       1.0 rule. Under release 1.1 a slot with 2 listed packets and none
       unlisted answers a grant with no head message. Built to the table,
       it reports the second packet again, the top's list holds it twice,
       and the top later grants the empty slot and takes a credit that
       is not returned.
     - moderate
     - The row gives ``S_head_valid`` in ``g+3`` only when the slot held an
       unlisted packet at the grant, and the sentence below it names the
       cycle in which a packet that enters the slot counts as unlisted for
       that grant, as section Queue manager sets out.
       Taken in release 1.1: the table gives the head message in ``g+2``,
       only when the slot held an unlisted packet, and adds rows for
       ``S_enq_known`` and ``S_enq_end``.
     - Murphi messages model with the listing rules, invariant that the
       top's list is the front of the slot's queue; ``short_streams``

Review of the release 1.3 mends
===============================

Release 1.3 mends five defects that simulation at the ports of ``ramie_xsw``
found in release 1.2 (run mends-01): the order of frames after a refusal for
a core reset, the answer of an access cut off by a ring reset, the ring
node's held result in the first edges of a core reset, the table write rule
against header lookups, and the credit resynchronization, which gained the
egress drain count and the partition output ``S_ecrd_sent``. The changed
plan was reviewed from the requirements and the Ramie-XSW specification,
interface specification and integration notes alone, by working cases cycle
by cycle. The reviewer read no RTL and simulated nothing.

These cases were worked and held:

* A ring reset alone while the core runs an access. The request stays low
  for at least 8 ``ring_clk`` cycles, with the 6-cycle wait after the reset
  and a 4-word frame, so the core side always sees it low, drops the old
  answer and runs the next access for itself.
* The in-flight count of an egress. At most 512 packets hold reserved or
  stored beats at the egress buffer, 9 more fit in the space-credit window
  and the tx port register, and 4 departures can be on their way, 525 in
  all, so 10 bits are needed and enough.
* The drain count reads 0 from cycle ``c+3`` after the last counted
  packet's handshake in cycle ``c``, or ``c+4`` when the allocator section
  slept, and departures at an egress follow the order of its accepts.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R18
     - Path (0, 1) carries HopID 5 to ``dn1`` with egress HopID 9, and the
       partner still owes 4 credits. Software disables HopID 5, sees slot 1
       empty and the drain count of ``dn1`` at 0, and sets up HopID 7 on
       slot 1 to ``dn1`` with egress HopID 10 and a counter of 4. The owed
       credits then arrive on HopID 9, whose reverse map entry still names
       slot 1, and raise the new path's counter to 8 against 4 buffers.
     - serious
     - Specification, Path moves and credit resynchronization: a path that
       is taken down follows steps 1 to 4 and then writes its reverse map
       entry with valid 0, and only then may its slot carry another path.
       A move to another egress or egress HopID ends with the old reverse
       map entry written with valid 0 (step 7). The RTL is unchanged.
     - ``credit_resync``, a path taken down and its slot reused with a
       stray return on the old HopID
   * - R19
     - A grant that waits in the read engine's parked register while the
       previous packet's last read is issued would leave a slot with no
       ungranted packet and no read in progress, so the write rule and the
       slot status poll could see it empty.
     - minor
     - The flag of a slot being read is set in the cycle after its grant
       reaches the read engine, before the count falls, and no grant is
       parked under the allocator's grant timing. The specification,
       section Queue manager, now says so.
     - run reach-02 (proof that no grant is parked, under the grant timing
       restated at the port); ``table_race``
   * - R20
     - A node with a started access is refused for a core reset and then
       takes the retry. The interface specification said that such a retry
       starts its own access, where the specification and section Resets at
       the ports give ERROR.
     - moderate
     - Only an idle node sets the refusal state. A pending node stays
       pending through the reset, and its retry collects ERROR, or the
       finished access's own answer in the first window after the reset
       reaches the node (interface specification, Two-pass access).
     - ``ring_resets``, a pending node through a core reset
   * - R21
     - The interface specification gave no ``ring_clk`` figures for the
       windows in which the ring side still sees the core up after a core
       reset reached it, or still sees it in reset after it ended, and the
       specification gave 2 edges for a synchronizer that it counts as 3
       elsewhere.
     - moderate
     - Interface specification, Resets at the ports: up to 3 ``ring_clk``
       cycles each way, and what a frame does in each window. The
       specification gives up to 3 edges for the acknowledge.
     - ``ring_resets``, retries swept over the first 30 cycles of a core
       reset, and a frame in the cycles after it ends
   * - R22
     - Requests that meet said a table write with valid 1 is refused until
       the packet of a racing header has been dropped or read, where the
       specification's cases accept it once the header is in its slot and
       the entry is not valid.
     - moderate
     - The row now refuses the write while the header is on its way to its
       slot and then in the cases of the specification, and says that
       either outcome can occur for a header that arrives near the write.
     - ``table_race``, which accepts either outcome and checks each packet
       against the entry that its lookup saw
   * - R23
     - The write rule leaves out headers of other entries because table
       writes come at least 7 cycles apart. After a ring reset the core side
       can start the next access as soon as it drops the old answer, and
       that figure came from the frame spacing, not the register block.
     - minor
     - The register block passes through five states between two table
       writes, so they are at least 6 cycles apart, and a header of another
       entry reaches the slot records within 2 cycles of a write. The
       specification, section Register block, derives it from the states.
     - ``table_spacing`` (run table-spacing-01), a write onto the slot of an
       entry disabled 7 cycles earlier after a ring reset and 99 cycles
       earlier back to back, with a header of the disabled entry racing into
       the slot
   * - R24
     - Documentation: the interface specification counted a packet in
       flight from its grant where the specification counts it from its
       accept, ``S_ecrd_sent`` was missing from the partition's port table,
       Requests that meet had no row for a drain count write, and the
       integration notes left that write out of those that wake the
       allocator section.
     - minor
     - Each place now says it.
     - none
