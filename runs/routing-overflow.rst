.. ===========================================================================
.. routing-overflow.rst : global-route overflow of both levels, and the tries
.. ===========================================================================

===============================
Run record: routing overflow
===============================

Sections 1 to 3 hold the state before commit 4d49800: the flow's global
route of the build of commit 9bcb1af (and of 51e2cf0, whose flow is the same)
ended with gcell edges over the adjusted capacity at
both levels: 16 tracks on 15 edges in the partition and 62 tracks on 61
edges in the top. The router reported that every one of them still had free
tracks, so that no edge was short of tracks, and detailed routing ended with
no violation at either level. The flow counts these edges as overflow, and
by that count the target of no overflow at global route was not met. Those
sections give where the edges were, the flow changes tried against them and
what each gave; none of those changes is in the flow. Section 4 gives the
causes found later, the changes of commit 4d49800 and its result: no edge
over capacity at the top and one edge of one track in the partition.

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

4 Causes and fix
================

Three causes were read from the stage logs, the path reports and the
congestion reports of the global-route stage.

* The repair after global route buffered 840 nets (1,145 buffers), 789 of
  them nets into or over the partitions and memories that it sharpens against
  crosstalk from switching neighbours (message RSZ-9972 in the stage log).
  No limit of the specification or of sign-off asks for these buffers. Placed
  at the blocks' edges, they put the wires back into the spine's west
  channel, where the incremental route began at 3,192 tracks over capacity
  and ended at 62.
* Without those buffers, the half-cycle paths from the north partitions'
  ``scan_out`` lockup latches (open on the falling edge) to the top's
  chain-end flip-flops at the spine's south end missed setup by up to 35 ps
  at global route: the chain-end flip-flop stands beside its ``scan_out``
  port (design review DR-08), and those ports lay at the south end, up to
  400 um from the partition.
* The remaining edges lay in the two channels between the position-list
  columns and the directories, at the columns' pin edges and the
  directories' pin edges: 16.2 um wide, they hold most of the spine's logic
  and the pins of every top memory.

Each row below is a run of the flow from the floorplan or the placement,
with the changes of the rows above it unless the row says otherwise, in a
build folder of its own. Figures are those of the global-route stage report
(setup at the slow corner, hold at the fast one, in ps).

=========================================== =========== ======== ======== ========
Change                                      Level       Overflow Setup    Hold
=========================================== =========== ======== ======== ========
No crosstalk buffers in the repair after    map_engine  13       —        —
global route                                rsm_top     17       -35.4    +6.7
Scan ports of chains 8 to 39 at the         rsm_top     40       +8.7     +5.0
spine's north end
Placer's routing aim 0.9 at both levels     map_engine  1        0.0      +10.0
                                            rsm_top     49       +1.4     +9.6
Top's aim 1.0 again, the two inner          rsm_top     3        +13.8    +6.1
channels 4.32 um wider
The two inner channels 8.64 um wider        rsm_top     1        +2.2     +5.5
No crosstalk buffers in any layout          map_engine  1        0.0      +10.2
session, channels 4.32 um wider             rsm_top     2        +3.4     +5.3
The same, channels 8.64 um wider            rsm_top     0        -0.4     +5.2
(commit 4d49800)
=========================================== =========== ======== ======== ========

With the crosstalk buffers off in every session, the top's placement
stopped in the scan stitch: timing-driven placement had put an inverter pair
on the net of ``scan_in[11]``, and the stitch, which looked through buffers
only, found an inverter in place of the partition's ``scan_in`` pin. The
stitch now follows buffers and inverters to the pin and stops if it reaches
it through an odd number of inverters.

Commit 4d49800 holds the last row: every layout session sources a settings
file that turns the crosstalk buffering off, the scan ports of chains 8 to
39 lie at the spine's north end, the two inner spine channels are 24.84 um
wide (the top die 586.12 x 412.56 um, from 568.84), and the partition's
placer aims at 90% of the routing capacity. The top's placer keeps its
default aim, which gave 49 edges where 1.0 gave 40.

The partition's last edge
-------------------------

One edge of one track over the adjusted capacity is left in the partition,
with free tracks; it moves between runs (at x = 113.4, y = 186.4 um in the
build of commit 4d49800; at 83.2, 65.6 and at 96.3, 99.8 um in the runs
above). The router's first route already ends with it: the router's rounds stop once
no edge is short of tracks. Each try below ran with the routing aim 0.9 and
without crosstalk buffers in the repair after global route, at least, and
none was kept.

