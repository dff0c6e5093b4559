.. ===========================================================================
.. checks.rst : the project's own checks
.. ===========================================================================

=============================
Jelep-RSM own checks
=============================

The sign-off command measures timing, drop, electrical rules, DRC and LVS.
Some targets of Jelep-RSM lie outside it, and the project measures them with
scripts of its own: the floorplan rules of the Jelep-RSM specification,
section 8, control outputs that are known after reset, the share of SLVT
cells and the equivalence of the final netlists with the RTL. Two more run on
the routed netlists: flat timing of the top with its four partitions, and the
memory test simulated through the gates. The scan checks
are described in the scan chain description. Each check reads what the flow wrote under ``build/``, prints one
``PASS`` or ``FAIL`` line for each level it covers and exits non-zero on a
failure. A missing input, a line that cannot be read, a tool that stops or a
run that ends without a verdict is a failure. Every check runs on at most four
threads and takes a few seconds, except flat timing, which takes about three
minutes. Its bad-input run, a ``-fault`` target,
builds a damaged copy of a real input under ``build/checks/`` and passes only
when the check fails on it and names each fault that was put in.

1 Floorplan check
=================

1.1 Rules
---------

``tests/floorplan/check_floorplan.tcl`` runs in the router on the placed DEF
of a level (``5_place.def``), with the kit's LEFs and, at the top, the
partition's LEF. It finds every object by query in the database and reads the
level's flow settings (``flow/<level>/config.tcl``) in an interpreter of its
own. The targets below are written into the script, so a changed setting is
caught rather than followed.

========== ========================================================================================
Level      Rule
========== ========================================================================================
partition  Flow setting ``utilization`` is 0.63.
partition  Starting utilization is 63% within the flow's rounding (section 1.2).
partition  The floorplan stage's own figures in ``logs/2_floorplan.log`` agree with the database.
partition  16 ``fakeram_256x64`` inside the core, in four columns of four, columns from west to
           east MY, R0, MY, R0, with pins on the east, west, east and west edge.
partition  2 ``fakeram7_128x64`` inside the core.
partition  Every signal port on the east edge of the die, and the flow setting ``pin_edge`` is
           ``right``.
top        Four ``map_engine`` instances, ``u_engine0`` north-west and ``u_engine2`` south-west
           in R0, ``u_engine1`` north-east and ``u_engine3`` south-east in MY, every signal pin
           of each on the edge facing the spine.
top        The channel between the north and south partitions is 0 to 12 um on both sides.
top        One hard placement blockage of 40 x 40 um, covered by routing obstructions on M1 to
           M7, inside the spine, in the south half, centred within 1 um of the spine's middle
           in x and within 5 um of the middle of the south half in y.
top        No instance overlaps the keep-out.
top        8 ``fakeram7_256x256`` in the spine in two columns of four, the west column with its
           pins on the east edge and the east column on the west edge.
top        2 ``fakeram7_2048x39`` back to back in the north half of the spine, above the
           keep-out, less than 1 um apart, the west one with pins on its west edge and the east
           one on its east edge.
top        Ports ``ev_*`` and ``refill_*`` on the north edge, every other signal port on the
           south edge, all within the spine, and the flow setting ``north_ports`` names the
           same.
both       Flow settings route signals up to M6 in the partition and M7 at the top, clocks and
           pins no higher.
both       Once the level is routed, no signal wire or via lands above M6 in the partition or
           M7 at the top.
========== ========================================================================================

The pin side of a macro or partition is taken from its placed pin shapes. A
shape within 1 um of the instance's west or east edge counts for that edge,
and every signal pin must count for the same one.

1.2 Starting utilization
------------------------

Starting utilization is the synthesized cell area with scan flip-flops plus
the macro area, over the core area. The check takes the cells of
``1_synth.v`` at their LEF area. A flip-flop that the placed design holds as a
scan flip-flop counts at the area of its scan twin of the same drive and
flavour, so flip-flops left out of the chains keep their own area. The macro
and core areas come from the placed design.

