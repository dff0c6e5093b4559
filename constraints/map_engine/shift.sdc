# =============================================================================
# shift.sdc : map_engine scan shift mode
# =============================================================================

set scan_enable 1
source [file join [file dirname [info script]] drive.sdc]
source [file join [file dirname [info script]] scan.sdc]
