.. ===========================================================================
.. top-sram-rails.rst : the top's grid built again once its cells are placed
.. ===========================================================================

==========================================
Run record: top SRAM rails after placement
==========================================

The signed-off build of commit d8b3454 left the rail along the upper and
lower outline of four top SRAMs without a via stack over the macro's width,
and 7 gcell edges over the adjusted capacity at global route. The builds of
commits e55f45d and d14dc40 each mended one of the two and were not signed
off (run record ``top-cell-padding``). This record gives the build of
commit a9fecf5, which takes both changes in another order, its checks and
its sign-off. The RTL, the benches, the constraints and the partition's
layout are unchanged.

1 Change
========

The top's grid definitions move from the grid stage's script into
``flow/rsm_top/grid.tcl``, which reads the halo above and below each spine
SRAM from a variable. The grid stage builds the grid with the full halo of
1.08 um, as before. The placement stage, once the cells are legalised,
removes the grid and builds it again with a halo one row (0.27 um) less
above and below each SRAM (``placed_grid_halo_y`` in the top's
configuration), which brings the core's M5 straps and their via stacks to
the rail along the macro's outline. The padding of five pin-dense masters
in the top's placement (commit e55f45d) comes back with it. The partition's
configuration sets neither.

The grid stage's log names the four rails without a via stack over two
strap pitches (below ``g_dir[0]`` and ``g_dir[1]`` at y = 223.55 um, above
``g_pos[0]`` and ``g_pos[4]`` at y = 31.31 um, all VSS); the placement
stage's grid names none, and both supply nets are connected in full. On the
grid stage's database, the grid built again with the narrower halo has 84
more shapes than with the full halo (248,090 against 248,006), by a count
of the supply nets' wires in a session of its own.

Built with the narrower halo ahead of placement (commit d14dc40), the grid
had moved the placement, which then missed setup by 34.6 ps at global
route and left one edge over capacity. Built after placement, it leaves the
cells where the grid with the full halo put them: the placement stage's
components equal those of the flow of commit e55f45d, run to placement in a
build folder of its own. The clock-tree stage differs a little (65,532
cells against 65,522, setup -31.8 against -32.9 ps), and from there on the
build is a new one.

``make THREADS=4 gds views`` on commit a9fecf5 gave the top's layout; the
partition's layout, views and GDS equal those of the build of commit
d8b3454 byte for byte.

2 Flow results
==============

The figures come from the flow's stage reports (setup at the slow corner,
hold at the fast one). Those of the builds of commits d8b3454 and e55f45d
are from run record ``top-cell-padding``.

=================================== ================ ================ ================
Figure                              d8b3454          e55f45d          a9fecf5
=================================== ================ ================ ================
Rails beside an SRAM without via    4                4                0
stacks
Gcell edges over capacity, first    1                0                4
route
Gcell edges over capacity, after    7                0                1
the repair
Setup, hold at global route         -0.9, +5.1 ps    -0.6, +5.1 ps    -1.0, +5.0 ps
Flow's final setup, hold            +0.5, +6.2 ps    +1.3, +8.5 ps    +2.1, +8.4 ps
Router violations                   0                0                0
Cells at the top, buffers           66,692, 6,716    67,271, 7,386    66,655, 6,694
Cell area                           10,153.4 um2     10,232.8 um2     10,213.3 um2
SLVT share of the top's cells       10.06%           10.27%           10.91%
=================================== ================ ================ ================

The first route's four edges are three horizontal edges side by side at
x = 245.1 to 246.8 um, y = 184.1 um (capacity 7, usage 8) and one at
x = 254.2 um, y = 202.4 um, all in the spine's west inner channel. After
the repair one edge is left, vertical, at x = 267.9 um, y = 363.7 um
(capacity 26, usage 27), with free tracks. Section 5 gives the tries
against it.

3 Own checks
============

