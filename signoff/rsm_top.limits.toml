# Jelep-RSM top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                       # ceiling: twice the planned 30,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                   # this level's share of 3% at 1.25 times peak power (2.5% / 1.25)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]                    # estimated SRAM power at the peak workload
fakeram7_256x256 = 8.0
fakeram7_2048x39 = 6.0

# Clocks
[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "mbist"]
period_ns = 1.4286                  # 700 MHz, core clock divided by two
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.7143                  # 1.4 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 5.0                     # 200 MHz tester clock through the core root multiplexer
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0                    # 50 MHz, asynchronous
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.021]

# Ports in functional and memory-test modes
[[timing.port]]
name = ["ev_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.285]             # adjacent signal-processing block
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["refill_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.357]             # memory controller across the die
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.714]
output_ns = [0.0, 0.714]

# TAP ports in every mode
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan modes: the tester drives and observes every other port at the scan budget
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# March C- over all 82 macros, start to done, in core cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 49999
