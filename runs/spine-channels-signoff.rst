.. ===========================================================================
.. spine-channels-signoff.rst : sign-off of the layouts with the wider spine
.. ===========================================================================

==================================================
Run record: sign-off with the wider spine channels
==================================================

Commit 4d49800 changed the layout of both levels (run record
``routing-overflow``, section 4): the top's spine channels are wider, the
scan ports of chains 8 to 39 moved to its north edge, the partition's placer
aims at 90% of the routing capacity, and no layout session buffers against
crosstalk. This record gives the sign-off of those layouts. The RTL, the
benches and the constraints are those of commit 3d1c03b.

``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran on a fresh clone of commit
4d49800, beside the lock folder and with an empty build folder outside the
clone, from 01:06. It rebuilt both levels from the RTL to GDS and the
partition's views (01:06 to 01:12) and ran the partition's whole sign-off
(SIGNOFF PASS, to 02:06). The top's whole run was then stopped, because its
``record`` check would compare the new die (241,808 um2) with the recorded
one (234,679 um2), more than the 2% that it allows. The steps that follow all
used the same build folder, and no layout was rebuilt.

1 Steps
=======

======================== ============== ===================================================================
Step                     Result         Figures
======================== ============== ===================================================================
Flow and views           pass           both levels to GDS and the partition's views
Partition sign-off       SIGNOFF PASS   29 passed, ``lock`` included; 01:12 to 02:06
Top sign-off with        SIGNOFF FAIL   28 passed, ``ir`` failed: its bump feed points were those of the
``--record``                            old die and lay on no M9 strap; ``record`` wrote the top's figures
                                        (02:16 to 03:39)
Bump feed points         written        ``flow/rsm_top/bumps.py`` on the routed grid: 43 bumps of each net,
                                        645 VDD and 627 VSS points (commit 1b71fe8)
Top sign-off             SIGNOFF PASS   30 passed, ``lock`` included; commit 1b71fe8, 03:44 to 05:10
Floorplan check          pass           15 checks partition, 16 top
Scan check               pass           136,855 and 128,300 items; shift 16 of 16 and 72 of 72
Reset check              pass           4 and 9 control outputs known after reset
Flavour check            pass           SLVT 10.79% of 417,743 cells (10.70% and 11.27%)
Equivalence              pass           both final netlists equal to the RTL
Flat timing              fail (listed)  6 of 8: setup -13.8 ps at SS in func and mbist on 83 endpoints;
                                        hold +2.5 ps at FF
Clock trees              pass           2 of 2 corners
MBIST on routed netlist  pass           82 macros, March C- in 40,966 cycles
======================== ============== ===================================================================

The own checks ran with ``make THREADS=4`` in the clone, beside the top's
run with ``--record``.

The partition's run ends:

::

    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS map_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the top's run with ``--record``:

::

    ERROR ir           0 of 2 items passed, 1354 s
            error drop/VDD: power.sources: ['M9', 26.605, 46.22] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 29.73, 96.22] lies on no wire of VSS
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rsm_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The feed points are generated from the routed grid and must be written anew
after every grid change; the floorplan change of commit 4d49800 moved the
bump grid with the die, and the points were not rewritten with it.

2 Top sign-off
==============

The top's whole run on commit 1b71fe8 (03:44 to 05:10, ``-j 8``) read the
same build and ended:

::

    PASS  ir           2 of 2 items passed, 2461 s
            note: static, with ideal supplies: VDD at the 645 points of power.sources; VSS at the 627 points of power.sources
    PASS  drc          3 of 3 items passed, 3114 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` check compared the figures that the run with ``--record``
had written (commit 1b71fe8), and ``lock`` compared the limits with the lock
folder. The drop is lower than before (1.51% against 1.92%) because the
feed points now follow the bumps of the wider die; no other figure of the
grid changed.

3 Figures
=========

Figures of the two passing runs on this build. Hold is the worst over the
modes (func, shift, capture, mbist); the top's worst hold is in shift and
capture, +7.5 ps in func and mbist.

=================================== ==================== ==================== ===========================
Figure                              Partition            Top                  Before (build of 9bcb1af)
=================================== ==================== ==================== ===========================
Setup, func, SS                     +12.2 ps             +2.6 ps              +26.7 ps, +11.0 ps
Hold, FF                            +12.3 ps             +3.9 ps              +9.3 ps, +6.9 ps
Static drop                         0.32%                1.51%                0.29%, 1.92%
Power at the peak workload          174.5 mW             572.8 mW             174.3 mW, 576.2 mW
Die                                 195.70 x 198.72 um   586.12 x 412.56 um   top 568.84 x 412.56 um
Cell area                           13,017.1 um2         10,270.0 um2         12,999.7 um2, 10,295 um2
Router violations                   0                    0                    0, 0
Gcell edges over capacity           1                    0                    16, 62
=================================== ==================== ==================== ===========================

The partition's setup at SS in shift and capture is 0.0 ps, that of the
scan-in lockup latches, as before. Its power counts its SRAMs twice (run
record ``partition-signoff``); the top loads each partition with 103.3 mW.

4 Flat timing
=============

Flat timing misses setup at SS in func and mbist by 13.8 ps, on 83
endpoints. The worst ten run from the ``refill_data``, ``ev_data`` and
``dec_ready`` input ports to the top's port registers; signoff/pending lists
the miss. The port budgets count from the mean clock arrival. At the top's
level that mean is 445.0 ps at SS, over the top's own registers, and the
flow's final report gives these paths +0.6 ps (``ev_data[26]``); flat timing
takes the mean over every register, the partitions' included, at 470.5 ps,
and the same paths lose 25 ps. The port registers' clock comes 50 to 70 ps
before the mean at SS and about 60 ps after it at FF, so their input paths
carry chains of up to nine hold buffers, which the fast corner still needs
in part: at the top's level ``refill_data[8]`` keeps 34.0 ps of hold slack
and ``ev_data[26]`` 56.2 ps. The build of commit 9bcb1af met flat setup by
3.8 ps.

One try was run and not kept: after detailed routing, the flow took hold
buffers off the ends of the input ports' chains while each chain kept 15 ps
of hold slack at the fast corner, and routed the touched nets again. It
removed 100 buffers with no router violation, and flat setup went from
-13.8 ps to -12.5 ps: 271 of the chains it left alone keep under 30 ps of
hold slack at the fast corner, where one buffer takes about 12 ps, so that
with 15 ps kept at most one could go. Closing these paths needs the port
registers clocked nearer the mean at both corners, or port budgets that the
level and flat timing read alike.
