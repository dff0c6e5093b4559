# =============================================================================
# picture.tcl : picture of a placed level
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS)/$::env(STAGE).def

# Cells, macros and pins, without the power grid.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(RESULTS)/place.png
