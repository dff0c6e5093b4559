.. ===========================================================================
.. read-table-restart.rst : new reads on a channel whose read is open
.. ===========================================================================

======================================
Run record: read table restart lookup
======================================

The interface datasheet, section 4.8, lets a start on a channel with an
open slot close that slot at once: the old slot becomes closing, which
takes it out of lookup, and the event is then a start with no open slot.
The read table of the frozen RTL (commit c203550) kept the old slot open
until the seed hasher's close landed, two to five cycles later. This record
gives how that was found, the bench run that shows it, the RTL change and
the build of commit 5f4efaa with its checks and sign-off.

1 How it was found
==================

A proof was tried that the top's surviving mutant 15 (bit 1 of
``entry_off`` stuck at 0 in the seed hasher) changes no output (run record
``mutant-survivors``, section 4). A checker bound into a wrapper that joins
the read table and the seed hasher as the top does, with every other input
free and only a reset in the first cycle, asserted that the mutant's seed
queue entry equals the original's at every push. The bounded search failed
at step 11 on a legal stream in one channel group: start on channel 337,
start on 336, start on 336, event on 337, event on 336, start on 256. The
second start on channel 336 allocated slot 34 while slot 33 stayed open.
The event on 336 that followed came behind an event of channel 337, so the
one-cycle forward did not apply, and it matched both slots. The stage's
one-hot encoders ORed them into slot 35 with generation 1, which the start
on channel 256 had just been given, so the event passed the hasher's slot
check and was counted for the wrong read. The induction proof of the
checker ran out of its 2,400 s and decided nothing. The checker was not
added to the project's proofs.

2 Bench run
===========

The top bench got a run of new reads on channels whose read is still open
(``test_restart``): reads of 48 events at most, back to back on two and
then three channels of each group, so that every start but the first finds
its channel's read open and each channel's next event comes two or more
cycles after its start, behind another channel's event. Every decision is
compared with the reference model, which follows the datasheet, the drop
count must equal the model's, and the run fails itself if fewer than 100
starts had the channel's next event two to five cycles later. Sign-off
allows twelve bench runs and the top has twelve, so these reads run inside
the ``crafted`` run, after a core reset, since the crafted reads count on
the slots' power-up generations.

On the frozen read table the run failed (``signoff run
signoff/rsm_top.toml --only lock,design,bench -j 3``, with the RTL of commit
735fd0f and the bench of commit ac72c44)::

    FAIL  bench        17 of 18 items passed, 108 s
            fail run/test=crafted: BENCH FAIL, after: [cycle 53552] CHECK FAILED crafted: decision 000901c3b80e0105 for read 261 channel 14, expected 00090203b80e0105 or ...

Run alone (``+test=restart``, seeds 1, 2, 3 and 7), it failed with 52, 60,
51 and 51 failed checks: wrong and missing decisions on the restarted
channels, and a drop count of 15 where the model expects 0.

3 Change
========

Each slot has a flag that a start sets when it finds the slot open for its
channel, and that the slot's next allocation clears. The channel match of
stages 1 and 2 skips flagged slots, so from the start's allocation on, the
channel's events find only the new slot. The old slot's state stays open
until the hasher's close, because the hasher closes it only after checking
that it is open with the expected generation. The change adds 64 flip-flops
to the read table (the top's synthesized cells rose from 54,143 to 54,690).

With the change, the bench's twelve runs pass, the crafted run with 192
starts on an open read, 165 of them with the channel's next event two to
five cycles later (``--only lock,design,bench``)::

    PASS  bench        18 of 18 items passed, 88 s

4 Flow results
==============

``make THREADS=4 gds views`` on commit 5f4efaa built the top from synthesis
on; the partition is unchanged, and its layout, views and GDS equal those of
the build of commit a9fecf5 byte for byte. The figures come from the flow's
stage reports (setup at the slow corner, hold at the fast one).

=================================== ================ ================
Figure                              a9fecf5          5f4efaa
=================================== ================ ================
Synthesized cells of the top        54,143           54,690
Setup, hold after placement         +38.4, +24.4 ps  +15.1, +25.3 ps
Gcell edges over capacity, first    4                1
route
Gcell edges over capacity, after    1                3
the repair
Setup, hold at global route         -1.0, +5.0 ps    +15.5, +5.5 ps
Flow's final setup, hold            +2.1, +8.4 ps    +0.4, +10.5 ps
Router violations                   0                0
Cells at the top, buffers           66,655, 6,694    71,562, 9,140
Cell area                           10,213.3 um2     10,650.5 um2
=================================== ================ ================

The three edges after the repair lie at x = 272.5 um, y = 124.3 um and at
x = 252.5 and 253.7 um, y = 164.7 um, one track over the adjusted capacity
each, with free tracks. The new netlist gave a new placement, and the grid
is built again after it as in run record ``top-sram-rails``, with no rail
beside an SRAM left without via stacks.

5 Own checks
============

Each check below ran on the build with ``THREADS=4``, one after the other,
and passed.

=========================== ==========================================================
Check                       Result
=========================== ==========================================================
``make check-floorplan``    15 checks partition, 16 top
``make scan-check``         shift 16 of 16 and 72 of 72 chains
``make check-x``            4 and 9 control outputs known from edge 4 after reset to
                            edge 320
``make check-vt``           SLVT 10.70% partition, 12.92% top, 11.08% over the design
``make equiv``              both final netlists equal to the RTL
``make check-flat``         8 of 8: setup +11.0 ps at SS in func and mbist, 0.0 ps in
                            shift and capture; hold +11.4 ps at FF in func and mbist,
                            +9.6 ps in shift and capture
``make check-clocks``       2 of 2; flat imbalance -10.6 to -1.9 ps at SS, -4.7 to
                            +1.2 ps at FF
``make check-mbist-gate``   82 macros pass March C- in 40,966 cycles on the routed
                            netlist
=========================== ==========================================================

The worst flat setup path at SS now lies inside a partition, from the SRAM
of bank 7 of ``u_engine1`` to its write buffer (+11.0 ps); the top's own
worst is +11.4 ps. The document "Jelep-RSM own checks", sections 7.6 and
9.3, gives the other figures of this build.

6 Sign-off
==========

The partition's whole run of the build of commit a9fecf5 had been stopped
by the machine running out of memory (run record ``top-sram-rails``,
section 4), so the partition's whole run was made again on this build
(``signoff run signoff/map_engine.toml -j 8``, from 00:37), beside CI. Every
check passed but ``routing``, which had not ended when the top's whole run
was started beside it at 01:27; at 01:33 the machine ran out of memory
again and its kernel stopped the partition's run. The top's run was
stopped at 01:40, and the partition's run started again alone. It ended at
02:57 with::

    SIGNOFF PASS map_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of the partition's earlier runs (setup 0 ps at the scan-in
lock-up latches, hold +12.3 ps, 174.5 mW). The top's whole run started
alone at 02:57 (``signoff run signoff/rsm_top.toml -j 8 --record``). By
04:44 every check that had ended had passed, ``slack`` and ``drc`` among
them; ``ir`` on VSS, ``routing``, ``levels`` and ``record`` had not ended
when the machine's session stopped, which stopped the run too.

