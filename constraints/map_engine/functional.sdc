# =============================================================================
# functional.sdc : map_engine at 1.4 GHz without drivers
# =============================================================================

set here [file dirname [info script]]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 714.3 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

source [file join $here derate.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional and memory-test operation hold test_mode and scan_en low, so the
# clock gates and memory wrappers run from their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports on clk
# -----------------------------------------------------------------------------

source [file join $here ports.sdc]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hit input, decision output, configuration and memory test
set_input_delay  {*}$outside -max 300 [concat $hit_inputs $dec_inputs $control_inputs]
set_input_delay  {*}$outside -min   0 [concat $hit_inputs $dec_inputs $control_inputs]
set_output_delay {*}$outside -max 300 [concat $hit_outputs $dec_outputs $control_outputs]
set_output_delay {*}$outside -min   0 [concat $hit_outputs $dec_outputs $control_outputs]

# Scan chains, idle
set_input_delay  -clock clk 0 $chain_inputs
set_output_delay -clock clk 0 $chain_outputs
# The chain ports carry nothing in this mode: the top holds scan_in and no
# register reads scan_out. Their paths are signed off in shift and capture.
set_false_path -from $chain_inputs
set_false_path -to   $chain_outputs

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the reset synchronizer, so it gets a
# bound of 300 ps like the other inputs and no removal check. The
# synchronizer's second stage takes the release on clk.
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
