# =============================================================================
# droute.tcl : detailed route and its violation count
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl

set ::clock_tree_built 1
open_stage 7_groute $layout_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

detailed_route \
  -output_drc           $reports/8_droute_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose              1

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

# Global-route estimates price the clock trunks slower than extraction finds
# them, which moves the skew between trees of separate roots. Setup and hold
# are therefore repaired once more on extracted wires, and the touched nets
# routed again, by the router's own repair in the tools' hook. The hook also
# runs the router's wiring check, which sets wiring_faults.
set wiring_faults unchecked
source $::env(ROUTE_HOOK)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set violations [router_violations $reports/8_droute_drc.rpt]
set unrouted   [unrouted_nets $reports/8_droute_unrouted.rpt]

# The router leaves out markers among cells, macros and supply wires, which
# sign-off counts. The full check counts them too.
drt::check_drc -output_file $reports/8_droute_check.rpt
set checked    [router_violations $reports/8_droute_check.rpt]

puts "detailed route: $violations violations, $checked in the full check, $unrouted unrouted nets, $wiring_faults wiring faults"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
close_stage 8_droute

# -----------------------------------------------------------------------------
# Reports on extracted wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules
write_spef $results/8_droute.spef
foreach corner $layout_corners {
  read_spef -corner $corner $results/8_droute.spef
}

report_wire_length -summary -detailed_route
report_stage 8_droute [list \
  drc_violations     $violations \
  checked_violations $checked \
  unrouted_nets      $unrouted \
  wiring_faults      $wiring_faults]
