.. ===========================================================================
.. top-cell-padding.rst : room beside the top's pin-dense cells, SRAM rails
.. ===========================================================================

=================================================
Run record: top cell padding and SRAM rail feed
=================================================

The build of commit d8b3454 left 7 gcell edges over the adjusted capacity at
the top's global route, one after the first route and six more after the
repair on global-route wires (run record ``routing-overflow``, section "The
top after the clock balance"). The tries against them and the reason for
the first change below are in that record, section "Pin-dense clusters".
This record gives the two builds that followed, their checks and their
sign-off. Neither passed, and commit 573bee8 takes the flow back to that of
the build of commit d8b3454, which stays the signed-off build (section 5).
The RTL, the benches, the constraints and the partition's layout are
unchanged in all three.

1 Changes
=========

Commit e55f45d gives every instance of five masters one site of room on
each side in the top's placement stage (``padded_cells`` and
``cell_padding`` in the top's configuration): AND5x1 and OR5x1 (1,035 and
573 instances in the synthesized netlist), AO222x2 (242), AO332x1 (650)
and AO332x2 (none). The padding acts in the placement stage alone; the
later stages legalise without it. The partition's configuration names no
padded cells.

The top's whole sign-off of that build failed one check, the static drop
on VSS (section 4). The worst point was a clock buffer (BUFx12f) in the row
along the lower edge of the directory SRAM ``g_dir[0]``, at x = 285.3 um,
y = 223.6 um. The top's SRAM grid had the full macro halo of 1.08 um on all
sides, so that the via stacks of the rail along the macro's outline fell
inside the halo and were left out: the core's M5 straps ended 0.5 um short
of that rail, which was fed only from beyond the macro's ends, 10 um and
more away. The partition's grid already gave its SRAMs a halo one row less
above and below (run record ``partition-ir-drop``). Commit d14dc40 does
the same at the top. Its grid changes the placement too, since the placer
reads the grid's blockages, and the padding stays.

The router's own drop analysis, run on each build's final database with the
sources on the straps, read 2.68% on VSS at the same buffer for commit
e55f45d (sign-off read 2.70%) and 1.59% for commit d14dc40, whose worst
point is a clock buffer west of ``g_dir[0]`` at 10.0 mV. That analysis
serves only for the comparison.

In both builds the partition's layout, views and GDS equal those of the
build of commit d8b3454 byte for byte, so its sign-off of that build
stands. ``make THREADS=8 gds views`` on each commit gave the same top DEF
and views as the try in a build folder of its own, and the same GDS but for
its date stamps.

2 Flow results
==============

The figures come from the flow's stage reports of each build (setup at the
slow corner, hold at the fast one).

=================================== ================ ================ ================
Figure                              d8b3454          e55f45d          d14dc40
=================================== ================ ================ ================
Gcell edges over capacity, first    1                0                2
route
Gcell edges over capacity, after    7                0                1
the repair
Setup, hold at global route         -0.9, +5.1 ps    -0.6, +5.1 ps    -34.6, +5.3 ps
Flow's final setup, hold            +0.5, +6.2 ps    +1.3, +8.5 ps    +0.6, +10.8 ps
Router violations                   0                0                0
Cells at the top, buffers           66,692, 6,716    67,271, 7,386    69,805, 9,897
Cell area                           10,153.4 um2     10,232.8 um2     10,354.2 um2
SLVT share of the top's cells       10.06%           10.27%           9.00%
=================================== ================ ================ ================

The build of commit d14dc40 leaves one edge one track over the adjusted
capacity, with free tracks, at x = 252.5 um, y = 260.5 um in the spine's
west inner channel. Four rounds of rerouting the nets over it, tried on the
same clock-tree database, left it in place (run record ``routing-overflow``,
section "Pin-dense clusters"). Its worst setup path
at global route, from the memory test controller's ``element[1]`` register
to the position-list SRAM ``g_pos[0]``, was repaired after detailed
routing. The die, the core and the macros are
unchanged, and the M8 and M9 straps under the bumps as well, so the bump
feed points were not written again.

3 Own checks
============

Each check below ran on each build with ``THREADS=4``, one after the other,
and passed.

=========================== ======================================= =======================================
Check                       e55f45d                                 d14dc40
=========================== ======================================= =======================================
``make check-floorplan``    15 checks partition, 16 top             the same
``make scan-check``         136,855 and 128,300 items; shift 16 of  the same
                            16 and 72 of 72 chains
