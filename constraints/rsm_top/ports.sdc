# =============================================================================
# ports.sdc : rsm_top port groups and output loads
# =============================================================================

# Event stream
set event_inputs   [get_ports {ev_valid ev_data*}]
set event_outputs  [get_ports ev_ready]

# Index refill
set refill_inputs  [get_ports {refill_valid refill_data*}]
set refill_outputs [get_ports refill_ready]

# Decisions
set dec_inputs     [get_ports dec_ready]
set dec_outputs    [get_ports {dec_valid dec_data*}]

# AXI4-Lite
set axi_inputs     [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb*
                               axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs    [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*
                               axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# Scan
set chain_inputs   [get_ports scan_in*]
set chain_outputs  [get_ports scan_out*]

# Loads
set_load 5.0 [all_outputs]