The flow fixes the core height and takes the width up to a whole step of
``width_step`` (0.432 um), so the starting utilization lies between
63% x (W - 0.432) / W and 63%, where W is the core width. For the 195.70 um
core that is 62.861% to 63.000%.

1.3 Limits
----------

The floorplan stage prints its figures in its log and writes no report under
``reports/``, so the log's ``outline:`` line is the one compared. The check
does not look at the bank order inside a column, the directories' height in
the north half, the bump windows in M8 and M9 or the placement strips of the
spine. Wires are checked on the newer of ``final.def`` and ``8_droute.def``.
Until a level is routed its wires are not checked, and the check says so in
its output.

1.4 Running
-----------

``make check-floorplan`` checks both levels. ``FLOORPLAN_STAGE`` selects another
placed DEF (``6_cts`` for example). The log of each level is
``build/checks/floorplan/<level>.log``.

2 Reset check
=============

2.1 Bench
---------

``tests/xcheck/map_engine_reset.sv`` and ``tests/xcheck/rsm_top_reset.sv`` run the
synthesized netlist of their level in the simulator, in four states and without
timing. At the top the partitions are black boxes, so the partition's own
synthesized netlist stands in for all four. The cell models are the kit's RVT
models, repeated under the LVT and SLVT names, with 10 ps on every register
output, because the netlists have no clock buffers and a register that changes
in the time step of its edge would race the registers it feeds. The SRAMs use
the behavioural models of ``tb/models/``.

Every register starts unknown. All resets are asserted at time 0 with every
clock running, and the inputs are idle throughout. Ready inputs are held low,
so that a valid output without its reset would keep its unknown value. The
settings of the two benches are listed below.

====================== ============================= ==================================================
Setting                ``map_engine``                ``rsm_top``
====================== ============================= ==================================================
Clocks                 ``clk`` 714.3 ps              ``clk`` 714.3 ps, ``axi_clk`` divided by two and
                                                     aligned, ``tck`` 20 ns unrelated to ``clk``,
                                                     ``scan_clk`` low
Reset                  ``rst_n`` for 16 cycles       ``rst_n``, ``axi_aresetn`` and ``trst_n`` for 64
                                                     cycles of ``clk`` (two rising edges of ``tck``)
Idle inputs            ``hit_valid`` 0,              ``ev_valid``, ``refill_valid``, AXI valids 0,
                       ``dec_ready`` 0,              ``dec_ready``, ``axi_bready``, ``axi_rready`` 0,
                       ``mbist_start`` 0, chain      ``tms`` 1, ``tdi`` 0
                       length 6, drift 2
Test inputs            ``test_mode``, ``scan_en``,   ``test_mode``, ``scan_en``, ``scan_in`` 0
                       ``scan_in`` 0
Run after the release  320 cycles                    320 cycles
====================== ============================= ==================================================

2.2 Control outputs
-------------------

The control outputs are the ready and valid outputs, the done flags and
``tdo``. Data outputs (``dec_data``, ``mbist_fail``, ``axi_bresp``,
``axi_rdata``, ``axi_rresp``) are qualified by a valid or done flag and are not
checked, and ``scan_out`` is tied low.

=============== ==============================================================================
Level           Control outputs
=============== ==============================================================================
``map_engine``  ``hit_ready``, ``dec_valid``, ``mbist_done``, ``clear_done``
``rsm_top``     ``ev_ready``, ``refill_ready``, ``dec_valid``, ``axi_awready``, ``axi_wready``,
                ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``, ``tdo``
=============== ==============================================================================

Every control output must be known at every falling edge of ``clk`` from the
fourth rising edge after the reset is asserted, through the reset and the 320
cycles after its release. The bench also prints the edge from which each
output is known and notes which ones are unknown before the first edge, which
shows that the run starts from X.