=============================================================== ========
Change                                                          Overflow
=============================================================== ========
``-congestion_iterations 100`` on the first route               1
Placement density 0.65 (from 0.70)                              5
Placement density 0.60                                          1
Routing aim 0.85                                                1
A second incremental route after the repair                     1
Placement padding of one site on each side of every cell        1
Placement padding of two sites                                  1
Half-density strips 3 um wide along every macro's pin edge,     5
during global placement only
The two seed logs 16.2 um apart (from 1.08)                     21
Row-end straps cut back to the rows that end beside them        7
The same, with a full route in place of the incremental route   4
after the repair
Row-end straps cut back, lattice 3 nm west onto the M3 tracks   6
The same, with a full route after the repair                    4
Placer seed 2, flow of commit 9dd899a                           1
Placer seed 3, flow of commit 9dd899a                           1
Placer seed 2, straps cut back and on the M3 tracks             5
Placer seed 3, straps cut back and on the M3 tracks             3
=============================================================== ========

The partition's grid has M5 straps every 1.08 um, each joined to the rails
by via stacks, which the drop limit of 0.4% set (run record
``partition-ir-drop``): that record's sparser grids left more overflow at
the time, and its drop was near the limit. The grid was not changed here.
The partition's target of no overflow is therefore not met by one track.

Row-end straps
--------------

In the build of commit 9dd899a the edge lies between the gcells at x =
113.43 to 114.00 um and 114.00 to 114.57 um, y = 186.39 to 186.96 um. It is
horizontal and on M2, the only horizontal layer over capacity in the first
route's layer table. The report gives it a capacity of 14 tracks, and the
guides over it hold 7 wires on M4, 5 on M6 and 2 on M2. The place is the
strip of rows above bank column 2, 1.6 um west of the column's outline and
1.8 um above bank 11. Three M5 straps stand there within 0.62 um: the
lattice's VSS strap at x = 113.70 um and the row-end straps at 113.98 um
(VSS) and 114.26 um (VDD), which serve the rows that end a halo short of the
column. The grid builder runs every row-end strap over the whole core
height, so that in the strips above and below the bank columns and past the
seed logs, where the rows run on, each rail gets a second and third stack
beside the lattice's.

The first change cut each row-end strap back to the rows that end beside it,
a quarter row past their outer rails: 16 straps, 370.8 um of M5 and 2,157
vias came off. The second moved the lattice 3 nm west (offset 0.297 um),
which puts each stack's M3 pads on an M3 track, so that every strap blocks
three M3 tracks where it blocked four. Both changes together are called
the new grid below. The derated resources at global route were as follows.

========================================= ========== ==========
Grid                                      M3         M5
========================================= ========== ==========
As committed                              756,544    730,379
Row-end straps cut back                   758,269    733,118
Cut back and on the M3 tracks             793,177    716,905
========================================= ========== ==========

On a fixed placement the new grid takes 29 to 39% off the overflow that
the router reports before its extra rounds, but the edges left when it
stops go either way. Each grid below was built again on the clock-tree
database of a run and routed without repair. The drop is that of
``analyze_power_grid`` at the slow corner with the default switching
activity and the sources on the M6 straps. It reads more than twice the
sign-off figure and serves only for the comparison.

============================== ======================= =========== ====== ======== ========
Placement                      Grid                    First round Edges  VDD drop VSS drop
============================== ======================= =========== ====== ======== ========
Flow of commit 9dd899a         as committed            970         2      0.83%    0.85%
                               cut back                992         0      0.83%    0.85%
                               cut back, on M3 tracks  692         0      0.84%    0.85%
Flow with the new grid         as committed            1,078       7      0.87%    0.67%
                               cut back                980         20     0.87%    0.67%
                               cut back, on M3 tracks  657         6      0.87%    0.67%
Placer seed 3, committed flow  as committed            972         0      0.77%    0.72%
                               cut back, on M3 tracks  604         3      0.80%    0.72%
============================== ======================= =========== ====== ======== ========

