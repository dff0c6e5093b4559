.. ===========================================================================
.. interface.rst : ports, formats and registers of Jelep-RSM
.. ===========================================================================

==============================
Jelep-RSM interface datasheet
==============================

Jelep-RSM takes quantized nanopore events on a 64-bit stream, maps each read
against an indexed reference of 16,384 positions and returns one 64-bit
decision for every read it accepts. Four mapping engines (``map_engine``) count
diagonal votes. The top level (``rsm_top``) holds the seed path, the index, the
register block, memory test and the TAP. Every figure in this document is exact.

1 Clocks and resets
===================

The clocks and resets of the top level are listed below.

=============== ========= ================================================================
Port            Rate      Use
=============== ========= ================================================================
``clk``         1.4 GHz   core logic and every SRAM macro at both levels
``axi_clk``     700 MHz   AXI4-Lite front end, ``clk`` divided by two, rising edges aligned
``tck``         50 MHz    TAP, asynchronous to ``clk``
``scan_clk``    200 MHz   tester clock, replaces ``clk`` and ``axi_clk`` when ``test_mode`` is 1
``rst_n``       async     core reset, active low
``axi_aresetn`` async     AXI front-end reset, active low
``trst_n``      async     TAP reset, active low
=============== ========= ================================================================

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer of its own domain. Every partition has its own synchronizer on
``rst_n``. A clock edge below is counted as edge 1 for the first rising edge of
the domain's clock after the reset port rises.

1.1 Reset of one domain alone
-----------------------------

The effect of each reset, applied while the other two domains run, is given
below.

================ ==================================================================================
Reset            Effect
================ ==================================================================================
``rst_n``        Core state, read table, seed path, loader, register values, MBIST state and every
                 partition return to reset, and map enable clears. The index macros keep their
                 contents, and only ``index_valid`` clears. Each partition then clears its 4,096
                 histogram rows (256 cycles). The AXI front end keeps answering. Reads return OKAY,
                 and read data other than ``ID`` is not specified while the core is in reset.
                 Writes are refused with SLVERR while the core is in reset, and a write offered
                 from the first ``axi_clk`` edge after ``rst_n`` rises is made. The TAP copy of
                 ``MBIST_STATUS`` has no reset and changes only when a TAP status request is
                 answered. It keeps its value through the reset, and a request answered during or
                 after the reset copies the result as it then stands, which the reset clears to
                 run number 0, done 0 and no fail.
``axi_aresetn``  The AXI front end abandons the transfer in flight (no response is given for it).
                 An abandoned write may or may not have taken effect. Every register keeps its
                 value. No core state changes.
``trst_n``       The TAP returns to Test-Logic-Reset and IR loads IDCODE. A pending TAP request to
                 the core is withdrawn before it is seen, and nothing in the core stops.
================ ==================================================================================

1.2 First accepting edge after reset
------------------------------------

Each ready output is registered and stays low while the logic behind it is in
reset. The table gives the first rising edge of the port's clock, counted from
the release of the reset port as above, at which the ready output is 1 and a
transfer offered on that edge is accepted.

===================================== =========== =========================================
Ready output                          Clock       First accepting edge
===================================== =========== =========================================
``ev_ready``                          ``clk``     4
``refill_ready``                      ``clk``     4
``dec_valid`` may first rise          ``clk``     5
``axi_awready``, ``axi_wready``,      ``axi_clk`` 4
``axi_arready``
partition ``hit_ready``               ``clk``     260 (4, then 256 clearing cycles)
===================================== =========== =========================================

A reset pulse of any width resets its domain, even one during which no clock
edge occurs, because the reset synchronizers are cleared asynchronously. Ready
and valid outputs, and the partition's ``clear_done``, are low from the moment
the reset port falls. Every other
output takes its reset value at the first rising edge of its clock while the
reset is asserted.

``hit_ready`` of a partition stays low until its histogram clearing after reset
ends, so the top's dispatch waits for it. The event stream is not held for it,
because hit beats wait in the dispatch skid buffers and the seed pipeline, and
``ev_ready`` falls when those are full.

2 Top-level ports
=================

The top-level ports are listed below. Every input is captured in a register
and every output comes from a register, with no logic between the port and its
flip-flop, with two exceptions. A ready or valid output passes one AND gate
with the synchronized reset of its domain (section 1.2). The ready input of a
stream that the design sends (``dec_ready``, ``axi_bready``, ``axi_rready``)
reaches the load enable of the output register through one gate, because a
word must be held until it is taken.

