// Message and block sequencing of the inflater
//
// Items from the frame unwrapper arrive in stream order. Outside a compressed message they are
// passed on as tokens. Inside one, DATA items refill the bit window while this state machine reads
// block headers, copies stored blocks as RAW tokens, has the code lengths and tables built, and
// starts the decode loop for each Huffman block. A compressed message ends normally after a final
// block, or at the header of a stored block whose padding ends exactly where the message's own
// bytes end. The restored 00 00 FF FF tail follows such a header, so that block is always empty,
// and we end the message there and drop the tail unread. Otherwise the tail is read like any other
// bits, and the message ends right after a stored block with no bits left.
module decode_control (
    input  logic        clk,
    input  logic        rst_n,

    // items, head of the queue
    input  logic        item_valid,
    input  logic [2:0]  item_kind,
    input  logic [63:0] item_data,
    input  logic [3:0]  item_count,
    input  logic [3:0]  item_flags,
    output logic        item_pop,
    output logic        refill_enable,
    input  logic        refill_ready,

    // bit window and decode loop
    input  logic [63:0] window,
    input  logic [7:0]  window_bits,
    output logic [5:0]  consume,
    output logic        loop_start,
    output logic        loop_flush,
    input  logic        loop_active,
    output logic        table_select,

    // end of a Huffman block, seen one cycle after the loop
    input  logic        code_valid,
    input  logic [1:0]  code_kind,

    // dynamic block code lengths
    output logic        lengths_start,
    output logic        lengths_abort,
    output logic [4:0]  literal_count,
    output logic [4:0]  distance_count,
    output logic [3:0]  code_count,
    input  logic        lengths_starved,
    input  logic        lengths_done,
    input  logic        lengths_error,

    // table builder
    output logic        lengths_fixed,
    output logic        build_start,
    output logic        build_abort,
    input  logic        build_done,
    input  logic        build_error,

    // tokens into the output stages
    input  logic        room,
    output logic        emit_valid,
    output logic [2:0]  emit_kind,
    output logic [63:0] emit_data,
    output logic [3:0]  emit_count,
    output logic        emit_history,
    output logic [3:0]  emit_flags,
    output logic        emit_ahead,

    input  logic        copy_drop,
    output logic        decode_error_pulse,
    output logic        in_message
);

    // Item kinds; 2 to 6 are the token kinds they become
    localparam logic [2:0] ITEM_DATA    = 3'd0;
    localparam logic [2:0] ITEM_TAIL    = 3'd1;
    localparam logic [2:0] ITEM_RAW     = 3'd2;
    localparam logic [2:0] ITEM_START   = 3'd3;
    localparam logic [2:0] ITEM_END     = 3'd4;
    localparam logic [2:0] ITEM_ABORT   = 3'd5;
    localparam logic [2:0] ITEM_NEWCONN = 3'd6;

    localparam logic [1:0] KIND_END     = 2'd2;
    localparam logic [1:0] KIND_INVALID = 2'd3;

    typedef enum logic [3:0] {
        IDLE,
        HEADER,
        STORED_ALIGN,
        STORED_LENGTH,
        STORED_COPY,
        DYNAMIC,
        LENGTHS,
        BUILD,
        DECODE,
        SKIP,
        TAIL,
        ERROR,
        DROP
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        final_block;
    logic        final_block_next;
    logic        last_stored;
    logic        last_stored_next;
    logic [15:0] stored_remaining;
    logic [15:0] stored_remaining_next;
    logic        table_toggle;
    logic        message_set;
    logic        message_clear;
    logic        message_abort;

    logic head_data;
    logic head_tail;
    logic head_abort;

    assign head_data  = item_valid && (item_kind == ITEM_DATA);
    assign head_tail  = item_valid && (item_kind == ITEM_TAIL);
    assign head_abort = item_valid && (item_kind == ITEM_ABORT);

    // Restored tail. The tail's DATA item carries flag 0. Once it is in the window, the message's
    // own bits are the window's bits less 32, and until then all of them, provided the tail is
    // next in the queue.
    logic tail_in_window;
    logic tail_next;
    logic own_bits_header;
    logic tail_header;

    always_ff @(posedge clk) begin
        if (!rst_n || loop_flush || state == IDLE) begin
            tail_in_window <= 1'b0;
        end else if (refill_enable && head_data && item_flags[0] && refill_ready) begin
            tail_in_window <= 1'b1;
        end
    end

    // Header and padding fill the own bits exactly when 3 to 10 of them are left
    always_comb begin
        tail_next = tail_in_window || (head_data && item_flags[0]);
        if (tail_in_window) begin
            own_bits_header = (window_bits >= 8'd35) && (window_bits <= 8'd42);
        end else begin
            own_bits_header = (window_bits >= 8'd3) && (window_bits <= 8'd10);
        end
        tail_header = tail_next && own_bits_header && (window[2:0] == 3'b000);
    end

    assign literal_count  = window[4:0];
    assign distance_count = window[9:5];
    assign code_count     = window[13:10];

    // Stored block chunk: up to seven bytes a cycle
    logic [15:0] stored_limit;
    logic [3:0]  stored_bytes;
    logic [63:0] stored_data;

    always_comb begin
        stored_limit = (stored_remaining < 16'd7) ? stored_remaining : 16'd7;
        stored_bytes = ({11'd0, window_bits[7:3]} < stored_limit) ? {window_bits[6:3]} : stored_limit[3:0];
        for (int i = 0; i < 8; i++) begin
            stored_data[8*i +: 8] = (4'(i) < stored_bytes) ? window[8*i +: 8] : 8'd0;
        end
    end

    always_comb begin
        state_next            = state;
        final_block_next      = final_block;
        last_stored_next      = last_stored;
        stored_remaining_next = stored_remaining;
        item_pop              = 1'b0;
        refill_enable         = 1'b0;
        consume               = '0;
        loop_start            = 1'b0;
        loop_flush            = 1'b0;
        lengths_start         = 1'b0;
        lengths_abort         = 1'b0;
        lengths_fixed         = 1'b0;
        build_start           = 1'b0;
        build_abort           = 1'b0;
        table_toggle          = 1'b0;
        emit_valid            = 1'b0;
        emit_kind             = item_kind;
        emit_data             = item_data;
        emit_count            = item_count;
        emit_history          = 1'b0;
        emit_flags            = item_flags;
        emit_ahead            = 1'b0;
        message_set           = 1'b0;
        message_clear         = 1'b0;
        message_abort         = 1'b0;

        case (state)
            IDLE: begin
                if (item_valid) begin
                    if (item_kind == ITEM_DATA || item_kind == ITEM_TAIL) begin
                        item_pop = 1'b1;
                    end else if (room) begin
                        item_pop   = 1'b1;
                        emit_valid = 1'b1;
                        if (item_kind == ITEM_START) begin
                            message_set = 1'b1;
                            if (item_flags[1:0] == 2'b00) begin
                                state_next       = HEADER;
                                last_stored_next = 1'b0;
                            end
                        end
                        if (item_kind == ITEM_END || item_kind == ITEM_ABORT) begin
                            message_clear = 1'b1;
                        end
                    end
                end
            end

            HEADER: begin
                refill_enable = 1'b1;
                if (tail_header) begin
                    if (room) begin
                        emit_valid    = 1'b1;
                        emit_kind     = ITEM_END;
                        emit_flags    = 4'd0;
                        emit_ahead    = 1'b1;
                        message_clear = 1'b1;
                        state_next    = TAIL;
                    end
                end else if (window_bits >= 8'd3) begin
                    consume          = 6'd3;
                    final_block_next = window[0];
                    case (window[2:1])
                        2'd0: state_next = STORED_ALIGN;
                        2'd1: begin
                            lengths_fixed = 1'b1;
                            build_start   = 1'b1;
                            table_toggle  = 1'b1;
                            state_next    = BUILD;
                        end
                        2'd2: state_next = DYNAMIC;
                        default: state_next = ERROR;
                    endcase
                end else if (head_tail) begin
                    if (window_bits == 8'd0 && last_stored) begin
                        if (room) begin
                            item_pop      = 1'b1;
                            emit_valid    = 1'b1;
                            emit_kind     = ITEM_END;
                            message_clear = 1'b1;
                            state_next    = IDLE;
                        end
                    end else begin
                        state_next = ERROR;
                    end
                end
            end

            STORED_ALIGN: begin
                refill_enable = 1'b1;
                consume       = {3'd0, window_bits[2:0]};
                state_next    = STORED_LENGTH;
            end

            STORED_LENGTH: begin
                refill_enable = 1'b1;
                if (window_bits >= 8'd32) begin
                    consume               = 6'd32;
                    stored_remaining_next = window[15:0];
                    state_next            = (window[15:0] == ~window[31:16]) ? STORED_COPY : ERROR;
                end else if (head_tail) begin
                    state_next = ERROR;
                end
            end

            STORED_COPY: begin
                refill_enable = 1'b1;
                if (stored_remaining == 16'd0) begin
                    last_stored_next = 1'b1;
                    state_next       = final_block ? SKIP : HEADER;
                end else if (window_bits >= 8'd8) begin
                    if (room) begin
                        emit_valid            = 1'b1;
                        emit_kind             = ITEM_RAW;
                        emit_data             = stored_data;
                        emit_count            = stored_bytes;
                        emit_history          = 1'b1;
                        emit_flags            = 4'd0;
                        consume               = {stored_bytes[2:0], 3'd0};
                        stored_remaining_next = stored_remaining - {12'd0, stored_bytes};
                    end
                end else if (head_tail) begin
                    state_next = ERROR;
                end
            end

            DYNAMIC: begin
                refill_enable = 1'b1;
                if (window_bits >= 8'd14) begin
                    consume       = 6'd14;
                    lengths_start = 1'b1;
                    state_next    = LENGTHS;
                end else if (head_tail) begin
                    state_next = ERROR;
                end
            end

            LENGTHS: begin
                refill_enable = 1'b1;
                if (lengths_error || (lengths_starved && head_tail)) begin
                    state_next = ERROR;
                end else if (lengths_done) begin
                    build_start  = 1'b1;
                    table_toggle = 1'b1;
                    state_next   = BUILD;
                end
            end

            BUILD: begin
                refill_enable = 1'b1;
                if (build_error) begin
                    state_next = ERROR;
                end else if (build_done) begin
                    loop_start = 1'b1;
                    state_next = DECODE;
                end
            end

            DECODE: begin
                refill_enable = 1'b1;
                if (code_valid && code_kind == KIND_INVALID) begin
                    state_next = ERROR;
                end else if (code_valid && code_kind == KIND_END) begin
                    last_stored_next = 1'b0;
                    state_next       = final_block ? SKIP : HEADER;
                end else if (loop_active && window_bits < 8'd28 && head_tail) begin
                    state_next = ERROR;
                end
            end

            SKIP: begin
                loop_flush = 1'b1;
                if (head_data) begin
                    item_pop = 1'b1;
                end else if (head_tail && room) begin
                    item_pop      = 1'b1;
                    emit_valid    = 1'b1;
                    emit_kind     = ITEM_END;
                    message_clear = 1'b1;
                    state_next    = IDLE;
                end
            end

            // The message has ended. The tail's DATA item went into the window with the header
            // cycle's refill at the latest, so only its TAIL item is left to drop.
            TAIL: begin
                loop_flush = 1'b1;
                if (head_tail) begin
                    item_pop   = 1'b1;
                    state_next = IDLE;
                end
            end

            ERROR: begin
                loop_flush    = 1'b1;
                lengths_abort = 1'b1;
                build_abort   = 1'b1;
                if (room) begin
                    emit_valid    = 1'b1;
                    emit_kind     = ITEM_ABORT;
                    emit_flags    = 4'b0001;
                    message_clear = 1'b1;
                    state_next    = DROP;
                end
            end

            DROP: begin
                loop_flush = 1'b1;
                if (item_valid) begin
                    if (item_kind != ITEM_NEWCONN) begin
                        item_pop = 1'b1;
                    end else if (room) begin
                        item_pop   = 1'b1;
                        emit_valid = 1'b1;
                        state_next = IDLE;
                    end
                end
            end

            default: state_next = IDLE;
        endcase

        // An abort from the unwrapper ends a compressed message in any state
        if (state != IDLE && state != ERROR && state != DROP && state != SKIP && state != TAIL
            && head_abort) begin
            state_next    = state;
            consume       = '0;
            loop_start    = 1'b0;
            lengths_start = 1'b0;
            lengths_fixed = 1'b0;
            build_start   = 1'b0;
            table_toggle  = 1'b0;
            refill_enable = 1'b0;
            emit_valid    = 1'b0;
            emit_ahead    = 1'b0;
            loop_flush    = 1'b1;
            lengths_abort = 1'b1;
            build_abort   = 1'b1;
            if (room) begin
                item_pop      = 1'b1;
                emit_valid    = 1'b1;
                emit_kind     = ITEM_ABORT;
                emit_flags    = item_flags;
                message_clear = 1'b1;
                state_next    = IDLE;
            end
        end

        // A copy error with no new connection behind it
        if (copy_drop) begin
            state_next    = DROP;
            item_pop      = 1'b0;
            refill_enable = 1'b0;
            consume       = '0;
            loop_start    = 1'b0;
            lengths_start = 1'b0;
            lengths_fixed = 1'b0;
            build_start   = 1'b0;
            table_toggle  = 1'b0;
            emit_valid    = 1'b0;
            emit_ahead    = 1'b0;
            loop_flush    = 1'b1;
            lengths_abort = 1'b1;
            build_abort   = 1'b1;
            message_abort = 1'b1;
            message_set   = 1'b0;
            message_clear = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state              <= IDLE;
            final_block        <= 1'b0;
            last_stored        <= 1'b0;
            stored_remaining   <= '0;
            table_select       <= 1'b0;
            in_message         <= 1'b0;
            decode_error_pulse <= 1'b0;
        end else begin
            state              <= state_next;
            final_block        <= final_block_next;
            last_stored        <= last_stored_next;
            stored_remaining   <= stored_remaining_next;
            table_select       <= table_select ^ table_toggle;
            decode_error_pulse <= (state_next == ERROR) && (state != ERROR);
            if (message_set) begin
                in_message <= 1'b1;
            end else if (message_clear || message_abort) begin
                in_message <= 1'b0;
            end
        end
    end

endmodule
