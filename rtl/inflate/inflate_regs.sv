// Register block of the inflate partition
//
// The request is decoded in the cycle it arrives, so that the response registers drive the
// response ports exactly one cycle later, as the interface requires.
module inflate_regs #(
    parameter int COPY_BYTES = 32
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        csr_req_valid,
    input  logic        csr_req_write,
    input  logic [7:0]  csr_req_addr,
    input  logic [31:0] csr_req_wdata,
    input  logic [3:0]  csr_req_tag,
    output logic        csr_rsp_valid,
    output logic [31:0] csr_rsp_rdata,
    output logic [3:0]  csr_rsp_tag,

    output logic        enable,

    input  logic        decode_error,
    input  logic        stream_error,
    input  logic        discarding,
    input  logic        in_message,
    input  logic        code_decoded,
    input  logic        message_sent,
    input  logic        abort_sent,
    input  logic        control_sent,
    input  logic [5:0]  bytes_sent
);

    localparam logic [7:0] ADDR_ID         = 8'h00;
    localparam logic [7:0] ADDR_CONTROL    = 8'h01;
    localparam logic [7:0] ADDR_STATUS     = 8'h02;
    localparam logic [7:0] ADDR_MESSAGES   = 8'h03;
    localparam logic [7:0] ADDR_CODES      = 8'h04;
    localparam logic [7:0] ADDR_BYTES      = 8'h05;
    localparam logic [7:0] ADDR_ABORTS     = 8'h06;
    localparam logic [7:0] ADDR_CONTROLS   = 8'h07;
    localparam logic [7:0] ADDR_COPY_WIDTH = 8'h08;

    logic        decode_sticky;
    logic        stream_sticky;
    logic [31:0] messages;
    logic [31:0] codes;
    logic [31:0] bytes;
    logic [31:0] aborts;
    logic [31:0] controls;
    logic        write;
    logic [31:0] read_data;
    logic        unused_wdata;

    assign write        = csr_req_valid && csr_req_write;
    assign unused_wdata = ^csr_req_wdata[31:2];

    // Control and sticky status
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable        <= 1'b1;
            decode_sticky <= 1'b0;
            stream_sticky <= 1'b0;
        end else begin
            if (write && csr_req_addr == ADDR_CONTROL) begin
                enable <= csr_req_wdata[0];
            end
            if (decode_error) begin
                decode_sticky <= 1'b1;
            end else if (write && csr_req_addr == ADDR_STATUS && csr_req_wdata[0]) begin
                decode_sticky <= 1'b0;
            end
            if (stream_error) begin
                stream_sticky <= 1'b1;
            end else if (write && csr_req_addr == ADDR_STATUS && csr_req_wdata[1]) begin
                stream_sticky <= 1'b0;
            end
        end
    end

    // Counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            messages <= 32'd0;
            codes    <= 32'd0;
            bytes    <= 32'd0;
            aborts   <= 32'd0;
            controls <= 32'd0;
        end else begin
            messages <= messages + 32'(message_sent);
            codes    <= codes + 32'(code_decoded);
            bytes    <= bytes + 32'(bytes_sent);
            aborts   <= aborts + 32'(abort_sent);
            controls <= controls + 32'(control_sent);
        end
    end

    // Read data
    always_comb begin
        case (csr_req_addr)
            ADDR_ID:         read_data = 32'h494E_0001;
            ADDR_CONTROL:    read_data = {31'd0, enable};
            ADDR_STATUS:     read_data = {28'd0, in_message, discarding, stream_sticky, decode_sticky};
            ADDR_MESSAGES:   read_data = messages;
            ADDR_CODES:      read_data = codes;
            ADDR_BYTES:      read_data = bytes;
            ADDR_ABORTS:     read_data = aborts;
            ADDR_CONTROLS:   read_data = controls;
            ADDR_COPY_WIDTH: read_data = 32'(COPY_BYTES);
            default:         read_data = 32'd0;
        endcase
    end

    // Response registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            csr_rsp_valid <= 1'b0;
            csr_rsp_rdata <= 32'd0;
            csr_rsp_tag   <= 4'd0;
        end else begin
            csr_rsp_valid <= csr_req_valid;
            csr_rsp_rdata <= csr_req_valid && !csr_req_write ? read_data : 32'd0;
            csr_rsp_tag   <= csr_req_valid ? csr_req_tag : 4'd0;
        end
    end

endmodule
