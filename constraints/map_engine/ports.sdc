# =============================================================================
# ports.sdc : map_engine port groups and output loads
# =============================================================================

# Hit input
set hit_inputs     [get_ports {hit_valid hit_data*}]
set hit_outputs    [get_ports hit_ready]

# Decision output
set dec_inputs     [get_ports dec_ready]
set dec_outputs    [get_ports {dec_valid dec_data*}]

# Configuration and memory test
set control_inputs  [get_ports {cfg_chain_len* cfg_drift* mbist_start}]
set control_outputs [get_ports {mbist_done mbist_fail* clear_done}]

# Scan
set chain_inputs   [get_ports scan_in*]
set chain_outputs  [get_ports scan_out*]

# Loads
set_load 5.0 [all_outputs]
