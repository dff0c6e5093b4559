.. ===========================================================================
.. lane-count.rst : partition cell count against LANES
.. ===========================================================================

==========================
Run record: lane count
==========================

The partition was synthesized at each allowed lane count to set ``LANES``
nearest the planned 65,000 cells. Each run used the level's synthesis script
and flow constraints on one copy of the RTL, with only the default of
``LANES`` changed, at 4 threads.

The counts are listed below, as the synthesis cell report gave them.

====== ======= ======== =====================================
LANES  Cells   Buffers  Cells without buffers and ties
====== ======= ======== =====================================
5      77,028  266      76,760
6      77,529  334      77,193
7      80,704  304      80,398
8      79,202  297      78,903
====== ======= ======== =====================================

The lane count moves the partition by less than 5%. The unpack stage finds
the diagonal and bin of every word for the seed log, the sixteen bank pipes
and the tracker do not depend on the lane count, and the crossbar shrinks
only by its request columns. Why seven lanes come out above eight was not
analysed, since neither is the nearest count.

``LANES`` was set to 5, which comes nearest 65,000. The count at 8 lanes is
from the flow's own synthesis of the same RTL; the other three are from
copies under the build folder, which are not kept. Nothing was padded or
cut. The cycle model gives 0.99 hits per lane and cycle at five lanes with
8-entry bank queues, against 0.79 at eight.
