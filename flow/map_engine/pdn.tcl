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

# Most of the static drop lies in the M1 and M2 rails (28 ohm/um together)
# between a clock buffer of 70 uA and the nearest via stack. Straps of each
# net every 2.16 um, VDD and VSS evenly interleaved, keep every cell within
# 1.08 um of a stack at the cost of about a tenth of the M3 tracks.
set strap_width        0.120
set strap_pitch        2.160
set strap_offset       0.300
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

# Rows end at the core's edges and a macro halo short of each SRAM, where
# one net's rails can run past its last strap by up to a pitch. Each row
# end gets a strap of the farther net next to it, and one of the nearer net
# inside that where its own strap stands farther in than two slots. The
# grid builder leaves out a strap that comes nearer than 0.16 um to one of
# the other net or to a macro's grid, so the slots keep that gap.
set edge_gap   0.160
set slot_step  [expr {$strap_width + $edge_gap}]
set edge_slots [list [expr {$strap_width / 2 + $edge_gap}] [expr {$strap_width / 2 + $edge_gap + $slot_step}]]
set core_x     [microns [[[block] getCoreArea] xMin]]
set core_width [microns [[[block] getCoreArea] dx]]
set lattice    [list VSS [expr {$core_x + $strap_offset}] VDD [expr {$core_x + $strap_offset + $strap_pitch / 2}]]

set row_ends [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict set row_ends [list west [format %.3f [microns [$box xMin]]]] 1
  dict set row_ends [list east [format %.3f [microns [$box xMax]]]] 1
}

set end_straps {}
foreach end [dict keys $row_ends] {
  lassign $end side x
  set depth {}
  foreach {net first} $lattice {
    if {$side eq "west"} {
      set steps [expr {ceil(($x + $strap_width / 2 - $first) / $strap_pitch - 1e-9)}]
    } else {
      set steps [expr {floor(($x - $strap_width / 2 - $first) / $strap_pitch + 1e-9)}]
    }
    lappend depth $net [expr {abs($first + $steps * $strap_pitch - $x)}]
  }
  lassign [lsort -real -stride 2 -index 1 $depth] near near_depth far

  if {$near_depth >= [lindex $edge_slots 1] + $slot_step} {
    set slots [list $far [lindex $edge_slots 0] $near [lindex $edge_slots 1]]
  } elseif {$near_depth >= [lindex $edge_slots 1]} {
    set slots [list $far [lindex $edge_slots 0]]
  } else {
    set slots [list $far [expr {$near_depth + $slot_step}]]
  }
  foreach {net slot} $slots {
    lappend end_straps $net [expr {$side eq "west" ? $x + $slot : $x - $slot}]
  }
}

# Row ends that lie close together share their straps.
set placed {}
foreach {net centre} $end_straps {
  set clear 1
  foreach {other at} $placed {
    if {abs($at - $centre) < $slot_step} {
      set clear 0
    }
  }
  if {$clear} {
    lappend placed $net $centre
    add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $core_width \
      -offset [expr {$centre - $core_x}] -nets $net -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The SRAMs have their supply on horizontal M4 bars across the whole macro.
# M5 straps over each macro take them up to the core's M6 straps, a pair
# every 1.08 um, because each SRAM draws up to 7 mW.
#
# Rows stop a macro halo short of each SRAM, and the core grid stops at this
# grid's halo. Above and below a macro the halo is a row less, so that the
# straps reach the outermost rail there: at the full halo that rail's via
# stacks would enter the halo and are left out, and the rail hangs unfed
# under the whole macro.
set grid_halo_y [expr {$macro_halo - $row_height}]
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $macro_halo $grid_halo_y $macro_halo $grid_halo_y]

add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

close_stage 3_pdn
