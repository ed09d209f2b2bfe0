// Test stand-in of the inflate partition with its exact ports. It sends each ingress segment as
// one message, uncompressed: ingress bytes are collected into link data beats of 32 bytes, the
// last one shorter, and tlast closes the message with a trailer whose tag is the message's first
// 16 bytes. CSR reads return {tag, partition word address}, writes return 0. Credits follow the
// link rules.
module inflate (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [63:0]  s_axis_tdata,
    input  logic [7:0]   s_axis_tkeep,
    input  logic         s_axis_tlast,
    input  logic [1:0]   s_axis_tuser,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    output logic         link_valid,
    output logic         link_kind,
    output logic [5:0]   link_bytes,
    output logic [15:0]  link_flags,
    output logic [255:0] link_data,
    input  logic         link_credit,
    input  logic         csr_req_valid,
    input  logic         csr_req_write,
    input  logic [7:0]   csr_req_addr,
    input  logic [31:0]  csr_req_wdata,
    input  logic [3:0]   csr_req_tag,
    output logic         csr_rsp_valid,
    output logic [31:0]  csr_rsp_rdata,
    output logic [3:0]   csr_rsp_tag,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    logic [3:0]   credits;
    logic         trailer_due;
    logic [255:0] collected;
    logic [5:0]   fill;
    logic [255:0] merged;
    logic [5:0]   merged_fill;
    logic         accept;
    logic [127:0] tag;
    logic [4:0]   tag_fill;
    logic         unused_inputs;

    assign scan_out = 16'b0;
    assign unused_inputs = ^{csr_req_wdata, s_axis_tuser, scan_en, test_mode, scan_in};

    // one beat or one trailer per cycle, each with a credit in hand
    assign s_axis_tready = rst_n && !trailer_due && (credits != 4'd0);

    // ingress beats are whole but for the segment's last, so they land at multiples of 8 bytes
    assign accept = s_axis_tvalid && s_axis_tready;

    always_comb begin
        merged = collected;
        merged[8 * fill +: 64] = s_axis_tdata;
        merged_fill = fill + 6'($countones(s_axis_tkeep));
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= 4'd8;
            trailer_due <= 1'b0;
            link_valid <= 1'b0;
            tag <= 128'b0;
            tag_fill <= 5'd0;
            fill <= 6'd0;
        end else begin
            link_valid <= 1'b0;
            link_kind <= 1'b0;
            link_flags <= 16'b0;
            link_bytes <= 6'd0;
            if (trailer_due && (credits != 4'd0)) begin
                link_valid <= 1'b1;
                link_kind <= 1'b1;
                link_flags <= 16'h0220;
                link_data <= {64'd2, 64'd1, tag};
                trailer_due <= 1'b0;
                tag <= 128'b0;
                tag_fill <= 5'd0;
            end else if (accept) begin
                if (s_axis_tlast || (merged_fill == 6'd32)) begin
                    link_valid <= 1'b1;
                    link_bytes <= merged_fill;
                    link_data <= merged;
                    fill <= 6'd0;
                end else begin
                    collected <= merged;
                    fill <= merged_fill;
                end
                trailer_due <= s_axis_tlast;
                for (int lane = 0; lane < 8; lane++) begin
                    if (s_axis_tkeep[lane] && (5'(tag_fill + 5'(lane)) < 5'd16)) begin
                        tag[8 * (tag_fill + 5'(lane)) +: 8] <= s_axis_tdata[8 * lane +: 8];
                    end
                end
                tag_fill <= (tag_fill + 5'($countones(s_axis_tkeep)) > 5'd16) ? 5'd16
                    : tag_fill + 5'($countones(s_axis_tkeep));
            end
            credits <= credits
                - 4'((trailer_due && (credits != 4'd0)) || (accept && (s_axis_tlast || (merged_fill == 6'd32))))
                + 4'(link_credit);
        end
    end

    // CSR: answered exactly one cycle after the request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            csr_rsp_valid <= 1'b0;
        end else begin
            csr_rsp_valid <= csr_req_valid;
        end
        csr_rsp_tag <= csr_req_tag;
        csr_rsp_rdata <= csr_req_write ? 32'd0 : {16'h494E, 8'h00, csr_req_addr};
    end

    assert property (@(posedge clk) disable iff (!rst_n) credits <= 4'd8);
    assert property (@(posedge clk) disable iff (!rst_n) accept |-> (fill[2:0] == 3'd0) && (fill < 6'd32));

endmodule
