rtl/common/reset_sync.sv
rtl/feed_merger/fm_reset_sync.sv
rtl/feed_merger/fm_reset.sv
rtl/feed_merger/fm_axil_slave.sv
rtl/feed_merger/fm_csr_bridge.sv
rtl/feed_merger/merger_regs.sv
tb/tb_axil_master.sv
tb/tb_axil_path.sv
tb/axil_reset_tb.sv
