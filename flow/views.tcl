# =============================================================================
# views.tcl : abstract and timing view of the routed partition
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl

# One corner a session, so that no view takes another corner's delays.
set ::clock_tree_built 1
open_stage final

set corner $::env(CORNER)
read_spef $results/final_$corner.spef
set_propagated_clock [all_clocks]

set views $results/views
file mkdir $views

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}

write_timing_model -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib

# Mean insertion of the registers, which the top balances its own against
set handle [open $views/$::env(LEVEL)_$corner.insertion w]
puts $handle [format "clk %.2f" [mean_clock_arrival clk]]
close $handle
