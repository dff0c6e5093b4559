# =============================================================================
# repair_settings.tcl : laypnr settings of every layout session
# =============================================================================

# Sourced by every layout session once the design is loaded; the setting is
# kept in the database as well.

# laypnr's repairs buffer nets into and over hardened blocks and memories
# against crosstalk from switching neighbours. No limit of the specification
# or of sign-off asks for those cures, and at the top they added about 1,100
# buffers after global route, whose incremental route left the spine's west
# channel over capacity. Slew, load and timing repairs are unchanged.
set_signoff_parts -noise_cures 0