A run in which the design never leaves reset proves nothing, so the partition
bench also requires ``hit_ready`` to rise after the release and the top bench
requires ``ev_ready`` and ``axi_awready`` to rise.

2.3 Limits
----------

Only idle inputs are applied, so a register that becomes unknown through
traffic is not seen, and each reset is applied with the others, not alone.
The netlist is the synthesized one, without scan chains, repair buffers or
the clock tree, and it runs without delays. The SRAM models start with random
contents rather than X, so an unknown that only an unread SRAM could carry is
not seen. A register whose next state does not depend on itself recovers from
X one edge after its inputs are known, so the check finds a missing reset only
where it leaves an output unknown.

2.4 Running
-----------

``make check-x`` runs both levels. The file list and log of each run are in
``build/checks/xcheck/<level>/``.

3 SLVT share
============

3.1 Count
---------

``tests/vt/vt_share.py`` counts the standard cells of each level's last
netlist by the suffix of their cell names: ``_SL`` is SLVT, ``_L`` LVT and
``_R`` RVT. The last netlist is the newest of ``final.v``, ``8_droute.def``,
``7_groute.def``, ``6_cts.def`` and ``5_place.def`` in the level's build
folder. Macros, the partition instances at the top, taps, fillers and decaps
are not counted. A component or statement that is neither a kit cell nor a
known macro or block stops the check.

The share is reported for the partition, for the top's own cells and for the
whole design, which counts the top's cells and each partition instance found
in the top's netlist. The check fails when any of the three exceeds 28%.

3.2 Running
-----------

``make check-vt`` prints a table of the counts and the verdict.
``tests/vt/vt_share.py --netlist LEVEL=PATH`` counts another netlist in place of
a level's last one.

4 Results
=========

The checks were run as ``make check-floorplan``, ``make check-x`` and
``make check-vt`` on the layouts listed below. Figures of a level change
whenever its flow runs again.

=============== ======================================================================================
Check           Result
=============== ======================================================================================
Floorplan,      PASS, 15 checks on ``5_place.def``, wires on ``final.def``. Starting utilization
partition       62.907% (cells 12,239.6 um2 with 15,248 scan flip-flops, macros 11,958.1 um2, core
                195.70 x 196.56 um). Bank columns at x 1.080, 46.116, 116.964 and 162.000 um. 391
                ports on the east edge. 96,058 routed signal nets, highest layer M6.
Floorplan, top  PASS, 15 checks on ``5_place.def``, not routed. Channel 10.8 um on both sides.
                Keep-out centred at 286.04, 104.22 um. 652 ports in place.
Reset,          PASS. Every control output known from the first edge of the reset, ``hit_ready``
partition       high after edge 259 past the release.
Reset, top      PASS. Every control output known from the first edge of the reset, ``tdo`` from
                time 0. ``ev_ready`` high after edge 3 and ``axi_awready`` after edge 5 of ``clk``
                past the release.
SLVT share      PASS. Partition 20.24% of 94,259 cells (``final.v``), top 12.10% of 67,783
                cells (``6_cts.def``), design 19.00% of 444,819 cells.
=============== ======================================================================================

5 Bad inputs
============

Each check was run on damaged copies of real inputs, as the targets below
make them, and failed on each fault as listed.

=========================== ================================================= ===========================================
Target                      Damaged copy                                      Check output
=========================== ================================================= ===========================================
``check-floorplan-fault``   Partition ``5_place.def`` with its first          ``FAIL floorplan map_engine: 2 of 14
                            ``fakeram_256x64`` (``g_bank[0]``, column 0)      checks failed``: bank column 0 holds MY
                            mirrored to R0 and ``hit_valid`` moved to the     and R0 with pins east and west, and
                            west edge                                         ``hit_valid`` is off the east edge
``check-floorplan-fault``   Top ``5_place.def`` with ``u_engine0`` mirrored   ``FAIL floorplan rsm_top: 2 of 15 checks
                            to MY and ``ev_valid`` moved to the south edge    failed``: ``u_engine0`` is MY with its
                                                                              pins west, and ``ev_valid`` is astray
