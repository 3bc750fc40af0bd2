mutants-03: the survivors of the mutants check on release 1.1
=============================================================

Sign-off's mutants check draws 30 mutants over all modules and 20 in control logic from the synthesized RTL, and
runs the twelve testbench runs on each, on a netlist in which the RTL's assertions do not act. In release-03
(commit ce13338) the partition's check caught 26 of 30 and 19 of 20, and the top's 27 of 30 and 18 of 20 with one
more proved equivalent by sign-off itself. Both pass their bars (85% and 70%). Before the release run, a check of
the same kind on the RTL of commit f83ed73 had left four partition and four top mutants alive that the release
1.1 logic made or that the old cases missed; the bench then gained cases for three of them (commits f659e97 and
151cd4c), each seen to fail on a copy of the RTL with the mutant applied by hand.

=========  =========  ====================================================  ==========================================
Level      Survivor   Change                                                Outcome
=========  =========  ====================================================  ==========================================
partition  3          the reverse map is written in any state of the        argued equivalent: the ring node holds the
                      register block, not only in DECODE                    last address and data, so the write
                                                                            repeats the same value
partition  22         the writer's progress register is not cleared when    argued unreachable: every bank write
                      a new packet takes the block it names                 reloads it within about two cycles, long
                                                                            before that packet's grant arrives
partition  25         bit 0 of the beat count kept for a slot's oldest      not caught (below)
                      unlisted packet, when it enters as the first
                      unlisted one, reads 0
partition  26         the rx front's table-busy flag never sets             argued equivalent at the ports: extra
                                                                            table grants repeat the same access
partition  105        the queue manager's idle ignores a dequeue in         argued unreachable: a dequeue follows a
           (control)  flight                                                grant cycle, which is never idle
top        5          a grant slot bit of ``u_pif3`` loads 0 in cycles      argued unreachable, as survivor 6 of
                      without a grant                                       mutants-02: the slot is read only with
                                                                            its valid
top        8          bit 1 of the count mirror, as the ring reads a        a case on every slot added after the
                      path's status, reads 0                                release run (below)
top        11         ``u_pif2``'s space return wake FIFO of side 1 never   argued unreachable, as in mutants-02: a
                      stores                                                stripe sleeps only with every space
                                                                            credit at home
top        100        the parked grant of ``u_pair0``'s protocol queue is   argued unreachable: no run parks a grant
           (control)  never cleared                                         (``make tb-cover``)
top        105        ``u_pair1``'s protocol enqueue valid ignores the      as survivor 104 of mutants-02: it differs
           (control)  core reset                                            only after a reset shorter than the
                                                                            interface allows
=========  =========  ====================================================  ==========================================

Survivor 25 of the partition is the change that a case added before the release (commit f659e97) was written to
catch: odd-length streams from three ingresses into ``pcie``, behind a blocker, so that each slot's fifth packet is
listed by a head message. On a copy of the RTL with the mutant applied to the queue manager's line by hand, that
case fails at ``pcie`` with a corrupted beat. Sign-off's mutant still passes the case. Its bench run of
``short_streams`` with ``+signoff_mutant=25`` (run again by hand from sign-off's build) shows every interval
exact. The mutant is described at one write port of the beat count register, and synthesis gives each slot its
own port, so it most likely changes one slot that the case does not use. A case that lists a fifth packet on
every slot of a lane side is the next step, and it was not written.

Survivor 8 of the top has the same shape. The case of commit 151cd4c reads the path status of the paths on slots
2 and 5 with one to seven packets held, and it fails on a copy of the RTL with bit 1 of the count mirror forced
to 0 in the read. Sign-off's mutant sits on one read port. Commit 3254cab reads every slot. Whether that catches
the mutant was not seen in a sign-off run of the release's layouts, so the survivor stays listed.

The arguments above come from reading the changed line and the logic that reads it, with a run of the whole
bench on each hand-made mutant where the table says so. None is a proof.
