// WebSocket frame unwrapper (RFC 6455, permessage-deflate of RFC 7692)
//
// Ingress bytes collect in a 21-byte buffer. A frame header is taken whole once all its bytes are
// there, and the payload then leaves up to eight bytes a cycle, unmasked, as DATA items for a
// compressed message or RAW items otherwise. A compressed message gets the 00 00 FF FF tail, as a
// DATA item with flag 0 set so that the inflater knows where the message's own bytes end, and a
// TAIL item at its end. A control frame inside a fragmented data message is held in a 16-word
// buffer and sent as its own message after that data message ends. Only one is held: a later ping
// or close replaces a held ping or pong, and any other later control frame is dropped.
module frame_unwrap (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        restart,

    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic        item_valid,
    input  logic        item_ready,
    output logic [2:0]  item_kind,
    output logic [63:0] item_data,
    output logic [3:0]  item_count,
    output logic [3:0]  item_flags,

    output logic        newconn_pending,
    output logic        discarding,
    output logic        stream_error_pulse
);

    localparam logic [2:0] ITEM_DATA    = 3'd0;
    localparam logic [2:0] ITEM_TAIL    = 3'd1;
    localparam logic [2:0] ITEM_RAW     = 3'd2;
    localparam logic [2:0] ITEM_START   = 3'd3;
    localparam logic [2:0] ITEM_END     = 3'd4;
    localparam logic [2:0] ITEM_ABORT   = 3'd5;
    localparam logic [2:0] ITEM_NEWCONN = 3'd6;

    // Payload destinations
    localparam logic [1:0] TO_INFLATE = 2'd0;
    localparam logic [1:0] TO_DATA    = 2'd1;
    localparam logic [1:0] TO_CONTROL = 2'd2;
    localparam logic [1:0] TO_HOLD    = 2'd3;

    // Control opcodes in START flags
    localparam logic [1:0] CONTROL_PONG  = 2'd1;
    localparam logic [1:0] CONTROL_CLOSE = 2'd2;

    // Steps of sending a held control frame
    localparam logic [1:0] HOLD_START = 2'd0;
    localparam logic [1:0] HOLD_BYTES = 2'd1;
    localparam logic [1:0] HOLD_END   = 2'd2;

    // Ingress buffer
    localparam int BUFFER_BYTES = 21;

    logic [8*BUFFER_BYTES-1:0] buffer;
    logic [4:0]                buffer_count;

    // Frame and message state
    logic        discard;
    logic        in_payload;
    logic [63:0] remaining;
    logic        masked;
    logic [31:0] mask_key;
    logic [1:0]  mask_phase;
    logic [1:0]  target;
    logic        frame_final;
    logic        message_open;
    logic        message_compressed;
    logic        control_open;

    // Held control frame
    logic        hold_active;
    logic        hold_complete;
    logic        hold_write;
    logic [1:0]  hold_opcode;
    logic [6:0]  hold_length;
    logic [63:0] hold_words [16];
    logic [3:0]  hold_write_word;
    logic [3:0]  hold_read_word;
    logic [1:0]  hold_step;

    // Items still to send before parsing goes on
    logic        pending_abort;
    logic [2:0]  pending_abort_flags;
    logic        pending_newconn;
    logic        pending_tail;
    logic        pending_tail_end;
    logic        pending_end;

    assign newconn_pending = pending_newconn;
    assign discarding      = discard;

    // Beat bytes
    logic [3:0]  beat_count;
    logic [63:0] beat_data;

    always_comb begin
        beat_count = 4'd0;
        for (int i = 0; i < 8; i++) begin
            beat_count = beat_count + {3'd0, s_axis_tkeep[i]};
            beat_data[8*i +: 8] = s_axis_tkeep[i] ? s_axis_tdata[8*i +: 8] : 8'd0;
        end
    end

    // Frame header fields
    logic        header_final;
    logic        header_rsv1;
    logic        header_reserved;
    logic [3:0]  header_opcode;
    logic        header_masked;
    logic [6:0]  header_short_length;
    logic [4:0]  header_bytes;
    logic [63:0] header_length;
    logic [31:0] header_key;
    logic        header_data;
    logic        header_continuation;
    logic        header_control;
    logic [1:0]  header_control_opcode;
    logic        header_error;
    logic        hold_replace;

    always_comb begin
        header_final        = buffer[7];
        header_rsv1         = buffer[6];
        header_reserved     = buffer[5] || buffer[4];
        header_opcode       = buffer[3:0];
        header_masked       = buffer[15];
        header_short_length = buffer[14:8];

        case (header_short_length)
            7'd126: begin
                header_length = {48'd0, buffer[23:16], buffer[31:24]};
                header_key    = buffer[63:32];
                header_bytes  = 5'd4;
            end
            7'd127: begin
                header_length = {buffer[23:16], buffer[31:24], buffer[39:32], buffer[47:40],
                                 buffer[55:48], buffer[63:56], buffer[71:64], buffer[79:72]};
                header_key    = buffer[111:80];
                header_bytes  = 5'd10;
            end
            default: begin
                header_length = {57'd0, header_short_length};
                header_key    = buffer[47:16];
                header_bytes  = 5'd2;
            end
        endcase
        if (header_masked) begin
            header_bytes = header_bytes + 5'd4;
        end

        header_data         = (header_opcode == 4'd1) || (header_opcode == 4'd2);
        header_continuation = (header_opcode == 4'd0);
        header_control      = (header_opcode >= 4'd8) && (header_opcode <= 4'd10);
        case (header_opcode)
            4'd9:    header_control_opcode = 2'd0;
            4'd10:   header_control_opcode = 2'd1;
            default: header_control_opcode = 2'd2;
        endcase

        header_error = header_reserved
                       || (header_rsv1 && !header_data)
                       || !(header_data || header_continuation || header_control)
                       || (header_continuation && !message_open)
                       || (header_data && message_open)
                       || (header_control && (!header_final || header_short_length > 7'd125))
                       || header_length[63];

        hold_replace = !hold_active
                       || (header_control_opcode != CONTROL_PONG && hold_opcode != CONTROL_CLOSE);
    end

    // Payload chunk
    logic [3:0]  chunk_limit;
    logic [3:0]  chunk_bytes;
    logic [63:0] chunk_key;
    logic [63:0] chunk_data;
    logic [31:0] key_rotated;

    always_comb begin
        chunk_limit = (remaining < 64'd8) ? remaining[3:0] : 4'd8;
        if (target == TO_HOLD) begin
            chunk_bytes = ({1'b0, chunk_limit} <= buffer_count) ? chunk_limit : 4'd0;
        end else begin
            chunk_bytes = ({1'b0, chunk_limit} <= buffer_count) ? chunk_limit : buffer_count[3:0];
        end
        case (mask_phase)
            2'd1:    key_rotated = {mask_key[7:0], mask_key[31:8]};
            2'd2:    key_rotated = {mask_key[15:0], mask_key[31:16]};
            2'd3:    key_rotated = {mask_key[23:0], mask_key[31:24]};
            default: key_rotated = mask_key;
        endcase
        chunk_key = masked ? {key_rotated, key_rotated} : 64'd0;
        for (int i = 0; i < 8; i++) begin
            chunk_data[8*i +: 8] = (4'(i) < chunk_bytes) ? (buffer[8*i +: 8] ^ chunk_key[8*i +: 8]) : 8'd0;
        end
    end

    // Held frame out, one word a cycle
    logic [3:0] hold_words_used;
    logic       hold_last_word;
    logic [3:0] hold_word_count;

    always_comb begin
        hold_words_used = 4'((hold_length + 7'd7) >> 3);
        hold_last_word  = (hold_read_word + 4'd1 == hold_words_used);
        hold_word_count = hold_last_word ? (4'(hold_length[2:0]) == 4'd0 ? 4'd8 : {1'b0, hold_length[2:0]}) : 4'd8;
    end

    // What this cycle does
    logic       busy;
    logic       busy_before_hold;
    logic       hold_send;
    logic       parse_header;
    logic       parse_error;
    logic       parse_payload;
    logic [4:0] take;
    logic       stuck;
    logic       frame_done;

    always_comb begin
        hold_send        = hold_complete && !message_open;
        busy_before_hold = pending_abort || pending_newconn || pending_tail || pending_tail_end || pending_end;
        busy             = busy_before_hold || hold_send;

        parse_header  = 1'b0;
        parse_error   = 1'b0;
        parse_payload = 1'b0;
        take          = 5'd0;
        stuck         = 1'b0;
        if (!in_payload) begin
            stuck = (buffer_count < 5'd2) || (buffer_count < header_bytes);
            if (!discard && !busy && !stuck && item_ready) begin
                parse_header = !header_error;
                parse_error  = header_error;
                take         = header_error ? 5'd0 : header_bytes;
            end
        end else begin
            stuck = (chunk_bytes == 4'd0);
            if (!discard && !busy && !stuck && item_ready) begin
                parse_payload = 1'b1;
                take          = {1'b0, chunk_bytes};
            end
        end
        frame_done = (parse_header && header_length == 64'd0)
                     || (parse_payload && remaining == {60'd0, chunk_bytes});
    end

    // Ingress handshake. A beat that starts a new connection waits in its own register until the
    // bytes before it are parsed as far as they go. Between payloads a beat is taken with up to 13
    // bytes held, because a 10- or 14-byte header is parsed only once it is all in the buffer.
    logic [4:0]  count_after;
    logic        accept;
    logic        next_valid;
    logic [63:0] next_data;
    logic [3:0]  next_count;
    logic        new_connection;

    assign count_after    = buffer_count - take;
    assign s_axis_tready  = enable && !next_valid
                            && (discard || buffer_count <= (in_payload ? 5'd8 : 5'd13));
    assign accept         = s_axis_tvalid && s_axis_tready;
    assign new_connection = next_valid && (discard || (stuck && !busy));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
        end else if (accept && s_axis_tuser) begin
            next_valid <= 1'b1;
        end else if (new_connection) begin
            next_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (accept && s_axis_tuser) begin
            next_data  <= beat_data;
            next_count <= beat_count;
        end
    end

    // Item out
    always_comb begin
        item_valid = 1'b0;
        item_kind  = ITEM_DATA;
        item_data  = chunk_data;
        item_count = chunk_bytes;
        item_flags = 4'd0;
        if (pending_abort) begin
            item_valid = 1'b1;
            item_kind  = ITEM_ABORT;
            item_flags = {1'b0, pending_abort_flags};
        end else if (pending_newconn) begin
            item_valid = 1'b1;
            item_kind  = ITEM_NEWCONN;
        end else if (pending_tail) begin
            item_valid = 1'b1;
            item_kind  = ITEM_DATA;
            item_data  = 64'h0000_0000_FFFF_0000;
            item_count = 4'd4;
            item_flags = 4'b0001;
        end else if (pending_tail_end) begin
            item_valid = 1'b1;
            item_kind  = ITEM_TAIL;
        end else if (pending_end) begin
            item_valid = 1'b1;
            item_kind  = ITEM_END;
        end else if (hold_send) begin
            item_valid = 1'b1;
            case (hold_step)
                HOLD_START: begin
                    item_kind  = ITEM_START;
                    item_flags = {hold_opcode, 2'b11};
                end
                HOLD_BYTES: begin
                    item_kind  = ITEM_RAW;
                    item_data  = hold_words[hold_read_word];
                    item_count = hold_word_count;
                end
                default: item_kind = ITEM_END;
            endcase
        end else if (parse_header) begin
            if (header_data) begin
                item_valid = 1'b1;
                item_kind  = ITEM_START;
                item_flags = {3'b000, !header_rsv1};
            end else if (header_control && !message_open) begin
                item_valid = 1'b1;
                item_kind  = ITEM_START;
                item_flags = {header_control_opcode, 2'b11};
            end
        end else if (parse_payload && target != TO_HOLD) begin
            item_valid = 1'b1;
            item_kind  = (target == TO_INFLATE) ? ITEM_DATA : ITEM_RAW;
        end
    end

    // Buffer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer       <= '0;
            buffer_count <= '0;
        end else if (new_connection) begin
            buffer       <= (8*BUFFER_BYTES)'(next_data);
            buffer_count <= {1'b0, next_count};
        end else if (restart || parse_error || discard) begin
            buffer       <= '0;
            buffer_count <= '0;
        end else if (accept && !s_axis_tuser) begin
            buffer       <= (buffer >> {take, 3'd0}) | ((8*BUFFER_BYTES)'(beat_data) << {count_after, 3'd0});
            buffer_count <= count_after + {1'b0, beat_count};
        end else begin
            buffer       <= buffer >> {take, 3'd0};
            buffer_count <= count_after;
        end
    end

    // Frame state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_payload <= 1'b0;
        end else if (new_connection || restart || parse_error) begin
            in_payload <= 1'b0;
        end else if (parse_header) begin
            in_payload <= (header_length != 64'd0);
        end else if (frame_done) begin
            in_payload <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (parse_header) begin
            remaining   <= header_length;
            masked      <= header_masked;
            mask_key    <= header_key;
            mask_phase  <= 2'd0;
            frame_final <= header_final;
            if (header_control) begin
                target <= message_open ? TO_HOLD : TO_CONTROL;
            end else if (header_data) begin
                target <= header_rsv1 ? TO_INFLATE : TO_DATA;
            end else begin
                target <= message_compressed ? TO_INFLATE : TO_DATA;
            end
        end else if (parse_payload) begin
            remaining  <= remaining - {60'd0, chunk_bytes};
            mask_phase <= mask_phase + chunk_bytes[1:0];
        end
    end

    // Which frame ends this cycle and what its end starts
    logic       end_final;
    logic [1:0] end_target;

    always_comb begin
        end_final  = parse_header ? header_final : frame_final;
        end_target = target;
        if (parse_header) begin
            if (header_control) begin
                end_target = message_open ? TO_HOLD : TO_CONTROL;
            end else if (header_data) begin
                end_target = header_rsv1 ? TO_INFLATE : TO_DATA;
            end else begin
                end_target = message_compressed ? TO_INFLATE : TO_DATA;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discard             <= 1'b1;
            message_open        <= 1'b0;
            message_compressed  <= 1'b0;
            control_open        <= 1'b0;
            hold_active         <= 1'b0;
            hold_complete       <= 1'b0;
            hold_step           <= HOLD_START;
            pending_abort       <= 1'b0;
            pending_abort_flags <= '0;
            pending_newconn     <= 1'b0;
            pending_tail        <= 1'b0;
            pending_tail_end    <= 1'b0;
            pending_end         <= 1'b0;
            stream_error_pulse  <= 1'b0;
        end else begin
            stream_error_pulse <= parse_error;

            // Items sent
            if (item_ready) begin
                if (pending_abort) begin
                    pending_abort <= 1'b0;
                end else if (pending_newconn) begin
                    pending_newconn <= 1'b0;
                end else if (pending_tail) begin
                    pending_tail <= 1'b0;
                end else if (pending_tail_end) begin
                    pending_tail_end <= 1'b0;
                end else if (pending_end) begin
                    pending_end <= 1'b0;
                end else if (hold_send) begin
                    case (hold_step)
                        HOLD_START: hold_step <= (hold_length == 7'd0) ? HOLD_END : HOLD_BYTES;
                        HOLD_BYTES: hold_step <= hold_last_word ? HOLD_END : HOLD_BYTES;
                        default: begin
                            hold_step     <= HOLD_START;
                            hold_active   <= 1'b0;
                            hold_complete <= 1'b0;
                        end
                    endcase
                end
            end

            // Frame headers
            if (parse_header) begin
                if (header_data) begin
                    message_open       <= 1'b1;
                    message_compressed <= header_rsv1;
                end else if (header_control) begin
                    if (message_open) begin
                        hold_active <= 1'b1;
                    end else begin
                        control_open <= 1'b1;
                    end
                end
            end

            // Frame ends
            if (frame_done) begin
                case (end_target)
                    TO_INFLATE: begin
                        if (end_final) begin
                            pending_tail     <= 1'b1;
                            pending_tail_end <= 1'b1;
                            message_open     <= 1'b0;
                        end
                    end
                    TO_DATA: begin
                        if (end_final) begin
                            pending_end  <= 1'b1;
                            message_open <= 1'b0;
                        end
                    end
                    TO_CONTROL: begin
                        pending_end  <= 1'b1;
                        control_open <= 1'b0;
                    end
                    default: hold_complete <= 1'b1;
                endcase
            end

            // Framing errors: abort an open message and wait for a new connection
            if (parse_error) begin
                discard          <= 1'b1;
                message_open     <= 1'b0;
                control_open     <= 1'b0;
                hold_active      <= 1'b0;
                hold_complete    <= 1'b0;
                hold_step        <= HOLD_START;
                if (message_open) begin
                    pending_abort       <= 1'b1;
                    pending_abort_flags <= 3'b010;
                end
            end

            // Errors behind us in the inflater
            if (restart) begin
                discard          <= 1'b1;
                message_open     <= 1'b0;
                control_open     <= 1'b0;
                hold_active      <= 1'b0;
                hold_complete    <= 1'b0;
                hold_step        <= HOLD_START;
                pending_abort    <= 1'b0;
                pending_tail     <= 1'b0;
                pending_tail_end <= 1'b0;
                pending_end      <= 1'b0;
            end

            // A new connection ends whatever was open
            if (new_connection) begin
                discard          <= 1'b0;
                message_open     <= 1'b0;
                control_open     <= 1'b0;
                hold_active      <= 1'b0;
                hold_complete    <= 1'b0;
                hold_step        <= HOLD_START;
                pending_newconn  <= 1'b1;
                if (!discard && !restart && (message_open || control_open)) begin
                    pending_abort       <= 1'b1;
                    pending_abort_flags <= 3'b100;
                end
            end
        end
    end

    // Held control frame payload, whole words but for the last. A dropped frame passes with
    // hold_write low.
    always_ff @(posedge clk) begin
        if (parse_header) begin
            hold_write_word <= '0;
            hold_write      <= hold_replace;
            if (header_control && message_open && hold_replace) begin
                hold_opcode <= header_control_opcode;
                hold_length <= header_short_length;
            end
        end else if (parse_payload && target == TO_HOLD && hold_write) begin
            hold_words[hold_write_word] <= chunk_data;
            hold_write_word             <= hold_write_word + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_read_word <= '0;
        end else if (hold_send && item_ready && !busy_before_hold) begin
            if (hold_step == HOLD_BYTES) begin
                hold_read_word <= hold_read_word + 4'd1;
            end else begin
                hold_read_word <= '0;
            end
        end
    end

endmodule
