.. ===========================================================================
.. integration.rst : notes for placing Jelep-RSM in the chip
.. ===========================================================================

===============================
Jelep-RSM integration notes
===============================

Jelep-RSM is delivered as one hardened block, ``rsm_top``, that holds four
hardened ``map_engine`` partitions. The chip sees only the ports of
``rsm_top``. This note gives what the chip must provide and what it receives.
Ports, formats and registers are in the Jelep-RSM interface datasheet.

1 Deliverables
==============

The hand-off views are built by ``make views`` from a clean checkout and are
written under ``build/``. None of them is committed.

================== ================================================== ==========================
View               Content                                            Made for
================== ================================================== ==========================
GDS                ``rsm_top`` with the four partitions merged         both levels
LEF                abstract of ``rsm_top`` and of ``map_engine``       both levels
Liberty            timing view of each level at SS, TT and FF          both levels
Netlist            final Verilog netlist of each level                 both levels
SPEF               extracted parasitics of each level                  both levels
SDC                constraints of each level in every mode            both levels
Scan description   chain order, length, scan-in and scan-out ports     both levels
MBIST result       gate-level MBIST simulation log of the routed top   ``rsm_top``
================== ================================================== ==========================

The LEF and Liberty views are written under ``build/<level>/views/``. Each
timing view comes from a session that loads its own corner alone, from the
flow constraints without the input drivers, so that the fast view keeps the
fast corner's delays (the first clock-to-output arc of ``rsm_top`` reads
341.7 ps at FF against 573.2 ps at SS in the build of commit d8b3454). Each
view has a file beside it, ``<level>_<corner>.insertion``, with the mean clock
insertion of the level's own registers at that corner.

2 Clocks
========

``clk`` must come from the LPDDR5 controller's clock at 1.4 GHz, so that index
refills cross no clock domain. ``axi_clk`` must be the chip clock generator's
divide-by-two of the same clock, with rising edges aligned to ``clk`` at the
block's pins. The block is signed off with the rising edges of both clocks
aligned at its pins and no allowance beyond the clock uncertainty. The AXI
port budget is timed on ``axi_clk`` alone. A phase error between the two
clocks moves only the register paths between the ``clk`` and ``axi_clk``
domains. In the top's sign-off run of the build of commit 6a2bcf6 (run
record ``reset-start-scan``) the worst of those paths has 23.3 ps of setup
slack at SS (``axi_clk`` to ``clk``) and 34.9 ps of hold slack at FF
(``clk`` to ``axi_clk``), which is the phase error that the chip may add.
The project's flat timing of the same build, on the flow's parasitics,
reads 13.3 and 29.4 ps for the same checks, so a phase error under 13 ps
holds in both. ``tck`` is asynchronous. ``scan_clk``
drives both clock trees when ``test_mode`` is 1.

3 Resets
========

Each reset may be asserted at any time and is released synchronously inside
the block. The chip must hold ``rst_n`` low until ``clk`` runs. A core reset
clears the index-valid flag, so the index must be reloaded after every core
reset. ``trst_n`` must be low at power-up, as IEEE 1149.1 requires.

4 Placement and power
=====================

The block is placed unrotated. The event stream and refill ports lie on its
north edge, and every other port on its south edge. A 40 x 40 um site in the
south half of the block's spine is kept free of cells and of routing on M1 to
M7 for the chip's process and thermal monitor, and the two bump sites above it
belong to the monitor. The block's grid ends on M9 straps under a 50 um bump
grid that alternates VDD and VSS. The block routes signals up to M7, so the
chip may route over it on M8 and M9 only along the power straps' free tracks.

5 Test
======

Scan has 72 chains. Chains 0 to 7 lie in the top and chains 8 to 71 run
through the partitions, 16 each. Shift and capture run at 200 MHz from
``scan_clk`` with ``test_mode`` at 1. The tester must hold ``trst_n`` low
while it shifts and captures, because the TAP's status copy is in the chains
and the TAP must not capture it then. Memory test runs March C- on all 82
macros from the TAP or from AXI, and reports the failing macros in an 82-bit
fail map.