====================== ===== ======= ============ ===========================================
Port                   Dir   Width   Clock        Description
====================== ===== ======= ============ ===========================================
``ev_valid``           in    1       ``clk``      event offered
``ev_ready``           out   1       ``clk``      event accepted when both are 1
``ev_data``            in    64      ``clk``      event word, table 3.1
``refill_valid``       in    1       ``clk``      index beat offered
``refill_ready``       out   1       ``clk``      index beat accepted
``refill_data``        in    256     ``clk``      index beat, section 5
``dec_valid``          out   1       ``clk``      decision offered
``dec_ready``          in    1       ``clk``      decision taken
``dec_data``           out   64      ``clk``      decision word, table 3.3
``axi_awvalid``        in    1       ``axi_clk``  write address
``axi_awready``        out   1       ``axi_clk``
``axi_awaddr``         in    12      ``axi_clk``
``axi_wvalid``         in    1       ``axi_clk``  write data
``axi_wready``         out   1       ``axi_clk``
``axi_wdata``          in    32      ``axi_clk``
``axi_wstrb``          in    4       ``axi_clk``  only 4'b1111 writes; other strobes give SLVERR
``axi_bvalid``         out   1       ``axi_clk``  write response
``axi_bready``         in    1       ``axi_clk``
``axi_bresp``          out   2       ``axi_clk``
``axi_arvalid``        in    1       ``axi_clk``  read address
``axi_arready``        out   1       ``axi_clk``
``axi_araddr``         in    12      ``axi_clk``
``axi_rvalid``         out   1       ``axi_clk``  read data
``axi_rready``         in    1       ``axi_clk``
``axi_rdata``          out   32      ``axi_clk``
``axi_rresp``          out   2       ``axi_clk``
``tck``                in    1                    TAP clock
``tms``                in    1       ``tck``
``tdi``                in    1       ``tck``
``tdo``                out   1       ``tck``      changes on the falling edge of ``tck``
``trst_n``             in    1                    TAP reset
``clk``                in    1                    core clock
``axi_clk``            in    1                    AXI clock
``rst_n``              in    1                    core reset
``axi_aresetn``        in    1                    AXI reset
``scan_clk``           in    1                    tester clock
``test_mode``          in    1                    selects ``scan_clk`` at both clock roots
``scan_en``            in    1                    scan shift enable
``scan_in``            in    72      ``scan_clk`` chain inputs (0 to 7 top, 8 to 71 partitions)
``scan_out``           out   72      ``scan_clk`` chain outputs
====================== ===== ======= ============ ===========================================

``scan_out`` is tied low in the RTL. Chains are stitched after placement.

3 Stream formats
================

Every valid/ready port of both levels follows one rule. A transfer takes place
at a rising clock edge at which valid and ready are both 1. Once valid is 1,
it stays 1 with unchanged data until the transfer takes place, unless the
sender's domain is reset. Ready may rise and fall at any edge.

3.1 Event word
--------------

One event arrives per accepted beat. The event word is laid out as follows.

========= ========= ==============================================================
Bits      Field     Meaning
========= ========= ==============================================================
15:0      level     event level, unsigned
24:16     channel   pore channel 0 to 511; channel[8:7] is the channel group
25        start     1 on the first event of a read
41:26     read_id   read identifier, taken on a start event and returned in the decision
63:42     reserved  ignored
========= ========= ==============================================================

3.2 Hit and command beats
-------------------------

A partition receives 256-bit beats. Word *i* of a beat is
``hit_data[32*i+31:32*i]``. A hit word is laid out as follows.

========= ========= ==============================================================
Bits      Field     Meaning
========= ========= ==============================================================
10:0      offset    event offset of the seed within the read
25:11     position  reference position, forward coordinates
26        strand    0 forward, 1 reverse
30:27     slot      read slot in the partition, 0 to 15
31        valid     1 for a hit word
========= ========= ==============================================================

Every valid word of one beat belongs to one read and carries the same slot and
offset. Invalid words of a hit beat are ignored, whatever they hold. A beat
with no valid word is a command beat. Word 0 of a command beat is laid out as
follows, and words 1 to 7 are zero.

