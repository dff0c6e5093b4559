# =============================================================================
# mbist.sdc : map_engine memory-test mode
# =============================================================================

# The memory test runs on clk at full rate, and its sequencer selects the
# wrapper paths from registers, so the ports see the functional constraints.
source [file join [file dirname [info script]] drive.sdc]
source [file join [file dirname [info script]] functional.sdc]