"First round" is the overflow in tracks that the router reports before its
extra rounds, and "Edges" the edges left when it stops. The stacks that
came off fed rails that run on to lattice stacks on both sides, so that no
cell lies farther than 1.08 um of rail from a stack. The model's VSS drop
does not move, and its VDD drop rises by 0.03 points at most, about 4% of
its value. The limit of 0.4% is therefore expected to hold (0.309% on VDD
and 0.369% on VSS in the last sign-off run of run record
``partition-ir-drop``), but no sign-off run was made on these grids. These
routes time the slow corner alone, and on the seed 3 placement the
committed grid ended with no edge where the flow's first route, timed at
both corners, left 2.

In the flow, however, the new grid gets a placement of its own, and every
run left more edges than the committed flow. The seed runs gave both global
placements ``-random_seed`` 2 or 3 in place of the default 1. The figures
below are those of the global-route stage report (setup at the slow corner,
hold at the fast one, in ps), with the edges of the first route beside them.

=============================================== =========== ======== ======== ========
Run                                             First route Overflow Setup    Hold
=============================================== =========== ======== ======== ========
Flow of commit 9dd899a                          2           1        0.0      +10.2
Row-end straps cut back                         2           7        0.0      +10.1
The same, full route after the repair           2           4        0.0      +10.0
Cut back, on the M3 tracks                      6           6        0.0      +10.1
The same, full route after the repair           6           4        0.0      +9.9
Placer seed 2, flow of commit 9dd899a           5           1        0.0      +10.1
Placer seed 3, flow of commit 9dd899a           2           1        0.0      +10.2
Placer seed 2, cut back, on the M3 tracks       6           5        0.0      +10.1
Placer seed 3, cut back, on the M3 tracks       4           3        0.0      +10.0
=============================================== =========== ======== ======== ========

With the straps cut back the corner edge is gone, and the edges left lie
elsewhere. Vertical edges stand in the gcell columns of lattice straps in
channel B, 3 to 4 um east of column 2's pins (x = 135.1 to 136.8 um, y = 160
to 172 um), and at the seed logs' pin edge near their gap (x = 91.8 to 96.9
um, y = 94 to 101 um). On the placement of the new grid, horizontal edges
also lie on M6 over bank 6 and in the gap below it (x = 45 to 54 um, y =
98.6 to 102.6 um).

The seed logs' pin edge recurs in five of the runs. Write-data nets that
feed both logs (``wd_in[54]``, for one) cross the gap between them beside
the pin edge, where the upper log's read data leave its lower end. The
placer's own estimate hardly changed with the grid (its last round read 1.139 against 1.140 of its aim
at the default seed, and 1.161 against 1.165 at seed 3), and the reason why
the new grid's placements route worse was not found. Neither change was
kept, and no run was taken to detailed routing.

The top after the clock balance
-------------------------------

The build of commit d8b3454, whose netlist and placement are those of
commit 4d49800 and whose clock tree stage sets the partitions' clock pins
and cuts back the scan clock's AXI chain (run record
``partition-clock-balance``), leaves 7 edges at the top one track over the
adjusted capacity, all with free tracks: two in the spine's west inner
channel (x = 247 to 249 um, y = 154 and 171 um) and five in a column
at x = 338 um, y = 192 to 195 um. The first route ends with one, and the
incremental route after the repair adds the rest. Detailed routing ends
with no violation. The build of commit ff08b85, with the partition pins set
but the chain not cut, had none. The section below gives the tries made
after it.

Pin-dense clusters
------------------

The tries below started from the databases of the build of commit d8b3454
and ran the flow of commit a2100d0 with one change each, in build folders
of their own: the rows marked "route" from the clock-tree database (the
global-route stage alone), the rows marked "place" from the scan database
(placement, clock tree and global route). "First" is the count of edges
over the adjusted capacity after the first route and "Edges" after the
stage; setup at the slow corner and hold at the fast one are those of the
stage report, in ps.

The nets over the top's first-route edge (x = 249.1 um, y = 153.9 um, on
M3 beside the west SRAM column) run over a cluster of 13 five-input AND and
OR gates and six AND-OR cells of six to eight inputs within 2 um of the
edge. The partition's edge after the repair in the route try with
row-end straps cut (x = 82.1 um, y = 74.7 um) lies in a field of about 60
AND-OR cells of five to seven inputs (AO32, AO33 and AO331).

