.. ===========================================================================
.. partition-signoff.rst : first whole sign-off run of map_engine
.. ===========================================================================

=================================
Run record: partition sign-off
=================================

The whole sign-off command ran on the partition at five lanes, as the flow
left it in run ``lanes-five`` (commit 1a14da3 for RTL, flow and constraints),
with ``signoff run signoff/map_engine.toml -j 6``. It took 49 minutes and at
most 33 GB of memory.

Its verdict lines are listed below. Checks shown as FAIL failed only on
their pending rows, which had nothing left under them: every item of those
checks passed.

::

    PASS   lock         2 of 2 items passed
    PASS   design       14 of 14 items passed
    PASS   bench        15 of 15 items passed
    PASS   coverage     3 of 3 items passed
    PASS   mutants      2 of 2 items passed
    OPEN   structure    4 of 6 items passed
    OPEN   crossings    6 of 8 items passed
    OPEN   electrical   24 of 25 items passed
    OPEN   ir           0 of 2 items passed
    PASS   goals        2 of 2 items passed
    ERROR  record       0 of 1 items passed
    (size, placement, lvs, grid, equiv, macros, rtl, power, gatesim,
     parasitics, slack, corners, drc, routing, exceptions, clocks,
     constrained, sdc, antenna: every item passed)

The figures of the run are listed below.

============================== ==================================================
Figure                         Value
============================== ==================================================
Setup slack, func, SS          +28.4 ps (shift and capture 0.0, the lockup latches)
Hold slack, FF                 +10.5 ps (shift), +12.0 ps (func)
Clock latency, skew            182.6 ps, 17.7 ps
Port skew, clock slew          7.0 ps, 31.1 ps
Power at the workload          173.9 mW, of it 123.0 mW in the macros
Static drop                    1.13% VDD, 1.32% VSS
Utilization                    65.9%
Synthesized cells              76,476
============================== ==================================================

Four items were open:

- ``structure``: the 32 lockup latches and the unread ``test_mode`` were not
  listed. Both are now under ``[[allow]]`` with their reasons.
- ``crossings``: ``scan_in`` reaches the lockup latches in the functional and
  memory-test modes, where its paths are false. It is now listed as a static
  crossing in those modes.
- ``electrical``: ``clear_done``, ``dec_valid`` and ``hit_ready`` leave the
  AND gate that holds them low in reset with no output buffer. The flow must
  buffer them.
- ``ir``: the drop is 1.13% and 1.32% against 0.4%, worst at clock buffers
  (``clkbuf_4_5__f_clk`` and ``clkbuf_4_1__f_clk``). The macro power is 123 mW,
  of which 52 mW are the specification's SRAM figures and the rest comes from
  the macros' Liberty views, so the drop is an estimate. The partition's grid
  is being made denser.

``record`` had no row in ``runs/signoff.csv`` yet. A whole run with
``--record`` writes it once the grid is final.

Passing run
-----------

After the denser grid and the port buffers of commit 6466e05, a whole run
with ``--record`` (build of commit fc10583) failed only on the three pending
rows, which had nothing left under them. It wrote the partition's rows of
``runs/signoff.csv``. With the rows removed, the run at commit 79d50c0,
``signoff run signoff/map_engine.toml -j 6``, gave the verdict below in 45
minutes.

::

    PASS  electrical   25 of 25 items passed, 1131 s
    PASS  slack        84 of 84 items passed, 1141 s
    PASS  ir           2 of 2 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 1734 s
    PASS  clocks       20 of 20 items passed, 2644 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS map_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are compared with the first run's below.

============================== ========================= ===========================
Figure                         First run (1a14da3)       Passing run (79d50c0)
============================== ========================= ===========================
Setup slack, func, SS          +28.4 ps                  +26.7 ps
Hold slack, FF                 +10.5 ps                  +9.3 ps
Clock latency, skew            182.6 ps, 17.7 ps         190.3 ps, 20.5 ps
Port skew, clock slew          7.0 ps, 31.1 ps           11.5 ps, 30.6 ps
Power at the workload          173.9 mW                  174.3 mW
Static drop                    1.13% VDD, 1.32% VSS      0.29%
Utilization                    65.9%                     66.1%
Lines, branches covered        not kept                  99.7%, 99.7%
Mutants killed                 not kept                  86.7% (control 90.0%)
============================== ========================= ===========================

The power of 174.3 mW holds 71.0 mW of the SRAM models' own Liberty power
and the specification's SRAM figures of 52 mW on top of it. By the
specification the SRAMs draw their figures alone, so the partition's peak
power is 103.3 mW, and the top takes each partition as that load.

Run on a rebuilt build folder
-----------------------------

The build folder was rebuilt from the sources at commit 9bcb1af, whose flow
change leaves the partition's layout byte for byte as before (its final DEF,
netlist and placement compare equal with those of a build in a second
folder). ``signoff run signoff/map_engine.toml -j 6`` then took 97 minutes,
with the top's rebuild and the own checks running beside it, and gave the
same verdict and figures:

::

    PASS  slack        84 of 84 items passed, 2354 s
    PASS  ir           2 of 2 items passed, 3080 s
    PASS  drc          3 of 3 items passed, 3353 s
    PASS  clocks       20 of 20 items passed, 5832 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS map_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the run that the top's levels check reads.
