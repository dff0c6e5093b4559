# =============================================================================
# func.sdc : rsm_top functional mode
# =============================================================================

source [file join [file dirname [info script]] drive.sdc]
source [file join [file dirname [info script]] functional.sdc]