``check-floorplan-fault``   Partition ``final.def`` with one M6 segment of    ``FAIL floorplan map_engine: 1 of 15
                            net ``_000115_`` moved to M7                      checks failed``: highest layer M7,
                                                                              1 net above M6
``check-x-fault``           Partition ``1_synth.v`` in which the register     ``FAIL xcheck map_engine: 1 of 5 checks
                            of ``mbist_done`` takes its next state from       failed, unknown: mbist_done``, unknown
                            copies of its three next-state gates, with the    at 333 samples from edge 4 to the end
                            two reset inputs tied inactive
``check-vt-fault``          Partition ``final.v`` with its 75,183 RVT and     ``FAIL vt share: SLVT above 28% of cells
                            LVT cells renamed to SLVT                         in map_engine 100.00%, design 86.60%``
=========================== ================================================= ===========================================

The reset fault copies the gates between the reset and the register rather
than tying their pins, because those gates also feed other registers, which
keep their reset. ``mbist_done`` was chosen because it holds its value until
a memory test ends, so without its reset it stays unknown for the whole run.
Removing the reset of ``clear_done``, ``dec_valid`` or ``hit_ready`` in the
same way leaves them known one edge later (section 2.3), so those copies pass.

6 Equivalence check
===================

6.1 Claim
---------

The final netlist of each level (``final.v``, written by the last stage of the
flow without fillers and taps) is proved equal to the RTL of the level's design
description. The SRAMs are black boxes compared at their pins, and at the top
so are the four partitions. Registers are matched by behaviour rather than by
name, and every power-up state of the netlist must act as some power-up state
of the RTL. An unknown value in the RTL must be matched whatever it holds.

Scan shift is held off (``scan_en`` at 0) and ``scan_out`` is removed from
both designs, because the RTL ties it low while the chains drive it in the
netlist. The outputs of the lock-up latches at the chain ends are tied low in
the copy of the netlist, since they have no counterpart in the RTL and feed
only the chains. Glitches on clocks and resets are checked in the partition,
which has one clock, and not at the top, which has four.

6.2 Running
-----------

``make equiv`` checks both levels, and ``make equiv-map_engine`` or
``make equiv-rsm_top`` one. Each run works in ``build/equiv/<level>/`` on four
threads with a wall budget of 900 s (``EQUIV_BUDGET``), guided by the stage
files that synthesis leaves in ``1_synth_stages``. Only a proof passes. A
difference, a run without an answer, an exhausted budget or a missing input
fails. A note is printed for every RTL file newer than the netlist.

``make equiv-fault`` changes one two-input gate that feeds a flip-flop into
its twin (AND into OR, NAND into NOR) in a copy of the partition netlist. It
passes only when the unchanged copy is proved and the changed one fails.

6.3 Results
-----------

The runs below were made on the netlists of the flow run that followed the
last RTL change.

================= =========================================================================
Run               Result
================= =========================================================================
Partition         PASS in 20 s. 86 outputs and 1,348 SRAM pins compared, 15,161 registers
                  in the RTL and in the netlist.
Top               PASS in 16 s. 109 outputs and 3,398 partition and SRAM pins compared,
                  14,281 registers in the RTL and 14,282 in the netlist, 64 of which end
                  the scan chains.
Bad input         PASS. ``_094741_``, the AND2x2 before ``u_ctx.l2_valid``, turned into
                  OR2x2. The copy is not equivalent after 103 s, first at the write
                  enable of ``u_ctx.u_log.g_macro[0].u_sram`` in cycle 8.
================= =========================================================================

7 Flat timing check
===================

7.1 Setup
---------