``make check-x``            4 and 9 control outputs known from      the same
                            edge 4 after reset to edge 320
``make check-vt``           SLVT 10.70% partition, 10.27% top       10.70% partition, 9.00% top
``make equiv``              both final netlists equal to the RTL    the same
``make check-flat``         8 of 8: setup +10.3 ps at SS in func    8 of 8: setup +2.4 ps at SS in func
                            and mbist; hold +8.5 ps at FF in func   and mbist; hold +10.8 ps at FF in func
                            and mbist, +6.7 ps in shift and         and mbist, +4.0 ps in shift and
                            capture                                 capture
``make check-clocks``       2 of 2; flat imbalance -4.7 to -1.6 ps  2 of 2; flat imbalance -8.9 to -2.8 ps
                            at SS, -6.2 to +3.9 ps at FF            at SS, -3.5 to +7.4 ps at FF
``make check-mbist-gate``   82 macros pass March C- in 40,966       the same
                            cycles on the routed netlist
=========================== ======================================= =======================================

In shift and capture, flat setup is 0.0 ps in both builds, that of the
partitions' scan-in lock-up latches. The worst flat setup path of commit
d14dc40 runs from the memory test controller's ``element[2]`` register to
the position-list SRAM ``g_pos[4]`` (+2.4 ps), and its worst hold path in
shift and capture from ``axi_rresp[1]``'s register to its port on
``scan_clk`` (+4.0 ps).

4 Sign-off
==========

Each build's top was run whole with ``signoff run signoff/rsm_top.toml -j
8 --record``, beside the partition's whole run of the build of commit
d8b3454 under ``build/signoff/map_engine``, which judges the same partition
GDS.

The run on the build of commit e55f45d (16:21 to 17:58) ended::

    FAIL  ir           1 of 2 items passed, 4417 s
            fail drop/VSS: 2.698 % (at most 2), 18.9 mV at clkbuf_6_0_0__022145_ (285.336, 223.56)
    PASS  routing      6 of 6 items passed, 5057 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL rsm_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its other figures: setup +11.7 ps at SS, hold +8.5 ps at FF, 572.7 mW.

The run on the build of commit d14dc40 (from 18:37) failed its slack check
after 2,311 s::

    FAIL  slack        82 of 84 items passed, 2311 s
            fail setup/func/SS: -0.00081 ns (at least 0), u_mbist_ctrl.element[2]$_DFFE_PP_/QN to g_pos[4].u_sram.u_macro/wd_in[146]; 1 of 31719 endpoints miss, by 0.00081 ns in all
            fail setup/mbist/SS: the same path

Every other check that had ended by then passed (19 of them, ``drc``
included). The run was stopped at 19:37 before its ``ir``, ``routing``,
``levels`` and ``record`` checks had ended, because the build folder was
being rebuilt under it, so the drop of that build was not judged by
sign-off. The flow's final report had read +0.6 ps on this build and flat
timing +2.4 ps on the same path, so sign-off read it 1.4 ps later than the
flow.

A setup margin of 5 ps in the repair on extracted wires, tried on the same
routed database in a build folder of its own, reached +1.5 ps in the flow's
final report (the repair ended short of its target) and was not
taken further or run in sign-off.

5 Outcome
=========

Neither build was signed off, and both runs wrote their figures to
``runs/signoff.csv`` with ``--record``; commit 573bee8 restores that file
and the flow of commit a2100d0. ``make THREADS=12 gds views pictures`` on
it rebuilt the top with the figures of the build of commit d8b3454 (66,692
cells, 10,153.4 um2, flow setup +0.5 ps and hold +6.2 ps, 7 gcell edges over
capacity) and the same pictures byte for byte, so the whole runs of that
build (run record ``partition-clock-balance``) stand for the committed
flow.

Two items stay open:

* The rail along the upper and lower outline of each top SRAM has no via
  stack over the macro's width, because the top's SRAM grid keeps the full
  halo. The signed-off build has the same grid and read 1.36% on VSS, so no
  cell with the current of a large clock buffer sat on such a rail there,
  but any later placement can put one there. The change of commit d14dc40
  removes the gap and needs its setup miss closed before it can be signed
  off.
* The top's 7 gcell edges over capacity remain. The padding of commit
  e55f45d removed them on that placement, but it does not survive the grid
  change, after which one edge remained.
