# The specification's limits for the feed merger top level
kind = "block"
kit = "asap7"
cells = 54000                       # ceiling: twice the planned 27,000 of the top's own

[limits]
ir_drop_pct = 2.0                   # the top grid's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_256x256 = 3.5

[timing]
max_delay_ns = 0.851                # asynchronous reset inputs

# core and AXI4-Lite clocks, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.702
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

# ingress from the offload engine, adjacent
[[timing.port]]
name = ["s_axis_in*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# egress to host DMA, across the die
[[timing.port]]
name = ["m_axis_dma_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite, against axil_clk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every other port and mode, scan included
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# descriptor within 24 cycles of the message's last byte leaving the copy engine
[[goal]]
figure = "bench_descriptor_latency_cycles"
max = 24

# outline fixed at RTL freeze: the L's bounding box of 424.926 x 1010.88 um, the notch of
# 189.0 x 757.62 um at the north-east left to the offload engine
[[goal]]
figure = "die_area_um2"
max = 429550
