.. ===========================================================================
.. partition-ir-drop.rst : partition grid density and port buffers
.. ===========================================================================

=============================
Run record: partition IR drop
=============================

A whole sign-off run of the five-lane ``map_engine`` (run record
``lanes-five``) failed two checks. At 173.9 mW, with each net fed over its 37
M6 pin shapes, the static drop was about three times the partition's share:

::

    drop/VDD      1.1269 % (at most 0.4), 7.89 mV at clkbuf_4_5__f_clk (42.93, 129.33)
    drop/VSS      1.3211 % (at most 0.4), 9.25 mV at clkbuf_4_1__f_clk (57.51, 11.88)
    port_buffers  3 ports meet logic with no buffer or pad between: clear_done, dec_valid, hit_ready

Each of the three outputs is a register gated with the synchronized reset, and
the gate drove the port directly.

Where the drop sat
==================

The grid had an M5 strap of each net every 5.4 um, joined to the M1 and M2
rails by a via stack of 3, 2 and 2 cuts (about 20 ohm) at each crossing. The
rails are 0.018 um wide and come to 28 ohm/um together, and the largest clock
buffers (``BUFx12`` to ``BUFx24``) draw about 70 uA each. The average drop was
0.5 mV. Every worst cell of the sign-off maps sat on a rail far from its
stack, in three kinds of place:

* Rails that end at an SRAM's halo ran up to 5.2 um past their last stack
  (1,974 rail pieces on VDD and 1,653 on VSS lay over 2.8 um from one). At
  ``clkbuf_4_5__f_clk`` the rail read 2.25 mV at its stack (x 39.37 um) and
  7.89 mV at the buffer 3.5 um on, so three quarters of the drop lay in the
  rail.
* The VSS rail along the lower edge of the bottom banks and the outer edges of
  the seed logs (y 11.88, 74.52 and 122.04 um) had no stack under the macro's
  width. The core straps stop at the SRAM grid's halo, and a stack on a rail
  that lies on the halo's edge would enter it, so it was left out. The rail
  at y 11.88 um hung 27 um between stacks and read 8.6 mV in its middle.
* Inside full spans a clock buffer halfway between stacks 5.4 um apart read up
  to 3.8 mV, which alone misses the limit.

The variants were compared with the router's ``analyze_power_grid`` on the
routed database, the grid rebuilt on the same placement for each. Every
instance took its power from the sign-off run's power report (each SRAM with
the specification's estimate on top), and the layers took the kit's sheet and
cut resistances. This model joins M1 to M2 only every 0.73 um and reads 1.1 to
1.4 times the sign-off figure. The routing cost was read from a global
route of the clock-tree database on each grid, with the flow's layer
adjustments and no repair. On the 2.16 um grid below, stacks of no resistance
took 28% off the worst drop, M5 and its vias to M6 7%, and rails of no
resistance 45%.

The table gives the variants. Every row but the first also has short straps
at the rail ends next to the SRAMs and the SRAM grid's halo a row smaller
above and below.

======================================= ======== ======== ========== ========
Grid                                    VDD      VSS      M3 tracks  Overflow
                                        % model  % model  at route
======================================= ======== ======== ========== ========
As committed, M5 every 5.4 um           1.39     1.86     852,758    0
M5 every 5.4 um                         0.77     0.93     —          —
M5 every 2.7 um, SRAM M5 every 1.08 um  0.49     0.40     783,919    12
M5 every 2.16 um, SRAM M5 every 2.16 um 0.45     0.46     761,509    27
M5 every 2.16 um, SRAM M5 every 1.08 um 0.45     0.34     761,509    31
M5 every 1.8 um, SRAM M5 every 1.08 um  0.40     0.37     739,398    59
======================================= ======== ======== ========== ========

The drop falls slowly below a pitch of 2.16 um while the overflow doubles,
and an SRAM strap pair every 2.16 um left a seed log's supply pin as the worst
point (3.2 mV in the model).

Fix
===

``flow/map_engine/pdn.tcl`` now puts an M5 strap of each net every 2.16 um,
VDD and VSS interleaved 1.08 um apart, so that no cell lies more than 1.08 um
of rail from a stack. Each row end, at the core's edges and a halo short of
each SRAM, gets a strap of the net whose last strap stands farther in, and
one of the other net inside it where that one's own stands more than two
slots in. The SRAM grid's halo is a row smaller above and below, so that the
outermost rail there gets its stacks, and the SRAM straps stand a pair every
1.08 um, because each SRAM draws up to 7 mW. The M6 straps, the partition's
pins, are unchanged.

