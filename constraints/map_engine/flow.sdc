# =============================================================================
# flow.sdc : map_engine constraints for placement and repair
# =============================================================================

set here [file dirname [info script]]

source [file join $here drive.sdc]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 714.3 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

source [file join $here derate.sdc]

# -----------------------------------------------------------------------------
# Ports on clk
# -----------------------------------------------------------------------------

# test_mode and scan_en stay free here, so that shift paths are timed at the
# core rate and get hold repair; sign-off holds them per mode.
source [file join $here ports.sdc]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hit input, decision output, configuration, memory test and test controls
set data_inputs  [concat $hit_inputs $dec_inputs $control_inputs [get_ports {test_mode scan_en}]]
set data_outputs [concat $hit_outputs $dec_outputs $control_outputs]
set_input_delay  {*}$outside -max 300 $data_inputs
set_input_delay  {*}$outside -min   0 $data_inputs
set_output_delay {*}$outside -max 300 $data_outputs
set_output_delay {*}$outside -min   0 $data_outputs

# Scan chains
# The lockup latch in front of scan_out opens on the falling edge, so the
# chain outputs get 200 ps outside at the core rate.
set_input_delay  {*}$outside -max 300 $chain_inputs
set_input_delay  {*}$outside -min   0 $chain_inputs
set_output_delay {*}$outside -max 200 $chain_outputs
set_output_delay {*}$outside -min   0 $chain_outputs

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the reset synchronizer, so it gets a
# bound of 300 ps and no removal check.
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
