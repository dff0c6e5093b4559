# =============================================================================
# derate.sdc : rsm_top on-chip variation
# =============================================================================

# Cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take 10% each way. The
# partitions come with slow, typical and fast views.
foreach macro {fakeram7_256x256 fakeram7_2048x39} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}
