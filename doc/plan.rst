.. ===========================================================================
.. plan.rst : specification, floorplan and clocking of Jelep-RSM
.. ===========================================================================

=======================
Jelep-RSM specification
=======================

Jelep-RSM maps raw nanopore signal against a small indexed reference while the
read is still in the pore. The top level quantizes events, hashes them into
minimizer seeds, looks each seed up in a bucket directory and sends the
bucket's reference positions as hits to the mapping engine that owns the read's
channel group. An engine bins every hit by diagonal, counts votes in histogram
SRAMs, keeps the eight best bins of each read and checks them for colinearity.
Its verdict leaves the top as a 64-bit decision. The ports, formats, mapping
rules and registers are those of the Jelep-RSM interface datasheet, and this
document specifies everything behind them.

:Status: RTL frozen at commit c203550. A later RTL change needs a reason from a
   report, a review or a failing test; section 11 lists each one. The areas and power figures in sections
   9 and 10 are first estimates; the outlines that the synthesized RTL fixes
   at 63% starting utilization are given in section 9.6.

1 Levels and names
==================

The design has two hardened levels. The names below are used by the sign-off
limits and must be kept.

=========================================== =====================================================
Item                                        Name
=========================================== =====================================================
Top level (module, design, sign-off setup)  ``rsm_top``
Partition (module, design, sign-off setup)  ``map_engine``
Partition instances                         ``u_engine0`` (NW), ``u_engine1`` (NE),
                                            ``u_engine2`` (SW), ``u_engine3`` (SE)
Channel group of ``u_engine``\ *g*          channel[8:7] = *g*
Sizing parameter of ``map_engine``          ``LANES``, default 5, range 5 to 8, set in its RTL
                                            and never overridden
Timing modes, in this order                 ``func``, ``shift``, ``capture``, ``mbist``
Clocks                                      ``clk``, ``axi_clk``, ``tck``, ``scan_clk``
Resets                                      ``rst_n``, ``axi_aresetn``, ``trst_n``
=========================================== =====================================================

2 Top level
===========

2.1 Units
---------

The top's units and their first cell estimates are listed below.

====================== ====================================================================== ========
Unit                   Function                                                               Cells
====================== ====================================================================== ========
``ev_quantizer``       Event port register, 4-bit code from the 15 thresholds                 1,500
``read_table``         64 slots found by channel, generations, read id and channel of each    3,500
                       slot kept until its decision
``seed_hasher``        Per-slot codes, event count, window and last seed offset in            16,000
                       flip-flops, read with forwarding from both later stages
``index_lookup``       4-entry seed queue, directory read, one position-list row a cycle      3,000
``hit_dispatch``       Hit and command beats, stale-generation drop, 2-beat skid buffer per   4,000
                       partition port
``decision_collector`` Round-robin over the four decision streams, slot release, no-slot      1,500
                       decisions, 4-entry output FIFO
``index_loader``       Armed beat count, list and directory writes, ``index_valid``           1,500
``reg_block``          AXI4-Lite front end on ``axi_clk``, registers on ``clk``               2,500
``mbist_ctrl``         March C- on the ten top macros, partition sequencers, fail map, run    2,000
                       number, AXI and TAP copies
``jtag_tap``           IEEE 1149.1 controller, request and acknowledge to ``clk``             800
Total                                                                                         36,300
====================== ====================================================================== ========

The hasher keeps 138 bits for each of the 64 slots: five codes, the event
count, four 24-bit window hashes and the offset of the last seed. The window
offsets follow from the event count and are not stored. These 8,832 flip-flops
and the 64:1 read multiplexer put the hasher near 16,000 cells, so the top is
estimated at about 36,000 cells rather than 30,000.

2.2 Seed path
-------------

The seed path runs from the event port register to a hit beat in a partition's
skid buffer in ten stages, listed below.

===== ==================== ==================================================================
Stage Unit                 Work
===== ==================== ==================================================================
1     ``ev_quantizer``     event port register
2     ``ev_quantizer``     15 threshold compares, 4-bit code
3     ``read_table``       channel lookup, start handling, slot and generation
4     ``seed_hasher``      slot state read, forwarded from stages 5 and 6, youngest first
5     ``seed_hasher``      k-mer shift and hash
6     ``seed_hasher``      window, minimizer, state write-back, seed into the seed queue
7     ``index_lookup``     directory address to macro ``b[11]``
8     ``index_lookup``     directory entry registered, row range
9     ``index_lookup``     position-list row address, one row a cycle
10    ``hit_dispatch``     row select, word valid mask, beat, generation check, skid buffer
===== ==================== ==================================================================

A bucket that spans *n* rows holds stage 8 for *n* cycles, so the peak workload
reads the index every cycle. The position-list read path (macro
clock-to-output and the 8:1 row select) is about 520 ps. Open, evaluate and
close commands travel the seed queue in order with the seeds, so each partition
receives them in event order. ``ev_ready`` falls only when the seed queue or
the decision FIFO is full, because the read table never waits for a slot.

