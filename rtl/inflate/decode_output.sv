// Symbol lookup and token forming behind the decode loop
//
// A decoded code gives its code number, the entry's bias and its extra bits one cycle after the
// loop. The next cycle adds number and bias into the rank and reads that from the block's symbol
// table, and the table value (literal, length base or distance base) plus the extra bits makes
// the token. A length waits for its distance to form a COPY. Tokens from the header logic travel
// down the same stages, so every token keeps its order. The END of a message at the restored
// tail's header enters the first stage behind the tokens in flight instead, so that it follows the
// block's last code without the two empty stages of its end-of-block code.
module decode_output (
    input  logic        clk,
    input  logic        rst_n,

    // decoded code
    input  logic        code_valid,
    input  logic        code_distance,
    input  logic [1:0]  code_kind,
    input  logic [3:0]  code_length,
    input  logic [3:0]  code_extra,
    input  logic [8:0]  code_bias,
    input  logic [27:0] code_bits,
    input  logic        code_table,

    // tokens from the header logic
    input  logic        emit_valid,
    input  logic [2:0]  emit_kind,
    input  logic [63:0] emit_data,
    input  logic [3:0]  emit_count,
    input  logic        emit_history,
    input  logic [3:0]  emit_flags,
    input  logic        emit_ahead,

    // symbol table reads
    output logic [1:0]  read_enable,
    output logic [7:0]  read_address,
    input  logic [31:0] read_data_0,
    input  logic [31:0] read_data_1,

    output logic        token_write,
    output logic [2:0]  token_kind,
    output logic [63:0] token_data,
    output logic [3:0]  token_count,
    output logic        token_history,
    output logic [3:0]  token_flags,

    output logic        code_pulse
);

    localparam logic [1:0] KIND_SYMBOL  = 2'd0;
    localparam logic [1:0] KIND_LENGTH  = 2'd1;
    localparam logic [1:0] KIND_INVALID = 2'd3;
    localparam logic [2:0] TOKEN_LITERAL = 3'd0;
    localparam logic [2:0] TOKEN_COPY    = 3'd1;

    assign code_pulse = code_valid && (code_kind != KIND_INVALID);

    // A token sent ahead goes to the first stage behind every token in flight, stage 3 at most
    logic token1_valid;
    logic lookup2_valid;
    logic token2_valid;
    logic ahead_to_2;
    logic ahead_to_3;

    assign ahead_to_3 = emit_ahead && !code_valid && !token1_valid && !lookup2_valid && !token2_valid;
    assign ahead_to_2 = emit_ahead && !code_valid && !token1_valid && !ahead_to_3;

    // Stage 1: header tokens
    logic [2:0]  token1_kind;
    logic [63:0] token1_data;
    logic [3:0]  token1_count;
    logic        token1_history;
    logic [3:0]  token1_flags;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            token1_valid <= 1'b0;
        end else begin
            token1_valid <= emit_valid && !ahead_to_2 && !ahead_to_3;
        end
    end

    always_ff @(posedge clk) begin
        if (emit_valid) begin
            token1_kind    <= emit_kind;
            token1_data    <= emit_data;
            token1_count   <= emit_count;
            token1_history <= emit_history;
            token1_flags   <= emit_flags;
        end
    end

    // Stage 1: rank and extra bits of the code
    logic [14:0] code_reversed;
    logic [8:0]  code_number;
    logic [12:0] extra_value;

    always_comb begin
        for (int i = 0; i < 15; i++) begin
            code_reversed[14 - i] = code_bits[i];
        end
        code_number   = 9'(code_reversed >> (4'd15 - code_length));
        extra_value   = 13'(code_bits >> code_length) & ~(13'h1fff << code_extra);
    end

    // Stage 2: table read
    logic        lookup2_distance;
    logic [1:0]  lookup2_kind;
    logic [8:0]  lookup2_number;
    logic [8:0]  lookup2_bias;
    logic [8:0]  lookup2_rank;
    logic [12:0] lookup2_extra;
    logic        lookup2_table;
    logic [2:0]  token2_kind;
    logic [63:0] token2_data;
    logic [3:0]  token2_count;
    logic        token2_history;
    logic [3:0]  token2_flags;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup2_valid <= 1'b0;
            token2_valid  <= 1'b0;
        end else begin
            lookup2_valid <= code_valid && !code_kind[1];
            token2_valid  <= token1_valid || ahead_to_2;
        end
    end

    always_ff @(posedge clk) begin
        if (code_valid) begin
            lookup2_distance <= code_distance;
            lookup2_kind     <= code_kind;
            lookup2_number   <= code_number;
            lookup2_bias     <= code_bias;
            lookup2_extra    <= extra_value;
            lookup2_table    <= code_table;
        end
        if (token1_valid) begin
            token2_data    <= token1_data;
            token2_count   <= token1_count;
            token2_history <= token1_history;
        end
    end

    // A token sent ahead is an END, which needs only its kind and flags
    always_ff @(posedge clk) begin
        if (ahead_to_2) begin
            token2_kind  <= emit_kind;
            token2_flags <= emit_flags;
        end else if (token1_valid) begin
            token2_kind  <= token1_kind;
            token2_flags <= token1_flags;
        end
    end

    // The rank is added here, in front of the table address, to keep the adder off the
    // entry select behind the loop
    assign lookup2_rank   = lookup2_number + lookup2_bias;
    assign read_enable[0] = lookup2_valid && !lookup2_table;
    assign read_enable[1] = lookup2_valid && lookup2_table;
    assign read_address   = lookup2_rank[8:1];

    // Stage 3: value and token
    logic        lookup3_valid;
    logic        lookup3_distance;
    logic [1:0]  lookup3_kind;
    logic        lookup3_half;
    logic [12:0] lookup3_extra;
    logic        lookup3_table;
    logic        token3_valid;
    logic [2:0]  token3_kind;
    logic [63:0] token3_data;
    logic [3:0]  token3_count;
    logic        token3_history;
    logic [3:0]  token3_flags;
    logic [8:0]  copy_length;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup3_valid <= 1'b0;
            token3_valid  <= 1'b0;
        end else begin
            lookup3_valid <= lookup2_valid;
            token3_valid  <= token2_valid || ahead_to_3;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup2_valid) begin
            lookup3_distance <= lookup2_distance;
            lookup3_kind     <= lookup2_kind;
            lookup3_half     <= lookup2_rank[0];
            lookup3_extra    <= lookup2_extra;
            lookup3_table    <= lookup2_table;
        end
        if (token2_valid) begin
            token3_data    <= token2_data;
            token3_count   <= token2_count;
            token3_history <= token2_history;
        end
    end

    always_ff @(posedge clk) begin
        if (ahead_to_3) begin
            token3_kind  <= emit_kind;
            token3_flags <= emit_flags;
        end else if (token2_valid) begin
            token3_kind  <= token2_kind;
            token3_flags <= token2_flags;
        end
    end

    logic [31:0] table_word;
    logic [15:0] table_value;
    logic [15:0] value;

    always_comb begin
        table_word  = lookup3_table ? read_data_1 : read_data_0;
        table_value = lookup3_half ? table_word[31:16] : table_word[15:0];
        value       = table_value + {3'd0, lookup3_extra};
    end

    always_ff @(posedge clk) begin
        if (lookup3_valid && !lookup3_distance && lookup3_kind == KIND_LENGTH) begin
            copy_length <= value[8:0];
        end
    end

    always_comb begin
        token_write   = token3_valid;
        token_kind    = token3_kind;
        token_data    = token3_data;
        token_count   = token3_count;
        token_history = token3_history;
        token_flags   = token3_flags;
        if (lookup3_valid && lookup3_kind == KIND_SYMBOL) begin
            token_write   = 1'b1;
            token_count   = 4'd0;
            token_history = 1'b1;
            token_flags   = 4'd0;
            if (lookup3_distance) begin
                token_kind = TOKEN_COPY;
                token_data = {32'd0, value, 7'd0, copy_length};
            end else begin
                token_kind = TOKEN_LITERAL;
                token_data = {56'd0, table_value[7:0]};
            end
        end
    end

    // Codes and header tokens never share a stage
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(lookup3_valid && token3_valid));

endmodule
