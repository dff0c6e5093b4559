# =============================================================================
# netlist.tcl : gate-level netlist of a placed level
# =============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
