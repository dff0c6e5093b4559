.. ===========================================================================
.. slvt-clock-tree.rst : clock trees of SLVT buffers at both levels
.. ===========================================================================

============================
Run record: SLVT clock tree
============================

With the AXI tree balanced, ``rsm_top`` still missed setup by 66 ps at global
route (TNS -16.3 ns). Grouped by start and end, the failing endpoints were 256
refill inputs into the index loader, 71 decision-ready paths, 64 partition
chain outputs into the top's chain ends and about 100 AXI to core paths. The
worst refill path shows the cause:

::

    721.3 ^ u_decision_collector.c1_data[28]$_DFF_P_/CLK  (reference, late)
    357.0 1078.3 v input external delay
    ... 9 hold buffers, 250 ps ...
    1296.8 ^ u_index_loader.port_data[74]$_DFF_P_/CLK      (capture, early)
    -71.4   slack (VIOLATED)

The port delays count from a register near the mean arrival, and the 5%
derates act on that register's clock path and the capture register's without
any common-path credit. On a 660 ps tree that costs about 65 ps at the slow
corner and 40 ps at the fast one, where hold repair then pads the path by
about 100 ps, 250 ps at the slow corner. The spread of the registers' own
arrivals was small (637 to 678 ps at the slow corner, midway between early
and late), so the tree was even but long. Its length comes from the
partitions' insertion delay of about 345 ps plus the core tree's way to their
pins.

The trees of both levels are now built from SLVT buffers only
(``clock_buffers``), as is the AXI balance chain, so that it tracks the tree
from corner to corner.

============================ ============= ============= =============
Figure                       RVT tree      SLVT tree     Change
============================ ============= ============= =============
Partition insertion, slow    345 to 351 ps 208 to 218 ps -37%
Partition setup WNS, routed  +9.6 ps       +14.6 ps      flip-flop paths
Top core arrival, slow       601 ps        415 ps        mean
Top setup WNS, global route  -66.4 ps      -4.9 ps
Top setup TNS, global route  -16,287 ps    -9.8 ps
Top hold WNS, global route   +0.8 ps       +5.2 ps       fast corner
============================ ============= ============= =============

Leakage of the clock buffers rises with the flavour. It was not measured;
the trees hold about 800 buffers at the partition and 900 at the top. The
partition's routed setup figure with the SLVT tree is from the final run,
after the repair on extracted wires that ``top-routed-repair.rst`` adds.