``flow/place.tcl`` gives every port of a level that names a port buffer
(``map_engine``: ``BUFx4_ASAP7_75t_R``; the top names none) its own buffer
after global placement: an input whose loads are not a lone buffer or
inverter gets one ahead of them, and an output that logic drives one behind
the gate. The buffers are kept against repair (``set_dont_touch``).

Runs
====

Each run was ``make map_engine-gds`` at 4 threads in a build folder of its
own, about 3 minutes, and the last two were signed off with ``--only
power,ir,electrical,slack``.

The first run had the 2.16 um lattice, the rail-end straps that the grid
builder offers next to macros, the smaller halo, the SRAM straps at 1.08 um
and buffers on the outputs only. The model read 0.66% on VDD at
``clkbuf_leaf_278_clk`` (193.89, 197.37): the rails also run to the core's
west and east edges, which the builder's rail-end straps leave alone, and the
VDD rails there ended 1.7 um past the last VDD strap. The second run added
straps at both core edges. Sign-off passed both nets (0.295% and 0.270%) and
every port. That rail-end option belongs to the router alone, so the third
run replaced it with the flow's own straps at every row end, core edges
included. Sign-off then read 0.309% and 0.369%, but ``dec_ready`` met logic:

::

    drop/VDD      0.30871 % (at most 0.4), 2.16 mV at clkbuf_4_3__f_clk (32.778, 73.71)
    drop/VSS      0.36929 % (at most 0.4), 2.58 mV at _122423_ (32.94, 73.44)
    port_buffers  1 ports meet logic with no buffer or pad between: dec_ready

At placement nearly every input drives logic directly, and hold repair later
puts a buffer behind most of them. In the third run ``dec_ready`` drove the
OR gate of the ``dec_data`` load enable with no buffer ahead of it. The port
buffers were then extended to inputs, as described above. That change was
taken through placement only (287 port buffers, worst flip-flop path +10.2 ps
against +9.9 ps), not routed or signed off.

The sign-off figures before and after are listed below. "Before" is the whole
run of the committed flow, the others are the second and third runs.

=============================== ======================== ======================== ========================
Figure                          Before                   Second run               Third run
=============================== ======================== ======================== ========================
Drop, VDD                       1.127% (7.89 mV)         0.295% (2.06 mV)         0.309% (2.16 mV)
Drop, VSS                       1.321% (9.25 mV)         0.270% (1.89 mV)         0.369% (2.58 mV)
Average drop, VDD and VSS       0.51 mV                  0.16 mV                  0.16 mV
Ports meeting logic             3                        0                        1 (``dec_ready``)
Power                           173.9 mW                 174.3 mW                 174.5 mW
Setup slack, func, slow         +28.4 ps                 +26.6 ps                 +22.9 ps
Output setup slack, func, slow  +95.1 ps                 +100.6 ps                +90.4 ps
Hold slack, worst               +10.5 ps                 +9.8 ps                  +12.0 ps
=============================== ======================== ======================== ========================

The flow's own figures of the same runs follow, in the style of the summary
table in ``runs.rst``.

=============================== =========== ========== ========== ==========
Figure                          Committed   First run  Second run Third run
=============================== =========== ========== ========== ==========
Worst flip-flop path, slow      +21.5 ps    +23.5 ps   +23.8 ps   +19.1 ps
Hold WNS, fast                  +10.4 ps    +12.4 ps   +12.3 ps   +12.2 ps
Overflow at global route        1           6          6          12
Router violations               0           0          0          0
M3 tracks at global route       852,758     —          759,414    756,544
M5 tracks at global route       927,488     —          740,055    730,379
Cell area, um2                  12,906.8    12,988.3   12,943.5   12,986.0
Utilization                     65.9%       66.1%      66.0%      66.1%
=============================== =========== ========== ========== ==========

The denser lattice and its stacks cost 11% of the M3 tracks and 21% of the
M5 tracks, and M3 usage at global route rose from 36% to 44%. The overflow
of the third run is 12 tracks on 11 edges in the centre, between x 44 and
98 um, and detailed routing ended with no violation in each run. In the
third run the worst point of both nets lies at the ``BUFx24`` clock buffer
``clkbuf_4_3__f_clk``, about 1 um from the nearest stacks, and 1.5 mV of the
2.58 mV on VSS lies at the stacks and above them.

Left open
=========

Only power, ir, electrical and slack were run on the new layouts, and the
input buffers were not routed. The margin on VSS (0.369% against 0.4%) moves
with the placement of the clock buffers, between 0.27% and 0.37% in the two
signed runs. The top was not rebuilt: the partition keeps its 37 M6 pins of
each net, but its timing views change at every port.
