# The specification's limits for the inflate partition (one per connection)
kind = "block"
kit = "asap7"
cells = 130000                      # ceiling: twice the planned 65,000

[limits]
ir_drop_pct = 1.0                   # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 2.5
fakeram7_256x32 = 1.0

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# stuck-at capture, where the design has that mode
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]
optional = true

# one code per cycle while decoding
[[goal]]
figure = "bench_codes_per_cycle"
min = 0.99

# one copy width per cycle on long copies
[[goal]]
figure = "copy_efficiency"
value = "bench_copy_bytes_per_cycle / bench_copy_width_bytes"
min = 0.95

# outline fixed at RTL freeze: 178.20 x 241.38 um at 60% utilization
[[goal]]
figure = "die_area_um2"
max = 43014
