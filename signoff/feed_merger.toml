# Sign-off configuration of the feed merger top
include = ["signoff/feed_merger.limits.toml", "signoff/feed_merger_bumps.toml", "signoff/feed_merger_common.toml"]
design = "designs/feed_merger.json"
related_clocks = [["clk", "axil_clk"]]
# The top with four partitions merged is about five times the partition: tools get three times
# their time-outs
patience = 3

[files]
synth = "build/feed_merger/synth/feed_merger.v"
def = "build/feed_merger/final/feed_merger.def"
gds = "build/feed_merger/final/feed_merger.gds"

[[macro]]
name = "inflate"
lef = "build/inflate/abstract/inflate.lef"
gds = "build/inflate/final/inflate.gds"
lib = { slow = "build/inflate/abstract/inflate_slow.lib", typical = "build/inflate/abstract/inflate_typical.lib", fast = "build/inflate/abstract/inflate_fast.lib" }
