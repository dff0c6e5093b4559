# =============================================================================
# config.tcl : layout settings of the rsm_top level
# =============================================================================

# -----------------------------------------------------------------------------
# Grid of the kit
# -----------------------------------------------------------------------------

set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.270

# Macros and partitions stand on a 2.16 um grid in y, where rows (0.27 um)
# and M4 tracks (0.048 um from the die's edge) meet, because every SRAM and
# partition pin is a 24 nm square on M4 that the router reaches only on a
# track.
set macro_step         2.160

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

# At most 12 um between the north and south partitions. The margin keeps
# the partitions on the macro grid.
set partition_channel  10.80
set core_margin        2.16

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
# The two channels between the position-list columns and the directories
# are this much wider than the other gaps. They hold most of the spine's
# logic and every memory pin, and at the plain gap global route left 40 to 60
# edges over capacity there (run record: routing overflow).
set channel_extra      8.64

# Process and thermal monitor, in the middle of the spine's south half.
set monitor_size       40.0
set monitor_layers     {M1 M2 M3 M4 M5 M6 M7}

# -----------------------------------------------------------------------------
# Layers and pins
# -----------------------------------------------------------------------------

# M1 carries the cells' pins and rails and serves only for pin access. The
# partitions end at M6, so only M7 crosses them.
set signal_layers      M2-M7
set clock_layers       M4-M7
set pin_layer_h        M4
set pin_layer_v        M5

# Event stream and refill enter at the spine's north end. All other ports
# leave at the spine's south end. Patterns go by Tcl's string match.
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

# Every port that meets logic gets a buffer, and the gates that hold the
# handshake outputs low in reset a reset branch of their own.
set port_buffer         BUFx4_ASAP7_75t_R
set reset_synchronizers {u_core_reset.stage2* u_axi_reset.stage2*}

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
# Share of the routing capacity that the placer aims for where it spreads
# cells for routing (1.0 is the placer's default).
set place_rc_target    1.0
# Cells with the most pins for their width get one site of room on each
# side. The edges over capacity at global route sat in clusters of
# five-input gates and six- to eight-input AND-OR cells beside the SRAM
# columns, whose pins crowd the M2 and M3 tracks above them (run record:
# routing overflow).
set padded_cells       {AND5x1 OR5x1 AO222x2 AO332x1 AO332x2}
set cell_padding       1
# Once the cells are placed, the grid is built again with a halo one row
# less above and below each spine SRAM, so that the core's M5 straps reach
# the rail along the macro's upper and lower outline. At the full halo that
# rail's via stacks fall inside it and are left out, and the rail is fed
# only from beyond the macro's ends: a clock buffer on such a rail below a
# directory SRAM read 2.7% of drop on VSS. Built so ahead of placement, the
# grid moved the placement, which then left an edge over capacity at global
# route and missed setup by 35 ps there (run record: top cell padding).
set placed_grid_halo_y [expr {$macro_halo - $row_height}]

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The tree is built from SLVT buffers. Every ps of insertion costs a tenth
# of a ps between unrelated branches through the 5% derates, and the top's
# tree waits for the partitions' own insertion.
set clock_buffers      {}
foreach drive {4 6f 8 10 12 12f 16f 24} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_SL
}

set sram_masters       fakeram*

# The leaves drive about 18 fF with BUFx10. An SRAM clock pin and its wire
# come to about 28 fF, so its own buffer is half as strong again.
set sram_clock_buffer  BUFx16f_ASAP7_75t_R
set clock_max_skew     25
set hold_margin        5

# The core tree waits for the partitions' own insertion delay, and the tree
# builder delays scan_clk ahead of the AXI root multiplexer to match it, but
# not axi_clk, which reaches the AXI registers hundreds of ps earlier. axi_clk
# is timed as synchronous to clk, so it is delayed ahead of its multiplexer
# until its registers' mean arrival meets the core registers' at SS. The
# delay is built of the tree's own flavour, so that it tracks the tree from
# corner to corner.
# Port, clock to delay and reference clock:
set balanced_clocks    {axi_clk axi_clk clk}
set balance_buffer     BUFx4_ASAP7_75t_SL
set balance_tolerance  10

# Clock and branch whose delay chain is cut back. In the scan modes the AXI
# inputs' hold wants the AXI registers early and the outputs' hold wants
# them late. Against the placement estimate, routing moved them 9 to 12 ps
# later at FF, and a lead of 5 ps leaves them about 9 ps after the core
# registers, where both kinds of port keep some margin.
set trimmed_branches   {scan_clk axi_clk}
set trim_lead          5
set trim_tolerance     5

# The tree builder left the partitions' registers 2 to 24 ps behind the
# core registers at SS, and flat timing counts the port budgets from the
# mean over both (run record: partition clock balance). Each partition's
# clock pin is therefore set after the tree from its views' mean insertion.
# Against the placement estimate here, flat timing of the routed build put
# the partitions 9 ps later, hence the lead.
set partition_leaf_cells  {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set partition_pad_cells   {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set partition_clock_lead      9
set partition_clock_tolerance 3

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Global routing keeps this share of each layer's tracks free for the
# detailed router, most on M2, where the pins are reached.
set route_adjustments  {M2 0.50 M3 0.30 M4-M7 0.20}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Decap cells carry M1 shapes that routed wires do not avoid, so the rows
# are filled with plain fillers after routing, in each flavour, because a
# filler takes the implant of the cells beside it.
set fill_cells         {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Synchronizer stages and the TAP stay out of the chains.
set scan_exclude       {*sync*stage1* *sync*stage2* u_jtag_tap.*}
