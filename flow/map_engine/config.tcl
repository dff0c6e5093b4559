# =============================================================================
# config.tcl : layout settings of the map_engine partition
# =============================================================================

# -----------------------------------------------------------------------------
# Grid of the kit
# -----------------------------------------------------------------------------

set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.270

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

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Synchronizer stages stay out of the chains.
set scan_exclude       {*sync*stage1* *sync*stage2*}
