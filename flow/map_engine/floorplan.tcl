# =============================================================================
# floorplan.tcl : outline, bank columns and pins of map_engine
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/map_engine/config.tcl

open_netlist

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [scan_master $inst]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# A square core, unless the bank columns need more height.
set bank_width    [macro_width  $bank_macro]
set bank_height   [macro_height $bank_macro]
set bank_pitch    [snap_up $bank_height $macro_step]
set column_height [expr {$banks_per_column * $bank_pitch}]
set core_height   [snap_up [expr {max(sqrt($core_area), $column_height + 2 * $macro_halo)}] $height_step]
set core_width    [snap_up [expr {$core_area / $core_height}] $width_step]

set die_width     [expr {$core_width  + 2 * $core_margin}]
set die_height    [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um (%.1f%%)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# -----------------------------------------------------------------------------
# Bank columns
# -----------------------------------------------------------------------------

# Columns from west to east: 0 mirrored, channel A, 1, centre, 2 mirrored,
# channel B, 3, port strip. Every column faces its channel with its pins.
set spare        [expr {$core_width - 4 * $bank_width}]
set channel      [expr {max($channel_share * $spare, $least_row_piece + 2 * $macro_halo)}]
set port_strip   [expr {max($port_strip_share * $spare, $least_row_piece + $macro_halo)}]
set centre       [expr {$spare - 2 * $channel - $port_strip}]

set core_left    $core_margin
set core_bottom  $core_margin
set column_x [list \
  $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_left + 2 * $bank_width + $channel + $centre}] \
  [expr {$core_left + 3 * $bank_width + 2 * $channel + $centre}]]
set column_orientation {MY R0 MY R0}
set column_bottom [snap [expr {$core_bottom + ($core_height - $column_height) / 2}] $macro_step]

# Bank b stands in column b / 4, row b % 4 counted from the south.
set banks [instances_of $bank_macro]
if {[llength $banks] != 4 * $banks_per_column} {
  error "expected [expr {4 * $banks_per_column}] $bank_macro macros, found [llength $banks]"
}
foreach inst $banks {
  if {![regexp {bank[^\[]*\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "no bank index in [$inst getName]"
  }
  set column [expr {$bank / $banks_per_column}]
  set row    [expr {$bank % $banks_per_column}]
  place_at $inst [lindex $column_x $column] \
    [expr {$column_bottom + $row * $bank_pitch}] [lindex $column_orientation $column]
}

# -----------------------------------------------------------------------------
# Seed logs
# -----------------------------------------------------------------------------

# Stacked in the middle of the centre, backed against column 2, whose pins
# point the other way, and with their own pins facing the centre's logic. A
# halo's width stays between them and the column, and between the two logs,
# because each has M4 shapes up to its edges.
set seed_logs     [instances_of $seed_log_macro]
set log_width     [macro_width  $seed_log_macro]
set log_pitch     [snap_up [expr {[macro_height $seed_log_macro] + $macro_halo}] $macro_step]
set log_x         [expr {[lindex $column_x 2] - $macro_halo - $log_width}]
set log_bottom    [snap [expr {$core_bottom + ($core_height - [llength $seed_logs] * $log_pitch) / 2}] $macro_step]
set index 0
foreach inst $seed_logs {
  place_at $inst $log_x [expr {$log_bottom + $index * $log_pitch}] R0
  incr index
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every port sits on the east edge, which faces the spine in the west copies
# and, mirrored, in the east ones.
constrain_pins
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

close_stage 2_floorplan
