# =============================================================================
# scan.sdc : rsm_top scan shift and capture at 200 MHz
# =============================================================================

set here [file dirname [info script]]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period  5000 [get_ports scan_clk]
create_clock -name tck      -period 20000 [get_ports tck]

set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]
set_clock_uncertainty -setup 21 [get_clocks tck]
set_clock_uncertainty -hold   8 [get_clocks tck]

source [file join $here derate.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# test_mode high selects scan_clk at both root multiplexers. scan_en is not
# held: it is timed below as a tester input, so that its trees to every SE
# pin settle between the last shift edge and the capture edge, and the shift
# and capture paths are both timed in each scan mode.
set_case_analysis 1 [get_ports test_mode]

# The tester stops the functional clocks while it shifts and captures, so they
# are held low. That stops them at the multiplexers whatever gates synthesis
# builds them from.
set_case_analysis 0 [get_ports {clk axi_clk}]

# -----------------------------------------------------------------------------
# Ports on scan_clk
# -----------------------------------------------------------------------------

source [file join $here ports.sdc]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port that the tester drives or observes
set tester_inputs  [concat $event_inputs $refill_inputs $dec_inputs $axi_inputs $chain_inputs [get_ports scan_en]]
set tester_outputs [concat $event_outputs $refill_outputs $dec_outputs $axi_outputs $chain_outputs]
set_input_delay  {*}$outside -max 2500 $tester_inputs
set_input_delay  {*}$outside -min    0 $tester_inputs
set_output_delay {*}$outside -max 2500 $tester_outputs
set_output_delay {*}$outside -min    0 $tester_outputs

# -----------------------------------------------------------------------------
# TAP on tck
# -----------------------------------------------------------------------------

source [file join $here tap.sdc]

# tck is asynchronous to scan_clk, which runs the core here. The crossings
# keep their functional bound of one core period and no hold check, as the
# synchronizers take them.
set_max_delay 714.3 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk]
set_max_delay 714.3 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tck]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and axi_aresetn are asynchronous and reach only reset synchronizers.
# They keep their functional bounds and no removal check.
set_max_delay  714.3 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1428.6 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