Sign-off times the top with each partition as its timing view, so it leaves
out the paths inside the partitions and takes their clock latency from the
view. ``tests/levels/flat_timing.tcl`` times the routed top with the routed
partition in place instead. It runs in the router, which links ``rsm_top``
from the top's ``final.v`` and the partition's ``final.v`` with the Liberty
views alone, so the one ``map_engine`` module serves the four instances
``u_engine0`` to ``u_engine3``. The top's ``final_<corner>.spef`` is read for
the top and the partition's ``final_<corner>.spef`` once for every instance,
with the instance as its path. A net that crosses the partition edge is timed
with the wires of both files.

Each session loads one corner and one sign-off mode (``func``, ``shift``,
``capture`` or ``mbist``), so ``make check-flat`` runs eight sessions. The
constraints are the mode's file of the top, ``constraints/rsm_top/<mode>.sdc``,
followed by the partition's ``derate.sdc``. The second file adds the 10%
derate of the partition's own SRAMs, which the top's file does not name, and
repeats the 5% on cells and nets that both files set. Every clock is
propagated. The port budgets count from the mean arrival of the routed clock
tree, which in the flat design includes the partitions' registers. The
corners are set up as the table below lists.

======== ================================== ====================== =======
Corner   Libraries                          Parasitics             Judged
======== ================================== ====================== =======
slow     SS cells of the three flavours,    ``final_slow.spef``    setup
         SRAM views
fast     FF cells of the three flavours,    ``final_fast.spef``    hold
         SRAM views
======== ================================== ====================== =======

7.2 Rules
---------

A session passes when every rule below holds.

================ ==========================================================================
Rule             Requirement
================ ==========================================================================
Netlists         Every cell is found in a library, and each of ``u_engine0`` to
                 ``u_engine3`` is a ``map_engine`` that holds the partition's cells.
Parasitics       Every file is read without an error. Every driver inside the design
                 whose net reaches another pin has parasitics, in full.
Slack            The worst slack of the judged side is 0 or more.
Constraints      No endpoint is unconstrained.
Boundary         At least one timed path enters the partitions and one leaves them.
================ ==========================================================================

Three kinds of object are left out of these counts. A driver whose net
reaches nothing has no wire to extract (270 in the build of commit
5f4efaa, spare outputs of adders and repair cells). An input port that reaches no cell is
no endpoint (42 bits: ``axi_araddr[1:0]``, ``axi_awaddr[1:0]``,
``axi_wdata[31:16]`` and ``ev_data[63:42]``). In ``func`` and ``mbist`` the
constraints cut every path from the chain inputs, and the timer counts the
pins behind them as unconstrained. Once the slack has been measured, the check
takes those false paths back and counts again. A pin that is then constrained
was cut and is not counted (72 pins, the 64 scan-in lock-up latches of the
partitions and the scan inputs of the first flip-flop of each of the eight
top chains).

A path into a lock-up latch reports zero slack where the latch borrows time.
Such a path is judged again from the latch's output, so setup slack of 0.0
in ``shift`` and ``capture`` is that of these latches.

7.3 Reports
-----------

Each session writes its reports into ``build/checks/flat/<corner>-<mode>/``,
as listed below. Its log prints the worst slack of the top's own endpoints
and of each partition's, and the worst path into and out of the partitions.

============================= ==============================================================
File                          Contents
============================= ==============================================================
``flat.log``                  Session log, checks and verdict
``worst_<check>.rpt``         Ten worst paths of each path group
``crossing_<check>.rpt``      Five worst paths of each path group through a partition pin
``crossing.txt``              25 worst paths into the partitions and 25 out of them, one line
                              each
``annotation.rpt``            Drivers without parasitics
``unconstrained.rpt``         Unconstrained endpoints, and in ``unconstrained_uncut.rpt``
                              those left once the false paths from the chain inputs are
                              taken back
============================= ==============================================================

7.4 Limits
----------

The flow extracts once and copies the result for every corner, so both
corners read the same parasitics, without coupling. The SRAMs have typical
views only, which their derate covers. The four instances read the same
partition file, since they share one layout. Paths are timed graph-based,
and the typical corner is not timed.

