.. ===========================================================================
.. reset-start-scan.rst : reset, start-event and scan repairs, new layout
.. ===========================================================================

==================================================
Run record: reset, start-event and scan repairs
==================================================

Three RTL faults of the top and two departures of the scan timing and
floorplan from the requirements were mended together, and both levels were
laid out and signed off once more. This record gives the causes, the bench
runs that show each fault, the layout and the sign-off of the build of
commit 6a2bcf6.

1 Causes and changes
====================

An AXI reset alone could make the core repeat the last AXI transfer. The
register block's request toggle is cleared on ``axi_clk`` edges and its
acknowledge toggle on ``clk`` edges, both by the synchronized AXI reset,
which falls between edges. When it fell in the first half of an ``axi_clk``
period, the middle ``clk`` edge cleared the acknowledge while the request
kept 1 until the next ``axi_clk`` edge, and the held write or read was
performed again for one cycle. The acknowledge now follows the request at
every edge, in reset too, and no core register acts on a request while the
AXI reset is asserted. The TAP handshakes were read for the same pattern:
their acknowledges have no reset and follow the synchronized requests, and
the TAP's own registers are cleared only by ``trst_n``.

A start event never got the close or evaluate that it made due. The seed
hasher judged only later events against ``event_limit`` and ``eval_events``,
because a start's seed-queue entry carried its open as its only command, so
a read at ``EVENT_LIMIT`` 0 or 1 or ``EVAL_EVENTS`` 1 stayed open until the
channel's next event. A start is now judged like any event, its entry
carries a second command after the open, which the lookup's issue stage
sends next, and the read table takes the close of the channel's old slot
and of the start's own slot in one cycle.

The TAP's status copy was cleared on every ``clk`` edge of a core reset,
whatever the handshake, so a Capture-DR near the reset's first edge could
read a part-cleared copy of a failing run. The copy now has no reset and is
loaded only when a status request is answered.

``scan_en`` was held by case analysis in every mode, so its trees to the
SE pins were timed nowhere. The scan modes of both levels now time it as a
tester input on the scan clock (2.5 ns at the top's port, 3.0 ns at the
partition's pin), and only ``func`` and ``mbist`` hold it at 0. The scan
ports of chains 8 to 39 were on the north edge; every scan port is now on
the south edge, and each chain through a partition ends in a top flop
beside the partition's ``scan_out`` pin, so the half-cycle path from the
partition's lockup latch stays short and the wire to the port has the
whole cycle.

2 Bench runs
============

The top bench got the checks in three of its twelve runs: a 16-phase sweep
of a 50 ps ``axi_aresetn`` pulse after a clearing write to ``ERROR`` and
after a ``LOAD_ARM`` write (``resets``), lone starts at ``EVENT_LIMIT`` 1
and 0, twenty lone starts in one group and a lone start at ``EVAL_EVENTS``
1 (``regs``), and a TAP status scan with a core reset pulsed between the
handshake's return and Capture-DR (``mbist``). The reference model now
closes a read whose count is at or above the limit. With the top's RTL of
commit 969a4cd and the bench of commit 6a2bcf6, ``signoff run
signoff/rsm_top.toml --only design,bench -j 4`` gave::

    FAIL  bench        15 of 18 items passed, 52 s
      fail run/test=mbist,directory_faults: BENCH FAIL
      fail run/test=regs: BENCH FAIL
      fail run/test=resets: BENCH FAIL

with, among 53 failed checks::

    [cycle 19488] CHECK FAILED resets: ERROR after an AXI reset at phase 0 of 16, its clearing write last: expected 0x8, got 0x0
    [cycle 44820] CHECK FAILED resets: STATUS[1:0] after an AXI reset at phase 0 of 16, LOAD_ARM last: expected 0x1, got 0x2
    [cycle 5728] CHECK FAILED regs: no decision for a lone start at event limit 1 (read 1, channel 5) within 1000 cycles
    [cycle 6818] CHECK FAILED regs: no decision for a lone start at event limit 0 (read 2, channel 6) within 1000 cycles
    [cycle 25308] CHECK FAILED regs: no-slot decisions for lone starts: expected 0x0, got 0x4
    [cycle 26414] CHECK FAILED regs: no decision for a lone start at EVAL_EVENTS 1 (read 23, channel 300) within 1000 cycles
    [cycle 187006] CHECK FAILED mbist: TAP status with a core reset before Capture-DR reads 0000000000000000000000, not the fourth run's 00000000000000000000f4

The sweeps failed at phases 0 to 7 and passed at 8 to 15. On the RTL of
commit 6a2bcf6 the same command gave ``PASS  bench  18 of 18 items passed,
53 s``. The forms of the AXI fault with ``MBIST_CTRL`` or a read of
``MBIST_STATUS`` as the last transfer are not in the bench, because each
would need another memory test of about 41,000 cycles in a run. The reads
of the cleared result after the core reset pass on the old RTL too, since
a copy that is not yet held also captures zeros.

The top's mutants check on the new RTL and bench (``--only
design,bench,coverage,mutants -j 4``) passed with the same two survivors as
before, mutants 2 and 15.

