// Inflate partition: one connection's ingress to its message link
//
// Every input port is registered at the boundary and every output port comes from a register,
// with two exceptions. The CSR request is decoded as it arrives, because the response must follow
// it by exactly one cycle, and rst_n already comes from the top's own register, so that the
// partition answers a CSR access in the first cycle after reset. Ingress passes a four-beat FIFO,
// so that tready can come from a register without losing a beat.
module inflate #(
    parameter int COPY_BYTES = 16  // both widths exceed the cell target, and 16 comes nearest
) (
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

    localparam int INGRESS_DEPTH = 4;

    // Boundary registers
    logic        test_mode_q;
    logic        credit_q;

    always_ff @(posedge clk) begin
        test_mode_q <= test_mode;
        credit_q    <= link_credit;
    end

    // Scan chains are stitched after synthesis
    logic unused_scan;

    assign scan_out    = 16'd0;
    assign unused_scan = ^{scan_en, scan_in};

    // Ingress registers and FIFO
    typedef struct packed {
        logic [63:0] data;
        logic [7:0]  keep;
        logic        last;
        logic [1:0]  user;
    } beat_t;

    beat_t      ingress_q;
    logic       ingress_valid;
    beat_t      ingress_fifo [INGRESS_DEPTH];
    logic [1:0] ingress_read;
    logic [1:0] ingress_write;
    logic [2:0] ingress_level;
    logic [2:0] ingress_level_next;
    logic       enable;
    logic       front_ready;
    logic       front_valid;
    logic       front_take;

    assign front_valid = ingress_level != 3'd0;
    assign front_take  = front_valid && front_ready;
    assign ingress_level_next = ingress_level + 3'(ingress_valid) - 3'(front_take);

    always_ff @(posedge clk) begin
        ingress_q <= '{data: s_axis_tdata, keep: s_axis_tkeep, last: s_axis_tlast, user: s_axis_tuser};
        if (ingress_valid) begin
            ingress_fifo[ingress_write] <= ingress_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ingress_valid <= 1'b0;
            ingress_read  <= 2'd0;
            ingress_write <= 2'd0;
            ingress_level <= 3'd0;
            s_axis_tready <= 1'b0;
        end else begin
            ingress_valid <= s_axis_tvalid && s_axis_tready;
            ingress_read  <= ingress_read + 2'(front_take);
            ingress_write <= ingress_write + 2'(ingress_valid);
            ingress_level <= ingress_level_next;
            s_axis_tready <= enable
                          && 3'(ingress_level_next) + 3'(s_axis_tvalid && s_axis_tready)
                             <= 3'(INGRESS_DEPTH - 1);
        end
    end

    // Front: frame unwrapper, header decoder and code decoder
    logic        tok_valid;
    logic        tok_ready;
    logic [2:0]  tok_kind;
    logic [63:0] tok_data;
    logic [3:0]  tok_count;
    logic        tok_history;
    logic [8:0]  tok_length;
    logic [15:0] tok_distance;
    logic [3:0]  tok_flags;
    logic        copy_error;
    logic        code_pulse;
    logic        decode_error_pulse;
    logic        stream_error_pulse;
    logic        discarding;
    logic        in_message;
    beat_t       front_beat;

    assign front_beat = ingress_fifo[ingress_read];

    inflate_front u_front (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode_q),
        .enable             (enable),
        .s_axis_tdata       (front_beat.data),
        .s_axis_tkeep       (front_beat.keep),
        .s_axis_tlast       (front_beat.last),
        .s_axis_tuser       (front_beat.user),
        .s_axis_tvalid      (front_valid),
        .s_axis_tready      (front_ready),
        .tok_valid          (tok_valid),
        .tok_ready          (tok_ready),
        .tok_kind           (tok_kind),
        .tok_data           (tok_data),
        .tok_count          (tok_count),
        .tok_history        (tok_history),
        .tok_length         (tok_length),
        .tok_distance       (tok_distance),
        .tok_flags          (tok_flags),
        .copy_error         (copy_error),
        .code_pulse         (code_pulse),
        .decode_error_pulse (decode_error_pulse),
        .stream_error_pulse (stream_error_pulse),
        .discarding         (discarding),
        .in_message         (in_message)
    );

    // Copy engine and history
    logic                    out_valid;
    logic                    out_ready;
    logic [1:0]              out_kind;
    logic [3:0]              out_flags;
    logic [5:0]              out_count;
    logic [COPY_BYTES*8-1:0] out_data;

    inflate_copy #(.COPY_BYTES(COPY_BYTES)) u_copy (
        .clk          (clk),
        .rst_n        (rst_n),
        .tok_valid    (tok_valid),
        .tok_ready    (tok_ready),
        .tok_kind     (tok_kind),
        .tok_data     (tok_data),
        .tok_count    (tok_count),
        .tok_history  (tok_history),
        .tok_length   (tok_length),
        .tok_distance (tok_distance),
        .tok_flags    (tok_flags),
        .copy_error   (copy_error),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_kind     (out_kind),
        .out_flags    (out_flags),
        .out_count    (out_count),
        .out_data     (out_data)
    );

    // Field extractor, which sees every item that the transmitter takes
    logic         fields_ready;
    logic [127:0] name_tag;
    logic [191:0] first_partial;
    logic [191:0] last_partial;
    logic         ids_valid;
    logic         name_valid;
    logic         name_folded;

    extract_fields #(.COPY_BYTES(COPY_BYTES)) u_extract (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (out_valid && out_ready),
        .in_kind      (out_kind),
        .in_count     (out_count),
        .in_data      (out_data),
        .fields_ready (fields_ready),
        .name_tag     (name_tag),
        .first_partial (first_partial),
        .last_partial  (last_partial),
        .ids_valid    (ids_valid),
        .name_valid   (name_valid),
        .name_folded  (name_folded)
    );

    // Link transmitter
    logic message_sent;
    logic abort_sent;
    logic control_sent;

    link_transmitter #(.COPY_BYTES(COPY_BYTES)) u_link (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (out_valid),
        .in_ready     (out_ready),
        .in_kind      (out_kind),
        .in_flags     (out_flags),
        .in_count     (out_count),
        .in_data      (out_data),
        .fields_ready (fields_ready),
        .name_tag     (name_tag),
        .first_partial (first_partial),
        .last_partial  (last_partial),
        .ids_valid    (ids_valid),
        .name_valid   (name_valid),
        .name_folded  (name_folded),
        .credit       (credit_q),
        .link_valid   (link_valid),
        .link_kind    (link_kind),
        .link_bytes   (link_bytes),
        .link_flags   (link_flags),
        .link_data    (link_data),
        .message_sent (message_sent),
        .abort_sent   (abort_sent),
        .control_sent (control_sent)
    );

    // Registers
    inflate_regs #(.COPY_BYTES(COPY_BYTES)) u_regs (
        .clk           (clk),
        .rst_n         (rst_n),
        .csr_req_valid (csr_req_valid),
        .csr_req_write (csr_req_write),
        .csr_req_addr  (csr_req_addr),
        .csr_req_wdata (csr_req_wdata),
        .csr_req_tag   (csr_req_tag),
        .csr_rsp_valid (csr_rsp_valid),
        .csr_rsp_rdata (csr_rsp_rdata),
        .csr_rsp_tag   (csr_rsp_tag),
        .enable        (enable),
        .decode_error  (decode_error_pulse || copy_error),
        .stream_error  (stream_error_pulse),
        .discarding    (discarding),
        .in_message    (in_message),
        .code_decoded  (code_pulse),
        .message_sent  (message_sent),
        .abort_sent    (abort_sent),
        .control_sent  (control_sent),
        .bytes_sent    (link_valid && !link_kind ? link_bytes : 6'd0)
    );

endmodule
