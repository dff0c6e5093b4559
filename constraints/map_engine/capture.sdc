# =============================================================================
# capture.sdc : map_engine scan capture mode
# =============================================================================

set scan_enable 0
source [file join [file dirname [info script]] drive.sdc]
source [file join [file dirname [info script]] scan.sdc]