Each check ran on the build with ``THREADS=4``, one after the other, while
the partition's and the top's whole sign-off runs shared the machine, and
passed.

=========================== ==========================================================
Check                       Result
=========================== ==========================================================
``make check-floorplan``    15 checks partition, 16 top
``make scan-check``         shift 16 of 16 and 72 of 72 chains
``make check-x``            4 and 9 control outputs known from edge 4 after reset to
                            edge 320
``make check-vt``           SLVT 10.70% partition, 10.91% top, 10.73% over the design
``make equiv``              both final netlists equal to the RTL
``make check-flat``         8 of 8: setup +9.7 ps at SS in func and mbist, 0.0 ps in
                            shift and capture; hold +8.4 ps at FF in func and mbist,
                            +3.7 ps in shift and capture
``make check-clocks``       2 of 2; flat imbalance -3.8 to -0.6 ps at SS, -4.0 to
                            +4.6 ps at FF
``make check-mbist-gate``   82 macros pass March C- in 40,966 cycles on the routed
                            netlist
=========================== ==========================================================

The worst flat hold path in shift and capture runs from the input port
``axi_wvalid`` to its register on ``scan_clk`` (+3.7 ps); the build of
commit d8b3454 had +7.7 ps there. The document "Jelep-RSM own checks",
sections 7.6 and 9.3, gives the other figures of this build.

4 Sign-off
==========

The partition's whole run (``signoff run signoff/map_engine.toml -j 6``,
from 21:24) and then the top's (``signoff run signoff/rsm_top.toml -j 8
--record``, from 22:10) ran side by side with the own checks and the tries
of section 5. At 22:21 the machine ran out of memory and its kernel stopped
the partition's run, after its ``gatesim`` check and before its ``ir``,
``drc`` and ``routing`` checks had ended; the partition's run therefore has
no verdict. Every check of the top's run that ended passed::

    PASS  slack        84 of 84 items passed, 5115 s
    PASS  corners      17 of 17 items passed, 5119 s
    PASS  ir           2 of 2 items passed, 5190 s
    PASS  drc          3 of 3 items passed, 6377 s

The 18 other checks that ended passed as well, and ``rebuilt``, ``frozen``
and ``antenna`` were not applicable.
The worst setup slack of its timing reports is +11.9 ps at SS in ``func``
and ``mbist`` and the worst hold slack +8.2 ps at FF in every mode. The
drop reads 1.51% on VDD and 1.53% on VSS (10.7 mV), against 2.70% on VSS
for the build of commit e55f45d and 1.36% for that of commit d8b3454.

The top's run was stopped at 00:37, before its ``routing``, ``levels`` and
``record`` checks had ended, because its ``levels`` check needs the
partition's run to say PASS, and because two whole runs beside each other
had filled the machine's memory. The build of commit a9fecf5 is therefore
not signed off, and ``runs/signoff.csv`` has no row of it.

5 The edge left at global route
===============================

Three tries ran on the clock-tree database of this build, in a session of
their own that repeats the global-route stage: the first route with up to
100 rounds, the first route with the router's early end off, and four
rounds after each route in which every net over an edge was disconnected
from one input pin and connected again inside an incremental route. Each
left the same edges: four after the first route and the one at x = 267.9
um after the repair. The router ends its rounds once no edge is short of
tracks, and the rerouted nets took the same gcells again. Nothing was
changed in the flow.

6 Outcome
=========

The grid change does what it was made for: no rail beside an SRAM is
without via stacks, and the drop on VSS fell from 2.70% to 1.53% on the
placement of commit e55f45d. The top leaves one gcell edge over the
adjusted capacity (seven in the build of commit d8b3454). The build was
overtaken by the read table change of commit 5f4efaa, whose build takes
the same flow (run record ``read-table-restart``).

Open items:

* One gcell edge at the top and one in the partition are one track over
  the adjusted capacity, with free tracks.
* The build's whole sign-off did not end (section 4).
