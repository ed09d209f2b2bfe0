// Code lengths of a dynamic block
//
// We read the HCLEN code-length code lengths in one cycle, give the 19 symbols their canonical
// codes with a short priority walk, and then decode the code-length symbols by matching the window
// against all 19 codes at once. Each symbol takes a decode cycle and an update cycle, and a repeat
// of the previous length (symbol 16) writes one length per cycle. Our bits are taken through the
// loop's deferred shift, so the window is never read in the cycle after a consume.
module header_lengths (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        abort,
    input  logic [4:0]  literal_count,
    input  logic [4:0]  distance_count,
    input  logic [3:0]  code_count,

    input  logic [63:0] window,
    input  logic [7:0]  window_bits,
    output logic [5:0]  consume,
    output logic        starved,
    output logic        done,
    output logic        error,

    output logic        lengths_clear,
    output logic        lengths_write,
    output logic [8:0]  lengths_index,
    output logic [3:0]  lengths_value
);

    typedef enum logic [2:0] {
        IDLE,
        READ,
        WALK,
        DECODE,
        UPDATE,
        REPEAT
    } state_t;

    localparam int MAX_BITS = 14;

    state_t      state;
    logic [2:0]  symbol_length  [19];
    logic [6:0]  symbol_pattern [19];
    logic [3:0]  symbol_advance [19];
    logic [8:0]  literals;
    logic [8:0]  total;
    logic [4:0]  codes;
    logic [8:0]  position;
    logic [3:0]  previous;
    logic [7:0]  repeat_count;
    logic        decoded_valid;
    logic [4:0]  decoded_symbol;
    logic [6:0]  decoded_extra;

    // Walk state
    logic [2:0]  walk_length;
    logic [18:0] pending;
    logic [7:0]  next_code;

    // Order of the code-length code lengths in the header
    function automatic logic [4:0] order(input int index);
        case (index)
            0:       order = 5'd16;
            1:       order = 5'd17;
            2:       order = 5'd18;
            3:       order = 5'd0;
            4:       order = 5'd8;
            5:       order = 5'd7;
            6:       order = 5'd9;
            7:       order = 5'd6;
            8:       order = 5'd10;
            9:       order = 5'd5;
            10:      order = 5'd11;
            11:      order = 5'd4;
            12:      order = 5'd12;
            13:      order = 5'd3;
            14:      order = 5'd13;
            15:      order = 5'd2;
            16:      order = 5'd14;
            17:      order = 5'd1;
            default: order = 5'd15;
        endcase
    endfunction

    // Next symbol of the walk
    logic [18:0] lower_pending;
    logic [4:0]  first_symbol;
    logic [18:0] length_match;

    always_comb begin
        lower_pending = {pending[17:0], 1'b0};
        for (int step = 1; step < 19; step = step * 2) begin
            lower_pending = lower_pending | (lower_pending << step);
        end
        first_symbol = '0;
        for (int i = 0; i < 19; i++) begin
            if (pending[i] && !lower_pending[i]) begin
                first_symbol = first_symbol | 5'(i);
            end
            length_match[i] = (symbol_length[i] == walk_length + 3'd1);
        end
    end

    // Match the window against every code
    logic [18:0] match;
    logic [4:0]  symbol;
    logic [2:0]  matched_length;
    logic [3:0]  matched_advance;
    logic [6:0]  extra_bits;

    always_comb begin
        match           = '0;
        symbol          = '0;
        matched_length  = '0;
        matched_advance = '0;
        for (int i = 0; i < 19; i++) begin
            match[i] = (symbol_length[i] != 3'd0)
                       && (((window[6:0] ^ symbol_pattern[i]) & ~(7'h7f << symbol_length[i])) == 7'd0);
            if (match[i]) begin
                symbol          = symbol | 5'(i);
                matched_length  = matched_length | symbol_length[i];
                matched_advance = matched_advance | symbol_advance[i];
            end
        end
        extra_bits = window[{3'd0, matched_length} +: 7];
    end

    // Run of the decoded symbol
    logic [7:0] run;
    logic [8:0] run_end;

    always_comb begin
        case (decoded_symbol)
            5'd16:   run = 8'd3 + {6'd0, decoded_extra[1:0]};
            5'd17:   run = 8'd3 + {5'd0, decoded_extra[2:0]};
            5'd18:   run = 8'd11 + {1'b0, decoded_extra[6:0]};
            default: run = 8'd1;
        endcase
        run_end = position + {1'b0, run};
    end

    logic decode_ready;
    logic failed;

    assign decode_ready = (state == DECODE) && (position != total) && (window_bits >= 8'(MAX_BITS));
    assign starved      = ((state == READ) && (window_bits < {2'd0, 6'(3 * codes)}))
                          || ((state == DECODE) && (position != total) && (window_bits < 8'(MAX_BITS)));

    // Position of a length in the register file: distance lengths start at 288
    always_comb begin
        lengths_clear = start;
        lengths_write = 1'b0;
        lengths_index = (position < literals) ? position : position + (9'd288 - literals);
        lengths_value = (state == REPEAT) ? previous : decoded_symbol[3:0];
        if (state == REPEAT) begin
            lengths_write = 1'b1;
        end else if (state == UPDATE && !failed && decoded_symbol < 5'd16) begin
            lengths_write = 1'b1;
        end
    end

    // Errors are reported a cycle after they are found, to keep the checks off the control's paths
    always_ff @(posedge clk) begin
        if (!rst_n || abort) begin
            error <= 1'b0;
        end else begin
            error <= failed;
        end
    end

    always_comb begin
        consume = '0;
        failed  = 1'b0;
        done    = (state == DECODE) && (position == total);
        case (state)
            READ: begin
                if (!starved) begin
                    consume = 6'(3 * codes);
                end
            end
            WALK: begin
                if (pending != '0) begin
                    failed = next_code[7];
                end else if (walk_length == 3'd7) begin
                    failed = (next_code != 8'h80);
                end
            end
            DECODE: begin
                if (decode_ready) begin
                    consume = {2'd0, matched_advance};
                end
            end
            UPDATE: begin
                failed = !decoded_valid || (decoded_symbol == 5'd16 && position == 9'd0) || (run_end > total);
            end
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n || abort || failed) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state    <= READ;
                        literals <= 9'd257 + {4'd0, literal_count};
                        total    <= 9'd258 + {4'd0, literal_count} + {4'd0, distance_count};
                        codes    <= {1'b0, code_count} + 5'd4;
                    end
                end
                READ: begin
                    if (!starved) begin
                        for (int i = 0; i < 19; i++) begin
                            symbol_length[order(i)] <= (5'(i) < codes) ? window[3*i +: 3] : 3'd0;
                        end
                        state       <= WALK;
                        walk_length <= '0;
                        pending     <= '0;
                        next_code   <= '0;
                    end
                end
                WALK: begin
                    if (pending != '0) begin
                        pending                      <= pending & lower_pending;
                        symbol_pattern[first_symbol] <= reverse7(next_code[6:0]);
                        next_code                    <= next_code + (8'h80 >> walk_length);
                        case (first_symbol)
                            5'd16:   symbol_advance[first_symbol] <= {1'b0, walk_length} + 4'd2;
                            5'd17:   symbol_advance[first_symbol] <= {1'b0, walk_length} + 4'd3;
                            5'd18:   symbol_advance[first_symbol] <= {1'b0, walk_length} + 4'd7;
                            default: symbol_advance[first_symbol] <= {1'b0, walk_length};
                        endcase
                    end else if (walk_length == 3'd7) begin
                        state    <= DECODE;
                        position <= '0;
                        previous <= '0;
                    end else begin
                        walk_length <= walk_length + 3'd1;
                        pending     <= length_match;
                    end
                end
                DECODE: begin
                    if (position == total) begin
                        state <= IDLE;
                    end else if (decode_ready) begin
                        state          <= UPDATE;
                        decoded_valid  <= (match != '0);
                        decoded_symbol <= symbol;
                        decoded_extra  <= extra_bits;
                    end
                end
                UPDATE: begin
                    if (decoded_symbol == 5'd16) begin
                        state        <= REPEAT;
                        repeat_count <= run;
                    end else begin
                        state    <= DECODE;
                        position <= run_end;
                        previous <= (decoded_symbol < 5'd16) ? decoded_symbol[3:0] : 4'd0;
                    end
                end
                REPEAT: begin
                    position     <= position + 9'd1;
                    repeat_count <= repeat_count - 8'd1;
                    if (repeat_count == 8'd1) begin
                        state <= DECODE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    function automatic logic [6:0] reverse7(input logic [6:0] value);
        for (int i = 0; i < 7; i++) begin
            reverse7[i] = value[6 - i];
        end
    endfunction

endmodule
