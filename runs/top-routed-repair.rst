.. ===========================================================================
.. top-routed-repair.rst : top setup after extraction, directory spacing
.. ===========================================================================

==============================
Run record: top routed repair
==============================

With the SLVT trees, ``rsm_top`` met setup at global route but missed it by
41 ps once routed and extracted, all on about 150 AXI to core paths of the
register block, and the router left one violation:

::

    violation type: Metal Spacing
        srcs: inst:g_dir\[0\].u_sram.u_macro inst:g_dir\[1\].u_sram.u_macro
        bbox = (286.0640, 224.6400) - (286.0920, 391.2400) on Layer M4

The two directories stood back to back and both have M4 shapes up to their
backs. A halo now separates them, and the spine is 1.08 um wider for it.

The mean arrivals show why the AXI paths moved:

==================================== ============ ============
Mean register arrival, slow corner   Global route Extracted
==================================== ============ ============
``clk``                              447 ps       401 ps
``axi_clk``                          412 ps       409 ps
==================================== ============ ============

Global-route estimates price the core tree's trunks slower than extraction
finds them, while the AXI balance chain is nearly all cell delay. Repair at
global route therefore saw AXI to core paths with 35 ps of help that the
routed design does not give. The balance chain was also of RVT cells in that
run, which put the AXI registers 45 ps ahead of the core at the fast corner;
it is now SLVT like the tree.

The detailed-route stage now repairs setup and hold once more on extracted
wires and routes the touched nets again, with the router's own repair in
``tools/route_repair.tcl``.

================================================ ========= ========= ========= =====
Run (8_droute)                                   Setup WNS Setup TNS Hold WNS  DRC
                                                 ps, slow  ps, slow  ps, fast
================================================ ========= ========= ========= =====
Directories abutting, RVT chain                  -40.8     -4,334    +5.2      1
Directory halo, SLVT chain                       -35.3     -2,354    -0.5      0
Repair on extracted wires                        +2.0      0         +6.4      0
================================================ ========= ========= ========= =====

The repair took about 15 s of the stage's 32 s. Both levels run it, and at
the partition it changed nothing of weight (hold at the fast corner went from
+8.1 to +12.1 ps). The flow's extraction and sign-off's are not the same
program, so these figures still want a sign-off timing run on the final
layout.
