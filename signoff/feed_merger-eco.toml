# Sign-off configuration of the feed merger top over the partition with the resend-hole ECO
# (mk/eco.mk, changed top)
include = ["signoff/feed_merger.limits.toml", "signoff/feed_merger_bumps.toml", "signoff/feed_merger_common.toml"]
name = "feed_merger-eco"
design = "build/eco/designs/feed_merger.json"
related_clocks = [["clk", "axil_clk"]]
patience = 3

# The top's own layout is the base's, routed once; only the partition under it changes
[vars]
base = "build/feed_merger"

[files]
synth = "build/feed_merger/synth/feed_merger.v"
def = "build/feed_merger-eco/final/feed_merger.def"
gds = "build/feed_merger-eco/final/feed_merger.gds"

[frozen]
start = "$base/layout/detail_route.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the change is inside the partition, so the top keeps every pin, cell, macro and clock leaf"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 1798

[[macro]]
name = "inflate"
lef = "build/inflate-eco/abstract/inflate.lef"
gds = "build/inflate-eco/final/inflate.gds"
lib = { slow = "build/inflate-eco/abstract/inflate_slow.lib", typical = "build/inflate-eco/abstract/inflate_typical.lib", fast = "build/inflate-eco/abstract/inflate_fast.lib" }
report = "build/signoff/inflate-eco/report.json"