An event's seed-queue entry holds, in this order, a close of the channel's old
slot, a seed and a command (open for a start, evaluate or close otherwise),
each only when the event has one. A start is judged for close and evaluate
like any other event, so its entry can also hold a second command, the close
or evaluate that the start makes due, which the issue stage sends after the
open. The read table takes the close of the old slot and the close of the
start's own slot in the same cycle.

The read table, loader and registers follow the Jelep-RSM interface datasheet,
sections 4.8, 5 and 6.

3 Mapping engine
================

3.1 Units
---------

The partition's units and their first cell estimates at eight lanes are listed below.

====================== ====================================================================== ========
Unit                   Function                                                               Cells
====================== ====================================================================== ========
``hit_unpack``         Port register, 4-beat unpack FIFO, diagonal and bin of every word,     4,000
                       command decode
``diag_lane`` (x8)     6-entry lane FIFO taking up to two words a cycle, two oldest offered   12,000
``bank_xbar``          Lanes to 16 bank queues, two oldest hits offered per lane, round-robin 7,000
                       per bank, up to two grants per bank and cycle
``hist_bank`` (x16)    8-entry bank queue, read, forward, saturating increment, 2-entry       19,200
                       write buffer
``top8_tracker``       Per-slot top-8 sets, candidate check, 8-entry candidate queue          10,000
``colin_filter``       Log walk at evaluation, longest chain per column                       3,000
``read_ctx``           Open flags, generations, in-flight counts, park buffer, clearing,      8,300
                       seed-log writer, decision FIFO
``engine_mbist``       March C- sequencer for the 18 macros                                   1,500
Total                                                                                         65,000
====================== ====================================================================== ========

The synthesized partition is larger than the estimate, and the lane count
moves it little, because the unpack stage finds the diagonal and bin of every
word of a beat for the seed log whatever the lane count. The counts below come
from synthesis of the same RTL at each lane count (run record
``lane-count``).

====== ============
LANES  Cells
====== ============
5      77,028
6      77,529
7      80,704
8      79,202
====== ============

``LANES`` is set at 5, the count nearest the planned 65,000 cells. The cells
were neither padded nor cut to reach a count.

3.2 Hit pipeline
----------------

A hit is accepted at the port in cycle 0 and, without contention, its counter
is written in cycle 7. The stages are listed below.

===== ================================================================
Cycle Stage
===== ================================================================
0     port register (``hit_valid`` and ``hit_ready`` both 1 at the edge)
1     unpack FIFO, command decode
2     lane: diagonal, bin, watch-list compare
3     lane FIFO, crossbar request
4     grant into the bank queue
5     SRAM read
6     forward and increment into the write buffer
7     SRAM write
===== ================================================================

The limit is 9 cycles, so two cycles remain for a transport stage if placement
asks for one.

3.3 Bank pipe
-------------

Every macro has one port, so a bank makes one read or one write a cycle and
each hit costs both. The port serves, in this order, a write from a full write
buffer, a clearing write, a read, and a buffered write. A read is not issued
while the increment stage and the write buffer together hold two rows. The
incremented row waits in the 2-entry write buffer and is written in the next
cycle without a read, or at once when the buffer is full.

The macro has no write mask, so every write carries the whole 64-bit row. A
read compares its row in cycle 5 with the row in the increment stage, the write
in flight and both buffered writes. In cycle 6 it takes the youngest match in
place of the macro's data, so back-to-back hits to one row never lose an
increment. The critical path is the macro's clock-to-output (218 ps typical,
with a 10% derate), the forward multiplexer, the 8:1 counter select and the
8-bit saturating increment, about 550 ps of the 714 ps period.

3.4 Throughput
--------------

A partition must sustain 0.75 x ``LANES`` hits per cycle on uniformly spread
diagonals. Each hit costs two port cycles, so the 16 banks take at most eight
hits a cycle, and eight lanes at the target load them to 75%. A decision adds
16 clearing writes in every bank. At one decision per 2,000 hits this is 256
writes per 2,000 hits, which raises the load at six hits a cycle to
6 x (2 + 0.128) / 16 = 80%. The queues absorb the uneven spread of hits over
the banks.

The cycle model (``model/xbar_cycle_model.py``) runs one partition cycle by
cycle on an endless stream of full hit beats. Each beat belongs to a randomly
chosen open slot, and its eight bins are uniform over 2,048. A read is closed
after 2,000 hits, so a decision and its clearing writes come once per 2,000
hits. The unpack FIFO issues ``LANES`` words a cycle, one to each lane, only
when every lane FIFO has room. Each lane offers its two oldest hits, a bank
queue takes up to two a cycle in round-robin order over the lanes, and no hit
passes an older hit of its lane to the same bank. The banks follow section 3.3.
The model keeps each slot's top-8 set exactly. A candidate enters the 8-entry
candidate queue, two a cycle at most, or stalls its bank, and the queue is
handled one a cycle. A hit stays in flight until its candidate is handled.
Every queue's room is taken at the start of the cycle. Command beats and
evaluate commands are left out (one open and one close per 250 hit beats).

