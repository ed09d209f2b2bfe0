{
 "top": "inflate",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_256x128.sv",
  "rtl/common/sram_256x256.sv",
  "rtl/common/sram_256x32.sv",
  "rtl/common/sram_64x256.sv",
  "rtl/inflate/decode_control.sv",
  "rtl/inflate/decode_loop.sv",
  "rtl/inflate/decode_output.sv",
  "rtl/inflate/extract_fields.sv",
  "rtl/inflate/frame_unwrap.sv",
  "rtl/inflate/front_fifo.sv",
  "rtl/inflate/header_build.sv",
  "rtl/inflate/header_lengths.sv",
  "rtl/inflate/inflate.sv",
  "rtl/inflate/inflate_copy.sv",
  "rtl/inflate/inflate_front.sv",
  "rtl/inflate/inflate_regs.sv",
  "rtl/inflate/link_transmitter.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.851,
   "target_ns": 0.851
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "inflate_tb",
  "files": [
   "tb/tb_axis_source.sv",
   "tb/tb_link_sink.sv",
   "tb/inflate_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload_codes",
   "+test=workload_copies",
   "+test=blocks",
   "+test=copies",
   "+test=control",
   "+test=malformed",
   "+test=newconn",
   "+test=fragments_masked",
   "+test=reset +vectors=blocks",
   "+test=backpressure +vectors=blocks"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/inflate_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/inflate/settings.tcl",
  "sdc": [
   "constraints/inflate.sdc"
  ]
 },
 "goal": {
  "figure": "bench_codes_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}