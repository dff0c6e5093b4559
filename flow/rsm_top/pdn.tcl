# =============================================================================
# pdn.tcl : power grid of rsm_top up to the bump mesh
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/rsm_top/config.tcl

open_stage 2_floorplan

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# -----------------------------------------------------------------------------
# Monitor bump windows
# -----------------------------------------------------------------------------

# The keep-out's routing blockage gives the monitor's centre, which is a bump
# site. That site and the next one north get no M8 or M9 strap.
set scale [[block] getDbUnitsPerMicron]
set monitor {}
foreach obstruction [[block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    set monitor [$obstruction getBBox]
  }
}
if {$monitor eq ""} {
  error "no monitor keep-out on M7"
}
set site_x [expr {([$monitor xMin] + [$monitor xMax]) / 2.0 / $scale}]
set site_y [expr {([$monitor yMin] + [$monitor yMax]) / 2.0 / $scale}]
foreach y [list $site_y [expr {$site_y + $bump_pitch}]] {
  block_routing {M8 M9} \
    [expr {$site_x - $bump_window / 2}] [expr {$y - $bump_window / 2}] \
    [expr {$site_x + $bump_window / 2}] [expr {$y + $bump_window / 2}]
}

# Bump sites for the drop analysis, alternating VDD and VSS along both axes,
# with the monitor's site on VDD and its two sites left out.
set die        [[block] getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set first_i    [expr {-int(floor(($site_x - $bump_pitch / 2) / $bump_pitch))}]
set first_j    [expr {-int(floor(($site_y - $bump_pitch / 2) / $bump_pitch))}]
set handle [open $reports/3_pdn_bumps.rpt w]
puts $handle [format "%-4s %10s %10s" net x_um y_um]
for {set i $first_i} {$site_x + $i * $bump_pitch < $die_width} {incr i} {
  for {set j $first_j} {$site_y + $j * $bump_pitch < $die_height} {incr j} {
    if {$i == 0 && ($j == 0 || $j == 1)} {
      continue
    }
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    puts $handle [format "%-4s %10.3f %10.3f" $net [expr {$site_x + $i * $bump_pitch}] [expr {$site_y + $j * $bump_pitch}]]
  }
}
close $handle

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# The straps stop at the full halo round each spine SRAM here. The placement
# stage builds the grid again once the cells are placed, with the straps
# reaching the rail along each SRAM's upper and lower outline (config.tcl).
set sram_grid_halo_y $macro_halo
source $::env(FLOW_DIR)/rsm_top/grid.tcl

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

close_stage 3_pdn