7.5 Running
-----------

``make check-flat`` runs the eight sessions one after the other and ends
with a line of passed and failed sessions. ``make flat-<corner>-<mode>`` runs
one of them (``make flat-fast-shift`` for example). A session takes 20 to
30 s and 2.2 GB on four threads, and the eight take under three minutes.
Because other sign-off runs may share the machine, every session first waits
until 12 GB of memory are available (``FLAT_MEMORY_GB``) and fails after ten
minutes without them.

7.6 Results
-----------

The run below was made on the final layouts of the build of commit 5f4efaa
(the partition's layout is that of commit 4d49800), with ``THREADS=4``.
Every session passed. The table gives the worst slack of the judged side
and the worst path into and out of the partitions, in ps.

======= ========= ======== ========= ====================================== ========================================
Corner  Mode      WNS      Worst in  Worst path into a partition            Worst path out of a partition
                           partition
======= ========= ======== ========= ====================================== ========================================
slow    func      +11.0    +11.0     +83.9, hit dispatch entry to           +47.3, ``u_engine1`` reset synchronizer
                                     ``u_engine1`` unpack port register     to the top's ``u_index_lookup``
slow    shift     0.0      0.0       0.0, ``scan_in[12]`` to the lock-up    +2,187.7, ``u_engine0`` lock-up latch
                                     latch of ``u_engine0`` chain 4         of chain 12 to the top's chain end
slow    capture   0.0      0.0       as ``shift``                           as ``shift``
slow    mbist     +11.0    +11.0     as ``func``                            as ``func``
fast    func      +11.4    +12.4     +70.5, hit dispatch entry to           +38.0, ``u_engine2`` ``dec_data[17]`` to
                                     ``u_engine1`` unpack port register     the top's decision collector
fast    shift     +9.6     +12.4     +27.3, ``scan_in[29]`` to the lock-up  as ``func``
                                     latch of ``u_engine1`` chain 5
fast    capture   +9.6     +12.4     as ``shift``                           as ``func``
fast    mbist     +11.4    +12.4     as ``func``                            as ``func``
======= ========= ======== ========= ====================================== ========================================

The worst setup path at the slow corner lies inside each partition, from the
SRAM of bank 7 to its write buffer (+11.0 ps); the top's own worst runs from
the register block's write request to a threshold register and from the
input ports ``refill_data`` to their port registers (+11.4 ps). The worst
hold path at the fast corner lies in the register block (``req_word[6]`` to
``req_word[5]``) in ``func`` and ``mbist``, and runs from the input port
``axi_araddr[4]`` to its register on ``scan_clk`` in ``shift`` and
``capture``. Inside the partitions the worst setup slack is +11.0 ps and
the worst hold slack +12.4 ps, the same in all four instances, because their
clock comes from one tree and their wires from one file. Every session
found 270 drivers without load, 42 unused inputs and, in ``func`` and
``mbist``, 72 cut pins.

The run on the build of commit a9fecf5 gave setup +9.7 ps at the slow
corner in ``func`` and ``mbist``, and hold +8.4 ps at the fast corner in
``func`` and ``mbist`` and +3.7 ps in ``shift`` and ``capture``; the run on
the build of commit d8b3454 gave setup +6.0 ps and hold +7.7 ps.

The run on the build of commit 4d49800 missed setup at the slow corner by
13.8 ps in ``func`` and ``mbist``, on input ports to the top's port
registers, because the partitions' registers came up to 24 ps after the
top's and moved the mean from which the port budgets count (run record
``partition-clock-balance``).

7.7 Bad inputs
--------------

``make check-flat-fault`` runs the ``func`` mode at the slow corner twice on
damaged inputs and passes only when both fail as listed below.

