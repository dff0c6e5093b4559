.. ===========================================================================
.. lanes-five.rst : both levels rebuilt at five lanes
.. ===========================================================================

==========================
Run record: lanes five
==========================

After ``LANES`` was set to 5 (run record ``lane-count``) and the handshake
outputs were gated with their synchronized resets, both levels were rebuilt
from synthesis to GDS and views with ``make gds views`` at 8 threads, with
no change to the flow's settings.

The figures of the final stage are listed below, beside those of the last
eight-lane run (run record ``routed-levels``).

=================================== ============== ============== ============== ==============
Figure (final stage)                map_engine, 8  map_engine, 5  rsm_top, 8     rsm_top, 5
=================================== ============== ============== ============== ==============
Synthesized cells                   79,202         76,494         53,498         53,957
Placed cells, no taps or fillers    91,947         86,712         65,895         66,528
Setup WNS, slow, flop paths         +14.6 ps       +21.5 ps       +1.7 ps        +1.6 ps
Hold WNS, fast                      +12.1 ps       +10.4 ps       +7.7 ps        +7.4 ps
Overflow at global route            4              1              2              33
Router violations                   0              0              0              0
Cell area                           13,488.2 um2   12,906.8 um2   10,258.1 um2   10,348.8 um2
Utilization                         66.7%          65.9%          84.8%          84.8%
SLVT share                          21.7%          13.4%          —              14.2%
=================================== ============== ============== ============== ==============

The partition's outline shrank with its netlist, to a core of 193.54 x
196.56 um at 62.9% starting utilization, and the die to 568.84 x 412.56 um.
The top's global route reported 33 edges over its reduced capacity, against
2 before; detailed routing still ended with no violation, and the edges were
not examined further. The
worst flop path of the partition now runs between lane queues (19 cells);
the scan-in lockup latches borrow time and report 0.0.
