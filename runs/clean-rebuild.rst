.. ===========================================================================
.. clean-rebuild.rst : make signoff from a clean checkout
.. ===========================================================================

=============================
Run record: clean rebuild
=============================

``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran on a fresh clone of commit
51e2cf0, with an empty build folder outside the clone, from 19:13 to 21:21.
It rebuilt both levels from the RTL to GDS and the partition's views, ran
the whole sign-off of the partition and then of the top, and then the own
checks. It ended with ``11 passed, 0 failed`` and both verdicts SIGNOFF
PASS. No other run shared the machine's memory with it, and two layout
tries of the record ``routing-overflow`` (4 threads) ran beside its first
hour.

1 Steps
=======

The table below lists the steps in the order that the target runs them.
The times come from the files that each step wrote.

======================== ============ ==========================================================
Step                     Result       Figures
======================== ============ ==========================================================
Flow and views           pass         both levels to GDS and the partition's views, 19:13 to 19:20
Partition sign-off       SIGNOFF PASS 28 passed, 19:20 to 20:03
Top sign-off             SIGNOFF PASS 29 passed, 20:04 to 21:18
Floorplan check          pass         15 checks partition, 16 top, all own checks 21:18 to 21:21
Scan check               pass         136,855 and 128,300 items; shift 16 of 16 and 72 of 72
Reset check              pass         4 and 9 control outputs known after reset
Flavour check            pass         SLVT 13.27% of 415,898 cells (13.85% and 10.19%)
Equivalence              pass         1,434 and 3,507 points, none failing or undecided
Flat timing              pass         8 of 8; setup +3.8 ps SS func, hold +7.0 ps FF
Clock trees              pass         2 of 2 corners
MBIST on routed netlist  pass         82 macros, March C- in 40,966 cycles
======================== ============ ==========================================================

The partition's verdict line reads:

::

    SIGNOFF PASS map_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the top's:

::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rsm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

2 What differs from the runs in the working repository
======================================================

The ``lock`` check was not applicable in this run: the clone stood where no
lock folder is beside it, so the limits were not compared with the locked
copy. The whole runs of the records ``partition-signoff`` and
``top-closure``, made in the working repository on the same sources,
compared them and passed. The top's ``record`` check compared this run's
figures with the top's rows of ``runs/signoff.csv`` (20 of 20), which the
first top run could only write.

The figures are those of the earlier passing runs: partition setup +26.7 ps
(func, SS), hold +9.3 ps (FF), 174.3 mW and 0.29% drop; top setup +11.0 ps,
hold +6.9 ps and 576.2 mW.

The final DEF and netlists of both levels are the same byte for byte as
those of the working repository's build of the same commit. The GDS files
differ only in the time stamps that the merge writes: rewritten without
time stamps, each pair is the same byte for byte.