On uniform diagonals about 5% of counter updates are candidates, most of them
while a read's set fills. The table below was made with
``python3 model/xbar_cycle_model.py`` (about 20 s) and gives hits per lane and
cycle by lane count, lane FIFO depth and bank queue depth.

::

   cycles 20000 after 2000, seed 1, 2000 hits per read, candidate queue 8, 2 offers per lane
   lanes  lane_fifo  queue_4   queue_8   queue_12  queue_16
       5          4     0.961     0.991     0.995     0.999
       6          4     0.907     0.965     0.985     0.995
       7          4     0.811     0.892     0.928     0.948
       8          4     0.723     0.791     0.831     0.847
       8          8     0.740     0.804     0.832     0.853
   candidates per counter update 0.048 to 0.051

At five lanes an 8-entry bank queue gives 0.99, so the sizes are fixed at two
offered hits and an 8-entry bank queue, with a 4-entry candidate queue in each
bank. The RTL's lane FIFOs hold six entries, two more than the model's,
because a lane takes up to two words of a beat in one cycle. The model's single 8-entry candidate queue
stands for the sixteen bank queues, and the partition bench's ``workload``
run measures the RTL itself. At eight lanes the model would need a 12-entry
bank queue (0.83), and 8 entries give 0.79. Shorter reads cost throughput,
because clearing and the candidates of a filling set grow with the decision
rate. With ``--read-hits 500`` the 12-entry queue gives 0.69 at eight lanes,
so the throughput figure holds for reads of 2,000 hits or more.

3.5 Commands and decisions
--------------------------

A slot's in-flight count rises for every valid hit word accepted at the port.
It falls at the hit's counter write, or when its candidate is handled if that
is later. A count that falls in cycle *n* is zero from cycle *n* + 1.

A command beat is decoded in cycle 1 and checked from cycle 2 on. An evaluate
or close takes effect in the first cycle, from cycle 2 on, in which its slot's
count is zero. Beats of that slot that arrive meanwhile wait in the two-beat
park buffer while other slots pass, and a third such beat holds ``hit_ready``
low until the command has taken effect. Parked beats leave in arrival order.

At the command the filter reads the slot's 16 log entries, one a cycle. The
seed-log writer has a 4-entry queue in front of each log macro. The filter's
reads go first, and a full queue holds ``hit_ready`` low. With fewer than eight
lanes a lane takes up to two words of one beat in a cycle, so a beat still
enters the lanes in one cycle. Its log entry is formed in the unpack stage,
which finds the bin of every word.

A decision first clears the slot's 16 rows in every bank (16 cycles, all banks
at once), its set and its watch list, and empties its log by resetting its entry
count. The decision then enters the 4-entry decision FIFO, and the open flag
clears. After a core reset and after every memory test run, each bank clears
all 256 rows in 256 cycles and ``clear_done`` rises.

4 Decision rules
================

The mapping rules are those of the Jelep-RSM interface datasheet, section 4.
The reasons behind the rules that are not obvious are given below.

**Reverse strand.** A reverse-strand read meets the forward reference at
positions that fall as its event offset rises, so position plus offset stays
constant along the match and its votes meet in one bin. With position minus
offset, a read of 2,000 events would spread its votes over 4,000 diagonals
(125 bins).

**Top-8 order.** The set is ordered by higher count and then lower bin, and an
update is a candidate when the set is not full, its bin is in the set, or it
ranks above the eighth entry. Because counts rise by one, the set then depends
only on which hits a read has received and not on which bank wrote first.

**Read start on a busy channel.** A new start on a channel whose read is still
undecided means that the pore holds a new molecule, and the old read must still
get exactly one decision. The old slot gets a close command and leaves the
channel lookup, so no event of the new read reaches it, and the new read gets a
slot of its own. Each slot keeps the read id and channel of its read until the
decision, because two reads of one channel differ only in read id.

**Watch-list columns.** A log entry records hit flags and in-bin offsets against
the bins that the columns held when it was written. A column that keeps its bin
can extend its chain across evaluations. A column that takes a new bin would
read flags meant for another bin, so it ignores every entry written before that
evaluation. A full log overwrites its oldest entry, because a chain is made of
the most recent seeds.

**Histogram clearing.** SRAM contents are unknown after power-up, a reset in
mid-traffic leaves partial counts, and a failing memory test leaves any
pattern. Every count must start at zero, so each partition clears all its rows
after every core reset and memory test run and holds ``hit_ready`` low until
it is done.

**Memory test interlock.** March C- writes every macro. During an index load it
would erase rows already written while the beat count still completes and sets
``index_valid``, and during mapping it would erase the histograms of open reads.
A start is therefore refused while the loader is armed, mapping is enabled or a
slot is open or closing, and arming and map enable are refused while a run is
busy.

**One decision per open.** A beat or command of a read that reaches its slot
after the read's decision (parked beats, a queued close or a beat still in the
skid buffer) finds the open flag clear or another generation and is dropped,
so it never adds votes to the next read of the slot.

5 Memories
==========

The SRAM macros of both levels are listed below. The power figures are the
estimates used for the drop analysis.

