// Canonical table builder for the literal/length and distance alphabets
//
// The code lengths of a block are kept in registers (288 literal/length, 32 distance). For each
// alphabet we walk the lengths 1 to 15, and a priority encoder picks the next symbol of the current
// length every cycle, so symbols come out in canonical order. A second stage gives each symbol
// its left-aligned code, writes its value to the symbol table two entries per word, and opens a
// boundary entry whenever the length, kind or extra-bit count changes.
module header_build (
    input  logic        clk,
    input  logic        rst_n,

    // code length registers
    input  logic        lengths_clear,
    input  logic        lengths_fixed,
    input  logic        lengths_write,
    input  logic [8:0]  lengths_index,
    input  logic [3:0]  lengths_value,

    input  logic        start,
    input  logic        abort,
    output logic        done,
    output logic        error,

    // boundary entries of the decode loop
    output logic        table_clear,
    output logic        table_write,
    output logic        table_distance,
    output logic [5:0]  table_index,
    output logic [14:0] table_start,
    output logic [3:0]  table_length,
    output logic [3:0]  table_extra,
    output logic [1:0]  table_kind,
    output logic [8:0]  table_bias,

    // symbol table
    output logic        symbol_write,
    output logic [7:0]  symbol_address,
    output logic [31:0] symbol_data
);

    localparam int          SYMBOLS        = 288;
    localparam int          LENGTH_COUNT   = 320;
    localparam logic [8:0]  DISTANCE_RANK  = 9'd288;
    localparam logic [1:0]  KIND_SYMBOL    = 2'd0;
    localparam logic [1:0]  KIND_LENGTH    = 2'd1;
    localparam logic [1:0]  KIND_END       = 2'd2;
    localparam logic [1:0]  KIND_INVALID   = 2'd3;

    // Code lengths, distance alphabet from index 288
    logic [3:0] lengths [LENGTH_COUNT];

    always_ff @(posedge clk) begin
        if (!rst_n || lengths_clear) begin
            for (int i = 0; i < LENGTH_COUNT; i++) begin
                lengths[i] <= 4'd0;
            end
        end else if (lengths_fixed) begin
            for (int i = 0; i < LENGTH_COUNT; i++) begin
                if (i < 144) begin
                    lengths[i] <= 4'd8;
                end else if (i < 256) begin
                    lengths[i] <= 4'd9;
                end else if (i < 280) begin
                    lengths[i] <= 4'd7;
                end else if (i < 288) begin
                    lengths[i] <= 4'd8;
                end else begin
                    lengths[i] <= 4'd5;
                end
            end
        end else if (lengths_write) begin
            lengths[lengths_index] <= lengths_value;
        end
    end

    // Stage 1: next symbol of the current length
    logic               walk_active;
    logic               walk_distance;
    logic [3:0]         walk_length;
    logic [SYMBOLS-1:0] pending;
    logic [SYMBOLS-1:0] lower_pending;
    logic [SYMBOLS-1:0] first_pending;
    logic [SYMBOLS-1:0] length_match;
    logic [8:0]         first_symbol;

    always_comb begin
        lower_pending = {pending[SYMBOLS-2:0], 1'b0};
        for (int step = 1; step < SYMBOLS; step = step * 2) begin
            lower_pending = lower_pending | (lower_pending << step);
        end
        first_pending = pending & ~lower_pending;
        first_symbol  = '0;
        for (int i = 0; i < SYMBOLS; i++) begin
            if (first_pending[i]) begin
                first_symbol = first_symbol | 9'(i);
            end
        end
    end

    always_comb begin
        for (int i = 0; i < SYMBOLS; i++) begin
            if (walk_distance) begin
                length_match[i] = (i < 32) && (lengths[288 + (i % 32)] == walk_length + 4'd1);
            end else begin
                length_match[i] = (lengths[i] == walk_length + 4'd1);
            end
        end
    end

    logic       found;
    logic       alphabet_end;
    logic       stop;

    assign found        = walk_active && (pending != '0);
    assign alphabet_end = walk_active && (pending == '0) && (walk_length == 4'd15);

    always_ff @(posedge clk) begin
        if (!rst_n || abort || stop) begin
            walk_active <= 1'b0;
        end else if (start) begin
            walk_active   <= 1'b1;
            walk_distance <= 1'b0;
            walk_length   <= 4'd0;
            pending       <= '0;
        end else if (walk_active) begin
            if (found) begin
                pending <= pending & lower_pending;
            end else if (alphabet_end) begin
                walk_active   <= !walk_distance;
                walk_distance <= 1'b1;
                walk_length   <= 4'd0;
            end else begin
                walk_length <= walk_length + 4'd1;
                pending     <= length_match;
            end
        end
    end

    // Stage 2 input
    logic       place_valid;
    logic       place_end;
    logic       place_distance;
    logic [8:0] place_symbol;
    logic [3:0] place_length;

    always_ff @(posedge clk) begin
        if (!rst_n || abort || stop) begin
            place_valid <= 1'b0;
            place_end   <= 1'b0;
        end else begin
            place_valid <= found;
            place_end   <= alphabet_end;
        end
    end

    always_ff @(posedge clk) begin
        place_distance <= walk_distance;
        place_symbol   <= first_symbol;
        place_length   <= walk_length;
    end

    // Symbol class and table value
    logic [1:0]  symbol_kind;
    logic [3:0]  symbol_extra;
    logic [15:0] symbol_value;

    always_comb begin
        symbol_kind  = KIND_SYMBOL;
        symbol_extra = 4'd0;
        symbol_value = 16'd0;
        if (place_distance) begin
            if (place_symbol >= 9'd30) begin
                symbol_kind = KIND_INVALID;
            end else if (place_symbol >= 9'd4) begin
                symbol_extra = 4'(place_symbol[4:1] - 4'd1);
            end
            symbol_value = distance_base(place_symbol[4:0]);
        end else if (place_symbol < 9'd256) begin
            symbol_value = {8'd0, place_symbol[7:0]};
        end else if (place_symbol == 9'd256) begin
            symbol_kind = KIND_END;
        end else if (place_symbol >= 9'd286) begin
            symbol_kind = KIND_INVALID;
        end else begin
            symbol_kind  = KIND_LENGTH;
            symbol_value = {7'd0, length_base(5'(place_symbol - 9'd257))};
            if (place_symbol >= 9'd265 && place_symbol <= 9'd284) begin
                symbol_extra = 4'((place_symbol - 9'd261) >> 2);
            end
        end
    end

    // Stage 2: canonical codes and boundary entries
    logic [15:0] next_code;
    logic [8:0]  rank;
    logic [5:0]  entry_index;
    logic [3:0]  entry_length;
    logic [1:0]  entry_kind;
    logic [3:0]  entry_extra;
    logic        entry_open;
    logic [1:0]  code_count;
    logic [15:0] held_value;

    logic        new_entry;
    logic [15:0] code_step;
    logic [8:0]  code_prefix;
    logic        oversubscribed;
    logic        distance_code_ok;
    logic        distance_tail;

    always_comb begin
        new_entry      = !entry_open || (place_length != entry_length) || (symbol_kind != entry_kind)
                         || (symbol_extra != entry_extra);
        code_step      = 16'h8000 >> place_length;
        code_prefix    = 9'(next_code[14:0] >> (4'd15 - place_length));
        oversubscribed = place_valid && next_code[15];
        distance_tail  = (code_count == 2'd0) || ((code_count == 2'd1) && (next_code == 16'h4000));
        distance_code_ok = (next_code == 16'h8000) || distance_tail;
    end

    assign stop  = oversubscribed || (place_end && (place_distance ? !distance_code_ok : (next_code != 16'h8000)));
    assign error = stop;
    assign done  = place_end && place_distance && distance_code_ok;

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            next_code  <= '0;
            rank       <= '0;
            entry_open <= 1'b0;
            code_count <= '0;
        end else if (place_valid) begin
            next_code  <= next_code + code_step;
            rank       <= rank + 9'd1;
            entry_open <= 1'b1;
            if (code_count != 2'd2) begin
                code_count <= code_count + 2'd1;
            end
        end else if (place_end) begin
            next_code  <= '0;
            rank       <= DISTANCE_RANK;
            entry_open <= 1'b0;
            code_count <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (place_valid) begin
            held_value <= symbol_value;
            if (new_entry) begin
                entry_index <= entry_open ? entry_index + 6'd1 : 6'd0;
            end
            entry_length <= place_length;
            entry_kind   <= symbol_kind;
            entry_extra  <= symbol_extra;
        end
    end

    // Boundary entry writes, and the invalid tail of an allowed incomplete distance code
    always_comb begin
        table_clear    = start;
        table_write    = 1'b0;
        table_distance = place_distance;
        table_index    = entry_open ? entry_index + 6'd1 : 6'd0;
        table_start    = next_code[14:0];
        table_length   = place_length;
        table_extra    = symbol_extra;
        table_kind     = symbol_kind;
        table_bias     = rank - code_prefix;
        if (place_valid) begin
            table_write = new_entry;
        end else if (place_end && place_distance && (next_code != 16'h8000) && distance_tail) begin
            table_write  = 1'b1;
            table_length = 4'd0;
            table_extra  = 4'd0;
            table_kind   = KIND_INVALID;
            table_bias   = 9'd0;
        end
    end

    // Symbol table writes, two ranks per word
    always_comb begin
        symbol_write   = 1'b0;
        symbol_address = rank[8:1];
        symbol_data    = {symbol_value, held_value};
        if (place_valid) begin
            symbol_write = rank[0];
        end else if (place_end) begin
            symbol_write = rank[0];
            symbol_data  = {16'd0, held_value};
        end
    end

    function automatic logic [8:0] length_base(input logic [4:0] index);
        case (index)
            5'd0:    length_base = 9'd3;
            5'd1:    length_base = 9'd4;
            5'd2:    length_base = 9'd5;
            5'd3:    length_base = 9'd6;
            5'd4:    length_base = 9'd7;
            5'd5:    length_base = 9'd8;
            5'd6:    length_base = 9'd9;
            5'd7:    length_base = 9'd10;
            5'd8:    length_base = 9'd11;
            5'd9:    length_base = 9'd13;
            5'd10:   length_base = 9'd15;
            5'd11:   length_base = 9'd17;
            5'd12:   length_base = 9'd19;
            5'd13:   length_base = 9'd23;
            5'd14:   length_base = 9'd27;
            5'd15:   length_base = 9'd31;
            5'd16:   length_base = 9'd35;
            5'd17:   length_base = 9'd43;
            5'd18:   length_base = 9'd51;
            5'd19:   length_base = 9'd59;
            5'd20:   length_base = 9'd67;
            5'd21:   length_base = 9'd83;
            5'd22:   length_base = 9'd99;
            5'd23:   length_base = 9'd115;
            5'd24:   length_base = 9'd131;
            5'd25:   length_base = 9'd163;
            5'd26:   length_base = 9'd195;
            5'd27:   length_base = 9'd227;
            5'd28:   length_base = 9'd258;
            default: length_base = 9'd0;
        endcase
    endfunction

    function automatic logic [15:0] distance_base(input logic [4:0] index);
        case (index)
            5'd0:    distance_base = 16'd1;
            5'd1:    distance_base = 16'd2;
            5'd2:    distance_base = 16'd3;
            5'd3:    distance_base = 16'd4;
            5'd4:    distance_base = 16'd5;
            5'd5:    distance_base = 16'd7;
            5'd6:    distance_base = 16'd9;
            5'd7:    distance_base = 16'd13;
            5'd8:    distance_base = 16'd17;
            5'd9:    distance_base = 16'd25;
            5'd10:   distance_base = 16'd33;
            5'd11:   distance_base = 16'd49;
            5'd12:   distance_base = 16'd65;
            5'd13:   distance_base = 16'd97;
            5'd14:   distance_base = 16'd129;
            5'd15:   distance_base = 16'd193;
            5'd16:   distance_base = 16'd257;
            5'd17:   distance_base = 16'd385;
            5'd18:   distance_base = 16'd513;
            5'd19:   distance_base = 16'd769;
            5'd20:   distance_base = 16'd1025;
            5'd21:   distance_base = 16'd1537;
            5'd22:   distance_base = 16'd2049;
            5'd23:   distance_base = 16'd3073;
            5'd24:   distance_base = 16'd4097;
            5'd25:   distance_base = 16'd6145;
            5'd26:   distance_base = 16'd8193;
            5'd27:   distance_base = 16'd12289;
            5'd28:   distance_base = 16'd16385;
            5'd29:   distance_base = 16'd24577;
            default: distance_base = 16'd0;
        endcase
    endfunction

endmodule
