# =============================================================================
# config.tcl : layout settings of the rsm_top level
# =============================================================================

# -----------------------------------------------------------------------------
# Grid of the kit
# -----------------------------------------------------------------------------

set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.270

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

set partition_master   map_engine

# Instance, corner of the die and orientation. East copies are mirrored, so
# that every partition's pins face the spine.
set partitions {
  u_engine0  north west  R0
  u_engine1  north east  MY
  u_engine2  south west  R0
  u_engine3  south east  MY
}

# At most 12 um between the north and south partitions.
set partition_channel  10.80
set core_margin        1.08

# -----------------------------------------------------------------------------
# Spine
# -----------------------------------------------------------------------------

set poslist_macro      fakeram7_256x256
set directory_macro    fakeram7_2048x39
set poslist_per_column 4

# Rows are kept this far from every macro and partition. Every gap in the
# spine leaves a row piece of at least 14 um, which still gets taps.
set macro_halo         1.08
set least_row_piece    14.04
set spine_gap          [expr {$least_row_piece + 2 * $macro_halo}]

# Process and thermal monitor, in the middle of the spine's south half.
set monitor_size       40.0
set monitor_layers     {M1 M2 M3 M4 M5 M6 M7}

# -----------------------------------------------------------------------------
# Layers and pins
# -----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set pin_layer_h        M4
set pin_layer_v        M5

# Event stream and refill enter at the spine's north end, all other ports
# leave at its south end.
set north_ports        {ev_* refill_*}

# The spine lies between the west partitions' east edges and the east
# partitions' west edges.
proc constrain_pins {} {
  set east_edges {}
  set west_edges {}
  foreach inst [instances_of $::partition_master] {
    set box [$inst getBBox]
    lappend east_edges [microns [$box xMax]]
    lappend west_edges [microns [$box xMin]]
  }
  set spine [format "%.3f-%.3f" [tcl::mathfunc::min {*}$east_edges] [tcl::mathfunc::max {*}$west_edges]]

  set north {}
  set south {}
  foreach name [signal_ports] {
    set matched 0
    foreach pattern $::north_ports {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {$matched} {
      lappend north $name
    } else {
      lappend south $name
    }
  }
  set_io_pin_constraint -region top:$spine    -pin_names $north
  set_io_pin_constraint -region bottom:$spine -pin_names $south
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Bumps on a 50 um grid, one site of it over the monitor's centre. The
# monitor owns that site and the next one north, and the M8 and M9 straps
# leave a window over both.
set bump_pitch         50.0
set bump_window        20.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density      0.60

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Synchronizer stages and the TAP stay out of the chains.
set scan_exclude       {*sync*stage1* *sync*stage2* u_jtag_tap.*}