3 Flow results
==============

``make THREADS=8 gds views`` on a clean build of commit 6a2bcf6 built both
levels. The partition's final DEF, netlist, parasitics and views are the
same byte for byte as those of the build of commit 969a4cd, on which its
sign-off ran, and its GDS differs only in the merge's time stamps; the
build's partition GDS is that of the signed-off run. The first try stopped
in the top's placement stage::

    Error: place.tcl, 30 scan stitch: rebuffer140 reads net net139 through an odd number of inverters

Timing-driven placement had put clock inverters (``CKINV``) on a long
``scan_in`` net to a north partition, which the stitch did not follow. It
now follows them as it follows other inverters. The top's figures below
come from the flow's stage reports (setup at SS, hold at FF).

=================================== ================ ================
Figure                              5f4efaa          6a2bcf6
=================================== ================ ================
Synthesized cells of the top        54,690           54,761
Setup, hold after placement         +15.1, +25.3 ps  +36.1, +23.3 ps
Setup, hold at global route         +15.5, +5.5 ps   +10.1, +9.0 ps
Gcell edges over capacity after     3                2
the repair
Flow's final setup, hold            +0.4, +10.5 ps   +1.2, +12.5 ps
Router violations                   0                0
Cells at the top, buffers           71,562, 9,140    69,978, 9,731
Cell area                           10,650.5 um2     10,472.6 um2
=================================== ================ ================

The partition's flow gives 0.0 ps setup (the scan-in lockup latches), hold
+12.4 ps, one gcell edge over capacity and no router violation, as before.

4 Own checks
============

Each check below ran on the build with ``THREADS=4``, one after the other,
and passed.

=========================== ==========================================================
Check                       Result
=========================== ==========================================================
``make check-floorplan``    15 checks partition, 16 top, with every scan port on the
                            south edge
``make scan-check``         136,855 and 129,687 items; shift 16 of 16 and 72 of 72
                            chains
``make check-x``            4 and 9 control outputs known from edge 4 after reset to
                            edge 320
``make check-vt``           SLVT 10.70% partition, 10.08% top, 10.60% over the design
``make equiv``              both final netlists equal to the RTL
``make check-flat``         8 of 8: setup +11.0 ps at SS in func and mbist, 0.0 ps in
                            shift and capture; hold +12.4 ps at FF in func and mbist,
                            +8.2 ps in shift and capture
``make check-clocks``       2 of 2
``make check-mbist-gate``   82 macros pass March C- in 40,966 cycles on the routed
                            netlist
=========================== ==========================================================

The scan check first failed on all 64 chain-end flops, which it still held
to their ports (131.8 to 378.3 um away). It now reads the partition's
abstract and holds each flop within 20 um of the partition's ``scan_out``
pin. With one chain-end flop moved to (300, 20) um in a copy of the DEF, it
fails with ``chain 8: scan_chain8_end is 348.8 um from
u_engine0/scan_out[0]``. In flat timing the path from a north partition's
output lockup latch to its chain-end flop now has 2,292.3 ps of slack at
SS.

The slack between the ``clk`` and ``axi_clk`` domains, which the
integration notes give as the phase error that the chip may add, was read
from the sign-off run's timing tables with ``tests/clocks/crossing_slack.py``
(the worst slack of the endpoints whose worst path crosses, mode ``func``)
and from flat timing on the flow's parasitics with ``find_timing_paths
-from`` and ``-to`` the two clocks:

====================== ================ ================
Check                  Sign-off tables  Flat timing
====================== ================ ================
Setup, ``axi_clk`` to  +23.3 ps         +13.3 ps
``clk``, SS
Setup, ``clk`` to      +153.1 ps        +149.9 ps
``axi_clk``, SS
Hold, ``clk`` to       +34.9 ps         +29.4 ps
``axi_clk``, FF
Hold, ``axi_clk`` to   +48.1 ps         +52.5 ps
``clk``, FF
====================== ================ ================

