.. ===========================================================================
.. top-signoff.rst : first whole sign-off run of rsm_top
.. ===========================================================================

===========================
Run record: top sign-off
===========================

The whole sign-off command was started on the top with
``signoff run signoff/rsm_top.toml -j 6``, on the top's layout as the flow left
it at 05:17, with a grid of the run record ``top-ir-drop``, and the partition
views of that build. The run had not ended when this record was written, after 38
minutes; the drc, ir, routing, clocks, sdc, constrained, exceptions, goals,
levels and record checks had not reported. The verdict lines that it had
printed are listed below. A FAIL there means that every item passed and only
the check's pending row, with nothing left under it, failed.

::

    PASS   lock         2 of 2 items passed
    PASS   design       14 of 14 items passed
    FAIL   size         2 of 3 items passed     (pending row only)
    OPEN   structure    6 of 7 items passed
    PASS   bench        18 of 18 items passed
    FAIL   antenna      0 of 1 items passed     (pending row only)
    PASS   coverage     3 of 3 items passed
    FAIL   equiv        6 of 7 items passed     (pending row only)
    FAIL   grid         7 of 8 items passed     (pending row only)
    FAIL   gatesim      24 of 25 items passed   (pending row only)
    OPEN   crossings    10 of 13 items passed
    FAIL   rtl          7 of 8 items passed     (pending row only)
    FAIL   placement    4 of 5 items passed     (pending row only)
    FAIL   power        5 of 6 items passed     (pending row only)
    FAIL   lvs          7 of 8 items passed     (pending row only)
    OPEN   electrical   24 of 25 items passed
    FAIL   parasitics   3 of 4 items passed     (pending row only)
    FAIL   slack        84 of 85 items passed   (pending row only)
    FAIL   corners      17 of 18 items passed   (pending row only)
    FAIL   macros       15 of 16 items passed   (pending row only)

Three checks were open:

- ``structure``: 42 unread inputs (the low AXI address bits, AXI write data
  bits 31:16 and event bits 63:42), which the interface datasheet reserves.
  They are now under ``[[allow]]``, and a run of ``--only crossings,structure``
  passed structure with them.
- ``crossings``: the TAP loads ``u_mbist_ctrl.tap_copy`` into its status
  register at Capture-DR with no select that follows from the synchronized
  acknowledge, so the qualified scheme does not hold. The RTL must qualify
  that load. ``rst_n`` also reaches the partitions' reset pins, whose
  synchronizers lie inside the partitions; those crossings are now listed,
  and the capture-mode entry has not been run yet.
- ``electrical``: nine ports meet logic with no buffer, the handshake outputs
  gated with their reset and ``axi_aresetn``. The partition's port buffering
  is not enabled at the top yet.

Slack passed every item in every mode at the slow, typical and fast
corners, with the partitions timed by their views. Flat timing of an earlier
build of the top in this session (``make check-flat``) gave +0.7 ps of setup at the slow corner and
+2.9 ps of hold at the fast one.
