.. ===========================================================================
.. scan.rst : scan chains of both levels and their checks
.. ===========================================================================

======================
Jelep-RSM scan chains
======================

Every flip-flop of Jelep-RSM that scan reaches is a kit scan flip-flop
(``SDFH``, or ``SDFL`` for a falling edge). The flops are swapped in after the
floorplan with SI looped to their own QN, and the placement stage stitches
them into chains right after global placement, before repair and
legalisation. Repair then builds the ``scan_en`` tree and buffers long chain
wires, and legalisation places the new latches and flops. ``SDFH`` has only an
inverted output, so every flop inverts the bit it shifts, and each chain
records its inversion parity.

1 Chains
========

The chains of both levels are listed below. Top chain 8 + 16\ *g* + *k* runs
from its ``scan_in`` port through chain *k* of ``u_engine``\ *g* and ends in a
chain-end flip-flop of the top beside the partition's ``scan_out`` pin
(Jelep-RSM design review, DR-08).

=============== ========== ===================================== ================ ======================
Level           Chains     Content                               Lockup latches   Chain-end flip-flops
=============== ========== ===================================== ================ ======================
``map_engine``  0 to 15    the partition's own flops             2 a chain        none
``rsm_top``     0 to 7     the top's own flops                   at clock changes none
``rsm_top``     8 to 71    one partition chain each              in the partition one a chain
=============== ========== ===================================== ================ ======================

The reset synchronizers, the stages of the two-flop synchronizers
(``*sync*stage1*``, ``*sync*stage2*``) and the TAP (``u_jtag_tap.*``) are left
out, so no chain ends on a synchronizer's first stage. The reset synchronizer
flops have an asynchronous reset and no scan twin.

Chains are balanced by count of flops, so the flop counts inside a group differ
by one at most. The 2% rule is applied to two groups at the top, its own
chains and the chains through the partitions, because the top's own chains
hold about twice as many flops as a partition chain (Jelep-RSM specification,
section 7.1).

2 Placement order
=================

The ports of a level's own chains lie on one edge (east for the partition,
south for the top's chains 0 to 7). At the top, the ports of the chains 8 to
71, which run through the partitions, also lie on the south edge, and each of
these chains ends in a top flop beside the partition's ``scan_out`` pin, so
the path from the partition's lockup latch stays short and the wire to the
port has the whole cycle. The flops are cut across that edge into strips of equal count, one
strip a chain, and the strips go to the chains in the order of their ports
along the edge. Each strip is walked in an even number of lanes about 3 um
wide, out from the port edge and back, so a chain starts and ends near its
ports. Flops of one clock root and edge are walked together as a segment, so
a chain changes clock once for each segment it holds. Falling-edge segments
go between rising-edge ones, because the chain ports are timed on the rising
edge.

Clock roots are found by tracing each flop's clock pin back through buffers,
inverters and clock gates. The partition has one root, its ``clk`` port. The
top has two, the outputs of the core and AXI root multiplexers.

A ``scan_in`` port of the top that reaches a partition's ``scan_in`` pin
starts a chain through that partition. The stitch finds that pin behind the
buffers and inverter pairs that timing-driven placement may put on the
port's net, and stops with an error if the pin is reached through an odd
number of inverters.

3 Lockup latches
================

A lockup latch is placed wherever consecutive flops of a chain differ in clock
root or edge, and at every partition chain port. It is clocked by the
launching flop and opens half a period after the launching edge, so the bit
is held across the capturing edge. The latches used are listed below.

=========================== ======================= ============ ==============================
Position                    Cell                    Open while   Clocked by
=========================== ======================= ============ ==============================
after a rising-edge flop    ``DLLx1_ASAP7_75t_R``   clock low    the launching flop's clock net
after a falling-edge flop   ``DHLx1_ASAP7_75t_R``   clock high   the launching flop's clock net
partition ``scan_in``       ``DLLx1_ASAP7_75t_R``   clock low    the first flop's clock net
partition ``scan_out``      ``DLLx1_ASAP7_75t_R``   clock low    the last flop's clock net
=========================== ======================= ============ ==============================

A latch between flops is placed halfway between them, and a port latch beside
its port. Latches are named ``scan_chain<n>_lockup_in``,
``scan_chain<n>_lockup_out`` and ``scan_chain<n>_lockup_<i>``. Repair may
change their threshold flavour.

Neither level has a falling-edge scan flop. The falling-edge rule was run once
on a scratch copy of the partition in which the 1,408 flops of
``u_ctx.watch_bin`` were made ``SDFL``. Nine chains then held a falling
segment between two latches, were one shift cycle longer than their flop
count, and passed both checks of section 6.

4 Chain-end flip-flops of the top
=================================

Each chain through a partition ends in an ``SDFHx1_ASAP7_75t_R`` named
``scan_chain<n>_end``, counted in the chain's length. It is clocked from the
net on the partition's clock pin, its SI and D read the partition's
``scan_out`` pin, its SE is on ``scan_en``, and its QN drives the ``scan_out``
port through the buffer that the RTL ties low. It is created at the
partition's ``scan_out`` pin, so the half-cycle path from the partition's
falling-edge lockup latch stays short and the wire to the port has the
whole cycle.

5 Chain description
===================

The stitch writes ``build/<level>/scan_chains.txt`` for hand-off and for the
checks. It is plain text, one record a line, with fields separated by
spaces. Lines starting with ``#`` are comments. The records are listed below.

