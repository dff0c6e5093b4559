# =============================================================================
# views.tcl : abstract and timing view of the placed partition
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl

open_stage 5_place
estimate_parasitics -placement

set views  $results/views
set corner $::env(CORNER)
file mkdir $views

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}

write_timing_model -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