====== ==================== ====================== ===== ============= ========= ======
Level  Memory               Macro                  Count Size (um)     um2 each  mW
====== ==================== ====================== ===== ============= ========= ======
Top    Bucket directory     ``fakeram7_2048x39``   2     20.33 x 166.6 3,387     6
Top    Position lists       ``fakeram7_256x256``   8     33.25 x 84.0  2,793     8
Engine Histogram banks      ``fakeram_256x64``     16    16.72 x 42.0  702       3
Engine Seed logs            ``fakeram7_128x64``    2     16.72 x 21.6  361       2
====== ==================== ====================== ===== ============= ========= ======

The directory and position-list maps are given in the Jelep-RSM interface
datasheet, section 4.2, the histogram map in section 4.3 and the index image in
section 5. Every macro sits behind a wrapper that adds the memory-test
multiplexers. The seed-log map, which no port shows, is given below.

==================== ==============================================
Field                Place
==================== ==============================================
Macro                slot[3]
Row                  {slot[2:0], entry[3:0]}
Bits 10:0            event offset of the beat
Bit 11+6c            hit flag of column *c* (*c* = 0 to 7)
Bits 16+6c to 12+6c  in-bin offset of column *c*
Bits 63:59           zero
==================== ==============================================

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are listed below. Uncertainty is 21 ps for setup and 8 ps for hold
on every clock. Setup is checked at SS 0.63 V 100 C, and hold at SS and FF,
each with 5% OCV.

============ ========== ====================================================== =========================
Clock        Period     Source                                                 Modes
============ ========== ====================================================== =========================
``clk``      714.3 ps   port, from the chip clock generator                    ``func``, ``mbist``
``axi_clk``  1428.6 ps  port, generated clock of ``clk`` (divide by 2), rising ``func``, ``mbist``
                        edges aligned
``tck``      20 ns      port, asynchronous to every other clock                every mode
``scan_clk`` 5 ns       port, drives the core and AXI trees through the root   ``shift``, ``capture``
                        multiplexers when ``test_mode`` is 1
============ ========== ====================================================== =========================

``axi_clk`` is declared as a generated clock of ``clk``, and the two are
related. ``tdo`` changes on the falling edge of ``tck``, and its 10 ns output
budget is counted against the next falling edge, because the tester strobes
``tdo`` late in the cycle. This leaves 10 ns inside, as for ``tms`` and
``tdi``.

At the top, ``clk`` reaches each partition's clock pin at the top
flip-flops' mean arrival less the partition's own mean insertion, which the
partition's views state (203.9 ps at SS and 138.2 ps at FF), so that the
registers of both levels meet on average and the port budgets read the same
mean at the top's level and flat. ``axi_clk`` is delayed ahead of its root
multiplexer until the AXI registers meet the core registers at SS, and the
delay of ``scan_clk`` into that multiplexer is cut back until the AXI
registers come within about 10 ps of the core registers at FF.

6.2 Modes
---------

The four timing modes are listed below.

=========== ========================== ==================================================
Mode        Clocks                     Timed
=========== ========================== ==================================================
``func``    ``clk``, ``axi_clk``,      every functional path and port budget
            ``tck``
``shift``   ``scan_clk``, ``tck``      chains and functional paths at 200 MHz, ``scan_en``
                                       and every other port at 2.5 ns except the TAP
``capture`` ``scan_clk``, ``tck``      as ``shift``, since ``scan_en`` is timed as an
                                       input, not held
``mbist``   ``clk``, ``axi_clk``,      memory wrappers in test mode, functional port
            ``tck``                    budgets
=========== ========================== ==================================================

6.3 Crossings
-------------

The clock and reset crossings are listed below.

================= ================= ============ =====================================================
From              To                Kind         Scheme
================= ================= ============ =====================================================
``axi_clk``       ``clk`` and back  synchronous  timed, single cycle, registered on both sides
``tck``           ``clk`` and back  asynchronous start: four-phase request and acknowledge; status:
                                                 two-phase request and acknowledge; each through a
                                                 two-flop synchronizer without reset. Data is held
                                                 while the request is up, and results are read from
                                                 a copy loaded for the TAP, whose load at Capture-DR
                                                 the synchronized acknowledge enables.
Reset ports       each domain       asynchronous asserted at once, released through a two-stage
                                                 synchronizer per domain and per partition
================= ================= ============ =====================================================

An AXI transfer crosses to ``clk`` as a request toggle on ``axi_clk`` and an
acknowledge toggle on ``clk``. The acknowledge follows the request at every
``clk`` edge, in the AXI reset too, and no core register acts on a request
while the AXI reset is asserted, so an AXI reset alone never repeats a
transfer.

The TAP copy has no reset. It changes only when a status request is answered,
and a request is answered in a core reset too. A core reset therefore leaves
the copy as it is, and a request answered during or after the reset copies the
result as it then stands (Jelep-RSM interface datasheet, section 1.1).

6.4 Resets
----------

The effect of each reset alone and the first accepting edge of each port are
given in the Jelep-RSM interface datasheet, sections 1.1 and 1.2. Only the reset
synchronizers and the TAP (reset by ``trst_n``) use flip-flops with an
asynchronous reset. Every other flip-flop has a synchronous reset or none,
because the kit's scan flip-flops have no reset pin.