========= ========= ==============================================================
Bits      Field     Meaning
========= ========= ==============================================================
22:0      zero
24:23     gen       the slot's generation
26:25     command   01 open, 10 evaluate, 11 close, 00 no operation (dropped)
30:27     slot      read slot
31        valid     0
========= ========= ==============================================================

A hit beat carries no generation. Its generation is that of the last open
command of its slot, because beats of one partition are delivered in dispatch
order.

3.3 Decision words
------------------

A partition returns one decision word for each open command that it accepted.

========= ============= ==========================================================
Bits      Field         Meaning
========= ============= ==========================================================
3:0       slot          read slot
5:4       gen           generation of the decided read
7:6       verdict       00 unmapped, 01 mapped
18:8      best_bin      bin of the decision, {strand, diagonal bin}
26:19     best_count    vote count of the rank-1 bin of the read's set
31:27     chain         longest colinear chain found, 0 to 16
32        by_close      1 when a close command produced the decision
63:33     zero
========= ============= ==========================================================

The top returns one decision word on ``dec_data`` for each accepted start event.

========= ============= ==========================================================
Bits      Field         Meaning
========= ============= ==========================================================
15:0      read_id       from the start event
24:16     channel       from the start event
26:25     verdict       00 unmapped, 01 mapped, 10 no slot
37:27     best_bin      partition's field, zero for no slot
45:38     best_count    partition's field, zero for no slot
50:46     chain         partition's field, zero for no slot
51        by_close      partition's field, zero for no slot
63:52     zero
========= ============= ==========================================================

4 Mapping rules
===============

4.1 Seeds
---------

