mutants-02: the survivors of the mutants check with the root clock gates
=========================================================================

Sign-off's mutants check draws 30 mutants over all modules and 20 in control logic, and runs the twelve
testbench runs on each. At commit 79aaf9e, with the root clock gates, CI's check caught 27 of 30 and 16 of 20.
Each of the seven survivors was read at its changed line together with the logic that reads the changed value.
Two of them change what the ports show, and a case at the ports now catches each. The other five cannot change
an output under the interface's rules. One of these is proved by induction, and the other four rest on the
arguments below.

=========  ====================================================  ============================================
Survivor   Change                                                Outcome
=========  ====================================================  ============================================
6          ``u_pif3`` grant slot bit 4 loads 0 in a cycle        cannot reach an output (argument)
           without a grant
11         ``u_pif2`` space return wake FIFO of side 1           cannot reach an output (argument)
           never stores
15         ``u_pair0`` proto rx wake line stays low              caught by ``latency``
95         ``u_pair3`` lane rx front loads its packet beat       proved equivalent (``make model-proofs``)
           count in every cycle
99         ``u_pair0`` proto parked grant is held for one        cannot reach an output (argument)
           cycle only
104        ``u_pair1`` proto enqueue valid ignores the           differs only after a reset of one cycle,
           core reset                                            which the interface forbids
107        an end notice from ingress 3 to egress 3 is lost      caught by ``path_moves``
           to the allocator's connection state
=========  ====================================================  ============================================

New cases
---------

The run ``latency`` already measured the first packet on every pair after every section had slept, but held it
only to the limit of 20 cycles from ``rx_valid``. The specification, Packet flow and latency, says that the count
from the handshake stays at its awake value and that the first beat leaves one cycle later counted from
``rx_valid``. Each packet after an idle window must now leave exactly as many cycles after its handshake as the
same pair's packet with every section awake (18 on all 56 pairs), and one cycle more after ``rx_valid``. Without
the rx wake line of ``pcie``, the allocator section wakes only on the enqueue message, and every pair from
``pcie`` takes one cycle more.

The run ``path_moves`` now ends with paths from each adapter to its own egress, which no run had used. Each
egress also takes a path from the adapter four away, which has nothing else to send, and the two ingresses stream
256-byte packets into it for 400 cycles, one half of the adapters at a time. The packets therefore wait in the
banks, and each packet on a path to its own egress sends its end notice with 16 beats still to come while the
other ingress waits. The drawn cell feeds both the egress's open flag and its countdown, so the egress of
``usb3`` never closes after its first such packet. A variant that loses only the countdown lets the next grant
meet the current packet in the crossbar slice, and it is caught by the slice's assertion.

The run ``resets`` now also resets the core six times while ``usb3`` streams one-beat packets, with the adapters
offering beats for 8 cycles after ``rst_n`` falls. A header then sits in ``usb3``'s lookup register when the
reset reaches it. Afterwards every path status of ``usb3`` must read 0, the spine must be empty and the path must
pass packets with its full credits again. This is the case that survivor 104 calls for, and it passes on that
mutant, as the argument below explains.

The two cases that catch a mutant were seen to fail on it. The mutants were applied to copies of ``rtl/`` outside the repository,
each with the drawn change in a copy of the module that only the drawn instance uses, and the testbench was built
on each copy in the simulator:

==========  ==========  =========================================================================================
Mutant      Run         First failure
==========  ==========  =========================================================================================
15          latency     ``FAIL at 20898.1 ns, cycle 17770: pcie -> dn1 after idle: first beat 19 cycles after the
                        handshake and 20 after rx_valid, expected 18 and 19`` (7 errors, one per pair from pcie)
107         path_moves  ``FAIL at 37702.0 ns, cycle 32059: drain timed out: 8 packets undelivered, 8 credits not
                        returned``
107 with    path_moves  ``%Error: crossbar_slice.sv:83: Assertion failed in ramie_tb.dut.u_xbar3``
the
countdown
lost only
==========  ==========  =========================================================================================

Survivors that cannot reach an output
-------------------------------------

**6.** ``pair_grant_slot`` of ``u_pif3`` differs from the RTL only in cycles in which ``pair_grant_valid`` is
low, because both registers load on the same edge when a grant arrives. In the partition the grant wake FIFO
stores the slot only with its valid, and passes the input slot on only while no entry waits, so
``grant_slot`` differs only while ``grant_valid`` is low. The queue manager copies it into ``grant_hold_slot``,
``dequeue_slot`` and ``head_slot`` in every cycle, but reads each of them only under ``grant_hold`` (directly or
through ``grant_nonempty``, ``start_read`` and ``park_grant``), ``dequeue_valid`` and ``head_valid``, and the top
loads ``head_slot`` only with ``head_valid``. The changed bit therefore never reaches a register that an output
reads.

