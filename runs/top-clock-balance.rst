.. ===========================================================================
.. top-clock-balance.rst : AXI tree against the core tree at the top
.. ===========================================================================

===============================
Run record: top clock balance
===============================

The first clock tree of ``rsm_top`` left setup at -296 ps and hold at
-152 ps at the slow corner, with 5,921 hold buffers inserted. The worst paths
ran from the AXI registers of the register block to its core registers:

::

    143.0  143.0   clock network delay (propagated)        (axi_clk launch)
    550.2 1264.5   clock network delay (propagated)        (clk capture)
    ... 15 hold buffers in the data path ...
   -296.4   slack (VIOLATED)

The core tree waits for the partitions' own insertion delay, which their
timing views give, so the core registers are clocked about 600 ps after the
``clk`` port. The tree builder times each clock on its own. It delayed
``scan_clk`` ahead of the AXI root multiplexer to meet the core tree, but left
``axi_clk``, which reached the AXI registers after 123 ps. ``axi_clk`` is timed
as synchronous to ``clk``, so hold repair padded every AXI to core path by
about 450 ps and setup failed.

The stage now delays ``axi_clk`` between its port and the multiplexer by a
chain of buffers until the AXI registers' mean arrival meets the core's at the
slow corner (``balance_clock``, settings ``balanced_clocks``). A first try put
the chain behind the multiplexer, which also delayed ``scan_clk`` to the AXI
registers to 1,217 ps and broke hold in the shift paths.

================================== ========= ========== ========= ===========
Run (6_cts, slow corner)           Setup WNS Setup TNS  Hold WNS  AXI mean
                                   ps        ps         ps        arrival ps
================================== ========= ========== ========= ===========
No balance                         -296.4    -42,076    -152.2    123
Chain behind the multiplexer       -114.7    -23,492    -343.0    622
Chain ahead of the multiplexer     -113.8    -20,412    +0.9      595
================================== ========= ========== ========= ===========

After the third run the AXI paths met the tree stage's repair, and the worst
paths left were the partitions' ``scan_out`` ports into the top's chain-end
flops, which at the core rate have half a period from the partition's
falling-edge lockup latch. At global route these still failed, together with
the refill and decision ports (up to -66 ps), which ``slvt-clock-tree.rst``
takes up.

The arrival is balanced on placement estimates. Extraction later moved the
core tree by up to 40 ps against the chain, which ``top-routed-repair.rst``
takes up.