On the partition's table the script fails, as it should, with "no setup
path between clk and axi_clk". The flat query was a one-off session on the
flat timing script and is not among the project's checks.

5 Sign-off
==========

The partition's whole run (``signoff run signoff/map_engine.toml -j 6
--record``) on the build of commit 969a4cd ran from 01:06 to 02:04 and
ended with::

    SIGNOFF PASS map_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +12.2 ps at SS in ``func`` and ``mbist`` and 0.0 ps in
``shift`` and ``capture`` (the scan-in lockup latches), hold +12.3 ps at
FF, 174.5 mW, drop 0.32%, 157,362 timed endpoints (127,044 before, since
the SE pins are now timed in the scan modes) and 9 exceptions (10 before,
one case analysis fewer). Its ``scan_en`` paths have +1,633 ps of setup
slack at SS and +35 ps of hold slack at FF.

The top's whole run (``signoff run signoff/rsm_top.toml -j 8 --record``)
ran on the build of commit 6a2bcf6, with the partition's passing run under
``build/signoff/map_engine``, from 02:04, beside CI. It ended at 03:49 (6,260 s) with::

    PASS  slack        84 of 84 items passed, 2572 s
    PASS  ir           2 of 2 items passed, 2747 s
    PASS  drc          3 of 3 items passed, 3448 s
    PASS  routing      6 of 6 items passed, 6260 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went to ``runs/signoff.csv``: setup +18.6 ps at SS (``func``
and ``mbist``), hold +8.9 ps at FF (``shift`` and ``capture``), 573.2 mW,
54,747 synthesized cells, 853,246 um of signal wire, 157,908 timed
endpoints (128,676 before, with the SE pins now timed in the scan modes)
and 23 exceptions (24 before). Its drop::

    drop/VDD  1.5071 % (at most 2), 10.5 mV at u_engine2 (100.008, 101.337)
    drop/VSS  1.3636 % (at most 2), 9.54 mV at u_engine3 (486.108, 100.953)

The worst paths of its ``slack`` check at SS and FF in each mode, from the
run's timing tables::

    setup/func/SS     0.018638 ns  refill_data[165] to u_index_loader.port_data[165]$_DFF_P_/D
    hold/func/FF      0.012316 ns  u_reg_block.req_word[9]$_DFFE_PP_/QN to u_reg_block.req_word[5]$_DFFE_PP_/SI
    setup/shift/SS    0.454102 ns  rst_n to u_engine0/rst_n
    hold/shift/FF     0.008932 ns  axi_wdata[4] to u_reg_block.wdata_q[4]$_DFF_P_/D
    setup/capture/SS  0.454102 ns  rst_n to u_engine0/rst_n
    hold/capture/FF   0.008932 ns  axi_wdata[4] to u_reg_block.wdata_q[4]$_DFF_P_/D
    setup/mbist/SS    0.018638 ns  refill_data[165] to u_index_loader.port_data[165]$_DFF_P_/D
    hold/mbist/FF     0.012316 ns  u_reg_block.req_word[9]$_DFFE_PP_/QN to u_reg_block.req_word[5]$_DFFE_PP_/SI

Its ``scan_en`` paths, timed from the port at 2.5 ns, have +868 ps of setup
slack at SS (to ``u_index_loader.beat_data[223]``) and +42 ps of hold slack
at FF (to ``scan_chain47_end``). Both levels of the build of commit 6a2bcf6
are so signed off.

``.ci/run`` on a clean clone of commit 1ba77d9, with an empty home folder,
``THREADS=4`` and ``SIGNOFF_JOBS=4``, ran from 02:06 to 03:04 beside the
top's whole run and ended with ``19 passed, 0 failed``. A first CI run on
commit 6a2bcf6 was stopped once the scan check's old rule had failed on
the build, before CI reached it.

6 Open
======

* Two gcell edges at the top and one in the partition are one track over
  the adjusted capacity, with free tracks.
* The AXI reset fault with ``MBIST_CTRL`` or a read of ``MBIST_STATUS`` as
  the last transfer has no bench check of its own (section 2).
* The router's coupled estimate reads setup -338.7 ps and hold -88.3 ps at
  the top (-291.2 and -54.1 ps on the build of commit 5f4efaa), with no
  mitigation.