The quantizer gives each event a 4-bit code, the number of the 15 threshold
registers whose value is at most the event's level. Each read slot keeps its
last five codes and its event count, which is 1 after the start event (the
read's first event) and saturates at 2,047. The event offset of an event is
the read's event count before the event (the start event has offset 0).

For an event at offset 5 or more, the k-mer is the last six codes, oldest in
the most significant nibble (24 bits). Its hash is
``h = kmer ^ {kmer[12:0], kmer[23:13]}`` (the k-mer XOR itself rotated left by
11). The window holds the hashes of the last four k-mers with their offsets.
From offset 8 on, each event selects the window entry of least hash, the older
one on a tie. A seed is issued when the selected entry's offset differs from
that of the read's last seed. The seed's bucket is ``h[11:0]`` and its offset is
the selected entry's offset.

4.2 Index and hits
------------------

Bucket *b* is read from directory macro ``b[11]`` at row ``b[10:0]``. A
directory entry holds ``start`` in bits 13:0 and ``count`` in bits 28:14 (0 to
16,384); bits 38:29 are zero. A count of zero issues nothing. Position *p*
lies in position-list macro ``p[13:11]``, row ``p[10:3]``, word ``p[2:0]``.
Positions past 16,383 are not read. A position word holds the reference
position in bits 14:0 and the strand in bit 15; bits 31:16 are zero.

The positions ``start`` to ``start + count - 1`` are read one 8-word row a cycle,
in rising order. Each row gives one hit beat whose word *i* is valid when its
position lies in the bucket's range, with the seed's offset and the read's slot.

4.3 Diagonals and bins
----------------------

A forward hit has diagonal ``(position - offset) mod 32768`` and a reverse hit
``(position + offset) mod 32768``. Its bin is ``{strand, diagonal[14:5]}`` (11
bits) and its in-bin offset ``diagonal[4:0]``. The bin's counter is in histogram
bank ``bin[3:0]``, row ``{slot, bin[10:7]}``, byte ``bin[6:4]``. Counters are 8
bits and saturate at 255.

4.4 Top-8 set
-------------

Each slot has a set of at most eight bins, ordered by higher count, then lower
bin. After every counter update the set equals the eight highest-ranked bins of
the slot's histogram among those with a nonzero count. Because counts rise by
one, the set is independent of the order in which one read's hits are applied.

4.5 Watch list and seed log
---------------------------

Each slot has a watch list of eight columns, each empty or holding a bin, and a
seed log of 16 entries written in arrival order. A full log overwrites its
oldest entry. Before its first evaluation a slot has an empty watch list.

A hit beat of an open slot writes one log entry when at least one of its valid
hit words falls in a watched bin. The entry holds the beat's offset and, for
each column, a hit flag and the in-bin offset of the lowest-numbered word that
falls in the column's bin.

At evaluation, once the decision rules below have not produced a decision, the
watch list takes the slot's current top-8 set. A bin that stays in the set keeps
its column. New bins take the free columns, the highest-ranked new bin the
lowest free column. A column that receives a new bin, or becomes empty, ignores
every log entry written before that evaluation.

4.6 Colinear chains
-------------------

For each column, the filter walks the log entries that the column does not
ignore and that have its hit flag, oldest first. A chain grows by one when the
entry's offset is higher than the previous entry's and the in-bin offsets of the
two differ by at most ``drift``; otherwise a new chain of length 1 starts. The
difference is the plain one between the two 5-bit values, so 31 and 0 differ by
31. The
column's result is its longest chain, and the read's chain is the largest over
the columns.

4.7 Commands and decisions
--------------------------

An open command sets the slot's open flag and generation and is accepted only
for a slot that is not open; otherwise it is dropped and counted. Hit beats and
evaluate or close commands for a slot that is not open, or commands with another
generation, are dropped and counted.

An evaluate or close command takes effect once the slot has no hit in flight.
Beats of that slot that arrive meanwhile wait in a two-beat park buffer while
other slots pass, and leave it in arrival order. At the command the chain of
4.6 is found with the current watch list. The read is mapped when the chain
reaches ``chain_len``. A close command that does not map gives an unmapped
decision. An evaluate that does not map gives no decision and updates the
watch list. An open command that arrives behind a close of its slot waits with
the slot's parked beats and is accepted after the close's decision.
``chain_len`` and ``drift`` must change only while no slot is open. A change
while a read is open applies from some later command on, which is not
specified.

For a mapped read ``best_bin`` is the bin of the column holding the longest
chain, the lowest such column on a tie. An empty column has chain 0 and gives
bin zero. For any other read ``best_bin`` is the rank-1 bin of the set (zero
for an empty set). A decision leaves only after the slot's 16 histogram rows,
its set, its watch list and its log have been cleared. The open flag then
clears, and the slot can be opened again at once.

4.8 Read table
--------------

The top has 16 slots for each channel group. Slot *s* of group *g* is partition
*g*'s slot *s*. Each slot is free, open (found by its channel) or closing
(excluded from lookup, waiting for its decision). A slot's 2-bit generation
rises by one at each allocation.

The read table handles each event as listed below. The last two rows judge
every event of an open slot, the start that opens it included.

=========================================================================== ==============================================
Event                                                                       Action
=========================================================================== ==============================================
start, channel has an open slot                                             close command to the old slot, which becomes
                                                                            closing, then as a start with no open slot
start, no open slot, a free slot in the group                               lowest free slot allocated, open command sent
start, no free slot in the group                                            no-slot decision for the read, event dropped
not a start, channel has an open slot                                       event enters the seed path
not a start, no open slot                                                   dropped and counted
event count at or above ``event_limit``                                     close command after the event's seed, slot
                                                                            closing
at least ``eval_events`` events since the read's start or its last evaluate evaluate command after the event's seed
=========================================================================== ==============================================

When both of the last two rows apply to one event, only the close is sent. A
start is judged after its open. With ``event_limit`` 0 or 1 its read is
therefore closed right after the start, and with ``eval_events`` 1 it is
evaluated right after the start. The beats that one event sends leave in this
order: the close of the channel's old slot, the hit beats of the event's seed,
the event's command (open for a start, evaluate or close otherwise) and, for a
start only, the close or evaluate that follows the open.

While ``map_enable`` is 0, a start closes its channel's open slot as above and
gets a no-slot decision, and every other event is dropped and counted. Open
reads keep their state.

A decision frees its slot only when its generation equals the slot's and the
slot is open or closing. Every generation is 0 after a core reset, so the
first allocation of a slot gives generation 1. ``EVAL_EVENTS`` at 0 sends no
evaluate. Because ``EVENT_LIMIT`` is at most 2,047, every read is closed by
the time its event count saturates. Decisions of different partitions leave
the top in an order that is not specified, and those of one partition leave in
the order the partition gives them. Beats of a slot whose generation changed
since its event entered the seed path are dropped at dispatch.

5 Index image and loader
========================

The index image is 3,072 beats of 256 bits, written in this order.

=========== ====================================================================
Beats       Content
=========== ====================================================================
0 to 2,047  position-list rows, beat *n* to macro ``n[10:8]``, row ``n[7:0]``
2,048 to    directory, beat 2,048 + *m* holds entries 4*m* to 4*m* + 3 in 64-bit
3,071       lanes (bits 38:0 of each lane), bucket 4*m* in the lowest lane
=========== ====================================================================

The loader writes only while armed. Writing ``LOAD_ARM`` with a count *n*
(1 to 3,072) arms it for beats 0 to *n* - 1 of the image. Each accepted beat is
written and counted, and the flag ``index_valid`` rises after the last one. A
beat accepted after the ``LOAD_ARM`` write's response is written, and one
accepted between the write's handshakes and its response may be dropped.
Beats that arrive while the loader is not armed are accepted, dropped and
counted. A core reset, an arming and an MBIST start clear ``index_valid``.

6 Registers
===========

The register block is reached over AXI4-Lite with 12-bit byte addresses and
32-bit data. Address bits 1:0 are ignored. Every read returns OKAY, and
unlisted addresses and write-only registers read 0. Refused writes, writes to
read-only or unlisted addresses and writes with other strobes than 4'b1111
return SLVERR. Only the refusals named in ``ERROR`` set a bit there. The
registers are listed below.

======= ================ ===== ======================================================================
Address Name             Type  Fields
======= ================ ===== ======================================================================
0x000   ``ID``           RO    32'h4A52_0100
0x004   ``CONTROL``      RW    [0] map_enable: set refused unless ``index_valid`` and MBIST idle
0x008   ``STATUS``       RO    [0] index_valid [1] loader armed [2] MBIST busy [3] seed path idle
                               [4] histogram clearing done in all partitions
                               [5] any slot open or closing
0x00C   ``LOAD_ARM``     WO    [11:0] beat count; refused while map_enable, MBIST busy or the seed
                               path is not idle, or for a count of 0 or above 3,072
0x010   ``LOAD_COUNT``   RO    [11:0] beats written since arming
0x014   ``ERROR``        W1C   [0] arm refused [1] enable refused [2] MBIST start refused (AXI)
                               [3] MBIST start refused (TAP) [4] write while core in reset, set
                               once the core reset ends
0x020   ``EVAL_EVENTS``  RW    [10:0] evaluate at an event with at least this many events since
                               the read's start or its last evaluate, reset 64
0x024   ``EVENT_LIMIT``  RW    [10:0] close at an event count at or above this value, reset 2,000
0x028   ``CHAIN_LEN``    RW    [4:0] chain length that maps a read, reset 6
0x02C   ``DRIFT``        RW    [4:0] in-bin offset drift allowed in a chain, reset 2
0x040   ``THRESH0``..    RW    [15:0] quantizer threshold *k* at 0x040 + 4*k*, *k* = 0 to 14,
0x078   ``THRESH14``           reset 4,096 (*k* + 1)
0x080   ``DROP_EVENTS``  RO    [31:0] events other than starts dropped for want of an open read
0x084   ``DROP_REFILL``  RO    [31:0] refill beats dropped while not armed
0x088   ``NO_SLOT``      RO    [31:0] starts given a no-slot decision, which ``DROP_EVENTS`` does not
                               count
0x08C   ``DROP_BEATS``   RO    [31:0] hit beats dropped at dispatch for a stale generation
0x100   ``MBIST_CTRL``   WO    [0] start; refused while busy, armed, mapping enabled or a slot
                               open or closing
0x104   ``MBIST_STATUS`` RO    [0] busy [1] done [2] fail [7:4] run number; reading it loads the AXI
                               copy of the fail map
0x108   ``MBIST_FAIL0``  RO    AXI copy of fail map bits 31:0
0x10C   ``MBIST_FAIL1``  RO    AXI copy of fail map bits 63:32
0x110   ``MBIST_FAIL2``  RO    AXI copy of fail map bits 81:64
======= ================ ===== ======================================================================

The fail map has bit 0 and 1 for directory macros 0 and 1, bits 2 to 9 for
position-list macros 0 to 7 and bits 10 + 18*g* + *m* for macro *m* of
partition *g* (histogram banks 0 to 15, then seed logs 0 and 1).

7 Memory test
=============

March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) runs on all
82 macros at once with data backgrounds of all zeros and all ones. A start from
either side is refused while a run is busy, the loader is armed, mapping is
enabled or any slot is open or closing. Each accepted start increments the
4-bit run number. Memories read zero at the end of a passing run, and each
partition clears its histograms again after the run.

