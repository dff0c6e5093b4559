.. ===========================================================================
.. partition-sram-clocks.rst : SRAM clock pins on the partition's tree
.. ===========================================================================

==================================
Run record: partition SRAM clocks
==================================

The clock-tree stage of ``map_engine`` was run three times on the same
placement to settle how the 18 SRAM clock pins join the register tree. In
each run the pins leave the clock net before ``clock_tree_synthesis`` and
rejoin it afterwards, so that the tree builder does not give the macros a tree
of their own. Each run was ``make map_engine-cts`` at 8 threads, about a
minute.

In the first run each pin was added to the leaf net whose buffer stood
nearest. The leaf buffers of that tree drive about 18 fF, and an SRAM clock pin
alone adds 25 fF, so the leaf's edge slowed and the SRAM was clocked late:

::

    30   44.4   80.8   63.5  371.9 ^ clkbuf_leaf_195_clk/Y (BUFx10_ASAP7_75t_R)
                65.5   12.8  384.6 ^ g_bank[3].u_bank.u_sram.u_macro/clk (fakeram_256x64)

against about 306 ps at the registers beside it. A late SRAM clock costs hold
buffers on every SRAM input, which already need about 50 ps of hold. In the
second run each pin got a buffer of its own, of the leaf cell (``BUFx10``),
fed from the leaf buffer's input net and placed just outside the macro at the
pin. That buffer still took 60 ps into 25 fF. The third run used
``BUFx16f``, half as strong again, which is the setting kept.

========================== ============== ============ ========= ==========
SRAM clock                 Hold buffers   Hold WNS     Setup WNS Cell area
                           (fast corner)  ps, fast     ps, slow  um2
========================== ============== ============ ========= ==========
On the nearest leaf net    3,518          +10.0        +11.6     13,610
Own ``BUFx10``             2,938          +10.0        0.0       13,342
Own ``BUFx16f``            2,689          +10.0        0.0       —
========================== ============== ============ ========= ==========

The setup WNS of 0.0 in the last two runs is that of the scan-in lockup
latches, which borrow time and report zero slack. The worst flip-flop slack
and the third run's cell area were not kept.

In the third run the SRAMs were still clocked about 30 ps after the
partition's mean register arrival. That was left as it is: the later change of
the tree to SLVT buffers (``slvt-clock-tree.rst``) shortened the whole tree,
and the partition met hold and setup after routing.