The top's whole run was started again on the same build at 06:43, with the
partition's passing run of 02:57 under ``build/signoff/map_engine``, and
with CI (four threads, four sign-off cores) beside it from 07:08 to 08:38.
It ended at 09:50 (11,003 s) with::

    PASS  slack        84 of 84 items passed, 4291 s
    PASS  drc          3 of 3 items passed, 6004 s
    PASS  ir           2 of 2 items passed, 7272 s
    PASS  routing      6 of 6 items passed, 11003 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went to ``runs/signoff.csv``: setup +9.9 ps at SS (``func`` and
``mbist``), hold +11.3 ps at FF in every mode, 573.8 mW on the workload at
TT, 54,676 synthesized cells (the count that sign-off's own synthesis
gives), 832,003 um of signal wire and 128,676 timed endpoints. Its drop was
1.51% on VDD (10.5 mV, in ``u_engine2``) and 1.57% on VSS (11.0 mV, at a
clock buffer), against the limit of 2%::

    drop/VDD  1.5071 % (at most 2), 10.5 mV at u_engine2 (100.008, 101.337)
    drop/VSS  1.5657 % (at most 2), 11 mV at clkbuf_10_22__f__019766_ (212.274, 352.62)

The worst register paths of its ``slack`` check, at SS and FF in each
mode (the report's items, cut to the slack and the path's ends)::

    setup/func/SS     0.009918 ns  refill_data[197] to u_index_loader.port_data[197]$_DFF_P_/D
    hold/func/FF      0.011336 ns  u_reg_block.req_word[6]$_DFFE_PP_/QN to u_reg_block.req_word[5]$_DFFE_PP_/SI
    setup/shift/SS    0.37903 ns   rst_n to u_engine3/rst_n
    hold/shift/FF     0.011336 ns  u_reg_block.req_word[6]$_DFFE_PP_/QN to u_reg_block.req_word[5]$_DFFE_PP_/SI
    setup/capture/SS  0.37903 ns   rst_n to u_engine3/rst_n
    hold/capture/FF   0.011336 ns  u_reg_block.req_word[6]$_DFFE_PP_/QN to u_reg_block.req_word[5]$_DFFE_PP_/SI
    setup/mbist/SS    0.009918 ns  refill_data[197] to u_index_loader.port_data[197]$_DFF_P_/D
    hold/mbist/FF     0.011336 ns  u_reg_block.req_word[6]$_DFFE_PP_/QN to u_reg_block.req_word[5]$_DFFE_PP_/SI

Both levels of the build of commit 5f4efaa are so signed off.

A partition run and a top run need about 20 and 16 GB each, with up to 2.5 GB for each timing session, and the machine has
47 GB, so the two whole runs cannot share it.

``.ci/run`` on a clean clone of the same tree as commit 5f4efaa (before
the commits that only add records, documents and the unrun proof of
mutant 15), with an empty home folder, ``THREADS=4`` and
``SIGNOFF_JOBS=4``, ran from 00:38 to 02:16 and ended with ``19 passed, 0
failed``; the run on a clean clone of commit a9fecf5, before the read table
change, had ended the same way at 00:29. CI on a clean clone of commit
ea3632c then failed on the bad copy of the partition's mutant 30, whose
bounded search ran out of its 900 s (run record ``mutant-survivors``,
section 3); with the search's solver changed, ``.ci/run`` on a clean clone
of commit 3708b07, the same way, ran from 07:08 to 08:38 and ended with
``19 passed, 0 failed`` (that bad copy refuted in 112 s).

7 Open
======

* The induction proof of the checker of section 1 on the changed read table
  (``python3 tests/mutants/prove.py --out-dir /tmp/m15 rsm_top-15``) ran
  out of its 900 s and decided nothing, and again with ``--timeout 10000``
  (from 06:40 to 09:26, ``DONE (TIMEOUT, rc=8)``), so the top's mutant 15
  stays unproved and is not among the proofs that ``make check-mutants``
  runs.
* Three gcell edges at the top and one in the partition are one track over
  the adjusted capacity, with free tracks.
