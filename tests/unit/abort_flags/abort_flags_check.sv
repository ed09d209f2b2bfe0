// The link transmitter beside a copy with other abort flag loads, from reset on the same inputs
module abort_flags_check #(
    parameter int COPY_BYTES = 16
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    in_valid,
    input  logic [1:0]              in_kind,
    input  logic [3:0]              in_flags,
    input  logic [5:0]              in_count,
    input  logic [COPY_BYTES*8-1:0] in_data,
    input  logic                    fields_ready,
    input  logic [127:0]            name_tag,
    input  logic [191:0]            first_partial,
    input  logic [191:0]            last_partial,
    input  logic                    ids_valid,
    input  logic                    name_valid,
    input  logic                    name_folded,
    input  logic                    credit
);

    logic [283:0] outputs_real;
    logic [283:0] outputs_copy;

    link_transmitter #(.COPY_BYTES(COPY_BYTES)) u_real (
        .clk, .rst_n, .in_valid, .in_ready(outputs_real[283]), .in_kind, .in_flags, .in_count,
        .in_data, .fields_ready, .name_tag, .first_partial, .last_partial, .ids_valid,
        .name_valid, .name_folded, .credit, .link_valid(outputs_real[282]),
        .link_kind(outputs_real[281]), .link_bytes(outputs_real[280:275]),
        .link_flags(outputs_real[274:259]), .link_data(outputs_real[258:3]),
        .message_sent(outputs_real[2]), .abort_sent(outputs_real[1]),
        .control_sent(outputs_real[0])
    );

    link_transmitter_copy #(.COPY_BYTES(COPY_BYTES)) u_copy (
        .clk, .rst_n, .in_valid, .in_ready(outputs_copy[283]), .in_kind, .in_flags, .in_count,
        .in_data, .fields_ready, .name_tag, .first_partial, .last_partial, .ids_valid,
        .name_valid, .name_folded, .credit, .link_valid(outputs_copy[282]),
        .link_kind(outputs_copy[281]), .link_bytes(outputs_copy[280:275]),
        .link_flags(outputs_copy[274:259]), .link_data(outputs_copy[258:3]),
        .message_sent(outputs_copy[2]), .abort_sent(outputs_copy[1]),
        .control_sent(outputs_copy[0])
    );

    // both leave the same reset
    logic started = 1'b0;

    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) assume (!rst_n);
    end

    // Equal outputs, and the two lines that make it inductive: every other register is equal,
    // and the abort flags are equal while an abort trailer waits
    always_comb begin
        if (started) begin
            assert (outputs_real == outputs_copy);
            assert (u_real.fill == u_copy.fill && u_real.credits == u_copy.credits
                    && u_real.closing == u_copy.closing && u_real.aborted == u_copy.aborted
                    && u_real.control == u_copy.control && u_real.opcode == u_copy.opcode
                    && u_real.uncompressed == u_copy.uncompressed
                    && u_real.gathered == u_copy.gathered);
            assert (!(u_real.closing && u_real.aborted) || u_real.abort_flags == u_copy.abort_flags);
        end
    end

endmodule
