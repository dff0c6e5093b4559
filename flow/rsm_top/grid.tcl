# =============================================================================
# grid.tcl : grid definitions of rsm_top, read by the grid stage and again
#            once the cells are placed
# =============================================================================

# Sourced with sram_grid_halo_y set: the halo above and below each spine SRAM
# inside which the core's straps stop.

set_voltage_domain -name CORE -power VDD -ground VSS

# The monitor keep-out's routing blockage on M7 gives the monitor's centre,
# which is a bump site and sets the offsets of the M8 and M9 mesh.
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

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The drop lies almost all in the spread from each bump through the M8 and
# M9 mesh, so both layers take the kit's widest strap at the least spacing
# that the wide-metal rule allows (1.0 um), on a pitch that divides the bump
# pitch. Straps sit a quarter pitch off the bump sites, so that every pad,
# of either net, covers three straps of its own net on each layer.
set mesh_width         2.000
set mesh_pitch         [expr {$bump_pitch / 8}]
set mesh_spacing       [expr {$mesh_pitch / 2 - $mesh_width}]
set core_box           [[block] getCoreArea]
set mesh_offset_x      [expr {fmod($site_x + $mesh_pitch / 4 - [microns [$core_box xMin]], $mesh_pitch)}]
set mesh_offset_y      [expr {fmod($site_y + $mesh_pitch / 4 - [microns [$core_box yMin]], $mesh_pitch)}]

# Rails, M5 and M6 as in the partitions, M7 straps over the whole die that
# also reach the partitions' M6 pins, and the M8 and M9 mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset_x

# Cut pitches above M5 keep the via arrays within the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# The partition's supply pins are its M6 straps, reached by M7 straps of
# its own at four times the core's density. Each pin strap is only 0.288 um
# wide and the drop analysis draws the partition's current from the middle
# of every pin strap, so the span of M6 between vias sets the partition's
# drop. The top routes almost nothing on M7 over the partitions.
define_pdn_grid -name partition -macro -cells [list $partition_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe  -grid partition -layer M7 -width 0.544 -spacing 0.806 -pitch 2.700 -offset 1.350
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8}

# -----------------------------------------------------------------------------
# Spine SRAMs
# -----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $macro_halo $sram_grid_halo_y $macro_halo $sram_grid_halo_y]
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