**11.** The space return FIFO stores an entry only when a space return arrives while the egress stripe sleeps.
The stripe counts idle cycles only while each of its egress buffers holds all 8 space credits, and each credit is
taken when the buffer sends a beat and comes back when that beat leaves the partition's egress stage. With all 8
credits home, no beat is in the skid or on its way, so no space return can follow, and the stripe sleeps only
after 64 such cycles. The stripe and the partition leave a core reset on the same edge, since both reset lines
pass two registers behind one synchronizer. The FIFO is therefore never written, and its push stuck at 0
changes nothing.

**95.** The packet beat count is read only through ``current_beats``, which takes the header's count outside a
packet. ``model/packet_beats_check.sv`` keeps a copy of the count that loads in every cycle, as the mutant does,
and asserts that ``current_beats`` is the same with it in every cycle after a reset. ``make model-proofs``
proves this by induction on ``rx_front`` with every input free, so it holds for every instance. Its broken
variant, which loads the header's count in every cycle inside packets too, fails with a trace at step 5, and
the target fails when the proof does.

**99.** ``pending_valid`` is set only when a grant is parked, that is, when it arrives while the read engine is
still issuing the previous packet. The allocator grants an ingress again only after that packet's end notice, and
only once its countdown is at most 6. The end notice is sent once every beat is in the banks, so the remaining
beats are issued one a cycle without a gap, and the new grant reaches the grant register in the cycle after the
last read is issued or later. No grant is parked, as coverage-01 found for the coverage exclusion of the same
lines. A scratch copy of the RTL that printed every ``park_grant`` of every queue manager printed none in all
twelve runs. This rests on the allocator's connection timing, and the survivor becomes testable if that timing
changes.

**104.** Without its reset, ``enq_valid`` of ``u_pair1``'s proto side loads one more enqueue message on the first
edge of a core reset when a header sits in the lookup register. The only reader is ``u_pif1``, whose reset starts
on the same edge and is still active on the next one for any reset of two cycles or more, so the message is
dropped there. The interface requires 64 cycles. In each of the six resets of the new ``resets`` case, a print
in the scratch copy showed the header in the register and the extra message on the first reset edge, and the run
passes on the mutant. In a scratch bench with the same stream, resets of 64 cycles at 12 offsets left ``usb3``'s
slot 0 path status at 0 on both the RTL and the mutant. A ``rst_n`` pulse of one cycle at the same offsets left it
at ``0x401`` on the mutant (head known, one packet) and at 0 on the RTL. No case in the bench applies a reset
shorter than the interface allows, so this survivor stays.

Results
-------

Sign-off's check was run from a clone of the branch, first at commit 44a73f7 after the first two cases and then at
commit 37b4154 with the reset case. Later commits change only this record and the run table::

  signoff run signoff/ramie_xsw.toml --only lock,design,bench,mutants -j 3 --out build/so/mut

==============  ==================  ===========================  ===========================
Draw            79aaf9e (CI)        44a73f7                      37b4154
==============  ==================  ===========================  ===========================
all             27 of 30            28 of 30                     28 of 30
control         16 of 20            17 of 20                     17 of 20
survivors       6, 11, 15, 95,      6, 11, 95, 99, 104           6, 11, 95, 99, 104
                99, 104, 107
==============  ==================  ===========================  ===========================

At 37b4154 the bench check passed with all 16 items in 182 s, and the mutants check took 805 s (820 s at
44a73f7). Mutant 15 was caught by ``latency`` and 107 by ``path_moves``. Sign-off noted that it did not try the
survivors for differences that no output uses, because the design is too large, so none of the five was set
aside by its own analysis.

Every run passes on the RTL in Verilator (``make tb-runs``, 28.0 s for all twelve on a loaded machine) and in
the team's four-state simulator (its target in ``tools/sim.mk``).

Not checked
-----------

The arguments for 6, 11, 99 and 104 are not proofs. The scratch copies of 6, 11 and 99 pass all twelve runs, as
sign-off's own mutants of them do, which agrees with the arguments but shows no more than that.

A scratch copy of the RTL that printed every wake FIFO store showed stores only in the credit FIFOs of the
partition sides and the egress credit FIFOs at the top. No FIFO of the enqueue, head, end, sent, release, grant
or space messages stored an entry in any of the twelve runs, so those FIFOs are tested only through their
pass-through path. By the argument for 11 the space FIFOs can never store one, and the grant FIFOs cannot either,
because a side stays awake while any of its slots holds a packet.
