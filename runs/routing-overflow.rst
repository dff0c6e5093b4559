.. ===========================================================================
.. routing-overflow.rst : global-route overflow of both levels, and the tries
.. ===========================================================================

===============================
Run record: routing overflow
===============================

The flow's global route of the build of commit 9bcb1af (and of 51e2cf0,
whose flow is the same) ends with gcell edges over the adjusted capacity at
both levels: 16 tracks on 15 edges in the partition and 62 tracks on 61
edges in the top. The router reports that every one of them still has free
tracks, so that no edge is short of tracks, and detailed routing ends with
no violation at either level. The flow counts these edges as overflow, and
by that count the target of no overflow at global route is not met. This
record gives where the edges are, the flow changes tried against them and
what each gave. None of the changes is in the flow.

1 Where the edges are
=====================

The adjusted capacity keeps part of each layer's tracks free for the
detailed router (half of M2, 30% of M3 and 20% of the layers above). The
figures below come from the congestion reports of the flow's global-route
stage (``7_groute_congestion.rpt``), the stage log and the top's routed
picture of the same build.

================= ============================================================
Level             Edges over the adjusted capacity
================= ============================================================
map_engine        15 edges (16 tracks), 11 vertical and 4 horizontal, spread
                  over the core with no cluster; by layer 2 tracks on M2, 6
                  on M3, 3 on M4 and 5 on M5. The tightest gcells are at
                  105% of what detailed routing can fill.
rsm_top           61 edges (62 tracks), all in the spine's west channel
                  between the west SRAM column (east edge at x = 247.3 um)
                  and the first directory SRAM (west edge at x = 263.6 um).
                  45 are horizontal: 23 inside the column's east edge
                  between y = 177 and 198 um, 21 along the directory SRAM's
                  west edge between y = 252 and 360 um, one between them.
                  16 are vertical, in the channel between y = 195 and 330
                  um.
================= ============================================================

At the top, the horizontal edges inside the west SRAM column have a
capacity of 6 to 7 tracks, which is M6 alone: the SRAMs block M1 to M4, M5
and M7 run vertically, and the specification's routing limit ends the top
at M7. The nets over those edges that were read from the stage's database
run from logic in the spine's west channel to AND gates at x = 201 to
212 um, between the south-west partition and the column, which drive that
partition's ``hit_data`` ports; they cross the column near the upper end of
that partition's ports (y = 122 to 182 um on its east edge).

2 Tries
=======

Each try is one change on the flow of commit 51e2cf0, run from placement
(``make THREADS=4 route`` or ``THREADS=6``, in a build folder of its own).
The figures are those of the global-route stage report (setup at the slow
corner, hold at the fast one, in ps). None was carried further.

=================================== =========== ======== ======== ======== ======================================
Change                              Level       Overflow Setup    Hold     Outcome
=================================== =========== ======== ======== ======== ======================================
None (flow of 51e2cf0)              map_engine  16       0.0      +10.1    reference
None (flow of 51e2cf0)              rsm_top     62       +5.2     +6.9     reference
Second placement with               both        16, 62   as       as       the same results: the
``-routability_driven``                                  above    above    placer already makes room for wires
                                                                           unasked (every figure of every stage
                                                                           report the same; the layouts were not
                                                                           compared)
``-congestion_iterations 100`` on   map_engine  15       0.0      +10.0    the router stops after six rounds all
the first route, and a full                                                the same; at the top the full reroute
reroute after repair                rsm_top     92       -10.5    +1.5     undoes the repair's timing
Placer's routing aim 0.9 of         map_engine  1        0.0      +10.0    the partition's edges nearly go; the
capacity (default 1.0)                                                     top's move within the west channel
                                    rsm_top     51       +1.1     +6.5
Routing aim 0.85                    map_engine  1        0.0      +10.0
                                    rsm_top     74       +1.1     +5.0
Routing aim 0.9, top 0.8            rsm_top     38       -42.3    +8.7     fewer edges, a setup miss of 42 ps
Routing aim 0.9 and top placement   rsm_top     123      +0.8     +4.7     the spread cells' longer wires crowd
density 0.45 (from 0.60)                                                   the south spine at y = 120 um
Partition ports at least 0.432 um   map_engine  12       0.0      +10.2    the top's first route has 18 edges;
apart (nine M4 tracks), so that                                            the repair after it and its
they spread over the edge           rsm_top     136      +3.8     +8.0     incremental reroute leave 136
SRAM pitch in both columns of       rsm_top     42       -200.3   +10.9    20 edges at the first route; only 2
the top's spine raised from                                                horizontal edges are left, 40 vertical
86.40 to 101.52 um (gaps of 17.5                                           ones stay in the west channel. The
um, the spine's 16.2 um gap                                                lowest SRAMs sit 30 um further south,
rounded up to the macro grid)                                              and the memory-test write data to
                                                                           them miss by up to 200 ps (-54.3 ps
                                                                           already after the clock tree)
=================================== =========== ======== ======== ======== ======================================

The partition's run with the routing aim 0.9 and the full reroute was taken
through detailed routing: 0 router violations, setup 0.0 ps (the scan-in
lockup latches), hold +12.0 ps, cell area 13,063.9 um2 against 12,999.7.

3 Outcome
=========

The top's edges come from its floorplan and from the repair after global
route, not from a setting that the tries reached. The crossings over the
west SRAM column have M6 alone, and the placer's aim only moves the edges
along the channel. In every top run the first route ends with far fewer
edges (14 in the reference, 18 to 94 in the tries) than the route after the
repair on global-route wires: in the reference that repair inserts 1,145
buffers on long wires and resizes 7,977 cells, and the incremental route
then starts from 3,192 tracks over and ends at 62. Spreading the
partition's ports over its edge alone did not remove them. Wider gaps
between the column's SRAMs remove the horizontal edges, as the count of
M6 tracks over the column foretold, but leave the vertical ones and cost the
memory-test write paths 200 ps. The next tries are those gaps with the
memory-test write data registered nearer the columns, and repair at
placement that leaves less to the repair after global route.
Each changes the signed-off layout of both levels and needs both whole
sign-off runs again, so the item is left open. The partition's edges go
nearly to zero with a routing aim of 0.9, which also changes its
signed-off layout and is left open with the rest.
