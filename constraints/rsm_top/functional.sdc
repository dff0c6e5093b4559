# =============================================================================
# functional.sdc : rsm_top at 1.4 GHz without drivers
# =============================================================================

set here [file dirname [info script]]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk -period 714.3 [get_ports clk]

# axi_clk is the chip divider's clk divided by two, with rising edges aligned
# at the pins, so it is declared at its own port as a clock generated from clk
# and every AXI path to and from the core is timed as synchronous.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
set_clock_uncertainty -setup 21 [get_clocks axi_clk]
set_clock_uncertainty -hold   8 [get_clocks axi_clk]
set_clock_uncertainty -setup 21 [get_clocks tck]
set_clock_uncertainty -hold   8 [get_clocks tck]

source [file join $here derate.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# test_mode low selects clk and axi_clk at the two root multiplexers. scan_en
# low keeps the scan flip-flops on their data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# No tester drives scan_clk outside scan, so it is held low. That stops it at
# the multiplexers whatever gates synthesis builds them from.
set_case_analysis 0 [get_ports scan_clk]

# -----------------------------------------------------------------------------
# Ports on clk
# -----------------------------------------------------------------------------

source [file join $here ports.sdc]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Event stream
set_input_delay  {*}$outside -max 285 $event_inputs
set_input_delay  {*}$outside -min   0 $event_inputs
set_output_delay {*}$outside -max 285 $event_outputs
set_output_delay {*}$outside -min   0 $event_outputs

# Index refill
set_input_delay  {*}$outside -max 357 $refill_inputs
set_input_delay  {*}$outside -min   0 $refill_inputs
set_output_delay {*}$outside -max 357 $refill_outputs
set_output_delay {*}$outside -min   0 $refill_outputs

# Decisions
set_input_delay  {*}$outside -max 320 $dec_inputs
set_input_delay  {*}$outside -min   0 $dec_inputs
set_output_delay {*}$outside -max 320 $dec_outputs
set_output_delay {*}$outside -min   0 $dec_outputs

# Scan chains, idle
set_input_delay  -clock clk 0 $chain_inputs
set_output_delay -clock clk 0 $chain_outputs
# The chain ports carry nothing in this mode: the tester holds scan_in and
# ignores scan_out. Their paths are signed off in shift and capture.
set_false_path -from $chain_inputs
set_false_path -to   $chain_outputs

# -----------------------------------------------------------------------------
# Ports on axi_clk
# -----------------------------------------------------------------------------

set outside [at_mean_arrival axi_clk]

# AXI4-Lite
set_input_delay  {*}$outside -max 714 $axi_inputs
set_input_delay  {*}$outside -min   0 $axi_inputs
set_output_delay {*}$outside -max 714 $axi_outputs
set_output_delay {*}$outside -min   0 $axi_outputs

# -----------------------------------------------------------------------------
# TAP on tck
# -----------------------------------------------------------------------------

source [file join $here tap.sdc]

# tck is asynchronous to clk. Requests and acknowledges cross through
# two-flop synchronizers, and the status copy is loaded only once its request
# has been synchronized. One core period bounds every such path, so the data
# settles before the synchronizer that qualifies it can switch, while hold
# has no meaning between the two clocks.
set_max_delay 714.3 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 714.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and axi_aresetn are asynchronous and reach only reset synchronizers,
# at the top and in each partition. Each is bounded by one period of its own
# clock, with no removal check, since the synchronizers take the release.
set_max_delay  714.3 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1428.6 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