8 TAP
=====

The TAP follows the IEEE 1149.1 controller and protocol. Its 4-bit instruction
register captures 0001, and it provides ``IDCODE`` and ``BYPASS``. It has no
boundary-scan register and therefore no ``SAMPLE/PRELOAD`` or ``EXTEST``. The
instructions are listed below.

========= ================ ==================================================================
IR        Instruction      Data register
========= ================ ==================================================================
0001      ``IDCODE``       32 bits, 32'h0000_1001 (no JEDEC code assigned)
1000      ``MBIST_START``  1 bit; Update-DR with 1 requests a start
1001      ``MBIST_STATUS`` 88 bits {fail map[81:0], fail, done, run number[3:0]}, run number in
                           the LSBs; Capture-DR loads the TAP copy once it is held, else zeros
1111      ``BYPASS``       1 bit
others    ``BYPASS``
========= ================ ==================================================================

A start request crosses to ``clk`` through a four-phase request and
acknowledge. A start refused by the core sets ``ERROR[3]`` and leaves the TAP
copy unchanged. A start requested before the previous start's handshake has
returned is ignored and sets no ``ERROR`` bit. With ``tck`` at 50 MHz the
handshake has returned by the sixth cycle of ``tck`` after the Update-DR that
made the request. A second Update-DR 5 cycles after the first is therefore
ignored, and one 7 cycles after is refused and sets ``ERROR[3]``, because the
first run is then busy.

