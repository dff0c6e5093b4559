# =============================================================================
# scan.sdc : map_engine scan shift and capture at 200 MHz
# =============================================================================

set here [file dirname [info script]]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# The top's scan_clk reaches the partition on its clk port.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

source [file join $here derate.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan holds test_mode high, so clock gates are open and the memory wrappers
# are bypassed. scan_en is not held: it is timed as a tester input below, so
# that its tree to every SE pin settles between the last shift edge and the
# capture edge, and the shift and capture paths are both timed in each scan
# mode.
set_case_analysis 1             [get_ports test_mode]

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

# Scan chains and scan enable
# A chain and scan_en enter from the top's ports, where the tester takes
# 2.5 ns, and cross up to 500 ps of spine, so scan_in and scan_en arrive at
# 3.0 ns. A chain leaves through a lockup latch that opens on the falling
# edge at 2.5 ns, and the top's chain-end register captures on the next
# rising edge, so scan_out keeps 3.0 ns inside and leaves 2.0 ns to the top.
set scan_inputs [concat $chain_inputs [get_ports scan_en]]
set_input_delay  {*}$outside -max 3000 $scan_inputs
set_input_delay  {*}$outside -min    0 $scan_inputs
set_output_delay {*}$outside -max 2000 $chain_outputs
set_output_delay {*}$outside -min    0 $chain_outputs

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the reset synchronizer, so it keeps
# the functional bound of 300 ps and no removal check.
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
