// The top's register path alone: reset block, AXI4-Lite slave, bridge and the merger's registers
module tb_axil_path (
    input  logic        clk,
    input  logic        axil_clk,
    input  logic        rst_n,
    input  logic        axil_rst_n,

    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready
);

    logic        core_rst_n;
    logic [3:0]  port_rst_n;
    logic        axil_slave_rst_n;
    logic        axil_core_rst_n;
    logic [3:0]  partition_rst_n;

    logic        req_level;
    logic        req_write;
    logic [13:0] req_address;
    logic [31:0] req_wdata;
    logic        ack_level;
    logic [31:0] ack_rdata;

    logic        reg_valid;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;

    // partition CSR buses, unused: only merger registers are accessed
    logic [3:0]  csr_req_valid;
    logic        csr_req_write;
    logic [7:0]  csr_req_addr;
    logic [31:0] csr_req_wdata;
    logic [3:0]  csr_req_tag;

    // merger outputs that nothing here reads
    logic [7:0]   disp_read_bucket;
    logic         disp_write_valid;
    logic [7:0]   disp_write_bucket;
    logic [11:0]  disp_write_entry;
    logic         enable;
    logic [31:0]  park_timeout;
    logic [31:0]  snapshot_limit;
    logic         op_pending;
    logic [2:0]   op_kind;
    logic         op_book;
    logic [127:0] op_tag;
    logic [63:0]  op_id;
    logic [7:0]   op_bucket;

    // ports of the same name connect by name
    fm_reset u_reset (
        .test_mode (1'b0),
        .*
    );

    fm_axil_slave u_axil_slave (
        .axil_rst_n (axil_slave_rst_n),
        .core_rst_n (axil_core_rst_n),
        .*
    );

    fm_csr_bridge u_csr_bridge (
        .rst_n         (core_rst_n),
        .csr_rsp_valid (4'b0),
        .csr_rsp_rdata ('0),
        .csr_rsp_tag   ('0),
        .*
    );

    merger_regs u_regs (
        .rst_n           (core_rst_n),
        .disp_read_parts ('0),
        .op_taken        (1'b0),
        .op_done         (1'b0),
        .op_result       (4'd0),
        .op_slot         (10'd0),
        .count_events    (8'd0),
        .*
    );

endmodule
