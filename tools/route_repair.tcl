# =============================================================================
# route_repair.tcl : laypnr repair and wiring check after detailed route
# =============================================================================

# Sourced by the detailed-route stage, which sets rules, hold_margin and
# reports and reads wiring_faults.

# Repair on extracted wires, rerouting what it touches
repair_routed_timing \
  -extract_args [list -ext_model_file $rules] \
  -hold_margin  $hold_margin \
  -route_args   [list -output_drc $reports/8_droute_drc.rpt]

# Opens, dead ends and rings, by metal alone
set wiring_faults [check_wiring]
