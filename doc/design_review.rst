.. ===========================================================================
.. design_review.rst : findings of the architecture plan review
.. ===========================================================================

=======================
Jelep-RSM design review
=======================

1 Review of the architecture plan
=================================

Before design work began, the architecture plan of Jelep-RSM was given, with
the hand-off requirements alone, to reviewers who had no part in it. They
worked concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across the level boundary and the corners, the clock
and power plans, and the design's own hazards. They recomputed its budgets and
reported only faults that they could show with a failing case. The plan was
then fixed, and its refined form is the Jelep-RSM specification.

Findings DR-01 to DR-10 were fixed in the plan. Cases DR-11 to DR-15 also held
for the plan and are fixed in the Jelep-RSM interface datasheet. Run names refer
to the testbench runs of the Jelep-RSM specification, section 10.

2 Findings
==========

The findings, their fixes and the tests that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Each histogram macro has one port, so a hit costs a read and a write and
       a bank takes half a hit a cycle. With 4-entry lane FIFOs feeding the
       banks directly, eight lanes reach about 0.59 hits per lane and cycle
       against 0.75. A read and a write also meet on one bank edge, and a
       forward from one stage loses an increment when a third hit to the row
       comes between.
     - Serious
     - A queue in front of each bank taking two hits a cycle, two hits offered
       per lane, reads first, a 2-entry write buffer and whole-row forwarding,
       youngest first. Clearing writes count as port cycles. The cycle model
       gives 0.99 at five lanes with 8-entry queues, and would need 12 at
       eight lanes (specification, sections 3.3 and 3.4).
     - Cycle model, partition runs ``workload`` and ``row_forwarding``
   * - DR-02
     - A read that streams on, or ends, after its evaluate command has beats
       and a close dispatched under its current generation. They wait in the
       skid buffer, port and park buffer while the decision leaves, land in the
       cleared slot after the top opens it again, and give the new read old
       votes and a second decision.
     - Serious
     - Per-slot open flag and generation in the partition. Beats and commands
       for a closed slot or another generation are dropped and counted, and
       the top frees a slot only on a matching generation.
     - Partition run ``reopen``
   * - DR-03
     - The candidate rule (new count above the eighth entry) drops ties. Bins
       100 to 106 at count 1 and hits to bins 107 and 50 leave either bins 100
       to 107 or bins 50 and 100 to 106 in the set, depending on which bank
       writes first, so the decision depends on other reads' traffic.
     - Serious
     - Total order by higher count, then lower bin. An update is a candidate
       when the set is not full, its bin is in the set or it ranks above the
       eighth entry, and it is checked again when handled. A hit stays in
       flight until its candidate is handled.
     - Partition run ``bank_order``
   * - DR-04
     - The seed hasher forwarded only from the next stage. Events of slots 5,
       9, 5 and 9 in consecutive cycles make the third event read slot 5's
       state before the first one's write-back, so the slot's k-mer splits into
       two chains of every second event.
     - Serious
     - Forwarding from every stage still in flight, youngest first.
     - Top run ``seed_forwarding``
   * - DR-05
     - Memory test start by a toggle across the TCK crossing. A TAP reset
       alone returns the toggle to 0 and starts March C- in mid-traffic, which
       erases the index, and a core reset alone does the same from the other
       side. An AXI start just before a TAP Capture-DR shows the TAP a done
       flag with a cleared map.
     - Serious
     - Four-phase request and acknowledge through synchronizer stages without
       reset. A start while busy is refused and flagged, every run has a 4-bit
       number, and TAP and AXI read separate result copies. The TAP is reset by
       ``trst_n`` and left out of the chains.
     - Top runs ``mbist``, ``reset_core`` and ``reset_tap``
   * - DR-06
     - All 16 slots of a channel group busy. Holding ``ev_ready`` low stops the
       whole stream, while slots free only through decisions that later events
       must trigger, so the design hangs. Dropping the start instead leaves
       that read without a decision.
     - Serious
     - A start that finds no slot gets a no-slot decision at once. Other events
       of a channel with no open read are dropped and counted, and
       ``ev_ready`` waits only for room in the decision FIFO and the seed path.
     - Top run ``slot_pressure``
   * - DR-07
     - A core reset alone at refill beat 1,000 restarts the loader's count
       while the memory controller still sends, so the rest of the image lands
       shifted with no status. A reload started during a 2,048-row bucket
       overwrites rows under the fetch.
     - Serious
     - The loader writes only while armed with a beat count and drops other
       beats. ``index_valid`` is cleared by a core reset, an arming and a
       memory test start, and set when the count completes. Mapping needs it,
       and arming waits for an idle seed path.
     - Top runs ``refill`` and ``reset_core``
   * - DR-08
     - A lockup latch at a partition scan output launches on the falling edge.
       With the 2.5 ns output budget at 5 ns, ``scan_out`` of chains 8 to 71
       misses by 140 ps with no wire, and by up to 340 ps from a north
       partition.
     - Serious
     - Chains 8 to 71 end in a rising-edge scan flip-flop of the top beside
       the partition's ``scan_out`` pin, counted in the chain length.
     - Sign-off timing in mode ``shift`` at SS, and the shift simulation
       through every chain
   * - DR-09
     - A 1.6% share of the drop budget for the top cannot close. A partition
       draws about 2.7 W/mm2 with one bump of each rail per 5,000 um2, which
       scales a measured mesh figure of this kit to 2.3% or more, and M8 and M9
       straps are at most 2.0 um wide.
     - Serious
     - Shares of 2.0% for the top and 0.4% for the partition (2.4% at peak
       power, 3% at 1.25 times). M7 straps over the partitions, bumps modelled
       under their 16 um landing pads, and an early top drop run with the
       partitions as 92 mW loads and the monitor bumps removed.
     - Early top drop run before RTL freeze, and the IR-drop sign-off of both
       levels
   * - DR-10
     - Acceptance in the first cycle after a reset cannot be seen at the ports,
       because the synchronizer and a registered ready put the first accepted
       transfer three or four edges after the reset port is released.
     - Minor
     - The interface datasheet, section 1.2, gives the edge at which each ready
       first accepts, and the benches make an access at exactly that edge.
     - Partition run ``reset``, top runs ``reset_core``, ``reset_axi`` and
       ``reset_tap``
   * - DR-11
     - Histogram counters are never cleared after power-up or a core reset, so
       the first read of each slot starts from random or stale counts.
     - Serious
     - Every partition clears all its rows after each core reset and memory
       test run, with ``hit_ready`` low until it is done (interface datasheet,
       sections 1.1 and 7).
     - Partition run ``power_up``, which starts the memories random and runs a
       read after reset
   * - DR-12
     - A reverse-strand read meets the reference at positions that fall as its
       offset rises. Binned by position minus offset, its votes spread over
       twice its length in diagonals and it never maps.
     - Serious
     - The reverse diagonal is position plus offset (interface datasheet,
       section 4.3).
     - Top run ``reads``, with a reverse read made from a code sequence by the
       bench's own index builder
   * - DR-13
     - A start on a channel whose read is still undecided. The new read's
       events join the old slot, and the old read never gets a decision of its
       own.
     - Serious
     - The old slot gets a close command and leaves the lookup, a new slot is
       allocated, and each slot's read id is carried into its decision
       (interface datasheet, section 4.8).
     - Top run ``reads``, with back-to-back reads on one channel
   * - DR-14
     - When an evaluation changes the watch list, log entries written against
       a column's old bin are credited to its new bin, so a chain joins hits
       of different diagonals.
     - Serious
     - Columns keep their surviving bins, a column with a new bin ignores
       older log entries, and a full log overwrites its oldest entry
       (interface datasheet, section 4.5).
     - Partition run ``column_change``
   * - DR-15
     - A memory test started during an index load erases the rows already
       written, and the loader's count then completes and marks the erased
       index valid.
     - Serious
     - A start is refused while the loader is armed, mapping is enabled or a
       slot is open or closing, and arming and map enable are refused while a run is
       busy (interface datasheet, sections 6 and 7).
     - Top run ``interlocks``
