.. ===========================================================================
.. mutant-survivors.rst : surviving mutants of both benches and their tests
.. ===========================================================================

=================================
Run record: surviving mutants
=================================

The whole sign-off runs of both levels passed their ``mutants`` check with
survivors: six in the partition (26 of 30 caught in the draw over all
modules, 18 of 20 in control logic) and four in the top (28 of 30 and 18
of 20). Each survivor was
read against the RTL and the specification, and the benches got the tests
below. The RTL was not changed. The whole runs that signed off both levels
used the benches before these tests.

1 Partition
===========

``signoff run signoff/map_engine.toml --only design,bench,gatesim,coverage,mutants -j 6``
on the build of commit 51e2cf0 with the new bench passed every check: bench
15 of 15, gate-level runs 24 of 24, 99.7% of lines and branches, and 27 of
30 mutants (90%) and 20 of 20 in control logic caught.

====== ========================================== ============= ===================================================
Mutant Change                                     Verdict       Test
====== ========================================== ============= ===================================================
32     ``old_count == 8'hFF`` stuck at 0 in bank  caught        ``latency``: a bin of a full set driven to 255 in
       13, so a saturated count wraps                           every bank, whose next hit must retire as late as
                                                                any candidate's
101    ``filter_count == slot_count`` stuck at 1  caught        ``latency``: a new bin in each of the 16 banks,
       in bank 1                                                below the set's eighth bin but with a lower count,
                                                                must be written in cycle 7
106    the decision word loaded outside the       caught        ``commands``: ``chain_len`` lowered after a close
       judge state                                              must leave the read's decision unmapped
6      bit 28 of a beat FIFO entry stuck at 1 on  survives      none found: the bit is read only when an entry
       the hold path                                            is held after a pop, and a stale entry is never
                                                                the head before a push overwrites it
18     bit 5 of ``present`` inverted outside the  survives      none found: the bit flips on every cycle outside
       judge state                                              the judge state, and the flips cancel by the one
                                                                cycle that reads it
30     the clear state's ``wait_count`` decode    survives      none found: the wait ends at 15 instead of 3, but
       changed                                                  clearing 16 rows keeps the clear busy longer, so
                                                                the next state comes on the same edge
====== ========================================== ============= ===================================================

2 Top
=====

``signoff run signoff/rsm_top.toml --only design,bench,gatesim,coverage,mutants -j 8``
on the same build with the new bench passed every check: bench 18 of 18,
gate-level runs 24 of 24, 98.8% of lines and 96.2% of branches, and 28 of
30 mutants (93.3%) and 20 of 20 in control logic caught. The ``mbist`` run
ends at 132 us (about 185,000 cycles), most of them in its four memory
tests.

====== ========================================== ============= ===================================================
Mutant Change                                     Verdict       Test
====== ========================================== ============= ===================================================
99     ``run[2]`` stuck at 0 in the memory test   caught        ``mbist``: a third and a fourth run from AXI, with
       controller                                               run numbers 3 and 4 in both status copies
106    ``~late_dir`` stuck at 1 in ``finish``,    caught        ``mbist`` with ``+directory_faults``: both
       so a run ends before the directory's                     directory models corrupt the last read of the
       last compare                                             fourth run, which must set fail map bits 0 and 1
2      a tracker's ``place_at[4]`` stuck at 1 in  survives      none found: the valid entries of a set always run
       ``u_engine3``, in ``next_valid`` only                    from entry 0, so wherever the branch is taken the
                                                                entry's valid bit is already 1. A copy of the RTL
                                                                with this change passed the runs ``crafted``,
                                                                ``workload``, ``dr05``, ``dr06``, ``dr12`` and
                                                                ``dr13``
15     bit 1 of ``entry_off`` stuck at 0 in the   survives      none found: the adder is used only once a read's
       seed hasher                                              event offset has saturated at 2,047, and
                                                                ``EVENT_LIMIT`` (at most 2,047) closes the read
                                                                with that event, so no later event issues a seed
====== ========================================== ============= ===================================================

3 What was not done
===================

The survivors that remain were judged by reading the RTL, and the top's
mutant 2 also by the simulation named above. None of them was proved
equivalent: the sign-off's own proof left each undecided, and no other
proof was run. The ``mbist`` run of the gate-level check on the flat routed
netlist (``make check-mbist-gate``) uses its own bench without
``+directory_faults`` and passed again, in 40,966 cycles.

``.ci/run`` on a clean clone of commit b826824, with an empty home folder,
ran from 22:51 to 23:45 with the new benches and ended with ``17 passed,
0 failed``.
