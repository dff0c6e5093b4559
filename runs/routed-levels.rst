.. ===========================================================================
.. routed-levels.rst : both levels through detailed routing and GDS
.. ===========================================================================

===========================
Run record: routed levels
===========================

Both levels were run from placement to GDS with the settings that the other
records arrived at: ``make gds views`` at 8 threads took 5 min 48 s for both,
with the partition's views written from its routed and extracted layout and
the top's floorplan reading them. The partition's stages took 22 to 31 s
each, the top's 13 to 47 s, and the top's GDS merge 41 s.

================================== ============== ==============
Figure (final stage)               map_engine     rsm_top
================================== ============== ==============
Setup WNS, slow corner             +14.6 ps [1]   +1.7 ps
Setup TNS, slow corner             0              0
Hold WNS, fast corner              +12.1 ps       +7.7 ps
Overflow at global route           4 tracks       2 tracks
Router violations                  0              0
Full check violations              0              0
Unrouted nets, wiring faults       0, 0           0, 0
Cells without taps and fillers     91,947         65,895
Cell area                          13,488.2 um2   10,258.1 um2
Utilization                        66.7%          84.8%
================================== ============== ==============

[1] Worst flip-flop path. The scan-in lockup latches borrow time and report
0.0.

The partition's clock tree has an insertion of 208 to 218 ps at the slow
corner, and its timing views give the top 216 to 236 ps from the clock pin
(``max_clock_tree_path``). At the top, the partitions' clock pins arrive at
about 202 ps (midway between early and late, slow corner), which puts their
registers at about 415 ps against the top registers' mean of 409 ps. At the
fast corner the two come within 10 ps.

A sign-off run of the partition alone (``--only slack,clocks,routing``, 39
minutes, most of it in the clock audit) read the same layout as follows.

================================== ============== ==============
Item                               Flow           Sign-off
================================== ============== ==============
Setup, func, slow corner           +14.6 ps       +21.0 ps
Hold, func, fast corner            +12.1 ps       +11.9 ps
Routing violations, opens, shorts  0, 0, 0        0, 0, 0
Clock latency, slow corner         208 to 218 ps  194 ps (mean)
Clock skew, port skew              —              19.3 ps, 9.1 ps
Clock slew at registers            38 ps (tree)   29.7 ps
================================== ============== ==============

Slack, clocks and routing passed every item and failed only on their pending
rows (``map_engine:slack``, ``map_engine:clocks``, ``map_engine:routing``),
which now have nothing under them. Setup and hold are on the same paths as
in the flow, hold within 0.2 ps and setup 6 ps better at sign-off.

A sign-off slack run of the top (``--only slack``, 17 minutes, partitions
timed by their views) passed every item and failed only on its pending row
``rsm_top:slack``.

================================== ============== ==============
Item (rsm_top)                     Flow           Sign-off
================================== ============== ==============
Setup, func, slow corner           +1.7 ps        +14.4 ps
Hold, func, fast corner            +7.7 ps        +7.7 ps
Setup, shift, slow corner          —              +419 ps
================================== ============== ==============

The top's clock, routing and electrical checks, flat timing across the
levels, and DRC and LVS of both GDS files were not run.