=================================================== ==========================================================
Record                                              Meaning
=================================================== ==========================================================
``level NAME``                                      level that the file describes
``chains COUNT``                                    number of chain records that follow
``clock NET port``                                  clock root that is a port
``clock NET cell INSTANCE MASTER``                  clock root driven by a cell (a root multiplexer)
``chain N SCAN_IN SCAN_OUT LENGTH PARITY``          start of chain N and its two ports
``flop N INSTANCE ROOT EDGE``                       scan flip-flop, EDGE ``rise`` or ``fall``
``latch N INSTANCE ROOT PHASE``                     lockup latch, open while the clock is ``low`` or ``high``
``block N INSTANCE MASTER CHAIN LENGTH PARITY``     chain CHAIN of a partition instance, as its own file gives
=================================================== ==========================================================

Element records follow their chain record in shift order, from ``scan_in`` to
``scan_out``. Instance names are the database's, with its escapes.

LENGTH is the number of shift cycles after which the bit driven into
``scan_in`` appears at ``scan_out``. It is the number of flops, plus the
lengths of partition chains, plus one for each falling-edge segment. PARITY is
0 when the bit arrives as it was driven and 1 when it arrives inverted.

6 Checks
========

``make scan-check`` runs two checks on the placed checkpoints of both levels
(``SCAN_STAGE``, default ``5_place``). It does not build them, and a missing
file fails it. The chain check (``tests/scan/check_chains.py``) reads the DEF
and the chain description and fails unless all of the following hold:

* the partition has 16 chains, and the top has 8 chains of its own flops and
  64 through partitions;
* lengths inside each group agree within 2%, and each recorded length and
  parity follow from the elements and from the partition's description;
* each chain is a connected path from ``scan_in`` to ``scan_out`` through its
  listed elements in order, across buffers and inverters only, with the
  recorded parity;
* every element's cell kind, clock root and edge in the layout agree with the
  description, and no element matches a left-out pattern;
* a lockup latch of the right phase sits at every change of clock root or
  edge and at every partition chain port;
* each chain through a partition ends in one rising-edge flop within 20 um of
  the partition's ``scan_out`` pin, which the check takes from the
  partition's abstract;
* every scan flop of the layout is in exactly one chain, and every SE pin is
  reached from ``scan_en`` through a tree of buffers and inverters, without
  inversion, with no net driving more than 64 pins.

The shift simulation writes the netlist of each checkpoint, generates a
testbench from the description (``tests/scan/shift_bench.py``) and runs it in
the simulator with the kit's cell models and the SRAM models of
``tb/models/``. The top runs with the partition netlist in all four instances. With
``test_mode`` and ``scan_en`` at 1, it drives a random stream into every
chain at once for the longest length plus 128 cycles, and compares each
``scan_out`` with the stream delayed by exactly the chain's length and
inverted by its parity. The kit models only its RVT cells, so run-time copies
are made for each flavour under ``build/scan/cells``, with one tick of delay
on register and latch outputs to avoid zero-delay races.

The results below are from the placement checkpoints of the build of
commit 6a2bcf6 (``make scan-check``).

============================= ===================== ==========================================
Check                         Level                 Result
============================= ===================== ==========================================
Chain check                   ``map_engine``        136,855 items passed, 0 failed
Chain check                   ``rsm_top``           129,687 items passed, 0 failed
Shift simulation              ``map_engine``        16 chains passed, 0 failed
Shift simulation              ``rsm_top``           72 chains passed, 0 failed
============================= ===================== ==========================================

The measured chains are listed below.

======================= ======== ======== ========
Chains                  Length   Parity   Latches
======================= ======== ======== ========
``map_engine`` 0 to 15  947, 948 1, 0     2
``rsm_top`` 0 to 7      1,777    1        0 or 1
``rsm_top`` 8 to 71     948, 949 0, 1     0
======================= ======== ======== ========

The top's own chains 0 and 2 hold one latch each, where they move from the
core to the AXI clock tree. The partition holds 32 latches, and the top
holds 2 latches of its own and 64 chain-end flops. The ``scan_en`` tree took
852 buffers and inverters in the top (at most 33 pins a net).

``make scan-check-fault`` makes three bad copies of the partition's chains in
``build/scan/faults`` and passes only if each is caught. Each fault sits at the
101st flop of chain 3. The results are listed below.

=============================================== ================ ===========================================
Bad copy                                        Check            Result
=============================================== ================ ===========================================
two flops of chain 3 swapped in the description chain check      the second flop's SI is not reached
SI of a flop of chain 3 cut in the DEF          chain check      that SI is not reached
a flop of chain 3 bypassed in the netlist       shift simulation 61 of 129 bits wrong at the recorded length
=============================================== ================ ===========================================

6.1 Scan enable timing
----------------------

``scan_en`` is not held in the scan modes. Sign-off times it as a tester
input on ``scan_clk`` in shift and capture, at 2.5 ns at the top's port and
3.0 ns at the partition's pin, so its trees must settle at every SE pin
within the rest of the 5 ns period between the last shift edge and the
capture edge. The slack of those paths in the sign-off runs of the build of
commit 6a2bcf6 is listed below.

=============== ====================== ====================== =======================
Level           Arrival at the pin     Setup slack, SS        Hold slack, FF
=============== ====================== ====================== =======================
``map_engine``  3.0 ns                 +1,633 ps              +35 ps
``rsm_top``     2.5 ns at the port     +868 ps                +42 ps
=============== ====================== ====================== =======================

The TAP's status copy is in the top's chains and changes at every
``scan_clk`` edge, so the tester must hold ``trst_n`` low while it shifts
and captures, which keeps the TAP in Test-Logic-Reset.

7 Sign-off entries
==================

The lockup latches are the only latches of either level and must be listed
as allowed latches (``scan_chain*_lockup*``). The chain ports and the top's
chain-end flops are added after synthesis, so both levels must list
``scan_in*`` and ``scan_out*`` as inserted ports, with ``scan_en`` and
``test_mode`` held at 0. The chain-end flops feed only those ports, so the
functional comparison leaves them out.