The TAP copy is requested through a two-phase request and acknowledge: Update-IR
that loads ``MBIST_STATUS``, and each Update-DR with ``MBIST_STATUS`` selected,
toggle the request if the copy for the previous request is held. The core
loads the copy and toggles its acknowledge; the TAP takes the copy at Capture-DR
only when the synchronized acknowledge equals the request. With ``tck`` at
50 MHz the copy is held after the second rising edge of ``tck`` that follows
the request, so a capture on the third reads it, as on the path Update-IR,
Run-Test/Idle, Select-DR-Scan, Capture-DR.
The shortest path, Update-IR or Update-DR straight to Select-DR-Scan and
Capture-DR, captures zeros: a reader that sees run number 0 and done 0 after a
run stays one or more cycles in Run-Test/Idle and reads again.

9 Partition ports
=================

The partition ports are listed below. All are on ``clk``.

======================= ===== ======= =====================================================
Port                    Dir   Width   Description
======================= ===== ======= =====================================================
``clk``                 in    1       core clock
``rst_n``               in    1       core reset, asynchronous assert
``hit_valid``           in    1       beat offered
``hit_ready``           out   1       beat accepted
``hit_data``            in    256     hit or command beat, 3.2
``dec_valid``           out   1       decision offered
``dec_ready``           in    1       decision taken
``dec_data``            out   64      partition decision word, 3.3
``cfg_chain_len``       in    5       from ``CHAIN_LEN``, quasi-static
``cfg_drift``           in    5       from ``DRIFT``, quasi-static
``mbist_start``         in    1       one-cycle start pulse
``mbist_done``          out   1       rises when the run ends, falls at the next start
``mbist_fail``          out   18      failing macros of the last run
``clear_done``          out   1       histogram clearing after reset or MBIST finished, 9.1
``test_mode``           in    1       test mode
``scan_en``             in    1       scan shift enable
``scan_in``             in    16      chain inputs
``scan_out``            out   16      chain outputs, tied low in the RTL
======================= ===== ======= =====================================================

9.1 Clearing and memory test at the partition
---------------------------------------------

``clear_done`` is 0 from reset until the clearing of all 256 rows of every
histogram bank after the reset ends, and 1 from then on. It falls within three
edges of an ``mbist_start`` pulse and rises again when the clearing after the
run ends. The clearing of one slot's rows before a decision does not move it.
``hit_ready`` is 0 whenever ``clear_done`` is 0. ``mbist_start`` is given only
while no slot is open, and ``hit_valid`` stays 0 from the pulse until
``clear_done`` rises. The top keeps this rule through the interlock of
section 7.

``mbist_done`` falls within three edges of ``mbist_start`` and rises when the
run ends. An ``mbist_start`` during the clearing after reset is taken, and
``mbist_done`` then rises at most 5,384 edges after the pulse.
