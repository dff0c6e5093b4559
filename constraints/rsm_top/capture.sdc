# =============================================================================
# capture.sdc : rsm_top scan capture mode
# =============================================================================

source [file join [file dirname [info script]] drive.sdc]
source [file join [file dirname [info script]] scan.sdc]
