.. ===========================================================================
.. mbist-routed.rst : March C- through the routed gates
.. ===========================================================================

==========================================
Run record: memory test on routed netlist
==========================================

The memory test was run through the gates of the routed design with
``make check-mbist-gate`` (Jelep-RSM own checks, section 8). The netlist was the top's
``build/rsm_top/final.v`` of 04:40 UTC on 22 December 2026, with 66,528
cells, and the partition's ``build/map_engine/final.v`` of 03:50, with 86,712
cells in each of the four instances, scan chains, clock trees and repair
buffers included. The 82 SRAMs ran as the behavioural models of
``tb/models/``. The simulator ran in four states without timing, from
unknown registers, on four threads. The bench started March C- by a write of
1 to ``MBIST_CTRL`` once the histogram clearing after reset had ended, and
read the fail map when ``MBIST_STATUS`` showed done.

::

    input 2026-12-22 04:40:19 build/rsm_top/final.v
    input 2026-12-22 03:50:16 build/map_engine/final.v
    mbist_gate: resets released at clk cycle 32
    mbist_gate: STATUS 0x00000018 at clk cycle 299
    mbist_gate: MBIST_STATUS 0x00000011 after the start
    mbist_gate: MBIST_STATUS 0x00000012 at clk cycle 41275
    mbist_gate: fail map 000000000000000000000
    mbist_gate: March C- took 40966 clk cycles from the write response to done (29.3 us)
    PASS mbist_gate: 82 macros pass March C- in 40966 cycles
    mbist_gate: 21 s, exit 0

The run passed in 21 s of wall time, compilation included, and used 0.9 GB.
The simulator was fast enough at this size, so no second simulator was
needed. Its only warnings concern the SRAM models, which set their contents
both at power-up and on the clock.

The bad-input run (``make check-mbist-gate-fault``) used a copy of the
histogram bank model in which row 37 of bank 5 in ``u_engine2`` holds bit 11
at 1. The fail map named that macro and no other:

::

    fakeram_256x64: row 37 bit 11 stuck at 1 in tb.dut.u_engine2.g_bank[5].u_bank.u_sram.u_macro
    mbist_gate: MBIST_STATUS 0x00000016 at clk cycle 41275
    mbist_gate: error: MBIST_STATUS reports a failing macro
    mbist_gate: fail map 000000008000000000000
    mbist_gate: fail map bit 51: u_engine2 histogram bank 5
    mbist_gate: error: failing macros: 1
    FAIL mbist_gate: 2 errors, fail map 000000008000000000000
    mbist_gate: 16 s, exit 1
    PASS mbist_gate fault: the bad input failed its check as it should

The runs compare with the RTL testbench as the table below shows.

================================ ============ ============== ==========
Run                              Cycles       Fail map       Result
================================ ============ ============== ==========
RTL testbench, sign-off bench    40,974       0              pass
Routed netlist                   40,966       0              pass
Routed netlist, stuck bit        40,966       bit 51         fail
================================ ============ ============== ==========

The two benches poll ``MBIST_STATUS`` and count from different points of a
transfer, so their cycle counts agree within one status read. The stuck bit
does not change the length of the run.

Timing through the gates, the start from the TAP and a second run were not
part of this run. Flat timing of the same layouts is covered by the Jelep-RSM
own checks, section 7.
