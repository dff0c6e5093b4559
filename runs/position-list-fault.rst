.. ===========================================================================
.. position-list-fault.rst : position-list fault in the top's memory test
.. ===========================================================================

=====================================================
Run record: position-list fault in the memory test
=====================================================

A one-line fault of the memory-test controller passed every test: with the
assignment ``late_pos <= check_pos`` of ``mbist_ctrl`` removed, the late
stage of the position-list compare never arms, and no failing read of a
position-list macro can reach the fail map. The top bench corrupted
directory reads only, so no run compared a failing position-list read. The
bench now gets one. The RTL was not changed. This record gives the test,
the runs that show it and the sign-off of both levels with it.

1 Test
======

The position-list macro model takes ``+position_faults=N``: from cycle
140,000 on, the tenth read of row 255 in the model whose instance path
holds ``g_pos[N].`` returns bit 0 set, and the other seven models are
untouched. The path is ``g_pos[N].u_sram.u_macro`` in the RTL and
``u_g_pos[N].u_sram.u_macro`` in the flattened netlists of the gate-level
runs. In the top
bench's ``mbist`` run that is the last read of row 255 in the fourth memory
test (up r0 of the all-zeros background), the same run whose last read the
directory models corrupt under ``+directory_faults``. The run now takes
both, with ``N`` = 5, so the fourth run's fail map must read bits 0, 1 and
7, which the bench checks in ``MBIST_FAIL0`` to ``MBIST_FAIL2``, in the
TAP's status copy, and in the TAP copy read across a core reset. A value
of ``N`` outside 0 to 7 fails the run. Writes are untouched, so the
memories still end at zero. The row for ``mbist`` in the Jelep-RSM
specification, section 10.2, says so.

2 Bench runs
============

The runs below are ``signoff run signoff/rsm_top.toml --only design,bench
-j 4`` (``-j 2`` for the probes), the first on commit 8b157a2 and the rest
on copies of it that change one line each. The copy without ``late_pos <=
check_pos`` was run once more with the model of commit aec3404 and failed
the same way; the unchanged RTL passed there.

===================================== ========= ===============================================
Copy                                  Bench     Failed checks of the ``mbist`` run
===================================== ========= ===============================================
as committed                          18 of 18  none
``late_pos <= check_pos`` removed     17 of 18  ``MBIST_FAIL0`` reads 0x00000003, expected
(``mbist_ctrl``, line 186)                      0x00000083; both TAP copies read bit 7 clear
``top_fail[9-m]`` for                 0 of 1    ``MBIST_FAIL0`` reads 0x00000013, expected
``top_fail[2+m]`` (line 217), run                0x00000083; both TAP copies likewise
``mbist`` only
``+position_faults=9``, run           0 of 1    "+position_faults=9 names no position-list
``mbist`` only                                  macro", at each of the three checks
===================================== ========= ===============================================

``signoff run signoff/rsm_top.toml --only lock,design,bench,coverage,mutants
-j 8`` on commit 8b157a2 passed each check: bench 18 of 18, 98.95% of lines
(1,699 of 1,717) and 96.36% of branches (793 of 823), and 28 of 30
mutants (93.3%) and 20 of 20 in control logic caught. Its draw is that of
the run record ``mutant-survivors``, with the same two survivors, 2 and 15.
The partition's bench compiles the new model without using it; ``--only
design,bench`` passed 15 of 15 there. The model's instance match was
changed after these runs (commit aec3404, section 4); the RTL's paths match
both forms.

3 Build and own checks
======================

``make synth``, then ``make map_engine-views map_engine-gds THREADS=4`` and
``make rsm_top-gds THREADS=8`` rebuilt both levels from commit 8b157a2 in an
empty build folder. The design's sources are those of the build of commit
6a2bcf6, and the stage reports give the same figures: partition cell area
13,017.1 um2, setup 0.0 ps and hold +12.4 ps; top 69,978 cells of which
9,731 buffers, cell area 10,472.6 um2, setup +1.2 ps, hold +12.5 ps and 2
gcell edges over capacity at global route. Commit aec3404 changes only the
bench's model, so this is also the build of commit aec3404.

