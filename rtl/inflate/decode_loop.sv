// Huffman decode loop, one code per cycle
//
// The head register holds the next 15 bits of the message. Every cycle they are reversed into code
// order and compared in parallel with the left-aligned start codes of the boundary table, and the
// last entry not above them gives the advance (code length plus extra bits) and the kind of code.
// Only the head follows the advance within the cycle, and the 128-bit window applies it a cycle
// later from a register, so the loop closes through 15 bits.
module decode_loop #(
    parameter int LITERAL_ENTRIES  = 47,
    parameter int DISTANCE_ENTRIES = 32
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        flush,
    input  logic        room,
    input  logic [5:0]  consume,
    input  logic [5:0]  consume_later,
    output logic        active,
    output logic        decode_enable,

    input  logic        refill_valid,
    input  logic [63:0] refill_data,
    input  logic [3:0]  refill_count,
    output logic        refill_ready,

    output logic [63:0] window_low,
    output logic [7:0]  window_bits,

    input  logic        table_clear,
    input  logic        table_write,
    input  logic        table_distance,
    input  logic [5:0]  table_index,
    input  logic [14:0] table_start,
    input  logic [3:0]  table_length,
    input  logic [3:0]  table_extra,
    input  logic [1:0]  table_kind,
    input  logic [8:0]  table_bias,

    output logic        code_valid,
    output logic        code_distance,
    output logic [1:0]  code_kind,
    output logic [3:0]  code_length,
    output logic [3:0]  code_extra,
    output logic [8:0]  code_bias,
    output logic [27:0] code_bits
);

    localparam logic [1:0] KIND_LENGTH  = 2'd1;
    localparam logic [1:0] KIND_INVALID = 2'd3;
    localparam int         MIN_BITS     = 28;

    logic [127:0] window;
    logic [5:0]   pending;
    logic [14:0]  head;
    logic [14:0]  distance_head_n;
    logic         distance_due;

    // Boundary tables
    logic [LITERAL_ENTRIES-1:0]  literal_used;
    logic [14:0]                 literal_start   [LITERAL_ENTRIES];
    logic [4:0]                  literal_advance [LITERAL_ENTRIES];
    logic [3:0]                  literal_length  [LITERAL_ENTRIES];
    logic [3:0]                  literal_extra   [LITERAL_ENTRIES];
    logic [1:0]                  literal_kind    [LITERAL_ENTRIES];
    logic [8:0]                  literal_bias    [LITERAL_ENTRIES];

    logic [DISTANCE_ENTRIES-1:0] distance_used;
    logic [14:0]                 distance_start   [DISTANCE_ENTRIES];
    logic [4:0]                  distance_advance [DISTANCE_ENTRIES];
    logic [3:0]                  distance_length  [DISTANCE_ENTRIES];
    logic [3:0]                  distance_extra   [DISTANCE_ENTRIES];
    logic [1:0]                  distance_kind    [DISTANCE_ENTRIES];
    logic [8:0]                  distance_bias    [DISTANCE_ENTRIES];

    always_ff @(posedge clk) begin
        if (!rst_n || table_clear) begin
            literal_used  <= '0;
            distance_used <= '0;
        end else if (table_write) begin
            if (table_distance) begin
                distance_used[table_index[4:0]] <= 1'b1;
            end else begin
                literal_used[table_index] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (table_write) begin
            if (table_distance) begin
                distance_start[table_index[4:0]]   <= table_start;
                distance_advance[table_index[4:0]] <= 5'(table_length) + 5'(table_extra);
                distance_length[table_index[4:0]]  <= table_length;
                distance_extra[table_index[4:0]]   <= table_extra;
                distance_kind[table_index[4:0]]    <= table_kind;
                distance_bias[table_index[4:0]]    <= table_bias;
            end else begin
                literal_start[table_index]   <= table_start;
                literal_advance[table_index] <= 5'(table_length) + 5'(table_extra);
                literal_length[table_index]  <= table_length;
                literal_extra[table_index]   <= table_extra;
                literal_kind[table_index]    <= table_kind;
                literal_bias[table_index]    <= table_bias;
            end
        end
    end

    // Code value in canonical order. The distance table reads a second copy of the head, kept
    // inverted so that synthesis does not merge it with the first, to halve the fan-out of the head.
    logic [14:0] code_value;
    logic [14:0] distance_value;

    always_comb begin
        for (int i = 0; i < 15; i++) begin
            code_value[14 - i]     = head[i];
            distance_value[14 - i] = !distance_head_n[i];
        end
    end

    // Parallel compare against the boundaries
    logic [LITERAL_ENTRIES-1:0]  literal_hit;
    logic [LITERAL_ENTRIES-1:0]  literal_select;
    logic [DISTANCE_ENTRIES-1:0] distance_hit;
    logic [DISTANCE_ENTRIES-1:0] distance_select;

    always_comb begin
        for (int i = 0; i < LITERAL_ENTRIES; i++) begin
            literal_hit[i] = literal_used[i] && (literal_start[i] <= code_value);
        end
        for (int i = 0; i < LITERAL_ENTRIES - 1; i++) begin
            literal_select[i] = literal_hit[i] && !literal_hit[i + 1];
        end
        literal_select[LITERAL_ENTRIES - 1] = literal_hit[LITERAL_ENTRIES - 1];

        for (int i = 0; i < DISTANCE_ENTRIES; i++) begin
            distance_hit[i] = distance_used[i] && (distance_start[i] <= distance_value);
        end
        for (int i = 0; i < DISTANCE_ENTRIES - 1; i++) begin
            distance_select[i] = distance_hit[i] && !distance_hit[i + 1];
        end
        distance_select[DISTANCE_ENTRIES - 1] = distance_hit[DISTANCE_ENTRIES - 1];
    end

    // Advance and kind by one-hot select. The other fields of the entry are selected a cycle later
    // from the registered selects, to keep their load off the loop.
    logic [4:0] literal_advance_selected;
    logic [4:0] distance_advance_selected;
    logic [1:0] literal_kind_selected;
    logic [1:0] distance_kind_selected;

    always_comb begin
        literal_advance_selected  = '0;
        distance_advance_selected = '0;
        literal_kind_selected     = '0;
        distance_kind_selected    = '0;
        for (int i = 0; i < LITERAL_ENTRIES; i++) begin
            literal_advance_selected = literal_advance_selected | ({5{literal_select[i]}} & literal_advance[i]);
            literal_kind_selected    = literal_kind_selected | ({2{literal_select[i]}} & literal_kind[i]);
        end
        for (int i = 0; i < DISTANCE_ENTRIES; i++) begin
            distance_advance_selected = distance_advance_selected | ({5{distance_select[i]}} & distance_advance[i]);
            distance_kind_selected    = distance_kind_selected | ({2{distance_select[i]}} & distance_kind[i]);
        end
    end

    // A window that hits no entry decodes as an invalid code
    logic [4:0] advance;
    logic [1:0] kind;

    always_comb begin
        if (distance_due) begin
            advance = distance_advance_selected;
            kind    = distance_hit[0] ? distance_kind_selected : KIND_INVALID;
        end else begin
            advance = literal_advance_selected;
            kind    = literal_hit[0] ? literal_kind_selected : KIND_INVALID;
        end
    end

    // Window aligned by last cycle's shift, and refill above its valid bits. Cycles without a decode
    // realign the window by the header logic's consume at once, so the header logic always reads an
    // aligned window register. The code-length decoder's consume comes late and is applied a cycle
    // later like an advance; that decoder does not read the window in the cycle after. Refill
    // bytes past the count are zero.
    logic [127:0] aligned;
    logic [127:0] merged;
    logic         refill_accept;
    logic [3:0]   refill_offset;
    logic [14:0]  refill_head;
    logic [42:0]  decode_source;
    logic [127:0] refill_placed;
    logic [127:0] window_next;

    always_comb begin
        aligned = window >> pending;
        merged  = aligned;
        if (refill_accept) begin
            merged = aligned | ({64'd0, refill_data} << window_bits[6:0]);
        end
    end

    // The head of a decode cycle reads only bits 42:0, and a decode needs MIN_BITS valid bits, so
    // there the refill can only land in bits 42:28. Placing its low 15 bits by a four-bit offset
    // keeps the seven-bit refill shift off the loop.
    always_comb begin
        refill_offset = window_bits[3:0] - 4'(MIN_BITS);
        refill_head   = '0;
        if (refill_accept && window_bits <= 8'd42) begin
            refill_head = refill_data[14:0] << refill_offset;
        end
        decode_source = {aligned[42:28] | refill_head, aligned[27:0]};
    end

    // The window register takes last cycle's advance and the header logic's consume in one shift.
    // This holds because a consume never meets a pending advance (asserted below).
    always_comb begin
        refill_placed = '0;
        if (refill_accept) begin
            refill_placed = ({64'd0, refill_data} << window_bits[6:0]) >> consume;
        end
        window_next = (window >> (pending | consume)) | refill_placed;
    end

    assign window_low    = window[63:0];
    assign refill_ready  = (window_bits <= 8'd64) && !flush;
    assign refill_accept = refill_valid && refill_ready;
    assign decode_enable = active && room && (window_bits >= 8'(MIN_BITS)) && !flush;

    // The loop closes here: only the head follows the advance in this cycle
    logic [5:0]  shift;
    logic [14:0] head_next;

    always_comb begin
        shift = decode_enable ? {1'b0, advance} : (consume | consume_later);
        if (decode_enable) begin
            head_next = 15'(decode_source >> advance);
        end else begin
            head_next = 15'(merged[78:0] >> (consume | consume_later));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            window          <= '0;
            window_bits     <= '0;
            pending         <= '0;
            head            <= '0;
            distance_head_n <= '1;
        end else begin
            window          <= window_next;
            window_bits     <= window_bits + (refill_accept ? {1'b0, refill_count, 3'd0} : 8'd0) - {2'd0, shift};
            pending         <= decode_enable ? {1'b0, advance} : consume_later;
            head            <= head_next;
            distance_head_n <= ~head_next;
        end
    end

    // Loop state: stops itself on end-of-block or an invalid code
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            active       <= 1'b0;
            distance_due <= 1'b0;
        end else if (start) begin
            active       <= 1'b1;
            distance_due <= 1'b0;
        end else if (decode_enable) begin
            active       <= !kind[1];
            distance_due <= !distance_due && (kind == KIND_LENGTH);
        end
    end

    // Decoded code towards the symbol lookup
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            code_valid <= 1'b0;
        end else begin
            code_valid <= decode_enable;
        end
    end

    logic [LITERAL_ENTRIES-1:0]  literal_taken;
    logic [DISTANCE_ENTRIES-1:0] distance_taken;

    always_ff @(posedge clk) begin
        if (decode_enable) begin
            code_distance  <= distance_due;
            code_kind      <= kind;
            code_bits      <= aligned[27:0];
            literal_taken  <= literal_select;
            distance_taken <= distance_select;
        end
    end

    // Fields of the decoded entry. The table is not rewritten until the block's last code has
    // left this stage.
    always_comb begin
        code_length = '0;
        code_extra  = '0;
        code_bias   = '0;
        for (int i = 0; i < LITERAL_ENTRIES; i++) begin
            if (!code_distance) begin
                code_length = code_length | ({4{literal_taken[i]}} & literal_length[i]);
                code_extra  = code_extra | ({4{literal_taken[i]}} & literal_extra[i]);
                code_bias   = code_bias | ({9{literal_taken[i]}} & literal_bias[i]);
            end
        end
        for (int i = 0; i < DISTANCE_ENTRIES; i++) begin
            if (code_distance) begin
                code_length = code_length | ({4{distance_taken[i]}} & distance_length[i]);
                code_extra  = code_extra | ({4{distance_taken[i]}} & distance_extra[i]);
                code_bias   = code_bias | ({9{distance_taken[i]}} & distance_bias[i]);
            end
        end
    end

    // The header logic consumes only while the loop is idle, and only one way at a time
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) decode_enable |-> (consume | consume_later) == 6'd0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(consume != 6'd0 && consume_later != 6'd0));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !flush |-> {2'd0, consume | consume_later} <= window_bits);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) consume != 6'd0 |-> pending == 6'd0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) refill_accept |-> (refill_data >> {refill_count, 3'd0}) == 64'd0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) decode_enable |-> decode_source == merged[42:0]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !flush |-> window_next == (merged >> consume));

endmodule
