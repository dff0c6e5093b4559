.. ===========================================================================
.. partition-macro-grid.rst : SRAM pins off the M4 tracks and abutting macros
.. ===========================================================================

=================================
Run record: partition macro grid
=================================

The first detailed route of ``map_engine`` stopped before routing anything:

::

    [ERROR DRT-0073] No access point for g_bank\[1\].u_bank.u_sram.u_macro/rd_out[0]
    (fakeram_256x64). 1112 pins have none (fakeram_256x64/addr_in[0] FN: 4, ... N: 4, ...

Every SRAM pin is a 24 nm square on M4 at 0.012 um plus a multiple of
0.048 um from the macro's origin, and the M4 tracks lie at 0.012 um plus a
multiple of 0.048 um from the die's origin. The floorplan placed the banks on
the row grid (0.27 um) with a pitch of 42.12 um, so every second bank stood
half a track off (``y mod 0.048 = 0.024``) and the router found no way into
its 139 pins. Macros and partitions now stand on a 2.16 um grid in y, where
rows and M4 tracks meet (``macro_step`` in each level's settings), the bank
pitch is 43.2 um, and the column and seed-log bases are snapped before the
rows are added. The top's core margin went from 1.08 to 2.16 um for the same
reason, because its partitions and SRAMs sit on the core's edge.

The next route left 5 violations, and the router left 222 more out of its
count as violations among macros (``DRT-9916``). All were M4 spacing between
the seed logs and bank column 2, which they abutted, and between the two seed
logs, which abutted each other. A halo's width (1.08 um) now stays between
each pair.

=========================================== ============ ============= ==========
Run                                         Router count Full check    Setup WNS
                                                                       ps, slow
=========================================== ============ ============= ==========
Banks on the row grid                       stopped      —             —
Banks on the macro grid, logs abutting      5            227           0.0
Halo between logs and column                1            1             0.0
Halo between the two logs                   0            0             0.0
=========================================== ============ ============= ==========

The full check is ``drt::check_drc`` on the routed database, which sign-off's
routing check resembles. It was added to the stage after the second run, whose
figure is the router's count and the 222 it named. Setup WNS is again that of
the scan-in lockup latches; the worst flip-flop path was +9.6 ps after the
last run, and hold at the fast corner +8.5 ps.