7 Test
======

7.1 Scan
--------

Every partition has 16 chains and the top has 8, each ordered by placement,
with lengths within 2% inside a level. Top chains 0 to 7 hold the top's own
flip-flops (about 15,000, so about 1,900 a chain). Top chain 8 + 16\ *g* + *k*
is chain *k* of ``u_engine``\ *g* (about 14,000 flip-flops, so about 875 a
chain). The reset synchronizers, the two-flop synchronizers of the TAP crossing
and the TAP are left out of the chains. ``scan_out`` is tied low in the RTL,
and the chains are stitched after placement.

A lockup latch (``DLLx1_ASAP7_75t_R``) goes at every partition scan input and
output, inside the partition, and wherever a chain moves between the core and
AXI clock trees. Top chains 8 to 71 end in a rising-edge scan flip-flop of the
top beside their ``scan_out`` port, counted in the chain's length (Jelep-RSM
design review, DR-08). A latch that opens on the falling edge launches 2.5 ns
into the 5 ns cycle, and the 2.5 ns output budget would leave no time for the
wire to the port. The RTL has no clock gates.

7.2 Memory test
---------------

March C- (10 operations a row) runs on all 82 macros at once, as the Jelep-RSM
interface datasheet, section 7, specifies. Each wrapper compares every read and
keeps a sticky fail bit. Every macro is tested with the all-ones background
first and the all-zeros background second, so that it ends at zero. The
2,048-row directory therefore sets the run at 40,960 operation cycles, and
the top bench measures 40,974 cycles from start to done (run ``mbist``),
against the limit of 50,000. The histograms take 5,120 cycles and the seed
logs 2,560, and each partition clears its histograms (256 cycles) well before
the directory finishes.

``mbist_ctrl`` runs the ten top macros and starts the four ``engine_mbist``
sequencers with one ``mbist_start`` pulse. It is started from AXI or from the
TAP, refuses a start while a run is busy, the loader is armed, mapping is
enabled or a slot is open or closing, and numbers every accepted run. Each
side reads its own copy of the run number, done flag and fail map, loaded when
it asks.

8 Floorplan
===========

8.1 Partitions
--------------

The partitions form a 2 x 2 array on either side of a vertical spine. West
partitions are placed unflipped (R0) and east partitions mirrored (MY), so every
partition port faces the spine. The channel between the north and south
partitions is 12 um, the most allowed. It carries no signal, because every port
faces the spine, and holds only the partitions' halos and the top's straps.

Inside a partition the 16 histogram macros stand in four columns of four. Each
pair of columns faces a shared bank channel, the left column mirrored so that
its pins point east and the right one unflipped so that its pins point west.
Eight bank pipes sit in each channel beside their macros. The crossbar, the
top-8 tracker, the read context and the colinearity filter sit between the two
pairs, with the two seed-log macros beside them. The port registers, unpack
FIFO and lanes form a strip along the spine edge.

8.2 Spine
---------

The eight position-list macros stand in two columns of four along the spine's
west and east sides, with their pins facing the middle. The two directory
macros stand back to back in the north half of the middle. The two channels
between the columns and the directories are 24.84 um wide, 8.64 um more than
the spine's outer gaps: they hold most of the spine's logic and every memory
pin, and at the plain gap the global route ended with 40 to 62 gcell edges
over capacity there (run record ``routing-overflow``). Event and refill
ports enter at the spine's north end, so the quantizer, hasher and lookup are
placed from north to south. Every scan port lies at the south end, and the
last top flip-flop of each chain through a partition stands beside the
partition's ``scan_out`` pin. Dispatch sits at mid-height between the four
partition ports, with the launch and capture registers of each partition port
in the placement strip beside the column that faces that partition.

The 40 x 40 um monitor keep-out lies in the middle of the spine's south half,
below the directories, with placement blocked and routing blocked on M1 to M7.
The decision collector, register block, memory test controller and TAP lie
south of it, near the south ports.

8.3 Layers and power grid
-------------------------

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. A partition's grid ends in M6 straps, which are its supply pins. The top
adds M7 straps over the partitions to reach those pins, alongside its M8 and
M9 mesh. Bumps sit on a 50 um grid over the outline, alternating VDD and VSS.
The bump site over the monitor and the next one north (one of each rail) belong
to the monitor, so the top's M8 and M9 straps leave a window at both and
neither is a source. Each bump is modelled in the drop analysis by source
points on the M9 straps under its 16 um landing pad.

At both levels the M5 straps reach every rail through a via stack at each
crossing, the rails along an SRAM's upper and lower outline included, so
that no rail is fed from its ends alone. The SRAMs' grids therefore keep a
halo one row narrower above and below the macro than beside it. The top
builds its grid again with that halo once its cells are placed, so that its
placement is that of the grid with the full halo (run record
``top-sram-rails``).

The static drop limit is 3% (21 mV) per rail at 1.25 times the peak workload's
power. Drop is linear in current, so the limit at peak power is 2.4%, shared
between the levels as below because their drops add.

