.. ===========================================================================
.. mutant-survivors.rst : surviving mutants of both benches and their tests
.. ===========================================================================

=================================
Run record: surviving mutants
=================================

The whole sign-off runs of both levels passed their ``mutants`` check with
survivors: six in the partition (26 of 30 caught in the draw over all
modules, 18 of 20 in control logic) and four in the top (28 of 30 and 18
of 20). Each survivor was read against the RTL and the specification, and
the benches got the tests below. The RTL was not changed. The whole runs
that signed off both levels used the benches before these tests.

Five mutants survive the benches. Four of them are now proved to change no
output that the rest of the design sees (section 3, where one step of
mutant 6 rests on reading the RTL), and the top's mutant 15 is still open
(section 4). No test was found for any of the five, and no bench was
changed for them.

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
6      bit 28 of a beat FIFO entry stuck at 1 on  survives,     none: the bit is read only when an entry is held
       the hold path                              proved        after a pop, and a stale entry is never the head
                                                                before a push overwrites it
18     bit 5 of ``present`` inverted outside the  survives,     none: the bit flips on every cycle outside the
       judge state                                proved        judge state, and the flips cancel by the one cycle
                                                                that reads it
30     the clear state's ``wait_count`` decode    survives,     none: the wait ends at 15 instead of 3, but
       changed                                    proved        clearing 16 rows keeps the clear busy longer, so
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
2      a tracker's ``place_at[4]`` stuck at 1 in  survives,     none: the valid entries of a set always run from
       ``u_engine3``, in ``next_valid`` only      proved        entry 0, so wherever the branch is taken the
                                                                entry's valid bit is already 1. A copy of the RTL
                                                                with this change passed the runs ``crafted``,
                                                                ``workload``, ``dr05``, ``dr06``, ``dr12`` and
                                                                ``dr13``
15     bit 1 of ``entry_off`` stuck at 0 in the   survives      none: the adder is used only once a read's event
       seed hasher                                              offset has saturated at 2,047, and
                                                                ``EVENT_LIMIT`` (at most 2,047) closes the read
                                                                with that event, so no later event issues a seed
====== ========================================== ============= ===================================================

3 Proofs of the survivors
=========================

Each proof binds a checker into the unchanged RTL. The checker holds the
mutated logic beside the original, driven from the original's own signals,
and asserts that the two agree wherever the design reads that logic. The
design powers up in any state and takes ``rst_n`` low in the first cycle,
and every input is free afterwards. The macros' read data is cut free, so
any memory contents are covered. Once the assertion holds in every
reachable state, the mutant's run never parts from the original's, since
the two start alike and read the same values at every edge.

