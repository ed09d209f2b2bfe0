# Parts of the partition's sign-off configuration that both revisions share: the SRAMs, the port
# budgets, the modes, the unread inputs and the inserted scan ports

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Port budgets of the partition, derived from the top's in doc/constraints.rst
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.170]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["link_*", "csr_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["csr_req_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/inflate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inflate.sdc"]

# Inputs that the partition has, as every copy has the same pins, but does not read
[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "tlast is ignored at ingress: WebSocket frames carry their own lengths (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has neither clock gates nor reset synchronizers for test_mode to bypass"

[[allow]]
what = "unread_input"
names = ["csr_req_wdata[2]", "csr_req_wdata[3]", "csr_req_wdata[4]", "csr_req_wdata[5]", "csr_req_wdata[6]", "csr_req_wdata[7]", "csr_req_wdata[8]", "csr_req_wdata[9]", "csr_req_wdata[10]", "csr_req_wdata[11]", "csr_req_wdata[12]", "csr_req_wdata[13]", "csr_req_wdata[14]", "csr_req_wdata[15]", "csr_req_wdata[16]", "csr_req_wdata[17]", "csr_req_wdata[18]", "csr_req_wdata[19]", "csr_req_wdata[20]", "csr_req_wdata[21]", "csr_req_wdata[22]", "csr_req_wdata[23]", "csr_req_wdata[24]", "csr_req_wdata[25]", "csr_req_wdata[26]", "csr_req_wdata[27]", "csr_req_wdata[28]", "csr_req_wdata[29]", "csr_req_wdata[30]", "csr_req_wdata[31]"]
reason = "the partition's writable registers hold two bits; the upper write data bits are reserved"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