============ ================ ====================== =========
Level        At peak power    At 1.25 x peak power   mV at peak
============ ================ ====================== =========
Top grid     2.0%             2.5%                   14.0
Partition    0.4%             0.5%                   2.8
Total        2.4%             3.0%                   16.8
============ ================ ====================== =========

The top's share covers the bumps to the partition pins and the top's cells. It
is the tightest budget of the design, because M8 and M9 straps are at most
2.0 um wide in this kit. It is analysed before RTL freeze with each partition
as a 92 mW load and the two monitor bumps removed, and the strap widths and
pitches of the grid are fixed from that run.

9 Sizes and margins
===================

9.1 Partition outline
---------------------

The partition outline follows from the cell and macro areas at a starting
utilization of 63%, as derived below. The scan adder counts the difference
between ``SDFHx1_ASAP7_75t_R`` and ``DFFHQNx1_ASAP7_75t_R`` (0.073 um2).

================================================== ===================
Item                                               Figure
================================================== ===================
Cells, 65,000 at about 0.13 um2                    8,450 um2
Scan adder, about 14,000 flip-flops                1,020 um2
Macros, 16 x 16.72 x 42.0 + 2 x 16.72 x 21.6       11,958 um2
Cells and macros                                   21,428 um2
Core area at 63%                                   34,013 um2
Outline                                            about 185 x 185 um
================================================== ===================

These are first estimates. The outline is fixed at RTL freeze from the
synthesized cell area with scan flip-flops and the macro area, at 63%. The
four stacked histogram macros are 168 um tall and fit the 185 um height with
their halos. The 391 ports of a partition use about 2.1 pin sites per um of
its 185 um spine edge, against about 36 tracks per um on M4 and M6.

9.2 Spine and die
-----------------

The spine width follows from its macros and placement strips, as derived
below. Macro halos are 2 um.

================================================== ===================
Item                                               Width
================================================== ===================
Position-list columns, 2 x 33.25 um                66.5 um
Halos on both sides of both columns                8.0 um
Directory pair back to back (wider than keep-out)  40.7 um
Two placement strips                               44.8 um
Spine                                              160 um
================================================== ===================

The top's cells with scan flip-flops take about 5,800 um2 (36,300 x 0.13 um2
plus 15,000 x 0.073 um2). The two strips give them 17,100 um2 over the spine's
382 um height, about 34%, because the strips also carry the spine's buses: 1,024
hit bits out to the partitions, 2,048 position-list bits to the row select and
the 256-bit refill. The die is 2 x 185 + 160 um wide and 2 x 185 + 12 um tall,
with a 4 um margin on every side, which gives about 538 x 390 um (0.21 mm2).

9.3 Partition port budgets
--------------------------

The partition's port budgets are derived from the top's launch and capture
registers and the wire between them. Those registers sit in the spine's
placement strip across the position-list column from the partition (about
37 um), and the pins of one port span up to about 120 um of the partition edge,
so no wire is longer than about 150 um. A buffered wire on M4 to M6 at SS
0.63 V takes about 1.33 ps per um, so 150 um takes 200 ps. The arithmetic is
below, with ``clk`` at 714.3 ps and 21 ps setup uncertainty.

===================================================================== ========== ===========
Term                                                                  Input (ps) Output (ps)
===================================================================== ========== ===========
Top register clock-to-output or setup, with clock-arrival difference  100        100
Buffered wire, up to 150 um                                           200        200
External delay, maximum                                               300        300
Left inside the partition (714.3 - 21 - 300)                          393        393
External delay, minimum                                               0          0
===================================================================== ========== ===========

The budgets apply to every partition port on ``clk``. The minimum of 0 holds
each port register against data that changes at the clock edge, which the
top's clock-to-output and wire always exceed. A flat timing run across both
levels checks the real paths.

9.4 Top port budgets
--------------------

Every top port is registered with no logic between the port and its
flip-flop, except as the Jelep-RSM interface datasheet, section 2, states, so the budget left inside covers the input buffer, the wire from
the die edge and the setup of the port register, or the clock-to-output and the
wire out. The budgets are listed below, with the inside figure as the period
less the external delay and 21 ps of uncertainty.

================================ ============ ============ ===========
Ports                            Period (ps)  External     Inside (ps)
================================ ============ ============ ===========
``ev_*``                         714.3        285          408
``refill_*``                     714.3        357          336
``dec_*``                        714.3        320          373
``axi_*``                        1,428.6      714          693
``tms``, ``tdi``, ``tdo``        20,000       10,000       9,979
Scan ports in scan modes         5,000        2,500        2,479
================================ ============ ============ ===========

The 285 ps and 320 ps budgets leave about 400 ps for the event registers at the
spine's north end and the decision registers at its south end. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF, and budgets count
from the mean clock arrival at the registers.

9.5 Power
---------

The peak workload's power is estimated below, with logic and clock at about
0.62 uW a cell at 1.4 GHz.

================================================== ==============
Contribution                                       Peak (mW)
================================================== ==============
SRAMs, four partitions (4 x (16 x 3 + 2 x 2))      208
SRAMs, top (8 x 8 + 2 x 6)                         76
Logic and clock, 296,300 cells                     184
Total                                              468
Total at 1.25 x peak                               585
================================================== ==============

