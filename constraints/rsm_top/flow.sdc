# =============================================================================
# flow.sdc : rsm_top constraints for placement and repair
# =============================================================================

set here [file dirname [info script]]

source [file join $here drive.sdc]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk -period 714.3 [get_ports clk]

# axi_clk is the chip divider's clk divided by two, with rising edges aligned
# at the pins, so AXI paths to and from the core are timed as synchronous.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

create_clock -name scan_clk -period  5000 [get_ports scan_clk]
create_clock -name tck      -period 20000 [get_ports tck]

set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
set_clock_uncertainty -setup 21 [get_clocks axi_clk]
set_clock_uncertainty -hold   8 [get_clocks axi_clk]
set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]
set_clock_uncertainty -setup 21 [get_clocks tck]
set_clock_uncertainty -hold   8 [get_clocks tck]

# test_mode stays free here, so both root multiplexers pass the functional
# clocks and scan_clk at once. Only one of them runs at a time.
set_clock_groups -logically_exclusive -group {clk axi_clk} -group scan_clk

source [file join $here derate.sdc]

# -----------------------------------------------------------------------------
# Ports on clk and axi_clk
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

set outside [at_mean_arrival axi_clk]

# AXI4-Lite
set_input_delay  {*}$outside -max 714 $axi_inputs
set_input_delay  {*}$outside -min   0 $axi_inputs
set_output_delay {*}$outside -max 714 $axi_outputs
set_output_delay {*}$outside -min   0 $axi_outputs

# -----------------------------------------------------------------------------
# Ports on scan_clk
# -----------------------------------------------------------------------------

# scan_en stays free, so that shift paths get hold repair.
set outside [at_mean_arrival scan_clk]
set test_inputs [concat $chain_inputs [get_ports scan_en]]

# Scan
set_input_delay  {*}$outside -max 2500 $test_inputs
set_input_delay  {*}$outside -min    0 $test_inputs
set_output_delay {*}$outside -max 2500 $chain_outputs
set_output_delay {*}$outside -min    0 $chain_outputs

# Test mode
# test_mode is a static select that the tester sets while every clock is
# stopped, so no path from it is timed. As data on scan_clk it would put
# gating checks on both root multiplexers that no edge ever exercises.
set_false_path -from [get_ports test_mode]

# -----------------------------------------------------------------------------
# TAP on tck
# -----------------------------------------------------------------------------

source [file join $here tap.sdc]

# tck is asynchronous to both core clocks. Requests and acknowledges cross
# through two-flop synchronizers, and one core period bounds every crossing
# with no hold check.
set_max_delay 714.3 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk scan_clk}]
set_max_delay 714.3 -ignore_clock_latency -from [get_clocks {clk scan_clk}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk scan_clk}]
set_false_path -hold -from [get_clocks {clk scan_clk}] -to [get_clocks tck]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and axi_aresetn are asynchronous and reach only reset synchronizers.
# Each is bounded by one period of its own clock, with no removal check.
set_max_delay  714.3 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1428.6 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
