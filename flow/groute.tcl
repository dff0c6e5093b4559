# =============================================================================
# groute.tcl : global route, repair on its wires and antennas
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl

set ::clock_tree_built 1
open_stage 6_cts $layout_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Without -allow_congestion the route stops where the tracks run out. Edges
# over the adjusted capacity that still have free tracks are listed in the
# congestion report and counted as overflow.
file delete -force $reports/7_groute_congestion.rpt
global_route -congestion_report_file $reports/7_groute_congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/7_groute_antenna.rpt]
if {$antennas > 0} {
  global_route -start_incremental
  repair_antennas -jumper_only
  detailed_placement
  global_route -end_incremental
  set antennas [check_antennas -report_file $reports/7_groute_antenna.rpt]
}

check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_wire_length -summary -global_route
report_stage 7_groute [list \
  overflow           [congestion_overflow $reports/7_groute_congestion.rpt] \
  antenna_violations $antennas]

write_guides $results/7_groute.guide
close_stage 7_groute