A partition draws about 92 mW (52 mW of SRAM and 40 mW of logic) over
0.034 mm2, about 2.7 W/mm2, against 2.2 W/mm2 for the die. With one bump of
each rail per 5,000 um2, a bump over a partition carries about 19 mA at peak.
A block's own drop from its M6 pins is near 0.2% at 1.6 W/mm2 on this kit, so
a partition at 2.7 W/mm2 expects about 0.34% against its 0.4%.

The first whole sign-off run of the partition (run record
``partition-signoff``) measured 173.9 mW on the partition bench's workload,
of which 123.0 mW lie in the macros: the 52 mW of the SRAM figures above and
the power that the macros' Liberty views give on top of them. The estimate
above is therefore low, and the grids are sized from the measured figure.

9.6 Outlines at RTL freeze
--------------------------

The synthesized RTL at freeze fixes the outlines below, through the flow's
floorplan stage (run record ``lanes-five``). The partition holds 11,988 um2
of standard cells with scan flip-flops and 11,958 um2 of macros.

=========================== ============ ============ =============
Outline                     Width (um)   Height (um)  Area (um2)
=========================== ============ ============ =============
Partition core, 62.9%       193.54       196.56       38,041
Partition die               195.70       198.72       38,889
Top die                     568.84       412.56       234,681
=========================== ============ ============ =============

The wider spine channels (section 8.2) make the top die 586.12 x 412.56 um,
241,810 um2, from the floorplan stage of the build of commit 4d49800. The
partition's outline is unchanged.

10 Verification plan
====================

Two self-checking testbenches, one for ``map_engine`` and one for ``rsm_top``,
compare the ports with the reference model of the Jelep-RSM interface
datasheet. Each has at most twelve runs. A run that crosses a reset makes its
first access at exactly the edge given in the interface datasheet, section 1.2.

10.1 Partition bench
--------------------

The partition bench drives the partition as the top would, and its runs are
listed below.

=================== ================================================================== ======
Run                 Stimulus and checks                                                Covers
=================== ================================================================== ======
``workload``        16 open slots and full beats with bins uniform over 2,048. Each
                    read is closed after 2,000 hits and opened again with the next
                    generation after its decision. ``dec_ready`` is held at 1 and no
                    evaluate is sent.
``latency``         Conflict-free single hits and closes, as in section 10.3, with a
                    new bin in each of the 16 banks written in cycle 7, and one more
                    hit to a bin of a full set at 255, which stays a candidate
``row_forwarding``  Hits to one row at distances of 1, 2, 3 and 4 cycles, with the     DR-01
                    counts read back through decisions
``reopen``          A read decided with two beats parked and a close queued behind     DR-02
                    them, and the slot opened again in the next cycle. Every open
                    gives one decision.
``bank_order``      The same hits applied in two bank orders under other slots'        DR-03
                    traffic give the same watch list and decision
``power_up``        Memories start from random contents. After reset, a read's         DR-11
                    decision shows exact counts.
``column_change``   Evaluations that keep, replace and empty columns, and a log that   DR-14
                    wraps
``reset``           ``rst_n`` in mid-traffic, and a beat offered at edge 260, which is DR-10
                    accepted
``commands``        Opens of an open slot, beats and commands for a closed slot or
                    another generation, no-operation commands, counter saturation
                    at 255, and a ``chain_len`` change after a close, which the
                    decision does not take
``memory_test``     ``mbist_start``, ``mbist_done`` and a clear fail map,
                    ``clear_done`` after the run, then a read with exact counts
=================== ================================================================== ======

10.2 Top bench
--------------

The top bench drives the event, refill, decision, AXI and TAP ports, and its
runs are listed below.

=================== ================================================================== ============
Run                 Stimulus and checks                                                Covers
=================== ================================================================== ============
``workload``        Index loaded over the refill port, 128 reads on 32 channels in all
                    four groups with buckets of several rows, so that the index is
                    read every cycle, and ``dec_ready`` low one cycle in ten
``mbist``           Four runs started from AXI and from the TAP, both result copies
                    with run numbers 1 to 4, and memories at zero afterwards. With
                    ``+directory_faults`` both directory models corrupt the last read
                    of the fourth run, which must set fail map bits 0 and 1 and the
                    fail flag. With ``+position_faults=5`` the position-list model of
                    ``g_pos[5]`` corrupts the last read of its row 255 in the fourth
                    run, which must set fail map bit 7 and no other position-list
                    bit.
``regs``            Every register, refused and unlisted writes, strobes other than
                    4'b1111, IDCODE, BYPASS and unlisted instructions
``refill``          A full index image, beats while not armed, arming during a         DR-07
                    2,048-row bucket, and ``rst_n`` at refill beat 1,000 with the
                    sender going on
``resets``          Each reset alone in mid-traffic, with event, refill and AXI        DR-10
                    accesses at the first accepting edges
``dr04``            Events of one slot at distances of 1, 2 and 3 cycles, and slots 5, DR-04
                    9, 5, 9 in consecutive cycles
