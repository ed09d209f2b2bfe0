# Sign-off configuration of the inflate partition
include = ["signoff/inflate.limits.toml", "signoff/inflate_common.toml"]
design = "designs/inflate.json"

[files]
synth = "build/inflate/synth/inflate.v"
def = "build/inflate/final/inflate.def"
gds = "build/inflate/final/inflate.gds"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[1]"]
reason = "tuser[1] is carried to every partition pin for the top's use; the partition itself has no use for it"
