# =============================================================================
# pdn.tcl : power grid of map_engine, ending in M6 pins
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/map_engine/config.tcl

open_stage 2_floorplan

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, reached from the top's M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The SRAMs have their supply on horizontal M4 bars across the whole macro.
# M5 straps over each macro take them up to the core's M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

close_stage 3_pdn