=============================== ====================================================================
Damaged input                   Check output
=============================== ====================================================================
Partition ``final_slow.spef``   ``FAIL flat slow func``, setup WNS -235.8 ps, TNS -84,883.3 ps, 630
read for ``u_engine2``, with    endpoints below zero. Worst path out of the partitions -235.8 ps,
net ``hit_ready`` at ten times  from ``u_engine2``'s reset synchronizer through ``hit_ready`` to the
its capacitance (7.33 fF to     top's hit dispatch entry 1611. The driving NOR2x2 sees 77.4 fF in
73.30 fF)                       place of 11.5 fF.
No parasitics read for          ``FAIL flat slow func``, 88,215 drivers without parasitics, all in
``u_engine3``                   ``u_engine3``. Slack alone would have passed (+0.7 ps).
=============================== ====================================================================

8 Memory test on the routed netlist
===================================

8.1 Bench
---------

``tests/mbist_gate/rsm_top_mbist.sv`` runs March C- through the gates of the
routed design and reads its result over AXI, as the Jelep-RSM interface
datasheet, sections 6 and 7, describes it. The design is the top's
``final.v`` with the partition's ``final.v`` for the four instances, scan
flip-flops, lock-up latches, clock trees and repair buffers included. The
cells use the reset check's model file (section 2.1), and the SRAMs the
behavioural models of ``tb/models/``. The simulator runs it in four states
without timing, and every register starts unknown.

The clocks follow the Jelep-RSM interface datasheet, section 1. ``clk`` runs
at 714 ps, ``axi_clk`` at half its rate with rising edges aligned, ``tck`` at
50 MHz and ``scan_clk`` at 200 MHz, both unrelated to ``clk``.
``test_mode``, ``scan_en`` and ``scan_in`` stay 0, and every other input is
idle. The three resets are asserted at time 0 and released after 32 cycles
of ``clk``. The bench's own AXI4-Lite master changes its inputs at the
falling edge of ``axi_clk``. A transfer that has no response within 64 cycles
of ``axi_clk``, a response other than OKAY and unknown read data are errors.

The bench takes the steps below, and passes when none of them finds an
error.

===== ===============================================================================
Step  Action
===== ===============================================================================
1     Read ``STATUS`` until bit 4 (histogram clearing done) is 1, at most 100 reads.
2     Write 1 to ``MBIST_CTRL`` (0x100).
3     Read ``MBIST_STATUS``: busy, run number 1.
4     Read ``MBIST_STATUS`` until done is 1 and busy 0, at most 60,000 cycles of ``clk``
      after the write.
5     The last read shows run number 1 and no failure, and has loaded the fail map.
6     Read ``MBIST_FAIL0`` to ``MBIST_FAIL2`` (0x108 to 0x110). All 82 bits are 0.
===== ===============================================================================

The cycle count is taken in cycles of ``clk`` from the write response to the
end of the status read that shows done. Every bit set in the fail map is
printed with the macro it names, in the order of the Jelep-RSM interface
datasheet, section 6.

8.2 Limits
----------

The netlist runs without delays, so the check shows function through the
routed gates, not timing, which section 7 covers. The SRAMs are behavioural
models, the test is started from AXI only and runs once, and the TAP and
the run number's wrap are not tested here.

8.3 Running
-----------

``make check-mbist-gate`` writes the file list and log into
``build/checks/mbist_gate/`` and prints the bench's lines and the run time. A
run takes about 20 s on four threads and stops after 15 minutes
(``MBIST_TIMEOUT``, 900 s).

8.4 Results
-----------

The run on the final netlists of the build of commit 5f4efaa passed.
March C- took 40,966 cycles (29.3 us at 1.4 GHz) and the fail map read
zero. The RTL testbench's figure of 40,974 cycles lies within one status
read of it, since both poll ``MBIST_STATUS`` and take their counts at
different points of a transfer. The run record ``mbist-routed`` holds the
log of the first such run, on an earlier build, with the same count.

