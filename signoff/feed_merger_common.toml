# Parts of the top's sign-off configuration that both revisions share: the SRAMs, the modes,
# the unread inputs, the reset and scan crossings and the inserted scan ports

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/feed_merger.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feed_merger.sdc"]

# stuck-at capture: test_mode bypasses the clock gates' enables and the reset synchronizers
[[mode]]
name = "capture"
sdc = ["constraints/feed_merger.sdc"]

# Inputs that the top has but does not read
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte address's bits 1:0 are ignored (doc/interface.rst)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so in the test modes the tester drives the flops' resets from the pins directly (doc/constraints.rst)"

# In func and capture the scan inputs have false paths (constraints/feed_merger.sdc), so sign-off
# takes them as asynchronous; with scan_en at 0 no flop of a partition takes its scan input
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_inflate*.scan_in"]
modes = ["func", "capture"]
reason = "scan_en is held at 0 in func and capture, so every scan flop of the partitions selects D and their scan_in pins carry nothing of these modes"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
