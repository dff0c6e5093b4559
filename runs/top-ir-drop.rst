.. ===========================================================================
.. top-ir-drop.rst : static drop of the top's grid from the bumps
.. ===========================================================================

=======================
Run record: top IR drop
=======================

The top's grid is fed from 86 bumps on the flow's 50 um grid, 43 of each
net, as ``build/rsm_top/reports/3_pdn_bumps.rpt`` lists them. The monitor's
two sites, (284.418, 104.220) and (284.418, 154.220), are no sources, and the
M8 and M9 straps leave a 20 um window at both. ``flow/rsm_top/bumps.py``
reads that report and the top's DEF, and writes the feed points of every bump
into ``[power]`` of ``signoff/rsm_top.toml``. These are the points where each
M9 strap of the bump's net crosses the edge of its 16 um landing pad, and
each M8 via on that strap inside the pad. It is run again after every change of the grid::

    /usr/bin/python3 flow/rsm_top/bumps.py
    signoff run signoff/rsm_top.toml --only power,ir -j 4 --out build/signoff/top_ir

Each partition is a load of 92 mW, the specification's estimate, because the
partition had no whole sign-off run of its current layout. With the
SRAMs' Liberty power added to their estimates, the top drew 528.5 to 529.1 mW
in all three runs. Every figure rests on those estimates.

Stock grid
----------

The first grid had M8 and M9 straps of 1.6 um every 10 um for each net, about
2.5 ohm a square for each layer. That pattern put a VSS strap on the centre
line of every pad and the VDD straps 4.76 and 5.24 um to either side, so that
a VDD pad covered two M9 straps of its net and a VSS pad only one (8 and 3
feed points a bump). Both nets failed:

::

    fail drop/VDD: 4.5026 % (at most 2), 31.5 mV at u_engine3 (468.828, 101.337)
    fail drop/VSS: 4.3291 % (at most 2), 30.3 mV at u_engine2 (100.008, 100.953)

The voltage map put the worst place of each net in a partition, at the middle
of its M6 pin straps. The top's own cells saw at most 11.2 mV (VDD, in the
spine) and 19.2 mV (VSS, in the channel between the east partitions). VSS was
worse because a single strap under each VSS pad had to carry all of the
bump's current away.

M8 and M9 mesh
--------------

Both layers now carry straps of 2.0 um, the kit's widest, every 6.25 um for
each net (an eighth of the bump pitch), with 1.125 um between VDD and VSS
against the wide-metal spacing of 1.0 um. That is 1.25 ohm a square. The
straps stand a quarter pitch off the bump sites on both axes, so that every
pad of either net covers three M9 straps of its own net and crosses three M8
straps (15 feed points a bump, 12 for the VSS pads of the north row, which
reach past the last M8 strap).

::

    fail drop/VDD: 3.1339 % (at most 2), 21.9 mV at u_engine3 (468.828, 101.337)
    fail drop/VSS: 2.2059 % (at most 2), 15.4 mV at u_engine2 (100.008, 100.953)

The top's cells now saw at most 10.0 and 12.6 mV, but each partition dropped
about 15 mV more than the channel beside it. The analysis knows a partition
only by its abstract, and draws the partition's current from the middle of
each of its M6 pin straps. Those straps are 0.288 um wide (1.32 ohm/um), and
the core's M7 straps reached them only every 10.8 um. The currents around
the middle of one of them show the load arriving at a single node between two
vias:

::

    M6,452.3600,101.3370,M6,463.1600,101.3370,1.482e-04
    M6,463.1600,101.3370,M6,468.8280,101.3370,1.936e-03
    M6,468.8280,101.3370,M6,473.9600,101.3370,2.642e-03
    M6,473.9600,101.3370,M6,484.7600,101.3370,2.635e-04

About 4.6 mA through 3.6 ohm of M6 make up about 16 mV of the 21.9.

M7 over the partitions
----------------------

The partition grid now carries M7 straps of its own over each partition,
0.544 um wide every 2.7 um for each net, with VDD and VSS interleaved, in
place of the core's straps there. Every M6 pin strap is therefore reached from
M7 every 2.7 um. The top routes only 19 M7 signal segments over the
partitions, and the router still finished without violations.

::

    drop/VDD: 1.7121 % (at most 2), 12 mV at u_engine2 (100.008, 101.337)
    drop/VSS: 1.6806 % (at most 2), 11.8 mV at u_engine3 (468.828, 100.953)

Both nets now pass. The partitions are still the worst places, with the top's
own cells at most 9.6 mV (VDD, at (307.3, 248.1)) and 10.2 mV (VSS, at
(212.2, 175.5)), both in the spine.

Results
-------

The drop of each run at the 92 mW load is given below, with the worst
partition node and the worst of the top's own cells.

================================ ========= ========= =========== ===========
Grid                             VDD       VSS       Top cells   Top cells
                                                     VDD, mV     VSS, mV
================================ ========= ========= =========== ===========
Stock                            4.50%     4.33%     11.2        19.2
M8 and M9 mesh                   3.13%     2.21%     10.0        12.6
M7 over the partitions           1.71%     1.68%     9.6         10.2
================================ ========= ========= =========== ===========

Not checked, and open
---------------------

The grid passed the flow's own power-grid check and detailed routing, but
sign-off's drc and grid checks were not run on it. Spacing of the new straps
was judged from the technology LEF only. The first rebuild ended 0.8 ps short
of setup at the slow corner (TNS -1.1 ps) and the second met it (+0.9 ps), by
the flow's own timing. Neither was timed by sign-off.

The partition's own sign-off run measured 173.9 mW at its peak workload,
nearly twice the 92 mW estimate, and a drop of 1.13% (VDD) and 1.32% (VSS)
from its M6 pins against its 0.4%. A run of this grid with each partition at
173.9 mW (856.7 mW in all) gave 3.23% (VDD, 22.6 mV at ``u_engine2``) and
3.17% (VSS, 22.2 mV at ``u_engine3``). The grid therefore meets the top's
2.0% only at the estimated load.

Some of the drop at the partitions belongs to the abstract rather than the
silicon. Inside the partition its M5 straps join every M6 pin strap every
few micrometres, so the real load does not gather at the middle of each
strap.

The second build also took up the partition's new layout, since its scripts
had changed in the meantime. Its pins, and so the top's model of it, are the
same.
