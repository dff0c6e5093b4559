.. ===========================================================================
.. partition-clock-balance.rst : partition clock pins and the scan AXI branch
.. ===========================================================================

===================================
Run record: partition clock balance
===================================

The top's tree builder hangs each partition's clock pin on a leaf buffer
beside the pin, at the end of a wire of 70 to 120 um from a branch buffer in
the middle of the spine, and times it by the insertion that the partition's
timing view states. In the build of commit 4d49800 that left the partitions'
registers behind the top's own flip-flops. The clock tree check gave these
imbalances between each partition's flip-flops and the top's, in flat
timing:

============= ============ ============
Partition     SS           FF
============= ============ ============
``u_engine0`` +17.9 ps     +16.0 ps
``u_engine1`` +24.2 ps     +22.0 ps
``u_engine2`` +2.2 ps      +1.0 ps
``u_engine3`` +13.5 ps     +11.6 ps
============= ============ ============

The port budgets count from the mean clock arrival over the registers. At
the top's own level the partitions are macros and that mean is the top's
flip-flops'. In flat timing it takes in the 60,716 partition registers as
well and lay 11.7 ps later at SS (436.6 against 424.9 ps), so that the input ports' paths to the
top's port registers, which meet setup at the level by under 3 ps, missed
it by 13.8 ps (signoff/pending of that build)::

    Startpoint: ev_data[26] (input port clocked by clk)
    Endpoint: u_ev_quantizer.port_data[26]$_DFF_P_
     470.5   ^ u_engine3/g_bank[9].u_bank.buffer_data[1][13]$_DFFE_PP_/CLK
     285.0   755.5 v input external delay
     ... nine hold buffers ...
     -13.8   slack (VIOLATED)

1 Partition clock pins
======================

The partition's views now state the mean insertion of its registers at
each corner (203.9 ps at SS, 138.2 ps at FF), in a file beside each timing
view that the same session writes. After the tree, the top's tree stage
brings each partition's clock pin to the top flip-flops' mean arrival at SS
less that insertion and less a lead of 9 ps. That is the amount by which
the partitions came later in flat timing of the routed build of commit
ff08b85 than the placement estimate had put them, read in a session of the
flat timing setup that listed every register's arrival. A late pin's leaf buffer is moved up its wire
and given the drive strength that comes nearest. When the pins stay late on
average, every other load of the branch nets above the partition leaves
gets one buffer ahead of it, which moves the top's flip-flops about 10 ps
later, and each pin is set once more. An early pin first gets a weaker
leaf, then buffers ahead of it while each one brings it nearer. The stage
report of the build of commit d8b3454 gives, in ps at SS on the placement
estimate:

============= ========== ========== ========= =========================
Partition     Before     After      Target    Leaf buffer
============= ========== ========== ========= =========================
``u_engine0`` 239.1      233.1      232.3     ``BUFx8_ASAP7_75t_SL``
``u_engine1`` 248.7      234.9      232.3     ``BUFx12f_ASAP7_75t_SL``
``u_engine2`` 224.2      237.4      232.3     padded by one buffer
``u_engine3`` 239.5      230.5      232.3     ``BUFx16f_ASAP7_75t_SL``
============= ========== ========== ========= =========================

``u_engine1`` cannot come earlier by its leaf alone: moving the leaf up
to 60% of the wire and stronger drives of the leaf, of its branch buffer
or of a repeater in the wire were tried, and 235.9 ps was the earliest.

2 Scan clock of the AXI registers
=================================

The first build with the partition balance (commit ff08b85) met flat setup
by 2.2 ps but missed hold in the scan modes at FF by 8.5 ps, on the AXI
inputs. At the top's level, in a session on the flow's extraction with the
shift constraints, the miss was 13.5 ps::

    Startpoint: axi_wvalid (input port clocked by scan_clk)
    Endpoint: u_reg_block.wvalid_q$_DFF_P_
     257.1   clock network delay (propagated)     launch, at the mean
     322.3   clock network delay (propagated)     capture
     -13.5   slack (VIOLATED)

In the scan modes the tester drives the AXI ports on ``scan_clk``, and the
AXI registers take it through their own root multiplexer. The tree builder
delays ``scan_clk`` ahead of that multiplexer by a chain of 16 buffers to
meet the core tree, and overshoots: in the build of commit 4d49800 the AXI
registers came 50 ps after the core registers on ``scan_clk`` at SS and
20 ps at FF, on the flow's extraction. The flow constraints time the AXI ports on ``axi_clk`` alone,
so their hold in the scan modes rested on the buffers of the functional
mode, and the layout of commit 4d49800 met it by chance (the sign-off gave
+3.9 ps in shift and capture).

