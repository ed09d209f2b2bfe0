// One bay register stage of a partition's link, credit return and CSR bus
module fm_link_stage (
    input  logic         clk,
    input  logic         rst_n,

    // link, partition to top
    input  logic         link_valid_in,
    input  logic         link_kind_in,
    input  logic [9:0]   link_side_in,
    input  logic [255:0] link_data_in,
    output logic         link_valid_out,
    output logic         link_kind_out,
    output logic [9:0]   link_side_out,
    output logic [255:0] link_data_out,

    // credit, top to partition
    input  logic         credit_in,
    output logic         credit_out,

    // CSR request, top to partition
    input  logic         csr_req_valid_in,
    input  logic         csr_req_write_in,
    input  logic [7:0]   csr_req_addr_in,
    input  logic [31:0]  csr_req_wdata_in,
    input  logic [3:0]   csr_req_tag_in,
    output logic         csr_req_valid_out,
    output logic         csr_req_write_out,
    output logic [7:0]   csr_req_addr_out,
    output logic [31:0]  csr_req_wdata_out,
    output logic [3:0]   csr_req_tag_out,

    // CSR response, partition to top
    input  logic         csr_rsp_valid_in,
    input  logic [31:0]  csr_rsp_rdata_in,
    input  logic [3:0]   csr_rsp_tag_in,
    output logic         csr_rsp_valid_out,
    output logic [31:0]  csr_rsp_rdata_out,
    output logic [3:0]   csr_rsp_tag_out
);

    // valid bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_valid_out <= 1'b0;
            credit_out <= 1'b0;
            csr_req_valid_out <= 1'b0;
            csr_rsp_valid_out <= 1'b0;
        end else begin
            link_valid_out <= link_valid_in;
            credit_out <= credit_in;
            csr_req_valid_out <= csr_req_valid_in;
            csr_rsp_valid_out <= csr_rsp_valid_in;
        end
    end

    // payload, qualified by the valid bits
    always_ff @(posedge clk) begin
        link_kind_out <= link_kind_in;
        link_side_out <= link_side_in;
        link_data_out <= link_data_in;
        csr_req_write_out <= csr_req_write_in;
        csr_req_addr_out <= csr_req_addr_in;
        csr_req_wdata_out <= csr_req_wdata_in;
        csr_req_tag_out <= csr_req_tag_in;
        csr_rsp_rdata_out <= csr_rsp_rdata_in;
        csr_rsp_tag_out <= csr_rsp_tag_in;
    end

endmodule
