.. ===========================================================================
.. runs.rst : layout runs of both levels, one row a run
.. ===========================================================================

=====================
Layout runs
=====================

Each row below is one layout run that decided something, in the order they
were made, with the figures of the last stage it reached. Setup figures are
at the slow corner and hold at the fast one, in ps. Overflow is the count of
tracks over the adjusted capacity at global route (every such edge still had
free tracks). DRC is the router's count after detailed routing. Cell area
leaves out taps, fillers and macros, and utilization counts cells, taps and
macros over the core. A dash marks a figure that the run did not reach or
that was not kept.

A setup WNS of 0.0 at the partition is that of the scan-in lockup latches,
which borrow time and report zero slack. The worst flip-flop path of those
runs is given in brackets where it was kept. The record that explains each
group of rows is named in the first column (``clock-balance`` is the record
``partition-clock-balance``, ``cell-padding`` the record
``top-cell-padding``, ``sram-rails`` the record ``top-sram-rails`` and
``restart`` the record ``read-table-restart`` and ``reset-scan`` the record
``reset-start-scan``). The row "scan ports south" stopped in the stitch on
clock inverters that it did not yet follow.

======================================== =========== ========== ========= ========== ========= ======== ===== ========== =======
Run                                      Level       Reached    WNS       TNS        Hold WNS  Overflow DRC   Cell area  Util %
                                                                                                              um2
