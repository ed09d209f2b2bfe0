# Sign-off configuration of the inflate partition with the resend-hole ECO (mk/eco.mk)
include = ["signoff/inflate.limits.toml", "signoff/inflate_common.toml"]
name = "inflate-eco"
design = "build/eco/designs/inflate.json"

# The start of the ECO is the base partition as the flow routes it
[vars]
base = "build/inflate"

[files]
synth = "build/eco/inflate/synth/inflate.v"
def = "build/inflate-eco/final/inflate.def"
gds = "build/inflate-eco/final/inflate.gds"

# The ECO keeps the base's pins, outline, clock tree, macros and cell places. Its two new flops
# join existing clock leaves.
[frozen]
start = "$base/layout/detail_route.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["hole_marked$_SDFFE_PP0P_", "u_front.u_loop.hole_stop$_SDFF_PP0_"]
reason = "the resend-hole stop adds these two registers as sinks of existing clock leaves"

# At most 150 cells added and 2% of the partition's 89,919 routed cells moved
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 1798