Two tries gave ports a second budget on ``scan_clk`` in the flow
constraints, and neither was kept. Synthesis reads those constraints, so
each changed the netlist and the placement. With every functional port
timed so, the repair after detailed routing added 2,877 hold buffers. With
the AXI ports alone, the top tree's insertion grew by about 60 ps and the
top's global route left 2 edges over capacity.

The tree stage now cuts the chain back at FF until the AXI registers come
within 5 ps of a point 5 ps before the core registers on the placement
estimate. One buffer came out. Routing moves them 9 to 12 ps later, and in
the build of commit d8b3454 they end 8.8 ps after the core registers at FF
(289.4 against 280.6 ps), where both the inputs' and the outputs' hold keep
margin. Two buffers cut back, judged at SS, had left them 4.3 ps before the
core registers at FF after routing, and the AXI outputs then missed hold in
flat timing by 4.4 ps.

3 Results
=========

The figures below come from the flow's final reports, ``make check-flat``
and ``make check-clocks`` on each build.

=================================== ================ ================ ================
Figure                              4d49800          ff08b85          d8b3454
=================================== ================ ================ ================
Flat setup, SS, func and mbist      -13.8 ps         +2.2 ps          +6.0 ps
Flat hold, FF, func and mbist       +2.5 ps or more  +7.2 ps          +7.7 ps
Flat hold, FF, shift and capture    +2.5 ps or more  -8.5 ps          +7.7 ps
Flat imbalance of the partitions,   +2.2 to +24.2 ps —                -3.9 to +5.9 ps
SS
Flat imbalance, FF                  +1.0 to +22.0 ps —                +2.2 to +7.8 ps
Flow's final setup, hold            +0.6, +7.7 ps    +0.3, +7.2 ps    +0.5, +6.2 ps
Cells at the top, buffers           68,015, 7,656    67,144, 7,134    66,692, 6,716
Gcell edges over capacity, top      0                0                7
Router violations                   0                0                0
=================================== ================ ================ ================

Every run of ``make check-flat`` on the build of commit d8b3454 passed: setup
at SS +6.0 ps in func and mbist and 0.0 ps in shift and capture (the
partitions' scan-in lockup latches), hold at FF +7.7 ps in every mode. The
partition's layout is byte for byte that of commit 4d49800, since the
partition has no partition pins and no trimmed branch, and so are the top's
netlist and placement.

4 What is left
==============

The top's global route leaves 7 gcell edges one track over the adjusted
capacity in the build of commit d8b3454, all with free tracks and with no
router violation after detailed routing. The build of commit ff08b85 had
none, and the change between them lies only in the clock tree stage, so
the edges follow from the repair's new buffers rather than from a change
of the floorplan. A full route after the repair was tried before (run
record ``routing-overflow``) and left 92, so it was not run again. The
partitions still differ among themselves by up to 9.8 ps at SS in flat
timing, because ``u_engine1``'s pin comes no earlier, and their registers
come 2 to 8 ps after the top's at FF, where the partition's insertion is a
smaller share of the whole. Crosstalk on the moved clock wires is not
analysed, as for every other net.

5 Sign-off
==========

Both levels were run whole on the build of commit d8b3454, the partition
with ``signoff run signoff/map_engine.toml -j 5`` and the top with
``-j 8 --record``, side by side::

    PASS  slack        84 of 84 items passed, 1113 s
    PASS  ir           2 of 2 items passed, 1547 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS map_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's figures equal those of commit 4d49800: setup +12.2 ps at SS
in func (0.0 ps in shift and capture, the scan-in lockup latches), hold
+12.3 ps at FF, 0.32% of drop and 174.5 mW. The top's run passed every check
but ``levels``, because the partition's run had been written to a folder of
its own and the top looks for it under ``build/signoff/map_engine``::

    PASS  slack        84 of 84 items passed, 1931 s
    PASS  ir           2 of 2 items passed, 4038 s
    PASS  routing      6 of 6 items passed, 4790 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail map_engine: no run of its own has judged this GDS; see 'signoff help levels'

Its figures went to ``runs/signoff.csv``: setup +11.6 ps at SS in func and
mbist, hold +7.6 ps at FF in every mode, 1.51%
of drop on VDD and 1.36% on VSS, and 572.6 mW. With the partition's run
placed there, ``--only levels`` passed, and the top was run whole again.

The second whole run of the top, on the same build, gave::

    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``.ci/run`` on a clean clone of commit e293f03, with an empty home folder,
four threads and four sign-off cores, ended with ``19 passed, 0 failed``.