======================================== =========== ========== ========= ========== ========= ======== ===== ========== =======
Placement, as committed                  map_engine  5_place    +13.2     0          —         —        —     12,814.0   65.3
Placement, as committed                  rsm_top     5_place    -34.6     -69.3      —         —        —     9,668.9    84.7
partition-sram-clocks: leaf net          map_engine  6_cts      +11.6     0          +10.0     —        —     13,610.0   67.4
partition-sram-clocks: own BUFx10        map_engine  6_cts      0.0       0          +10.0     —        —     13,342.5   66.7
partition-sram-clocks: own BUFx16f       map_engine  6_cts      0.0       0          +10.0     —        —     —          66.7
partition-macro-grid: banks off track    map_engine  7_groute   0.0 (+15) 0          +10.1     8        —     13,330.1   66.7
partition-macro-grid: logs abutting      map_engine  8_droute   0.0 (+12) 0          +10.0     —        5     13,384.3   66.8
partition-macro-grid: halo at column     map_engine  8_droute   0.0       0          +10.0     —        1     —          67.6
partition-macro-grid: halo between logs  map_engine  8_droute   0.0 (+10) 0          +8.5      —        0     —          67.0
top-clock-balance: no balance            rsm_top     6_cts      -296.4    -42,075.8  -152.2    —        —     10,398.6   85.0
top-clock-balance: chain behind mux      rsm_top     6_cts      -114.7    -23,492.3  -343.0    —        —     10,288.5   85.0
top-clock-balance: chain ahead of mux    rsm_top     7_groute   -66.4     -16,287.1  +0.8      19       —     10,529.3   85.1
slvt-clock-tree: partition               map_engine  8_droute   0.0       0          +8.1      —        0     —          —
slvt-clock-tree: top                     rsm_top     8_droute   -40.8     -4,333.8   +5.2      8        1     10,378.2   85.0
top-routed-repair: directory halo        rsm_top     8_droute   -35.3     -2,353.9   -0.5      24       0     —          —
top-routed-repair: repair after route    rsm_top     8_droute   +2.0      0          +6.4      —        0     10,478.2   84.9
Final                                    map_engine  10_gds     0.0 (+15) 0          +12.1     4        0     13,488.2   66.7
Final                                    rsm_top     10_gds     +1.7      0          +7.7      2        0     10,258.1   84.8
lanes-five: final, LANES = 5             map_engine  10_gds     0.0 (+22) 0          +10.4     1        0     12,906.8   65.9
lanes-five: final, LANES = 5             rsm_top     10_gds     +1.6      0          +7.4      33       0     10,348.8   84.8
partition-ir-drop: M5 every 2.16 um      map_engine  10_gds     0.0 (+24) 0          +12.4     6        0     12,988.3   66.1
partition-ir-drop: core-edge straps      map_engine  10_gds     0.0 (+24) 0          +12.3     6        0     12,943.5   66.0
partition-ir-drop: row-end straps        map_engine  10_gds     0.0 (+19) 0          +12.2     12       0     12,986.0   66.1
top-ir-drop: M8 and M9 mesh              rsm_top     10_gds     -0.8      -1.1       +8.1      25       0     10,358.8   84.8
top-ir-drop: M7 over the partitions      rsm_top     10_gds     +0.9      0          +7.8      29       0     10,328.4   84.8
top-closure: port buffers, reset branch  rsm_top     10_gds     +0.4      0          +7.4      20       0     10,342.3   84.8
top-closure: clock port buffers          rsm_top     10_gds     +1.0      0          +7.0      62       0     10,295.0   84.7
routing-overflow: reference              map_engine  8_droute   0.0       0          +12.1     16       0     12,999.7   66.1
routing-overflow: routing aim 0.9        map_engine  7_groute   0.0       0          +10.0     1        —     13,013.2   —
routing-overflow: routing aim 0.9        rsm_top     7_groute   +1.1      0          +6.5      51       —     10,288.3   —
routing-overflow: full reroute           rsm_top     7_groute   -10.5     —          +1.5      92       —     —          —
routing-overflow: top density 0.45       rsm_top     7_groute   +0.8      0          +4.7      123      —     10,414.1   —
routing-overflow: no crosstalk buffers   rsm_top     7_groute   -35.4     -1,116.8   +6.7      17       —     10,171.1   84.7
routing-overflow: north chain ports      rsm_top     7_groute   +8.7      0          +5.0      40       —     —          —
routing-overflow: channels +4.32 um      rsm_top     7_groute   +13.8     0          +6.1      3        —     —          83.5
routing-overflow: channels +8.64 um      rsm_top     7_groute   +2.2      0          +5.5      1        —     —          82.2
routing-overflow: final, 4d49800         map_engine  10_gds     0.0 (+11) 0          +12.4     1        0     13,017.1   66.2
routing-overflow: final, 4d49800         rsm_top     10_gds     +0.6      0          +7.7      0        0     10,270.0   82.2
clock-balance: partition pins            rsm_top     10_gds     +0.3      0          +7.2      0        0     —          —
clock-balance: ports on scan_clk         rsm_top     10_gds     +0.6      0          +5.5      1        0     —          —
clock-balance: AXI ports on scan_clk     rsm_top     10_gds     +0.6      0          +7.5      2        0     —          —
clock-balance: AXI chain cut at SS       rsm_top     10_gds     +0.1      0          +7.7      2        0     —          —
clock-balance: final, d8b3454            rsm_top     10_gds     +0.5      0          +6.2      7        0     10,153.4   82.2
routing-overflow: reroute over edges     rsm_top     7_groute   -0.9      —          +5.1      1        —     —          —
routing-overflow: full route after fix   rsm_top     7_groute   -20.3     —          +2.8      7        —     —          —
routing-overflow: padding, five masters  rsm_top     7_groute   -0.6      —          +5.1      0        —     10,210.6   —
routing-overflow: padding, AND5 and OR5  rsm_top     7_groute   -0.7      —          +1.4      2        —     10,426.1   —
routing-overflow: straps cut after tree  map_engine  7_groute   —         —          —         1        —     —          —
cell-padding: final, e55f45d             rsm_top     10_gds     +1.3      0          +8.5      0        0     10,232.8   82.2
cell-padding: SRAM rail feed, d14dc40    rsm_top     10_gds     +0.6      0          +10.8     1        0     10,354.2   82.3
cell-padding: setup margin 5 ps          rsm_top     10_gds     +1.5      0          +11.0     1        0     10,354.2   82.3
sram-rails: grid after placement         rsm_top     10_gds     +2.1      0          +8.4      1        0     10,213.3   82.2
restart: read table, 5f4efaa             rsm_top     10_gds     +0.4      0          +10.5     3        0     10,650.5   82.4
reset-scan: final, 6a2bcf6               map_engine  10_gds     0.0       0          +12.4     1        0     13,017.1   66.2
reset-scan: scan ports south, 6a2bcf6    rsm_top     5_place    —         —          —         —        —     —          —
reset-scan: final, 6a2bcf6               rsm_top     10_gds     +1.2      0          +12.5     2        0     10,472.6   82.3
======================================== =========== ========== ========= ========== ========= ======== ===== ========== =======

The placement rows are as the committed placement reports give them, before
the hold figure was added to the summary. The partition's RTL changed while
these runs were made, and its netlist was synthesized anew between the rows
"logs abutting" and "halo at column". Later rows use the new netlist (87,735
placed cells against 86,310), and the top's rows from "no balance" on use
views of the routed partition.
