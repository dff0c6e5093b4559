.. ===========================================================================
.. top-closure.rst : from the top's first whole sign-off run to its last
.. ===========================================================================

=========================
Run record: top closure
=========================

The top's first whole sign-off run (run record ``top-signoff``) left three
checks open and did not reach ten others. This record lists each change made
for them, the run that judged it, and the top's last whole run.

1 Changes
=========

=============================== ========================================= ===========================================
Change (commit)                 Cause                                     Result
=============================== ========================================= ===========================================
TAP status request made         ``crossings``: the TAP loaded the MBIST   ``signoff run signoff/rsm_top.toml --only
two-phase and qualified by the  status copy at Capture-DR with no select  crossings``: every item passed. The top
synchronized acknowledge        that follows from the synchronized        bench's ``dr05`` run checks the protocol
(ddb7cce, bench 7478917)        acknowledge                               and was seen to fail on two faulty copies
Output port buffers and reset   ``electrical``: nine ports met logic      flow: setup +0.4 ps, hold +7.4 ps, router
branches (fc10583)              with no buffer. Flat timing then missed   DRC 0. ``make check-flat``: +15.3 ps of
                                by 24.8 ps from the core reset            setup at SS, +6.7 ps of hold at FF
                                synchronizer through the shared reset
                                tree's hold buffers to ``dec_valid``
Partition load of 103.3 mW at   the partition's 174.3 mW counts the       ``--only power,ir``: 576.8 mW, drop 1.92%
the top (0cc5b82)               SRAMs twice: 71.0 mW from their Liberty   (13.45 mV) against 2.0%. At 174.3 mW a
                                views and their 52 mW specification       partition the drop was 3.23%
                                figures, which by the specification they
                                draw alone
Clock port buffers (9bcb1af)    ``electrical`` of an interrupted whole    flow: setup +1.0 ps, hold +7.0 ps, router
                                run: ``clk`` entered the clock            DRC 0, 62 global-route overflow edges.
                                multiplexer's gate with no buffer         ``make check-flat``: +3.8 ps of setup at
                                                                          SS, +7.0 ps of hold at FF
=============================== ========================================= ===========================================

The interrupted whole run (build of commit fc10583) had passed lock, design,
size, bench, structure, coverage, equiv, grid, crossings, rtl, placement,
gatesim, parasitics, macros, slack, corners, lvs, power and ir when the
machine was shut down, and had failed electrical on the ``clk`` item alone.
Its report was lost with the machine's build folder; the lines above come
from its log as read during the run.

The clock port buffers add about 28 ps to the top's clock arrival (the clock
balance's target rose from 402.0 to 430.5 ps at SS), and the flat setup
margin fell from +15.3 to +3.8 ps. The worst flat path at SS in the
functional mode runs from a partition's reset synchronizer
(``u_engine2/u_reset_sync.stage2``) to a register of the top's hit dispatch;
paths inside the partitions keep +21.2 ps.

2 Last whole run
================

``signoff run signoff/rsm_top.toml -j 6 --record`` ran from 14:40 on the
build of commit 9bcb1af, after the partition's whole run on the same build
had passed (run record ``partition-signoff``). It took 153 minutes and wrote
the top's rows of ``runs/signoff.csv``. Its verdict is SIGNOFF PASS:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        18 of 18 items passed, 77 s
    PASS  size         2 of 2 items passed, 79 s
    PASS  structure    7 of 7 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 419 s
    PASS  crossings    16 of 16 items passed, 1038 s
    PASS  gatesim      24 of 24 items passed, 1211 s
    PASS  rtl          7 of 7 items passed, 1327 s
    PASS  power        5 of 5 items passed, 1636 s
    PASS  grid         7 of 7 items passed, 2345 s
    PASS  lvs          7 of 7 items passed, 2523 s
    PASS  placement    4 of 4 items passed, 3002 s
    PASS  parasitics   3 of 3 items passed, 3137 s
    PASS  electrical   25 of 25 items passed, 3137 s
    PASS  slack        84 of 84 items passed, 3146 s
    PASS  corners      17 of 17 items passed, 3146 s
    PASS  ir           2 of 2 items passed, 3238 s
    PASS  macros       15 of 15 items passed, 3470 s
    PASS  mutants      2 of 2 items passed, 6010 s
    PASS  exceptions   3 of 3 items passed, 8429 s
    PASS  constrained  33 of 33 items passed, 8430 s
    PASS  clocks       38 of 38 items passed, 8430 s
    PASS  sdc          41 of 41 items passed, 8432 s
    PASS  drc          3 of 3 items passed, 8812 s
    PASS  routing      6 of 6 items passed, 9184 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run gave 576.2 mW at the workload. Its figures from the reports:

============================== =================================================
Figure                         Value
============================== =================================================
Setup slack, SS                +11.0 ps in func and mbist, +376.3 ps in shift
                               and capture
Hold slack, FF                 +6.9 ps in every mode
Static drop                    1.92% VDD (13.5 mV), 1.89% VSS (13.2 mV)
============================== =================================================