``make check-mbist-gate-fault`` puts a copy of the histogram bank model under
``build/checks/mbist_gate/fault/`` in which row 37 of bank 5 in ``u_engine2``
reads bit 11 as 1 whatever is written. The copy keeps the module name and
finds its instance by its path, so the other 63 banks keep the original
behaviour. The check failed as it should, with ``MBIST_STATUS`` 0x16 (done,
failure, run 1) and the fail map naming bit 51 alone (10 + 18 x 2 + 5,
``u_engine2`` histogram bank 5).

9 Clock tree check
==================

9.1 Method
----------

``tests/clocks/clock_sinks.tcl`` writes the clock arrival at every register
and macro clock pin in mode ``func``. It runs in the router three times for
each corner: on the routed partition alone, on the routed top with the
partition's timing view, and on the flat top as in section 7.
``tests/clocks/clock_report.py`` then reports the minimum, maximum and mean
insertion delay from the clock port, and the skew, over all sinks, over
flip-flops and over SRAM clock pins, for ``clk`` and, at the top, ``axi_clk``.
Delays are nominal. The minimum takes early arrivals, the maximum late ones,
and the skew is their difference. At the top the check adds each partition's
minimum and maximum clock tree path from its view, at the slew at its clock
pin, to the arrival there, and reports the imbalance against the mean of the
top's own flip-flops. The flat run gives the same figures from the
partitions' own registers.

The specification sets no limit on skew or insertion. The check fails when a
sink has no arrival, when ``clk`` or ``axi_clk`` is missing, when a table or
view cannot be read, or when the view's insertion differs from the
partition's measured one by more than 1 ps, a rule of the check itself
because the views are written from the same layout.

9.2 Running
-----------

``make check-clocks`` runs both corners in about a minute and writes
``build/checks/clocks/``. ``make check-clocks-fault`` removes one SRAM clock
buffer from a copy of the partition netlist and adds 20 ps to a copy of its
view, and passes when each copy fails.

9.3 Results
-----------

The run on the final layouts of the build of commit 5f4efaa, with
``THREADS=4``, gave the figures below, in ps
(minimum, maximum and mean insertion, then skew). A negative imbalance means
that the partition's registers are clocked before the top's own flip-flops.
The top's tree stage sets each partition's clock pin from the mean
insertion that the partition's views state (run record
``partition-clock-balance``).

================================ ============================== ==============================
Group                            SS                             FF
================================ ============================== ==============================
Partition, 15,161 flip-flops     187.7, 218.5, 203.6; 30.8      126.1, 152.0, 138.0; 25.9
Partition, 18 SRAMs              204.6, 234.2, 219.6; 29.6      132.9, 157.3, 144.0; 24.4
Top, 14,045 flip-flops           438.6, 478.4, 459.5; 39.8      289.4, 317.5, 303.2; 28.2
Top, 10 SRAMs                    462.0, 492.4, 477.9; 30.4      302.2, 322.4, 311.7; 20.2
Top, ``axi_clk``, 160 flip-flops 466.9, 483.9, 475.3; 16.9      293.9, 304.0, 299.0; 10.1
Imbalance with views             -5.2 to +3.5                   -1.8 to +4.1
Flat, all ``clk`` sinks          423.3, 494.1, 453.9; 70.8      281.5, 327.4, 301.5; 45.9
Flat imbalance                   -10.6 to -1.9                  -4.7 to +1.2
================================ ============================== ==============================

The imbalance with views adds the view's minimum and maximum clock tree
path, not the partition's mean, and so reads several ps later than the flat
figure.

The fault run failed as it should on both copies::

    FAIL clocks slow: 1 checks failed, first: map_engine: no clock arrival at 1 of 15211 sinks: g_bank[0].u_bank.u_sram.u_macro/clk
    FAIL clocks slow: 1 checks failed, first: map_engine: the view states max insertion 226.9 ps against 206.9 ps in the layout

Only mode ``func`` at SS and FF is measured. Whether each SRAM clock pin
hangs on the register tree is not checked by structure; the arrivals only
show it.