On that build, with ``THREADS=4``, ``make check-x``, ``make
check-mbist-gate`` (82 macros pass March C- in 40,966 cycles on the routed
netlist), ``make scan-check`` (16 of 16 chains shift in the partition, 72
of 72 at the top), ``make check-floorplan`` (16 checks at the top) and
``make check-vt`` (SLVT 10.60% over the design) passed. The first three
compile the model in the simulator without the plusargs, and passed again
with the model of commit aec3404. With that model, ``make check-clocks``
(2 of 2), ``make equiv`` (both final netlists equal to the RTL) and ``make
check-flat`` (8 of 8: setup +11.0 ps at SS in ``func`` and ``mbist``, 0.0
ps in ``shift`` and ``capture``; hold +12.4 ps at FF in ``func`` and
``mbist``, +8.2 ps in ``shift`` and ``capture``) passed as well, with the
figures of the build of commit 6a2bcf6.

4 Sign-off
==========

The partition's whole run (``signoff run signoff/map_engine.toml -j 6
--record``) on the build of commit 8b157a2 ran from 04:38 to 05:30 (3,112 s)
and ended with::

    SIGNOFF PASS map_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the build of commit 969a4cd, and
``runs/signoff.csv`` did not change: setup 0.0 ps at SS (the scan-in lockup
latches), hold +12.3 ps at FF, 174.5 mW, drop 0.32% on VDD and on VSS, 27
of 30 mutants caught and 24 of 24 gate-level runs passed.

A first whole run of the top (``signoff run signoff/rsm_top.toml -j 8
--record``) on the build of commit 8b157a2 failed its ``gatesim`` check::

    FAIL  gatesim      22 of 24 items passed, 643 s
            fail synth/test=mbist,directory_faults,position_faults=5: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [cycle 181030] CHECK FAILED mbist: register 0x108 reads 0x00000003, expected 0x00000083 under mask 0xffffffff

The model then looked for ``.g_pos[N].`` in its path, and the flattened
netlist of the gate-level runs names the instance
``u_g_pos[N].u_sram.u_macro``, so no model took the fault. The run was
stopped there. The model now looks for ``g_pos[N].`` (commit aec3404).

The top's whole run on the same build with the bench of commit aec3404 ran
from 05:42 to 07:20 (5,902 s), with the partition's passing run of commit
8b157a2 under ``build/signoff/map_engine``, and ended with::

    PASS  gatesim      24 of 24 items passed, 728 s
    PASS  mutants      2 of 2 items passed, 1887 s
    PASS  ir           2 of 2 items passed, 2538 s
    PASS  slack        84 of 84 items passed, 2754 s
    PASS  routing      6 of 6 items passed, 5902 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its gate-level ``mbist`` runs on the synthesized and the final netlist pass
from every start state, with the position-list fault in place. Its figures
are those of the build of commit 6a2bcf6: setup +18.6 ps at SS, hold +8.9
ps at FF, drop 1.51% on VDD and 1.36% on VSS, 54,747 synthesized cells,
157,908 timed endpoints and 23 exceptions, 28 of 30 mutants caught, and
573.2 mW of power on the ``workload`` run (573.219 mW in
``runs/signoff.csv``, against 573.221 mW on the build of commit 6a2bcf6;
the cause of that difference was not traced).

The partition's whole run was then made again with the bench of commit
aec3404 (same command), from 07:21 to 08:22 (3,657 s), and ended with
``SIGNOFF PASS map_engine: 28 passed`` and the same figures. Its folder
``build/signoff/map_engine`` now holds that run. Both levels of the build
of commit aec3404 are so signed off with this bench.

``.ci/run`` on a clean clone of commit 4944b12, with an empty home folder,
``THREADS=4`` and ``SIGNOFF_JOBS=4``, ran from 08:23 to 09:22 and ended
with ``19 passed, 0 failed``.

5 Open
======

The open items of the run record ``reset-start-scan`` (section 6) stand.