``dr05``            Each reset alone after a TAP-started run, which starts no run, an  DR-05
                    AXI start within 40 ns of a TAP Capture-DR, and the TAP status
                    copy read through one Run-Test/Idle cycle after Update-IR and
                    after Update-DR, with zeros when either goes straight to
                    Select-DR-Scan
``dr06``            17 reads in one group with ``dec_ready`` low for 1,000 cycles,     DR-06
                    then a core reset in mid-traffic
``dr12``            Reverse-strand and forward reads made from a code sequence by the  DR-12
                    bench's own index builder, independently of the model
``dr13``            A start on a channel whose read is undecided, and three starts in  DR-13
                    a row on one channel
``dr15``            Memory test starts refused while armed, enabled or with a slot     DR-15
                    open, and arming and enable refused while the test is busy
``crafted``         Reads built by the bench's own index so that chosen seeds give
                    chosen hits: chains in every column of every partition, a partial
                    load of 45 beats, decisions across a core reset, and sets filled
                    again after full sets
=================== ================================================================== ============

The ``mbist`` run also passes in a gate-level simulation of the flat routed
netlist.

10.3 Figures
------------

The figures printed by the runs are listed below, each as a line
``FIGURE name value``. No other run prints them.

======================= ================= ======================================================= ===============
Figure                  Run               Meaning                                                 Limit
======================= ================= ======================================================= ===============
``hits_per_cycle``      partition         valid hit words accepted per cycle over 20,000 cycles   0.75 x lanes
                        ``workload``      after 2,000, ``hit_valid`` held at 1                    or more
``lanes``               partition         ``LANES`` of the design, 5
                        ``workload``
``hit_to_write_cycles`` partition         cycles from acceptance to the counter write without     9 or fewer
                        ``latency``       contention, found as below
``mbist_cycles``        top ``mbist``     ``clk`` cycles from the accepted ``MBIST_CTRL`` write   49,999 or fewer
                                          to the first ``MBIST_STATUS`` read that shows done,
                                          with the status read back to back
======================= ================= ======================================================= ===============

The bench cannot see the counter write, so ``latency`` finds it from the rules
of section 3.5. A slot is prepared with eight bins at count 2 and nothing in
flight. A close accepted at edge *c* gives its decision at edge *c* + 2 + *E*,
which gives *E*. A second slot is prepared in the same way, and one hit to a
new bin (not a candidate) is accepted at edge 0 and a close at edge 1. Its
decision comes at edge *W* + 1 + *E*, and the figure is *W*.

11 Changes after RTL freeze
===========================

Each RTL change after the freeze at commit c203550 is listed with the report,
review or failing test that called for it.

======================= ===================================== ==========================================
Change                  Reason                                What changed
======================= ===================================== ==========================================
TAP status copy         the crossing check of the top's       the status request became two-phase and
                        sign-off run ``top-signoff``: the     is made at Update-IR and Update-DR; the
                        TAP loaded the copy at Capture-DR     TAP loads the copy only when the
                        with no select from the synchronized  synchronized acknowledge equals the
                        acknowledge                           request, and zeros otherwise (interface
                                                              datasheet, section 8)
Read table restart      the top bench's restart reads, which  a start that finds its channel's slot open
                        fail, and a bounded search on the     takes that slot out of the channel lookup
                        read table and the seed hasher: an    at once, by a flag that the slot's next
                        event two to five cycles after a      allocation clears; the slot stays open
                        start on its channel matched the old  until the hasher's close (interface
                        and the new slot, and the ORed codes  datasheet, section 4.8; run record
                        named a third slot                    ``read-table-restart``)
AXI reset hand-over     a top bench case found by reasoning   the acknowledge toggle follows the request
                        about resets, which fails: a          toggle at every ``clk`` edge, in the AXI
                        synchronized AXI reset that fell in   reset too, and no core register acts on a
                        the first half of an ``axi_clk``      request while the AXI reset is asserted
                        period cleared the acknowledge toggle (interface datasheet, section 1.1, and
                        while the request toggle stayed 1,    section 6.3)
                        and the held request was performed a
                        second time
Start event commands    a top bench case found by reasoning   a start is judged for close and evaluate
                        about start events, which fails: with like any event, with a count of 1 after
                        ``EVENT_LIMIT`` 0 or 1 or             it, and its seed-queue entry carries the
                        ``EVAL_EVENTS`` 1 a read got no close close or evaluate after the open. The read
                        or evaluate after its start and       table takes the closes of the old slot and
                        stayed open until its channel's next  of the start's own slot in one cycle
                        event                                 (interface datasheet, section 4.8, and
                                                              section 2.2)
TAP copy in core reset  a top bench case found by reasoning   the TAP copy has no reset and changes only
                        about resets, which fails: every      when a status request is answered, in a
                        ``clk`` edge of a core reset cleared  core reset too (interface datasheet,
                        the TAP copy whatever the handshake,  section 1.1, and section 6.3)
                        and a Capture-DR near the reset's
                        first edge could read a part-cleared
                        copy
======================= ===================================== ==========================================
