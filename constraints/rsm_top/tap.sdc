# =============================================================================
# tap.sdc : rsm_top TAP ports and reset on tck
# =============================================================================

set outside [at_mean_arrival tck]

# TMS and TDI
set_input_delay  {*}$outside -max 10000 [get_ports {tms tdi}]
set_input_delay  {*}$outside -min     0 [get_ports {tms tdi}]

# TDO
# TDO leaves a register on the falling edge of tck. The tester strobes it late
# in the cycle and counts the 10 ns budget to the next falling edge
# (-clock_fall), so the path keeps the other 10 ns of the period. Counted
# from the rising edge, the budget would take the whole half period and leave
# the path none.
set_output_delay {*}$outside -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$outside -clock_fall -min     0 [get_ports tdo]

# TAP reset
# trst_n clears the TAP registers directly, as IEEE 1149.1 requires, and is
# released while TMS holds the controller in Test-Logic-Reset. It gets a bound
# of half a TCK period and no removal check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
