rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/sram_256x128.sv
rtl/common/sram_256x256.sv
rtl/common/sram_256x32.sv
rtl/common/sram_64x256.sv
rtl/inflate/decode_control.sv
rtl/inflate/decode_loop.sv
rtl/inflate/decode_output.sv
rtl/inflate/extract_fields.sv
rtl/inflate/frame_unwrap.sv
rtl/inflate/front_fifo.sv
rtl/inflate/header_build.sv
rtl/inflate/header_lengths.sv
rtl/inflate/inflate.sv
rtl/inflate/inflate_copy.sv
rtl/inflate/inflate_front.sv
rtl/inflate/inflate_regs.sv
rtl/inflate/link_transmitter.sv
rtl/feed_merger/merger_pkg.sv
rtl/feed_merger/merger_hash_pkg.sv
rtl/feed_merger/feed_merger.sv
rtl/feed_merger/fm_axil_slave.sv
rtl/feed_merger/fm_csr_bridge.sv
rtl/feed_merger/fm_desc_buffer.sv
rtl/feed_merger/fm_egress.sv
rtl/feed_merger/fm_egress_slice.sv
rtl/feed_merger/fm_ingress_slice.sv
rtl/feed_merger/fm_link_receiver.sv
rtl/feed_merger/fm_link_stage.sv
rtl/feed_merger/fm_reset_sync.sv
rtl/feed_merger/fm_reset.sv
rtl/feed_merger/fm_round_robin.sv
rtl/feed_merger/fm_stream.sv
rtl/feed_merger/fm_trailer_arbiter.sv
rtl/feed_merger/merger_core.sv
rtl/feed_merger/merger_displacement.sv
rtl/feed_merger/merger_hash.sv
rtl/feed_merger/merger_park.sv
rtl/feed_merger/merger_regs.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram7_256x256.sv
models/fakeram7_256x32.sv
models/fakeram7_64x256.sv
models/fakeram_256x128.sv
tb/tb_axis_source.sv
tb/tb_expected_beats.sv
tb/tb_egress_sink.sv
tb/tb_axil_master.sv
tb/feed_merger_tb.sv
