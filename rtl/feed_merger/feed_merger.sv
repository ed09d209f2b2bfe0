// Feed merger top: four inflate partitions, the merger core and the shell around them
module feed_merger (
    input  logic         clk,
    input  logic         axil_clk,
    input  logic         rst_n,
    input  logic         axil_rst_n,

    // ingress, connection 0
    input  logic [63:0]  s_axis_in0_tdata,
    input  logic [7:0]   s_axis_in0_tkeep,
    input  logic         s_axis_in0_tlast,
    input  logic [1:0]   s_axis_in0_tuser,
    input  logic         s_axis_in0_tvalid,
    output logic         s_axis_in0_tready,

    // ingress, connection 1
    input  logic [63:0]  s_axis_in1_tdata,
    input  logic [7:0]   s_axis_in1_tkeep,
    input  logic         s_axis_in1_tlast,
    input  logic [1:0]   s_axis_in1_tuser,
    input  logic         s_axis_in1_tvalid,
    output logic         s_axis_in1_tready,

    // ingress, connection 2
    input  logic [63:0]  s_axis_in2_tdata,
    input  logic [7:0]   s_axis_in2_tkeep,
    input  logic         s_axis_in2_tlast,
    input  logic [1:0]   s_axis_in2_tuser,
    input  logic         s_axis_in2_tvalid,
    output logic         s_axis_in2_tready,

    // ingress, connection 3
    input  logic [63:0]  s_axis_in3_tdata,
    input  logic [7:0]   s_axis_in3_tkeep,
    input  logic         s_axis_in3_tlast,
    input  logic [1:0]   s_axis_in3_tuser,
    input  logic         s_axis_in3_tvalid,
    output logic         s_axis_in3_tready,

    // egress to host DMA
    output logic [511:0] m_axis_dma_tdata,
    output logic [63:0]  m_axis_dma_tkeep,
    output logic         m_axis_dma_tlast,
    output logic [1:0]   m_axis_dma_tid,
    output logic         m_axis_dma_tuser,
    output logic         m_axis_dma_tvalid,
    input  logic         m_axis_dma_tready,

    // AXI4-Lite
    input  logic [15:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [15:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [87:0]  scan_in,
    output logic [87:0]  scan_out
);

    // resets
    logic core_rst_n;
    logic [3:0] port_rst_n;
    logic axil_slave_rst_n;
    logic axil_core_rst_n;
    logic [3:0] partition_rst_n;

    // ingress, after the port registers
    logic [3:0][63:0]  in_tdata;
    logic [3:0][7:0]   in_tkeep;
    logic [3:0]        in_tlast;
    logic [3:0][1:0]   in_tuser;
    logic [3:0]        in_tvalid;
    logic [3:0]        in_tready;

    // links at the partition pins
    logic [3:0]        part_link_valid;
    logic [3:0]        part_link_kind;
    logic [3:0][5:0]   part_link_bytes;
    logic [3:0][15:0]  part_link_flags;
    logic [3:0][9:0]   part_link_side;
    logic [3:0][255:0] part_link_data;
    logic [3:0]        part_link_credit;
    logic [3:0]        part_csr_req_valid;
    logic [3:0]        part_csr_req_write;
    logic [3:0][7:0]   part_csr_req_addr;
    logic [3:0][31:0]  part_csr_req_wdata;
    logic [3:0][3:0]   part_csr_req_tag;
    logic [3:0]        part_csr_rsp_valid;
    logic [3:0][31:0]  part_csr_rsp_rdata;
    logic [3:0][3:0]   part_csr_rsp_tag;

    // links between the two bay stages
    logic [3:0]        bay_link_valid;
    logic [3:0]        bay_link_kind;
    logic [3:0][9:0]   bay_link_side;
    logic [3:0][255:0] bay_link_data;
    logic [3:0]        bay_link_credit;
    logic [3:0]        bay_csr_req_valid;
    logic [3:0]        bay_csr_req_write;
    logic [3:0][7:0]   bay_csr_req_addr;
    logic [3:0][31:0]  bay_csr_req_wdata;
    logic [3:0][3:0]   bay_csr_req_tag;
    logic [3:0]        bay_csr_rsp_valid;
    logic [3:0][31:0]  bay_csr_rsp_rdata;
    logic [3:0][3:0]   bay_csr_rsp_tag;

    // links at the receivers and the bridge
    logic [3:0]        rx_link_valid;
    logic [3:0]        rx_link_kind;
    logic [3:0][9:0]   rx_link_side;
    logic [3:0][255:0] rx_link_data;
    logic [3:0]        rx_link_credit;
    logic [3:0]        csr_req_valid;
    logic              csr_req_write;
    logic [7:0]        csr_req_addr;
    logic [31:0]       csr_req_wdata;
    logic [3:0]        csr_req_tag;
    logic [3:0]        csr_rsp_valid;
    logic [3:0][31:0]  csr_rsp_rdata;
    logic [3:0][3:0]   csr_rsp_tag;

    // link FIFO heads
    logic [3:0]        head_valid;
    logic [3:0]        head_kind;
    logic [3:0][9:0]   head_side;
    logic [3:0][255:0] head_data;
    logic [3:0]        next_valid;
    logic [3:0]        next_kind;
    logic [3:0]        head_pop;

    // streams
    logic [3:0]        trailer_request;
    logic [3:0]        trailer_grant;
    logic [3:0][15:0]  trailer_sequence;
    logic [3:0][15:0]  trailer_length;
    logic [3:0]        beat_ready;
    logic [3:0][511:0] beat_data;
    logic [3:0][6:0]   beat_count;
    logic [3:0]        beat_last;
    logic [3:0]        beat_take;
    logic [3:0]        message_descriptor_allowed;
    logic [3:0]        message_descriptor_taken;

    // merger
    logic              trl_valid;
    logic              trl_ready;
    logic [1:0]        trl_conn;
    logic [15:0]       trl_seq;
    logic [15:0]       trl_length;
    logic [15:0]       trl_flags;
    logic [127:0]      trl_tag;
    logic [63:0]       trl_first_id;
    logic [63:0]       trl_last_id;
    logic              dsc_valid;
    logic              dsc_ready;
    logic [511:0]      dsc_beat;
    logic              dsc_message;
    logic [1:0]        dsc_tid;
    logic              reg_valid;
    logic              reg_write;
    logic [11:0]       reg_addr;
    logic [31:0]       reg_wdata;
    logic [31:0]       reg_rdata;

    // AXI4-Lite slave to bridge
    logic              req_level;
    logic              req_write;
    logic [13:0]       req_address;
    logic [31:0]       req_wdata;
    logic              ack_level;
    logic [31:0]       ack_rdata;

    // resets
    fm_reset u_reset (
        .clk              (clk),
        .axil_clk         (axil_clk),
        .rst_n            (rst_n),
        .axil_rst_n       (axil_rst_n),
        .test_mode        (test_mode),
        .core_rst_n       (core_rst_n),
        .port_rst_n       (port_rst_n),
        .axil_slave_rst_n (axil_slave_rst_n),
        .axil_core_rst_n  (axil_core_rst_n),
        .partition_rst_n  (partition_rst_n)
    );

    // ingress port registers
    fm_ingress_slice u_ingress0 (
        .clk           (clk),
        .rst_n         (partition_rst_n[0]),
        .port_rst_n    (port_rst_n[0]),
        .s_axis_tdata  (s_axis_in0_tdata),
        .s_axis_tkeep  (s_axis_in0_tkeep),
        .s_axis_tlast  (s_axis_in0_tlast),
        .s_axis_tuser  (s_axis_in0_tuser),
        .s_axis_tvalid (s_axis_in0_tvalid),
        .s_axis_tready (s_axis_in0_tready),
        .m_axis_tdata  (in_tdata[0]),
        .m_axis_tkeep  (in_tkeep[0]),
        .m_axis_tlast  (in_tlast[0]),
        .m_axis_tuser  (in_tuser[0]),
        .m_axis_tvalid (in_tvalid[0]),
        .m_axis_tready (in_tready[0])
    );

    fm_ingress_slice u_ingress1 (
        .clk           (clk),
        .rst_n         (partition_rst_n[1]),
        .port_rst_n    (port_rst_n[1]),
        .s_axis_tdata  (s_axis_in1_tdata),
        .s_axis_tkeep  (s_axis_in1_tkeep),
        .s_axis_tlast  (s_axis_in1_tlast),
        .s_axis_tuser  (s_axis_in1_tuser),
        .s_axis_tvalid (s_axis_in1_tvalid),
        .s_axis_tready (s_axis_in1_tready),
        .m_axis_tdata  (in_tdata[1]),
        .m_axis_tkeep  (in_tkeep[1]),
        .m_axis_tlast  (in_tlast[1]),
        .m_axis_tuser  (in_tuser[1]),
        .m_axis_tvalid (in_tvalid[1]),
        .m_axis_tready (in_tready[1])
    );

    fm_ingress_slice u_ingress2 (
        .clk           (clk),
        .rst_n         (partition_rst_n[2]),
        .port_rst_n    (port_rst_n[2]),
        .s_axis_tdata  (s_axis_in2_tdata),
        .s_axis_tkeep  (s_axis_in2_tkeep),
        .s_axis_tlast  (s_axis_in2_tlast),
        .s_axis_tuser  (s_axis_in2_tuser),
        .s_axis_tvalid (s_axis_in2_tvalid),
        .s_axis_tready (s_axis_in2_tready),
        .m_axis_tdata  (in_tdata[2]),
        .m_axis_tkeep  (in_tkeep[2]),
        .m_axis_tlast  (in_tlast[2]),
        .m_axis_tuser  (in_tuser[2]),
        .m_axis_tvalid (in_tvalid[2]),
        .m_axis_tready (in_tready[2])
    );

    fm_ingress_slice u_ingress3 (
        .clk           (clk),
        .rst_n         (partition_rst_n[3]),
        .port_rst_n    (port_rst_n[3]),
        .s_axis_tdata  (s_axis_in3_tdata),
        .s_axis_tkeep  (s_axis_in3_tkeep),
        .s_axis_tlast  (s_axis_in3_tlast),
        .s_axis_tuser  (s_axis_in3_tuser),
        .s_axis_tvalid (s_axis_in3_tvalid),
        .s_axis_tready (s_axis_in3_tready),
        .m_axis_tdata  (in_tdata[3]),
        .m_axis_tkeep  (in_tkeep[3]),
        .m_axis_tlast  (in_tlast[3]),
        .m_axis_tuser  (in_tuser[3]),
        .m_axis_tvalid (in_tvalid[3]),
        .m_axis_tready (in_tready[3])
    );

    // partition 0 and its bay stages
    inflate u_inflate0 (
        .clk           (clk),
        .rst_n         (partition_rst_n[0]),
        .s_axis_tdata  (in_tdata[0]),
        .s_axis_tkeep  (in_tkeep[0]),
        .s_axis_tlast  (in_tlast[0]),
        .s_axis_tuser  (in_tuser[0]),
        .s_axis_tvalid (in_tvalid[0]),
        .s_axis_tready (in_tready[0]),
        .link_valid    (part_link_valid[0]),
        .link_kind     (part_link_kind[0]),
        .link_bytes    (part_link_bytes[0]),
        .link_flags    (part_link_flags[0]),
        .link_data     (part_link_data[0]),
        .link_credit   (part_link_credit[0]),
        .csr_req_valid (part_csr_req_valid[0]),
        .csr_req_write (part_csr_req_write[0]),
        .csr_req_addr  (part_csr_req_addr[0]),
        .csr_req_wdata (part_csr_req_wdata[0]),
        .csr_req_tag   (part_csr_req_tag[0]),
        .csr_rsp_valid (part_csr_rsp_valid[0]),
        .csr_rsp_rdata (part_csr_rsp_rdata[0]),
        .csr_rsp_tag   (part_csr_rsp_tag[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[15:0]),
        .scan_out      (scan_out[15:0])
    );

    fm_link_stage u_link0_stage1 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .link_valid_in     (part_link_valid[0]),
        .link_kind_in      (part_link_kind[0]),
        .link_side_in      (part_link_side[0]),
        .link_data_in      (part_link_data[0]),
        .link_valid_out    (bay_link_valid[0]),
        .link_kind_out     (bay_link_kind[0]),
        .link_side_out     (bay_link_side[0]),
        .link_data_out     (bay_link_data[0]),
        .credit_in         (bay_link_credit[0]),
        .credit_out        (part_link_credit[0]),
        .csr_req_valid_in  (bay_csr_req_valid[0]),
        .csr_req_write_in  (bay_csr_req_write[0]),
        .csr_req_addr_in   (bay_csr_req_addr[0]),
        .csr_req_wdata_in  (bay_csr_req_wdata[0]),
        .csr_req_tag_in    (bay_csr_req_tag[0]),
        .csr_req_valid_out (part_csr_req_valid[0]),
        .csr_req_write_out (part_csr_req_write[0]),
        .csr_req_addr_out  (part_csr_req_addr[0]),
        .csr_req_wdata_out (part_csr_req_wdata[0]),
        .csr_req_tag_out   (part_csr_req_tag[0]),
        .csr_rsp_valid_in  (part_csr_rsp_valid[0]),
        .csr_rsp_rdata_in  (part_csr_rsp_rdata[0]),
        .csr_rsp_tag_in    (part_csr_rsp_tag[0]),
        .csr_rsp_valid_out (bay_csr_rsp_valid[0]),
        .csr_rsp_rdata_out (bay_csr_rsp_rdata[0]),
        .csr_rsp_tag_out   (bay_csr_rsp_tag[0])
    );

    fm_link_stage u_link0_stage2 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .link_valid_in     (bay_link_valid[0]),
        .link_kind_in      (bay_link_kind[0]),
        .link_side_in      (bay_link_side[0]),
        .link_data_in      (bay_link_data[0]),
        .link_valid_out    (rx_link_valid[0]),
        .link_kind_out     (rx_link_kind[0]),
        .link_side_out     (rx_link_side[0]),
        .link_data_out     (rx_link_data[0]),
        .credit_in         (rx_link_credit[0]),
        .credit_out        (bay_link_credit[0]),
        .csr_req_valid_in  (csr_req_valid[0]),
        .csr_req_write_in  (csr_req_write),
        .csr_req_addr_in   (csr_req_addr),
        .csr_req_wdata_in  (csr_req_wdata),
        .csr_req_tag_in    (csr_req_tag),
        .csr_req_valid_out (bay_csr_req_valid[0]),
        .csr_req_write_out (bay_csr_req_write[0]),
        .csr_req_addr_out  (bay_csr_req_addr[0]),
        .csr_req_wdata_out (bay_csr_req_wdata[0]),
        .csr_req_tag_out   (bay_csr_req_tag[0]),
        .csr_rsp_valid_in  (bay_csr_rsp_valid[0]),
        .csr_rsp_rdata_in  (bay_csr_rsp_rdata[0]),
        .csr_rsp_tag_in    (bay_csr_rsp_tag[0]),
        .csr_rsp_valid_out (csr_rsp_valid[0]),
        .csr_rsp_rdata_out (csr_rsp_rdata[0]),
        .csr_rsp_tag_out   (csr_rsp_tag[0])
    );

    // partition 1 and its bay stages
    inflate u_inflate1 (
        .clk           (clk),
        .rst_n         (partition_rst_n[1]),
        .s_axis_tdata  (in_tdata[1]),
        .s_axis_tkeep  (in_tkeep[1]),
        .s_axis_tlast  (in_tlast[1]),
        .s_axis_tuser  (in_tuser[1]),
        .s_axis_tvalid (in_tvalid[1]),
        .s_axis_tready (in_tready[1]),
        .link_valid    (part_link_valid[1]),
        .link_kind     (part_link_kind[1]),
        .link_bytes    (part_link_bytes[1]),
        .link_flags    (part_link_flags[1]),
        .link_data     (part_link_data[1]),
        .link_credit   (part_link_credit[1]),
        .csr_req_valid (part_csr_req_valid[1]),
        .csr_req_write (part_csr_req_write[1]),
        .csr_req_addr  (part_csr_req_addr[1]),
        .csr_req_wdata (part_csr_req_wdata[1]),
        .csr_req_tag   (part_csr_req_tag[1]),
        .csr_rsp_valid (part_csr_rsp_valid[1]),
        .csr_rsp_rdata (part_csr_rsp_rdata[1]),
        .csr_rsp_tag   (part_csr_rsp_tag[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[31:16]),
        .scan_out      (scan_out[31:16])
    );

    fm_link_stage u_link1_stage1 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .link_valid_in     (part_link_valid[1]),
        .link_kind_in      (part_link_kind[1]),
        .link_side_in      (part_link_side[1]),
        .link_data_in      (part_link_data[1]),
        .link_valid_out    (bay_link_valid[1]),
        .link_kind_out     (bay_link_kind[1]),
        .link_side_out     (bay_link_side[1]),
        .link_data_out     (bay_link_data[1]),
        .credit_in         (bay_link_credit[1]),
        .credit_out        (part_link_credit[1]),
        .csr_req_valid_in  (bay_csr_req_valid[1]),
        .csr_req_write_in  (bay_csr_req_write[1]),
        .csr_req_addr_in   (bay_csr_req_addr[1]),
        .csr_req_wdata_in  (bay_csr_req_wdata[1]),
        .csr_req_tag_in    (bay_csr_req_tag[1]),
        .csr_req_valid_out (part_csr_req_valid[1]),
        .csr_req_write_out (part_csr_req_write[1]),
        .csr_req_addr_out  (part_csr_req_addr[1]),
        .csr_req_wdata_out (part_csr_req_wdata[1]),
        .csr_req_tag_out   (part_csr_req_tag[1]),
        .csr_rsp_valid_in  (part_csr_rsp_valid[1]),
        .csr_rsp_rdata_in  (part_csr_rsp_rdata[1]),
        .csr_rsp_tag_in    (part_csr_rsp_tag[1]),
        .csr_rsp_valid_out (bay_csr_rsp_valid[1]),
        .csr_rsp_rdata_out (bay_csr_rsp_rdata[1]),
        .csr_rsp_tag_out   (bay_csr_rsp_tag[1])
    );

    fm_link_stage u_link1_stage2 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .link_valid_in     (bay_link_valid[1]),
        .link_kind_in      (bay_link_kind[1]),
        .link_side_in      (bay_link_side[1]),
        .link_data_in      (bay_link_data[1]),
        .link_valid_out    (rx_link_valid[1]),
        .link_kind_out     (rx_link_kind[1]),
        .link_side_out     (rx_link_side[1]),
        .link_data_out     (rx_link_data[1]),
        .credit_in         (rx_link_credit[1]),
        .credit_out        (bay_link_credit[1]),
        .csr_req_valid_in  (csr_req_valid[1]),
        .csr_req_write_in  (csr_req_write),
        .csr_req_addr_in   (csr_req_addr),
        .csr_req_wdata_in  (csr_req_wdata),
        .csr_req_tag_in    (csr_req_tag),
        .csr_req_valid_out (bay_csr_req_valid[1]),
        .csr_req_write_out (bay_csr_req_write[1]),
        .csr_req_addr_out  (bay_csr_req_addr[1]),
        .csr_req_wdata_out (bay_csr_req_wdata[1]),
        .csr_req_tag_out   (bay_csr_req_tag[1]),
        .csr_rsp_valid_in  (bay_csr_rsp_valid[1]),
        .csr_rsp_rdata_in  (bay_csr_rsp_rdata[1]),
        .csr_rsp_tag_in    (bay_csr_rsp_tag[1]),
        .csr_rsp_valid_out (csr_rsp_valid[1]),
        .csr_rsp_rdata_out (csr_rsp_rdata[1]),
        .csr_rsp_tag_out   (csr_rsp_tag[1])
    );

    // partition 2 and its bay stages
    inflate u_inflate2 (
        .clk           (clk),
        .rst_n         (partition_rst_n[2]),
        .s_axis_tdata  (in_tdata[2]),
        .s_axis_tkeep  (in_tkeep[2]),
        .s_axis_tlast  (in_tlast[2]),
        .s_axis_tuser  (in_tuser[2]),
        .s_axis_tvalid (in_tvalid[2]),
        .s_axis_tready (in_tready[2]),
        .link_valid    (part_link_valid[2]),
        .link_kind     (part_link_kind[2]),
        .link_bytes    (part_link_bytes[2]),
        .link_flags    (part_link_flags[2]),
        .link_data     (part_link_data[2]),
        .link_credit   (part_link_credit[2]),
        .csr_req_valid (part_csr_req_valid[2]),
        .csr_req_write (part_csr_req_write[2]),
        .csr_req_addr  (part_csr_req_addr[2]),
        .csr_req_wdata (part_csr_req_wdata[2]),
        .csr_req_tag   (part_csr_req_tag[2]),
        .csr_rsp_valid (part_csr_rsp_valid[2]),
        .csr_rsp_rdata (part_csr_rsp_rdata[2]),
        .csr_rsp_tag   (part_csr_rsp_tag[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[47:32]),
        .scan_out      (scan_out[47:32])
    );

    fm_link_stage u_link2_stage1 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .link_valid_in     (part_link_valid[2]),
        .link_kind_in      (part_link_kind[2]),
        .link_side_in      (part_link_side[2]),
        .link_data_in      (part_link_data[2]),
        .link_valid_out    (bay_link_valid[2]),
        .link_kind_out     (bay_link_kind[2]),
        .link_side_out     (bay_link_side[2]),
        .link_data_out     (bay_link_data[2]),
        .credit_in         (bay_link_credit[2]),
        .credit_out        (part_link_credit[2]),
        .csr_req_valid_in  (bay_csr_req_valid[2]),
        .csr_req_write_in  (bay_csr_req_write[2]),
        .csr_req_addr_in   (bay_csr_req_addr[2]),
        .csr_req_wdata_in  (bay_csr_req_wdata[2]),
        .csr_req_tag_in    (bay_csr_req_tag[2]),
        .csr_req_valid_out (part_csr_req_valid[2]),
        .csr_req_write_out (part_csr_req_write[2]),
        .csr_req_addr_out  (part_csr_req_addr[2]),
        .csr_req_wdata_out (part_csr_req_wdata[2]),
        .csr_req_tag_out   (part_csr_req_tag[2]),
        .csr_rsp_valid_in  (part_csr_rsp_valid[2]),
        .csr_rsp_rdata_in  (part_csr_rsp_rdata[2]),
        .csr_rsp_tag_in    (part_csr_rsp_tag[2]),
        .csr_rsp_valid_out (bay_csr_rsp_valid[2]),
        .csr_rsp_rdata_out (bay_csr_rsp_rdata[2]),
        .csr_rsp_tag_out   (bay_csr_rsp_tag[2])
    );

    fm_link_stage u_link2_stage2 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .link_valid_in     (bay_link_valid[2]),
        .link_kind_in      (bay_link_kind[2]),
        .link_side_in      (bay_link_side[2]),
        .link_data_in      (bay_link_data[2]),
        .link_valid_out    (rx_link_valid[2]),
        .link_kind_out     (rx_link_kind[2]),
        .link_side_out     (rx_link_side[2]),
        .link_data_out     (rx_link_data[2]),
        .credit_in         (rx_link_credit[2]),
        .credit_out        (bay_link_credit[2]),
        .csr_req_valid_in  (csr_req_valid[2]),
        .csr_req_write_in  (csr_req_write),
        .csr_req_addr_in   (csr_req_addr),
        .csr_req_wdata_in  (csr_req_wdata),
        .csr_req_tag_in    (csr_req_tag),
        .csr_req_valid_out (bay_csr_req_valid[2]),
        .csr_req_write_out (bay_csr_req_write[2]),
        .csr_req_addr_out  (bay_csr_req_addr[2]),
        .csr_req_wdata_out (bay_csr_req_wdata[2]),
        .csr_req_tag_out   (bay_csr_req_tag[2]),
        .csr_rsp_valid_in  (bay_csr_rsp_valid[2]),
        .csr_rsp_rdata_in  (bay_csr_rsp_rdata[2]),
        .csr_rsp_tag_in    (bay_csr_rsp_tag[2]),
        .csr_rsp_valid_out (csr_rsp_valid[2]),
        .csr_rsp_rdata_out (csr_rsp_rdata[2]),
        .csr_rsp_tag_out   (csr_rsp_tag[2])
    );

    // partition 3 and its bay stages
    inflate u_inflate3 (
        .clk           (clk),
        .rst_n         (partition_rst_n[3]),
        .s_axis_tdata  (in_tdata[3]),
        .s_axis_tkeep  (in_tkeep[3]),
        .s_axis_tlast  (in_tlast[3]),
        .s_axis_tuser  (in_tuser[3]),
        .s_axis_tvalid (in_tvalid[3]),
        .s_axis_tready (in_tready[3]),
        .link_valid    (part_link_valid[3]),
        .link_kind     (part_link_kind[3]),
        .link_bytes    (part_link_bytes[3]),
        .link_flags    (part_link_flags[3]),
        .link_data     (part_link_data[3]),
        .link_credit   (part_link_credit[3]),
        .csr_req_valid (part_csr_req_valid[3]),
        .csr_req_write (part_csr_req_write[3]),
        .csr_req_addr  (part_csr_req_addr[3]),
        .csr_req_wdata (part_csr_req_wdata[3]),
        .csr_req_tag   (part_csr_req_tag[3]),
        .csr_rsp_valid (part_csr_rsp_valid[3]),
        .csr_rsp_rdata (part_csr_rsp_rdata[3]),
        .csr_rsp_tag   (part_csr_rsp_tag[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[63:48]),
        .scan_out      (scan_out[63:48])
    );

    fm_link_stage u_link3_stage1 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .link_valid_in     (part_link_valid[3]),
        .link_kind_in      (part_link_kind[3]),
        .link_side_in      (part_link_side[3]),
        .link_data_in      (part_link_data[3]),
        .link_valid_out    (bay_link_valid[3]),
        .link_kind_out     (bay_link_kind[3]),
        .link_side_out     (bay_link_side[3]),
        .link_data_out     (bay_link_data[3]),
        .credit_in         (bay_link_credit[3]),
        .credit_out        (part_link_credit[3]),
        .csr_req_valid_in  (bay_csr_req_valid[3]),
        .csr_req_write_in  (bay_csr_req_write[3]),
        .csr_req_addr_in   (bay_csr_req_addr[3]),
        .csr_req_wdata_in  (bay_csr_req_wdata[3]),
        .csr_req_tag_in    (bay_csr_req_tag[3]),
        .csr_req_valid_out (part_csr_req_valid[3]),
        .csr_req_write_out (part_csr_req_write[3]),
        .csr_req_addr_out  (part_csr_req_addr[3]),
        .csr_req_wdata_out (part_csr_req_wdata[3]),
        .csr_req_tag_out   (part_csr_req_tag[3]),
        .csr_rsp_valid_in  (part_csr_rsp_valid[3]),
        .csr_rsp_rdata_in  (part_csr_rsp_rdata[3]),
        .csr_rsp_tag_in    (part_csr_rsp_tag[3]),
        .csr_rsp_valid_out (bay_csr_rsp_valid[3]),
        .csr_rsp_rdata_out (bay_csr_rsp_rdata[3]),
        .csr_rsp_tag_out   (bay_csr_rsp_tag[3])
    );

    fm_link_stage u_link3_stage2 (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .link_valid_in     (bay_link_valid[3]),
        .link_kind_in      (bay_link_kind[3]),
        .link_side_in      (bay_link_side[3]),
        .link_data_in      (bay_link_data[3]),
        .link_valid_out    (rx_link_valid[3]),
        .link_kind_out     (rx_link_kind[3]),
        .link_side_out     (rx_link_side[3]),
        .link_data_out     (rx_link_data[3]),
        .credit_in         (rx_link_credit[3]),
        .credit_out        (bay_link_credit[3]),
        .csr_req_valid_in  (csr_req_valid[3]),
        .csr_req_write_in  (csr_req_write),
        .csr_req_addr_in   (csr_req_addr),
        .csr_req_wdata_in  (csr_req_wdata),
        .csr_req_tag_in    (csr_req_tag),
        .csr_req_valid_out (bay_csr_req_valid[3]),
        .csr_req_write_out (bay_csr_req_write[3]),
        .csr_req_addr_out  (bay_csr_req_addr[3]),
        .csr_req_wdata_out (bay_csr_req_wdata[3]),
        .csr_req_tag_out   (bay_csr_req_tag[3]),
        .csr_rsp_valid_in  (bay_csr_rsp_valid[3]),
        .csr_rsp_rdata_in  (bay_csr_rsp_rdata[3]),
        .csr_rsp_tag_in    (bay_csr_rsp_tag[3]),
        .csr_rsp_valid_out (csr_rsp_valid[3]),
        .csr_rsp_rdata_out (csr_rsp_rdata[3]),
        .csr_rsp_tag_out   (csr_rsp_tag[3])
    );

    // Byte count and trailer flags share one side field from the first bay stage on. Flag bits
    // 15:10 are always 0 and are not carried.
    for (genvar connection = 0; connection < 4; connection++) begin : g_side
        assign part_link_side[connection] = part_link_kind[connection]
            ? part_link_flags[connection][9:0] : {4'b0, part_link_bytes[connection]};
    end

    // the top's own scan chains are stitched later
    logic unused_scan_in;
    logic unused_flag_bits;

    assign scan_out[87:64] = 24'b0;
    assign unused_scan_in = ^scan_in[87:64];
    assign unused_flag_bits = ^{part_link_flags[0][15:10], part_link_flags[1][15:10],
        part_link_flags[2][15:10], part_link_flags[3][15:10]};

    // receivers and streams
    for (genvar connection = 0; connection < 4; connection++) begin : g_connection
        fm_link_receiver u_receiver (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .test_mode   (test_mode),
            .link_valid  (rx_link_valid[connection]),
            .link_kind   (rx_link_kind[connection]),
            .link_side   (rx_link_side[connection]),
            .link_data   (rx_link_data[connection]),
            .link_credit (rx_link_credit[connection]),
            .head_valid  (head_valid[connection]),
            .head_kind   (head_kind[connection]),
            .head_side   (head_side[connection]),
            .head_data   (head_data[connection]),
            .next_valid  (next_valid[connection]),
            .next_kind   (next_kind[connection]),
            .head_pop    (head_pop[connection])
        );

        fm_stream u_stream (
            .clk                        (clk),
            .rst_n                      (core_rst_n),
            .test_mode                  (test_mode),
            .head_valid                 (head_valid[connection]),
            .head_kind                  (head_kind[connection]),
            .head_bytes                 (head_side[connection][5:0]),
            .head_data                  (head_data[connection]),
            .next_valid                 (next_valid[connection]),
            .next_kind                  (next_kind[connection]),
            .head_pop                   (head_pop[connection]),
            .trailer_request            (trailer_request[connection]),
            .trailer_grant              (trailer_grant[connection]),
            .trailer_sequence           (trailer_sequence[connection]),
            .trailer_length             (trailer_length[connection]),
            .beat_ready                 (beat_ready[connection]),
            .beat_data                  (beat_data[connection]),
            .beat_count                 (beat_count[connection]),
            .beat_last                  (beat_last[connection]),
            .beat_take                  (beat_take[connection]),
            .message_descriptor_allowed (message_descriptor_allowed[connection]),
            .message_descriptor_taken   (message_descriptor_taken[connection])
        );
    end

    // trailers to the merger
    fm_trailer_arbiter u_trailer_arbiter (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .request         (trailer_request),
        .grant           (trailer_grant),
        .sequence_number (trailer_sequence),
        .length          (trailer_length),
        .flags           (head_side),
        .fields          (head_data),
        .trl_valid       (trl_valid),
        .trl_ready       (trl_ready),
        .trl_conn        (trl_conn),
        .trl_seq         (trl_seq),
        .trl_length      (trl_length),
        .trl_flags       (trl_flags),
        .trl_tag         (trl_tag),
        .trl_first_id    (trl_first_id),
        .trl_last_id     (trl_last_id)
    );

    merger_core u_merger (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .trl_valid    (trl_valid),
        .trl_ready    (trl_ready),
        .trl_conn     (trl_conn),
        .trl_seq      (trl_seq),
        .trl_length   (trl_length),
        .trl_flags    (trl_flags),
        .trl_tag      (trl_tag),
        .trl_first_id (trl_first_id),
        .trl_last_id  (trl_last_id),
        .dsc_valid    (dsc_valid),
        .dsc_ready    (dsc_ready),
        .dsc_beat     (dsc_beat),
        .dsc_message  (dsc_message),
        .dsc_tid      (dsc_tid),
        .reg_valid    (reg_valid),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata)
    );

    // egress
    fm_egress u_egress (
        .clk                        (clk),
        .rst_n                      (core_rst_n),
        .test_mode                  (test_mode),
        .beat_ready                 (beat_ready),
        .beat_data                  (beat_data),
        .beat_count                 (beat_count),
        .beat_last                  (beat_last),
        .beat_take                  (beat_take),
        .message_descriptor_allowed (message_descriptor_allowed),
        .message_descriptor_taken   (message_descriptor_taken),
        .dsc_valid                  (dsc_valid),
        .dsc_ready                  (dsc_ready),
        .dsc_beat                   (dsc_beat),
        .dsc_message                (dsc_message),
        .dsc_tid                    (dsc_tid),
        .m_axis_dma_tdata           (m_axis_dma_tdata),
        .m_axis_dma_tkeep           (m_axis_dma_tkeep),
        .m_axis_dma_tlast           (m_axis_dma_tlast),
        .m_axis_dma_tid             (m_axis_dma_tid),
        .m_axis_dma_tuser           (m_axis_dma_tuser),
        .m_axis_dma_tvalid          (m_axis_dma_tvalid),
        .m_axis_dma_tready          (m_axis_dma_tready)
    );

    // registers
    fm_axil_slave u_axil_slave (
        .axil_clk       (axil_clk),
        .axil_rst_n     (axil_slave_rst_n),
        .core_rst_n     (axil_core_rst_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .req_level      (req_level),
        .req_write      (req_write),
        .req_address    (req_address),
        .req_wdata      (req_wdata),
        .ack_level      (ack_level),
        .ack_rdata      (ack_rdata)
    );

    fm_csr_bridge u_csr_bridge (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .req_level     (req_level),
        .req_write     (req_write),
        .req_address   (req_address),
        .req_wdata     (req_wdata),
        .ack_level     (ack_level),
        .ack_rdata     (ack_rdata),
        .reg_valid     (reg_valid),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .csr_req_valid (csr_req_valid),
        .csr_req_write (csr_req_write),
        .csr_req_addr  (csr_req_addr),
        .csr_req_wdata (csr_req_wdata),
        .csr_req_tag   (csr_req_tag),
        .csr_rsp_valid (csr_rsp_valid),
        .csr_rsp_rdata (csr_rsp_rdata),
        .csr_rsp_tag   (csr_rsp_tag)
    );

endmodule
