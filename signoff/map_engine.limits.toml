# Mapping-engine partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 130000                      # ceiling: twice the planned 65,000 cells at eight lanes

[limits]
ir_drop_pct = 0.4                   # this level's share of 3% at 1.25 times peak power (0.5% / 1.25)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]                    # estimated SRAM power at the peak workload
fakeram_256x64 = 3.0
fakeram7_128x64 = 2.0

# Clocks: the partition has one clock port, clk
[[timing.clock]]
name = ["*"]
modes = ["func", "mbist"]
period_ns = 0.7143                  # 1.4 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 5.0                     # 200 MHz tester clock
uncertainty_ns = [0.008, 0.021]

# Throughput on uniformly spread diagonals: 0.75 hits per lane and cycle
[[goal]]
figure = "hits_per_lane_cycle"
value = "bench_hits_per_cycle / bench_lanes"
min = 0.75

# Hit accepted at the port to counter write, without bank conflicts
[[goal]]
figure = "bench_hit_to_write_cycles"
max = 9
