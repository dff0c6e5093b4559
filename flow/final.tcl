# =============================================================================
# final.tcl : fill, final views, parasitics and sign-off timing
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl

set ::clock_tree_built 1
open_stage 8_droute $layout_corners

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

close_stage final

# Fillers and taps have no logic.
write_verilog -remove_cells [concat $fill_cells $tap_master] $results/final.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's file holds the
# same extraction. Each corner still reads its own file.
set corner_names {slow typical fast}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final_slow.spef
foreach corner [lrange $corner_names 1 end] {
  file copy -force $results/final_slow.spef $results/final_$corner.spef
}

foreach corner $layout_corners {
  read_spef -corner $corner $results/final_$corner.spef
}

# -----------------------------------------------------------------------------
# Reports at SS and FF
# -----------------------------------------------------------------------------

report_wire_length -summary -detailed_route
report_stage 9_final
