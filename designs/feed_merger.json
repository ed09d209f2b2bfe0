{
 "top": "feed_merger",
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
  "rtl/inflate/link_transmitter.sv",
  "rtl/feed_merger/merger_pkg.sv",
  "rtl/feed_merger/merger_hash_pkg.sv",
  "rtl/feed_merger/feed_merger.sv",
  "rtl/feed_merger/fm_axil_slave.sv",
  "rtl/feed_merger/fm_csr_bridge.sv",
  "rtl/feed_merger/fm_desc_buffer.sv",
  "rtl/feed_merger/fm_egress.sv",
  "rtl/feed_merger/fm_egress_slice.sv",
  "rtl/feed_merger/fm_ingress_slice.sv",
  "rtl/feed_merger/fm_link_receiver.sv",
  "rtl/feed_merger/fm_link_stage.sv",
  "rtl/feed_merger/fm_reset_sync.sv",
  "rtl/feed_merger/fm_reset.sv",
  "rtl/feed_merger/fm_round_robin.sv",
  "rtl/feed_merger/fm_stream.sv",
  "rtl/feed_merger/fm_trailer_arbiter.sv",
  "rtl/feed_merger/merger_core.sv",
  "rtl/feed_merger/merger_displacement.sv",
  "rtl/feed_merger/merger_hash.sv",
  "rtl/feed_merger/merger_park.sv",
  "rtl/feed_merger/merger_regs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.851,
   "target_ns": 0.851
  },
  {
   "port": "axil_clk",
   "period_ns": 1.702,
   "target_ns": 1.702
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "feed_merger_tb",
  "files": [
   "tb/tb_axis_source.sv",
   "tb/tb_expected_beats.sv",
   "tb/tb_egress_sink.sv",
   "tb/tb_axil_master.sv",
   "tb/feed_merger_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
  ],
  "seconds": 75,
  "plusargs": [
   "+test=workload",
   "+test=stall",
   "+test=names1024",
   "+test=snapshot_race",
   "+test=hostops",
   "+test=control",
   "+test=resets +vectors=control",
   "+test=park_full_timeout",
   "+test=books",
   "+test=races +hold_from=20000 +hold_cycles=3100",
   "+test=streams",
   "+test=long_message"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/merger_model.py",
 "macros": [
  "inflate",
  "fakeram7_64x256",
  "fakeram7_256x32",
  "fakeram_256x128",
  "fakeram7_256x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/feed_merger/settings.tcl",
  "sdc": [
   "constraints/feed_merger.sdc"
  ]
 },
 "goal": {
  "figure": "bench_descriptor_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