=============================================== ====== ========== ===== ===== ====== ======
Change                                          From   Level      First Edges Setup  Hold
=============================================== ====== ========== ===== ===== ====== ======
None                                            route  rsm_top    1     7     -0.9   +5.1
100 rounds on the route after the repair        route  rsm_top    1     7     —      —
\                                                      map_engine 2     1     —      —
The nets over each edge left after the repair   route  rsm_top    1     1     —      —
rerouted, up to four rounds                            map_engine 2     1     —      —
The same, with the nets of every cell within    route  rsm_top    1     1     —      —
3 um of an edge, widening each round                   map_engine 2     1     —      —
The same, those rounds without timing weights   route  rsm_top    1     1     -0.9   +5.1
\                                                      map_engine 2     1     0.0    +10.2
A full route after the repair                   route  rsm_top    1     7     -20.3  +2.8
\                                                      map_engine 2     6     0.0    +9.2
Cells moved off a blockage 0.6 um round each    route  rsm_top    1     1     -2.2   +5.3
edge, widening each round                              map_engine 2     1     0.0    +10.3
The same, blockage 1.2 um                       route  rsm_top    1     11    -2.2   +5.3
Row-end straps cut back after the clock tree    route  map_engine 0     1     —      —
The same, nets rerouted as above                route  map_engine 0     1     0.0    +10.2
The same, full route after the repair           route  map_engine 0     5     0.0    +8.8
The same, cells moved off a 0.6 um blockage     route  map_engine 0     4     0.0    +10.2
One site of padding each side of AND5x1,        place  rsm_top    0     0     -0.6   +5.1
OR5x1, AO222x2, AO332x1 and AO332x2, nets              map_engine 10    4     0.0    +10.1
rerouted as above
The same, padding of AND5x1 and OR5x1 alone     place  rsm_top    2     2     -0.7   +1.4
\                                                      map_engine 6     4     0.0    +10.3
Padding of the five masters, row-end straps     place  map_engine 5     1     0.0    +10.0
cut back after the clock tree, nets rerouted
Padding of AO33x2, AO331x1 and AO332x1          place  map_engine 73    70    0.0    +10.1
Padding of those and the five masters above     place  map_engine 10    9     0.0    +10.1
Padding of AO33x2, AO331x1 and AO332x1, straps  place  map_engine 53    36    0.0    +10.0
cut back, nets rerouted
=============================================== ====== ========== ===== ===== ====== ======

Rerouting the nets over the edges that the repair's route leaves takes
the top from 7 edges to the first route's one, which no reroute, blockage
or full route removed. Padding the five masters at the top's placement
gave a first route and a stage with no edge; padding two of them gave 2,
so the result rests on the placement that the padding gives as much as on
the room itself. At the partition, which is placed at a density of 0.70
where the top is at 0.60, padding made more edges in every form, most with
the AND-OR masters of its own cluster (12,350 AO32x1 and 2,666 AO332x1
cells among 76,476).

Commit e55f45d took the padding of the five masters into the top's
placement stage alone (``padded_cells`` in the top's configuration); the
reroute rounds were not put in the flow, since with the padding the top had
no edge for them to act on. The partition's flow was unchanged and its
layout equal to that of commit 4d49800 byte for byte, so its one edge
stayed. The build of commit e55f45d had no edge over capacity at the top,
either after the first route or after the repair, and 0 router violations;
its results are in run record ``top-cell-padding``.

Its sign-off failed the drop limit on VSS at a rail along an SRAM's edge,
and commit d14dc40 gave the top's SRAM grid a halo one row less above and
below (same record). That grid changed the placement: its build left 2
edges after the first route and 1 after the repair (x = 252.5 um, y = 260.5
um, in the west inner channel), with free tracks and 0 router violations.
Four rounds of rerouting the nets over that edge, on the same clock-tree
database, left it as it was, so the top's target of no overflow is again
missed by one track. Neither build passed sign-off, and commit 573bee8
takes the flow back to that of the build of commit d8b3454, so the top's 7
edges and the partition's one stand as before (run record
``top-cell-padding``, section 5).

Crosstalk
---------

Sign-off has no crosstalk analysis, and after this change no layout session
buffers nets against it. Setup and hold are signed off on extracted wires;
the delay that switching neighbours add or remove is not analysed at either
level, and no margin is set aside for it.