The proofs run in SymbiYosys, by property-directed induction (ABC's ``pdr``)
on the module named below. ``make check-mutants`` runs the four proofs and
``make check-mutants-fault`` runs each on a bad copy, which must fail. The
bad copies are searched for a failing run to 60 cycles instead. Those of the
partition also end the full clear after one row, because a failing run
otherwise starts only after the 256 cycles of the full clear.

The table below lists each proof and its bad copy.

====== ================ ============================= ==================================== =================
Mutant Proved on        Assertion                     Bad copy                             Bad copy's result
====== ================ ============================= ==================================== =================
6      ``map_engine``   bit 28 of the mutant's FIFO   the mutant's bit 28 set when entry 0 refuted
                        head equals the original's    takes entry 1
                        while ``head_valid`` is 1
                        out of reset
18     ``read_ctx``     the mutant's ``present[5]``   the mutant's bit written as compared refuted
                        equals the original's in      and inverted on the other edges
                        ``S_ASSIGN`` at step 5
30     ``map_engine``   in ``S_SETTLE`` and           a slot clear of 8 rows instead of 16 refuted
                        ``S_CLEAR_WAIT`` the          in ``hist_bank``
                        mutant's count leaves the
                        state on the same edge
2      ``top8_tracker`` the mutant's                  entry 4 made valid at every accepted refuted
                        ``next_valid[4]`` equals the  candidate
                        original's whenever
                        ``b_valid`` is 1
====== ================ ============================= ==================================== =================

``make check-mutants`` passed and ``make check-mutants-fault`` refuted every
bad copy, with these lines from their output. The bad copy of mutant 18
failed at step 30 of the search.

.. code-block:: text

   PASS mutant proof map_engine-6: beat_bit_check.sv holds on map_engine in 42 s
   PASS mutant proof map_engine-18: present_check.sv holds on read_ctx in 10 s
   PASS mutant proof map_engine-30: clear_wait_check.sv holds on map_engine in 41 s
   PASS mutant proof rsm_top-2: tracker_place_check.sv holds on top8_tracker in 6 s
   PASS mutant proof fault map_engine-6: the bad copy of rtl/map_engine/hist_bank.sv, tests/mutants/beat_bit_check.sv was refuted in 42 s
   PASS mutant proof fault map_engine-18: the bad copy of tests/mutants/present_check.sv was refuted in 227 s
   PASS mutant proof fault map_engine-30: the bad copy of rtl/map_engine/hist_bank.sv was refuted in 303 s
   PASS mutant proof fault rsm_top-2: the bad copy of tests/mutants/tracker_place_check.sv was refuted in 3 s

In CI on a clean clone of commit ea3632c, the bad copy of mutant 30 ended
undecided at its 900 s time-out (``FAIL mutant proof fault map_engine-30:
the bad copy ended TIMEOUT, not FAIL``), and with it the CI run; its two CI
runs before had refuted it in 830 and 714 s. Their logs show the search's
time in one frame: frames 0 to 32 took 60 s, and frame 33, which holds the
failing run, took the rest. Since the commit after ea3632c the search for
that bad copy uses ABC's Satoko solver (``-s``), which found the failing run
at frame 33 in 26 s of search, 119 s in all with the model's preparation
(``python3 tests/mutants/prove.py --fault map_engine-30``). The same solver
took over 700 s on the bad copy of mutant 18 without ending, where the
default solver took 350 to 480 s, so the others keep the default.

The one-row full clear alone was also run through mutant 6's proof, which
still passed in 43 s, so that bad copy fails by its changed bit. The same
run for mutant 30 ended undecided at its 900 s time-out. The one-row full
clear alone was then searched to 60 cycles as a bad copy of mutant 30, with
the Satoko solver, and no failing run was found (``PASS`` in 156 s, from a
copy of ``prove.py`` with the slot clear's change taken out; the copy is not
committed). Within those 60 cycles the bad copy of mutant 30 therefore fails
by its shorter slot clear, not by the shorter full clear.

Mutant 6's proof covers the FIFO head while it is valid. That the read
context takes the head only while ``head_valid`` is 1 (every use of a beat
from the FIFO is gated by ``beat_valid``, and the lane outputs by ``pass``)
was read from the RTL and is not part of the proof.

The equivalence checker was also given each mutant as a copy of the RTL
against the unchanged RTL (``make equiv-mutant-map_engine-6`` and so on),
with ``rst_n`` held for four cycles and a budget of 300 s. It left every one
of the five undecided, so none of them counts as proved by that run. Its
stricter claim, that both designs start from the reset in unrelated states,
refuted even the unchanged ``read_ctx`` against itself, because ``l3_data``
has no reset and drives a macro pin, and was set aside.

4 The top's mutant 15
=====================

The mutant changes the saturated offset of the window's fourth entry when a
read's event count stands at 2,047 with a run of 2. An event with that
offset is never judged. The event at offset 2,046 reaches the count 2,047,
which is at or above any ``EVENT_LIMIT``, so it closes the slot. The two
events behind it in the read table's pipe still write the hasher's slot
state, but the slot is already closing, so they are dropped and push
nothing. The slot is written again only by the start event of a new read,
after its decision has freed it.

No proof of this was found. On the hasher alone the slot check is an input,
which lets an event at offset 2,047 be judged, and the equivalence checker
left that module undecided. A proof needs the read table and the path by which a decision
frees a slot, which runs through the partitions, and none was run at that
level. A checker on the read table and the hasher together
(``tests/mutants/entry_off_check.sv`` on ``seed_front``, with the
partitions' free of a slot as a free input; ``python3
tests/mutants/prove.py rsm_top-15``) first failed, which led to the read
table change of commit 5f4efaa (run record ``read-table-restart``). On the
changed read table its induction decided nothing, within 900 s and again
within 10,000 s (``--timeout 10000``, ``DONE (TIMEOUT, rc=8)``), so the
mutant stays unproved and the proof is not among those of ``make
check-mutants``.

5 What was not done
===================

No bench was changed, so the ``mutants`` check was not run again, and its
figures are those of sections 1 and 2. The sign-off still counts the five as
survivors, because its own proof left each undecided. The proofs of section
3 cover the module named there with free inputs and are not a proof of the
whole top, and mutant 2 was proved on ``top8_tracker`` alone, which covers
its instance in ``u_engine3``. The mutated RTL copies were written by hand
from the sign-off's mutated netlist and were not simulated.

``.ci/run`` on a clean clone of commit b826824, with an empty home folder,
ran from 22:51 to 23:45 with the new benches and ended with ``17 passed,
0 failed``. It has not been run with the proofs.
