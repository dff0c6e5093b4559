# =============================================================================
# config.tcl : layout settings of the map_engine partition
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
# Outline
# -----------------------------------------------------------------------------

# Cell area with scan flops plus macro area, over the core area.
set utilization        0.63
set core_margin        1.08

# Width and height in whole steps, so that the mirrored copies at the top
# still fall on the site, row and M4 track grids.
set width_step         0.432
set height_step        2.160

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set bank_macro         fakeram_256x64
set seed_log_macro     fakeram7_128x64
set banks_per_column   4

# Rows are kept this far from every macro.
set macro_halo         1.08

# Shares of the core width that the four bank columns leave. A bank
# channel holds the eight bank pipes of its two columns, the centre holds the
# crossbar, top-8 tracker, read context and colinearity filter with the seed
# logs, and the strip along the east edge the port registers, unpack FIFO and
# lanes. Row pieces under 14 um get no tap, so no share may fall below that.
set channel_share      0.22
set port_strip_share   0.14
set least_row_piece    14.04

# -----------------------------------------------------------------------------
# Layers and pins
# -----------------------------------------------------------------------------

# M1 carries the cells' pins and rails and serves only for pin access. M6 is
# the partition's top layer, and the top crosses it on M7.
set signal_layers      M2-M6
set clock_layers       M4-M6
set pin_layer_h        M4
set pin_layer_v        M5
set pin_edge           right

proc constrain_pins {} {
  set_io_pin_constraint -region $::pin_edge:* -pin_names [signal_ports]
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density      0.70
# The placer spreads cells until the estimated routing demand is within 90%
# of capacity, not 100%: at 100% global route left 16 edges over capacity,
# spread over the core (run record: routing overflow).
set place_rc_target    0.90

# Ports that meet logic get this buffer at placement.
set port_buffer        BUFx4_ASAP7_75t_R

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

# Flat timing reads hold inside a partition a few ps worse than the
# partition's own run, so the partition keeps that much in hand.
set hold_margin        10

# One clock only
set balanced_clocks    {}
set trimmed_branches   {}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Global routing keeps this share of each layer's tracks free for the
# detailed router, most on M2, where the pins are reached.
set route_adjustments  {M2 0.50 M3 0.30 M4-M6 0.20}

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

# Synchronizer stages stay out of the chains.
set scan_exclude       {*sync*stage1* *sync*stage2*}
