# =============================================================================
# drive.sdc : map_engine input drivers
# =============================================================================

# The timing views are written without this file, because the view writer
# folds the clock port's driver into every arc of the partition.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
