mutants-04: the survivors of the mutants check in release-04
============================================================

Sign-off's mutants check draws 30 mutants over all modules and 20 in control logic from the synthesized RTL, and
runs the twelve testbench runs on each, on a netlist in which the RTL's assertions do not act. The RTL of
release-04 is that of release-03 (commit ce13338), and sign-off drew the same mutants. The partition's check now
catches 27 of 30 and 19 of 20, the top's 28 of 30 and 18 of 20, with one more that sign-off proved equivalent.
Both pass their bars (85% and 70%).

Two survivors of release-03 are caught now:

* Partition survivor 25 sets bit 0 of the beat count that slot 3 of the lane queue keeps for its first unlisted
  packet to 0, at that slot's write port only (read from sign-off's mutated netlist). The case of commit f659e97
  used slot 6. ``every_slot`` now queues six 5-beat packets on each of the eight slots of ``up`` and of ``usb3``
  into ``pcie`` behind a blocker, so that each slot's fifth packet is listed by a head message and followed at
  once by the other side's. On sign-off's mutated netlist with this mutant, the run fails on the crossbar's
  one-hot check, and with the RTL's assertions off its scoreboard finds a corrupted beat in ``pcie``.
* Top survivor 8 sits on the path status read port of path 4 (``up``, slot 4). The case of commit 3254cab, which
  reads every slot's path status, catches it (``ring read hop 4 address 0104: 00002440, expected 00002442``).

=========  =========  ====================================================  ==========================================
Level      Survivor   Change                                                Outcome
=========  =========  ====================================================  ==========================================
partition  3          the reverse map is written in any state of the        argued equivalent: the ring node holds the
                      register block, not only in DECODE                    last address and data, so the write
                                                                            repeats the same value
partition  22         the writer's progress register is not cleared when    argued unreachable: every bank write
                      a new packet takes the block it names                 reloads it within about two cycles, long
                                                                            before that packet's grant arrives
partition  26         the rx front's table-busy flag never sets             argued equivalent at the ports: extra
                                                                            table grants repeat the same access
partition  105        the queue manager's idle ignores a dequeue in         argued unreachable: a dequeue follows a
           (control)  flight                                                grant cycle, which is never idle
top        5          a grant slot bit of ``u_pif3`` loads 0 in cycles      argued unreachable: the slot is read only
                      without a grant                                       with its valid
top        11         ``u_pif2``'s space return wake FIFO of side 1 never   proved unreachable by k-induction under
                      stores                                                two assumptions, one of which the
                                                                            interface does not state (reach-01)
top        100        the parked grant of ``u_pair0``'s protocol queue is   not reached by any run; the read engine
           (control)  never cleared                                         frees in exactly the cycle the next grant
                                                                            arrives, so no grant parks (reach-01)
top        105        ``u_pair1``'s protocol enqueue valid ignores the      differs only after a reset shorter than
           (control)  core reset                                            the interface allows
=========  =========  ====================================================  ==========================================

The arguments come from reading the changed line and the logic that reads it. Only survivor 11 has a proof, and
that proof rests on an assumption that the interface does not state. None of the others is proved.
