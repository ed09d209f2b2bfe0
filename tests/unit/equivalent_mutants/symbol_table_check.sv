// The symbol lookup twice on the same inputs: beside symbol table 1 as built, whose read data
// changes only with the table's enable, and beside one enabled in every cycle
module symbol_table_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        code_valid,
    input  logic        code_distance,
    input  logic [1:0]  code_kind,
    input  logic [3:0]  code_length,
    input  logic [3:0]  code_extra,
    input  logic [8:0]  code_bias,
    input  logic [27:0] code_bits,
    input  logic        code_table,
    input  logic        emit_valid,
    input  logic [2:0]  emit_kind,
    input  logic [63:0] emit_data,
    input  logic [3:0]  emit_count,
    input  logic        emit_history,
    input  logic [3:0]  emit_flags,
    input  logic        emit_ahead,
    input  logic [1:0]  table_write,
    input  logic [31:0] word_0,
    input  logic [31:0] word_1
);

    logic [88:0] outputs_real;
    logic [88:0] outputs_copy;
    logic [31:0] read_real_0, read_real_1;
    logic [31:0] read_copy_0, read_copy_1;

    decode_output u_real (
        .clk, .rst_n, .code_valid, .code_distance, .code_kind, .code_length, .code_extra,
        .code_bias, .code_bits, .code_table, .emit_valid, .emit_kind, .emit_data, .emit_count,
        .emit_history, .emit_flags, .emit_ahead, .read_enable(outputs_real[88:87]),
        .read_address(outputs_real[86:79]), .read_data_0(read_real_0),
        .read_data_1(read_real_1), .token_write(outputs_real[78]),
        .token_kind(outputs_real[77:75]), .token_data(outputs_real[74:11]),
        .token_count(outputs_real[10:7]), .token_history(outputs_real[6]),
        .token_flags(outputs_real[5:2]), .code_pulse(outputs_real[1])
    );

    decode_output u_copy (
        .clk, .rst_n, .code_valid, .code_distance, .code_kind, .code_length, .code_extra,
        .code_bias, .code_bits, .code_table, .emit_valid, .emit_kind, .emit_data, .emit_count,
        .emit_history, .emit_flags, .emit_ahead, .read_enable(outputs_copy[88:87]),
        .read_address(outputs_copy[86:79]), .read_data_0(read_copy_0),
        .read_data_1(read_copy_1), .token_write(outputs_copy[78]),
        .token_kind(outputs_copy[77:75]), .token_data(outputs_copy[74:11]),
        .token_count(outputs_copy[10:7]), .token_history(outputs_copy[6]),
        .token_flags(outputs_copy[5:2]), .code_pulse(outputs_copy[1])
    );

    assign outputs_real[0] = 1'b0;
    assign outputs_copy[0] = 1'b0;

    // The tables' read registers. Both lookups read the same address in the same cycle while
    // their outputs agree, so one free word a table and cycle stands for the memory's contents.
    always_ff @(posedge clk) begin
        if (table_write[0] || outputs_real[87]) read_real_0 <= word_0;
        if (table_write[1] || outputs_real[88]) read_real_1 <= word_1;
        if (table_write[0] || outputs_copy[87]) read_copy_0 <= word_0;
        read_copy_1 <= word_1;
    end

    // both leave the same reset
    logic started = 1'b0;

    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) assume (!rst_n);
    end

    // Equal outputs, and what makes it inductive: equal registers, the same word of table 0, and
    // the same word of table 1 whenever the last stage takes it
    always_comb begin
        if (started) begin
            assert (outputs_real == outputs_copy);
            assert (u_real.copy_length == u_copy.copy_length);
            assert (u_real.lookup2_bias == u_copy.lookup2_bias);
            assert (u_real.lookup2_distance == u_copy.lookup2_distance);
            assert (u_real.lookup2_extra == u_copy.lookup2_extra);
            assert (u_real.lookup2_kind == u_copy.lookup2_kind);
            assert (u_real.lookup2_number == u_copy.lookup2_number);
            assert (u_real.lookup2_table == u_copy.lookup2_table);
            assert (u_real.lookup2_valid == u_copy.lookup2_valid);
            assert (u_real.lookup3_distance == u_copy.lookup3_distance);
            assert (u_real.lookup3_extra == u_copy.lookup3_extra);
            assert (u_real.lookup3_half == u_copy.lookup3_half);
            assert (u_real.lookup3_kind == u_copy.lookup3_kind);
            assert (u_real.lookup3_table == u_copy.lookup3_table);
            assert (u_real.lookup3_valid == u_copy.lookup3_valid);
            assert (u_real.token1_count == u_copy.token1_count);
            assert (u_real.token1_data == u_copy.token1_data);
            assert (u_real.token1_flags == u_copy.token1_flags);
            assert (u_real.token1_history == u_copy.token1_history);
            assert (u_real.token1_kind == u_copy.token1_kind);
            assert (u_real.token1_valid == u_copy.token1_valid);
            assert (u_real.token2_count == u_copy.token2_count);
            assert (u_real.token2_data == u_copy.token2_data);
            assert (u_real.token2_flags == u_copy.token2_flags);
            assert (u_real.token2_history == u_copy.token2_history);
            assert (u_real.token2_kind == u_copy.token2_kind);
            assert (u_real.token2_valid == u_copy.token2_valid);
            assert (u_real.token3_count == u_copy.token3_count);
            assert (u_real.token3_data == u_copy.token3_data);
            assert (u_real.token3_flags == u_copy.token3_flags);
            assert (u_real.token3_history == u_copy.token3_history);
            assert (u_real.token3_kind == u_copy.token3_kind);
            assert (u_real.token3_valid == u_copy.token3_valid);
            assert (read_real_0 == read_copy_0);
            assert (!(u_real.lookup3_valid && u_real.lookup3_table) || read_real_1 == read_copy_1);
        end
    end

endmodule
