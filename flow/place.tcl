# =============================================================================
# place.tcl : global placement, repair and legalisation
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl

open_stage 4_scan

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# A first spread without the pins gives the pin placer the cells' places.
global_placement -skip_io -density $place_density

constrain_pins
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

global_placement -timing_driven -density $place_density

source $::env(FLOW_DIR)/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup

# Each tie cell of the netlist, of whatever flavour, gets one per load.
set tie_ports [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> level]} {
    dict set tie_ports $master/[expr {$level eq "HI" ? "H" : "L"}] 1
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation 2 $port
}

# -----------------------------------------------------------------------------
# Legalisation
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area                                             > $reports/5_place_area.rpt
report_checks -path_delay max -group_path_count 10 -digits 1   > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5  -digits 1   > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
report_worst_paths $reports/5_place_paths.rpt 30
report_stage_summary $reports/5_place.rpt

close_stage 5_place
