# =============================================================================
# floorplan.tcl : partitions, spine macros and monitor keep-out of rsm_top
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/rsm_top/config.tcl

open_netlist

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set part_width     [macro_width  $partition_master]
set part_height    [macro_height $partition_master]
set poslist_width  [macro_width  $poslist_macro]
# Stacked position lists keep a halo between them, because each has M4
# shapes up to its edges.
set poslist_pitch  [snap_up [expr {[macro_height $poslist_macro] + $macro_halo}] $macro_step]
set dir_width      [macro_width  $directory_macro]
set dir_height     [macro_height $directory_macro]

# Spine from west to east: gap, position lists, wider channel, two
# directories back to back with a halo between them, wider channel, position
# lists, gap.
set spine_width    [snap_up [expr {4 * $spine_gap + 2 * $channel_extra + 2 * $poslist_width + 2 * $dir_width + $macro_halo}] [expr {2 * $site_width}]]
set core_width     [expr {2 * $part_width + $spine_width}]
set core_height    [snap_up [expr {2 * $part_height + $partition_channel}] $row_height]

set core_left      $core_margin
set core_bottom    $core_margin
set core_right     [expr {$core_left + $core_width}]
set core_top       [expr {$core_bottom + $core_height}]
set die_width      [expr {$core_width  + 2 * $core_margin}]
set die_height     [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: die %.2f x %.2f um, spine %.2f um, partitions %.2f x %.2f um" \
  $die_width $die_height $spine_width $part_width $part_height]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

foreach {name row side orientation} $partitions {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no partition $name"
  }
  set x [expr {$side eq "west"  ? $core_left   : $core_right - $part_width}]
  set y [expr {$row  eq "south" ? $core_bottom : $core_top   - $part_height}]
  place_at $inst $x $y $orientation
}

set spine_left     [expr {$core_left  + $part_width}]
set spine_right    [expr {$core_right - $part_width}]
set spine_centre   [expr {($spine_left + $spine_right) / 2}]
set core_middle    [expr {$core_bottom + $core_height / 2}]

# -----------------------------------------------------------------------------
# Position lists
# -----------------------------------------------------------------------------

# Lists 0 to 3 stand in the west column and 4 to 7 in the east one, each from
# south to north. Both columns face the middle of the spine with their pins.
set poslists [instances_of $poslist_macro]
set column_bottom [snap [expr {$core_middle - $poslist_per_column * $poslist_pitch / 2}] $macro_step]
set column_x [list \
  [expr {$spine_left  + $spine_gap}] \
  [expr {$spine_right - $spine_gap - $poslist_width}]]
set column_orientation {MY R0}
set index 0
foreach inst $poslists {
  set column [expr {$index / $poslist_per_column}]
  set row    [expr {$index % $poslist_per_column}]
  place_at $inst [lindex $column_x $column] \
    [expr {$column_bottom + $row * $poslist_pitch}] [lindex $column_orientation $column]
  incr index
}

# -----------------------------------------------------------------------------
# Directories
# -----------------------------------------------------------------------------

# Back to back in the north half, each with its pins towards the position
# list column on its side. Both have M4 shapes up to their backs, so a halo
# stays between them.
set directories [instances_of $directory_macro]
set dir_bottom  [expr {$core_middle + ($core_top - $core_middle - $dir_height) / 2}]
set dir_west    [snap [expr {$spine_centre - $macro_halo / 2 - $dir_width}] $site_width]
set dir_east    [snap_up [expr {$dir_west + $dir_width + $macro_halo}] $site_width]
place_at [lindex $directories 0] $dir_west $dir_bottom R0
place_at [lindex $directories 1] $dir_east $dir_bottom MY

# -----------------------------------------------------------------------------
# Monitor keep-out
# -----------------------------------------------------------------------------

set monitor_x   $spine_centre
set monitor_y   [expr {$core_bottom + $core_height / 4}]
set monitor_box [list \
  [expr {$monitor_x - $monitor_size / 2}] [expr {$monitor_y - $monitor_size / 2}] \
  [expr {$monitor_x + $monitor_size / 2}] [expr {$monitor_y + $monitor_size / 2}]]
block_placement {*}$monitor_box
block_routing $monitor_layers {*}$monitor_box

# The rows across the keep-out are cut at its edges and the macro halo, so
# that no row piece there goes without taps.
set scale [[block] getDbUnitsPerMicron]
lassign [lmap value $monitor_box {expr {round($value * $scale)}}] box_x1 box_y1 box_x2 box_y2
set halo [expr {round($macro_halo * $scale)}]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $box_y1 - $halo || [$box yMin] >= $box_y2 + $halo} {
    continue
  }
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set west    [expr {($box_x1 - $halo - [$box xMin]) / $spacing}]
  set east_x  [expr {[$box xMin] + (($box_x2 + $halo - [$box xMin] + $spacing - 1) / $spacing) * $spacing}]
  set east    [expr {([$box xMax] - $east_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create [block] ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west $spacing
  odb::dbRow_create [block] ${name}_east $site $east_x     [$box yMin] $orient HORIZONTAL $east $spacing
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

# Rows are cut around the partitions, the macros and the keep-out.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

constrain_pins
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

close_stage 2_floorplan
