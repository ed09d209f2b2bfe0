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
models/ICGx1_ASAP7_75t_R.sv
models/fakeram7_256x256.sv
models/fakeram7_256x32.sv
models/fakeram7_64x256.sv
models/fakeram_256x128.sv
tb/tb_axis_source.sv
tb/tb_link_sink.sv
tb/inflate_tb.sv
