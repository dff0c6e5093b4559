# =============================================================================
# crosstalk.tcl : laypnr's estimate of crosstalk on a routed level
# =============================================================================

# Reads a level's final database and the flow's extracted wires of both
# corners, and times it twice: as the flow and sign-off do, without
# coupling, and with laypnr's coupling model (set_signoff_aim -coupling 2),
# which delays late edges and hastens early ones by each net's share of
# coupled wire and the neighbours whose timing windows meet it. Every other
# factor of that command is held at its neutral value, so the difference is
# that of coupling alone. An estimate for the record, not a check: sign-off
# has no crosstalk analysis. Run by 'make report-crosstalk'.

source $::env(FLOW_DIR)/common/stage.tcl

set ::clock_tree_built 1
open_stage final $layout_corners
foreach corner $layout_corners {
  read_spef -corner $corner $results/final_$corner.spef
}
set_propagated_clock [all_clocks]

proc summary {label} {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    puts [format "crosstalk %-10s %-9s %-5s WNS %9.1f ps, TNS %11.1f ps, %6d endpoints below zero" \
      $::env(LEVEL) $label $check $worst $total $count]
  }
}

summary uncoupled
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0 -cover 1
summary coupled

set out $::env(CROSSTALK_DIR)
report_checks -path_delay max -group_path_count 5 -format end > $out/$::env(LEVEL)_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out/$::env(LEVEL)_hold_ends.rpt
report_checks -path_delay max -fields {cap slew fanout} -digits 1 > $out/$::env(LEVEL)_setup_path.rpt
report_checks -path_delay min -fields {cap slew fanout} -digits 1 > $out/$::env(LEVEL)_hold_path.rpt
