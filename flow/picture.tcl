# =============================================================================
# picture.tcl : picture of a placed or routed level
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS)/$::env(STAGE).def

# Cells, macros, pins and signal wires, without the power grid.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
