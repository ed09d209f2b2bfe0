// Copy engine of the inflate partition
//
// We cut every token into chunks of up to COPY_BYTES bytes and run one chunk per cycle through a
// five-stage pipeline: issue, bank access, gather, merge and output. History is eight SRAM banks of
// 32-byte words (word w in bank w mod 8), and in front of them eight word registers, the slots,
// hold the eight most recent words, one per bank. Chunks merge into the slots at their byte lanes,
// and a slot goes to its bank once its word is complete. Copies take their source words from the
// slots or, for older words, from the banks, and the bytes of the chunk issued just before come
// through the forward register, so a copy may start on bytes that are still in flight.
//
// Stall rules:
//  1. A chunk or message marker is issued only while the output FIFO and its head register have
//     room for it and for every entry still in the pipeline (seven entries in all).
//  2. A chunk that enters history waits while the slot of the next word holds a word that is not
//     yet in its bank. When the output position is word-aligned, the slot of the current word
//     must be written as well.
//  3. A complete word waits in its slot while a read uses its bank. Reads always win, and every
//     bank whose slot is pending and that no read needs is written in the same cycle.
//  4. The last chunk of a copy takes the first bytes of the next copy along only when that copy
//     reaches back 64 bytes or more and the two need no bank in common. Otherwise the next copy
//     starts in the following cycle.
// Nothing else stalls the engine. A copy whose distance d is shorter than the copy width runs in
// chunks of d, 2d, 4d bytes and so on, each at the doubled distance, until the distance reaches
// the copy width. A copy that follows a copy of the same distance continues in the same chunk.
// Distances are checked as tokens arrive, so copy_error follows the bad COPY by one cycle.
module inflate_copy #(
    parameter int COPY_BYTES = 32
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    tok_valid,
    output logic                    tok_ready,
    input  logic [2:0]              tok_kind,
    input  logic [63:0]             tok_data,
    input  logic [3:0]              tok_count,
    input  logic                    tok_history,
    input  logic [8:0]              tok_length,
    input  logic [15:0]             tok_distance,
    input  logic [3:0]              tok_flags,
    output logic                    copy_error,

    output logic                    out_valid,
    input  logic                    out_ready,
    output logic [1:0]              out_kind,
    output logic [3:0]              out_flags,
    output logic [5:0]              out_count,
    output logic [COPY_BYTES*8-1:0] out_data
);

    localparam logic [2:0] TOKEN_LITERAL = 3'd0;
    localparam logic [2:0] TOKEN_COPY    = 3'd1;
    localparam logic [2:0] TOKEN_RAW     = 3'd2;
    localparam logic [2:0] TOKEN_START   = 3'd3;
    localparam logic [2:0] TOKEN_END     = 3'd4;
    localparam logic [2:0] TOKEN_ABORT   = 3'd5;
    localparam logic [2:0] TOKEN_NEWCONN = 3'd6;

    localparam logic [1:0] OUT_DATA  = 2'd0;
    localparam logic [1:0] OUT_START = 2'd1;
    localparam logic [1:0] OUT_END   = 2'd2;
    localparam logic [1:0] OUT_ABORT = 2'd3;

    localparam int          OUT_DEPTH = 6;
    localparam logic [5:0]  WIDTH     = 6'(COPY_BYTES);

    typedef struct packed {
        logic [2:0]  kind;
        logic [63:0] data;
        logic [3:0]  count;
        logic        history;
        logic [8:0]  length;
        logic [15:0] distance;
        logic [3:0]  flags;
        logic        bad;
    } token_t;

    // Byte rotations across the 32 lanes of a word
    function automatic logic [255:0] rotate_up(input logic [255:0] value, input logic [4:0] lanes);
        logic [255:0] result;
        result = value;
        for (int s = 0; s < 5; s++) begin
            if (lanes[s]) begin
                result = (result << (8 << s)) | (result >> (256 - (8 << s)));
            end
        end
        return result;
    endfunction

    function automatic logic [255:0] rotate_down(input logic [255:0] value, input logic [4:0] lanes);
        logic [255:0] result;
        result = value;
        for (int s = 0; s < 5; s++) begin
            if (lanes[s]) begin
                result = (result >> (8 << s)) | (result << (256 - (8 << s)));
            end
        end
        return result;
    endfunction

    // Token FIFO in front of the current token
    token_t      token_fifo [2];
    logic [1:0]  fifo_same_copy;
    logic        fifo_read;
    logic [1:0]  fifo_count;
    logic        last_was_copy;
    logic [15:0] last_distance;
    logic [14:0] accepted_bytes;
    logic        poisoned;
    logic        distance_far;
    token_t      incoming;
    token_t      fifo_head;
    logic        fifo_head_valid;
    logic        fifo_take;

    logic [8:0]  history_bytes;

    assign tok_ready       = fifo_count != 2'd2;
    assign history_bytes   = tok_kind == TOKEN_LITERAL ? 9'd1
                           : tok_kind == TOKEN_RAW && tok_history ? 9'(tok_count)
                           : tok_kind == TOKEN_COPY ? tok_length : 9'd0;
    assign fifo_head       = token_fifo[fifo_read];
    assign fifo_head_valid = fifo_count != 2'd0;

    // Copies are checked as they arrive, against the history bytes of the tokens taken since
    // NEWCONN. The front then sees copy_error before it can send the next NEWCONN, so the pulse
    // never reaches it after the connection has changed.
    assign distance_far = tok_distance == 16'd0 || tok_distance > 16'(accepted_bytes);

    always_comb begin
        incoming.bad      = tok_kind == TOKEN_COPY && distance_far && !poisoned;
        incoming.kind     = tok_kind;
        incoming.data     = tok_data;
        incoming.count    = tok_count;
        incoming.history  = tok_history;
        incoming.length   = tok_length;
        incoming.distance = tok_distance;
        incoming.flags    = tok_flags;
    end

    // Mark a copy that continues the copy before it
    always_ff @(posedge clk) begin
        if (tok_valid && tok_ready) begin
            token_fifo[fifo_read ^ fifo_count[0]]     <= incoming;
            fifo_same_copy[fifo_read ^ fifo_count[0]] <= tok_kind == TOKEN_COPY && last_was_copy
                                                      && tok_distance == last_distance;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_read     <= 1'b0;
            fifo_count    <= 2'd0;
            last_was_copy  <= 1'b0;
            last_distance  <= 16'd0;
            accepted_bytes <= 15'd0;
            poisoned       <= 1'b0;
            copy_error     <= 1'b0;
        end else begin
            copy_error <= tok_valid && tok_ready && incoming.bad;
            if (tok_valid && tok_ready) begin
                if (tok_kind == TOKEN_NEWCONN) begin
                    accepted_bytes <= 15'd0;
                    poisoned       <= 1'b0;
                end else begin
                    accepted_bytes <= accepted_bytes + 15'(history_bytes) >= 15'd16384 ? 15'd16384
                                    : accepted_bytes + 15'(history_bytes);
                    poisoned       <= poisoned || incoming.bad;
                end
            end
            fifo_read  <= fifo_read ^ fifo_take;
            fifo_count <= fifo_count + 2'(tok_valid && tok_ready) - 2'(fifo_take);
            if (tok_valid && tok_ready) begin
                last_was_copy <= tok_kind == TOKEN_COPY;
                last_distance <= tok_distance;
            end
        end
    end

    // Issue state. The current token's length counts the bytes left of a copy, and its distance
    // is the distance of the next chunk.
    token_t      current;
    logic        current_valid;
    logic        current_done;
    logic [13:0] position;
    logic        dropping;
    logic [5:0]  previous_count;
    logic [2:0]  space;
    logic [7:0]  pending;
    logic        out_pop;

    logic [4:0]  lane;
    logic [8:0]  word;
    logic        slot_busy;

    assign lane = position[4:0];
    assign word = position[13:5];
    assign slot_busy = pending[word[2:0] + 3'd1] || (lane == 5'd0 && pending[word[2:0]]);

    // Chunk of the current copy
    logic [15:0] distance;
    logic        distance_bad;
    logic        doubling;
    logic        merge;
    logic [9:0]  total;
    logic [5:0]  chunk_count;
    logic [9:0]  left;
    logic [4:0]  source_lane;
    logic [8:0]  source_word;
    logic [5:0]  source_row_next;
    logic [10:0] back;
    logic        in_slot_first;
    logic        in_slot_second;
    logic        need_second;
    logic [31:0] forward;

    assign distance     = current.distance;
    assign distance_bad = current.bad;
    assign doubling     = distance < 16'(COPY_BYTES);
    assign merge        = !doubling && current.length < 9'(COPY_BYTES) && fifo_head_valid
                       && fifo_same_copy[fifo_read];
    assign total        = {1'b0, current.length} + (merge ? {1'b0, fifo_head.length} : 10'd0);

    always_comb begin
        if (doubling) begin
            chunk_count = current.length < 9'(distance[5:0]) ? current.length[5:0] : distance[5:0];
        end else begin
            chunk_count = total < 10'(COPY_BYTES) ? total[5:0] : WIDTH;
        end
    end

    assign left = total - 10'(chunk_count);

    assign source_lane      = lane - distance[4:0];
    assign source_word      = 9'((position - distance[13:0]) >> 5);
    assign source_row_next  = 6'((position + 14'd32 - distance[13:0]) >> 8);
    assign back             = 11'((17'(distance) + 17'd31 - 17'(lane)) >> 5);
    assign in_slot_first    = back <= (lane == 5'd0 ? 11'd8 : 11'd7);
    assign in_slot_second   = back <= (lane == 5'd0 ? 11'd9 : 11'd8);
    assign need_second      = 7'(source_lane) + 7'(chunk_count) > 7'd32;

    // Lanes whose source byte belongs to the chunk issued just before
    always_comb begin
        for (int j = 0; j < 32; j++) begin
            logic [4:0] offset;
            offset = 5'(j) - source_lane;
            forward[j] = distance < 16'd64 && 7'(offset) + 7'(previous_count) >= 7'(distance);
        end
    end

    // The last bytes of a copy share their chunk with the first bytes of the next copy, when that
    // copy reaches back 64 bytes or more and the two need no bank in common. We decide it during
    // the chunk before the last one, for the position that the last chunk will have, so that the
    // decision and the second source come from registers.
    logic        pack;
    logic        pack_next;
    logic [5:0]  head_count;
    logic [4:0]  head_source_lane;
    logic [2:0]  head_bank;
    logic [5:0]  head_row_first;
    logic [5:0]  head_row_second;
    logic        head_read_first;
    logic        head_read_second;

    logic [15:0] head_distance;
    logic [8:0]  tail_length;
    logic [13:0] tail_position;
    logic [4:0]  tail_lane;
    logic [4:0]  tail_source_lane;
    logic [2:0]  tail_bank;
    logic        tail_need_second;
    logic [7:0]  tail_banks;
    logic [5:0]  next_head_count;
    logic [13:0] head_start;
    logic [4:0]  next_head_source_lane;
    logic [8:0]  next_head_source_word;
    logic [5:0]  next_head_row_second;
    logic [10:0] head_back;
    logic        head_in_slot_first;
    logic        head_in_slot_second;
    logic        head_need_second;
    logic [7:0]  head_banks;

    assign head_distance         = fifo_head.distance;
    assign tail_length           = current.length - 9'(COPY_BYTES);
    assign tail_position         = position + 14'(COPY_BYTES);
    assign tail_lane             = tail_position[4:0];
    assign tail_source_lane      = tail_lane - distance[4:0];
    assign tail_bank             = 3'((tail_position - distance[13:0]) >> 5);
    assign tail_need_second      = 7'(tail_source_lane) + 7'(tail_length) > 7'd32;
    assign tail_banks            = (8'd1 << tail_bank)
                                 | (tail_need_second ? 8'd1 << (tail_bank + 3'd1) : 8'd0);
    assign next_head_count       = WIDTH - tail_length[5:0];
    assign head_start            = position + 14'(current.length);
    assign next_head_source_lane = head_start[4:0] - head_distance[4:0];
    assign next_head_source_word = 9'((head_start - head_distance[13:0]) >> 5);
    assign next_head_row_second  = 6'((head_start + 14'd32 - head_distance[13:0]) >> 8);
    assign head_back             = 11'((17'(head_distance) + 17'd31 - 17'(tail_length)
                                        - 17'(tail_lane)) >> 5);
    assign head_in_slot_first    = head_back <= (tail_lane == 5'd0 ? 11'd8 : 11'd7);
    assign head_in_slot_second   = head_back <= (tail_lane == 5'd0 ? 11'd9 : 11'd8);
    assign head_need_second      = 7'(next_head_source_lane) + 7'(next_head_count) > 7'd32;
    assign head_banks            = (8'd1 << next_head_source_word[2:0])
                                 | (head_need_second ? 8'd1 << (next_head_source_word[2:0] + 3'd1)
                                                     : 8'd0);
    assign pack_next             = !doubling && current.length > 9'(COPY_BYTES)
                                && current.length < 9'(2 * COPY_BYTES)
                                && fifo_head_valid && fifo_head.kind == TOKEN_COPY && !fifo_head.bad
                                && !fifo_same_copy[fifo_read] && head_distance >= 16'd64
                                && fifo_head.length > 9'(next_head_count)
                                && (tail_banks & head_banks) == 8'd0;

    // Issue decision
    logic        issue;
    logic        issue_history;
    logic        issue_copy;
    logic [1:0]  issue_kind;
    logic [3:0]  issue_flags;
    logic [5:0]  issue_count;
    logic        issue_error;
    logic        start_connection;
    logic        load;

    always_comb begin
        issue            = 1'b0;
        issue_history    = 1'b0;
        issue_copy       = 1'b0;
        issue_kind       = OUT_DATA;
        issue_flags      = 4'd0;
        issue_count      = 6'd0;
        issue_error      = 1'b0;
        start_connection = 1'b0;
        current_done     = 1'b0;

        if (current_valid) begin
            if (dropping && current.kind != TOKEN_NEWCONN) begin
                current_done = 1'b1;
            end else begin
                case (current.kind)
                    TOKEN_NEWCONN: begin
                        start_connection = 1'b1;
                        current_done     = 1'b1;
                    end
                    TOKEN_START, TOKEN_END, TOKEN_ABORT: begin
                        if (space != 3'd0) begin
                            issue        = 1'b1;
                            issue_kind   = current.kind == TOKEN_START ? OUT_START
                                         : current.kind == TOKEN_END ? OUT_END : OUT_ABORT;
                            issue_flags  = current.flags;
                            current_done = 1'b1;
                        end
                    end
                    TOKEN_LITERAL: begin
                        if (space != 3'd0 && !slot_busy) begin
                            issue         = 1'b1;
                            issue_history = 1'b1;
                            issue_count   = 6'd1;
                            current_done  = 1'b1;
                        end
                    end
                    TOKEN_RAW: begin
                        if (space != 3'd0 && !(current.history && slot_busy)) begin
                            issue         = 1'b1;
                            issue_history = current.history;
                            issue_count   = 6'(current.count);
                            current_done  = 1'b1;
                        end
                    end
                    TOKEN_COPY: begin
                        if (space != 3'd0) begin
                            if (distance_bad) begin
                                issue        = 1'b1;
                                issue_kind   = OUT_ABORT;
                                issue_flags  = 4'b0001;
                                issue_error  = 1'b1;
                                current_done = 1'b1;
                            end else if (!slot_busy) begin
                                issue         = 1'b1;
                                issue_history = 1'b1;
                                issue_copy    = 1'b1;
                                issue_count   = pack ? WIDTH : chunk_count;
                                current_done  = left == 10'd0;
                            end
                        end
                    end
                    default: begin
                        current_done = 1'b1;
                    end
                endcase
            end
        end
    end

    // A merged copy leaves the FIFO at once; the next token is loaded when the current one is done
    assign load      = (!current_valid || current_done) && fifo_head_valid && !(issue_copy && merge);
    assign fifo_take = load || (issue_copy && merge);

    // Issue registers
    always_ff @(posedge clk) begin
        if (load) begin
            current <= fifo_head;
            if (issue_copy && pack) begin
                current.length <= fifo_head.length - 9'(head_count);
            end
        end else if (issue_copy) begin
            current.length   <= left[8:0];
            current.distance <= doubling ? distance << 1 : distance;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            head_count       <= next_head_count;
            head_source_lane <= next_head_source_lane;
            head_bank        <= next_head_source_word[2:0];
            head_row_first   <= next_head_source_word[8:3];
            head_row_second  <= next_head_row_second;
            head_read_first  <= !head_in_slot_first;
            head_read_second <= head_need_second && !head_in_slot_second;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pack           <= 1'b0;
            current_valid  <= 1'b0;
            position       <= 14'd0;
            dropping       <= 1'b1;
            previous_count <= 6'd0;
            space          <= 3'(OUT_DEPTH + 1);
        end else begin
            space <= space - 3'(issue) + 3'(out_pop);
            if (issue) begin
                pack <= issue_copy && pack_next;
            end

            if (load) begin
                current_valid <= 1'b1;
            end else if (current_done) begin
                current_valid <= 1'b0;
            end

            if (start_connection) begin
                position <= 14'd0;
                dropping <= 1'b0;
            end else if (issue_error) begin
                dropping <= 1'b1;
            end

            if (issue_history) begin
                position       <= position + 14'(issue_count);
                previous_count <= issue_count;
            end
        end
    end

    // Bank access stage
    logic        access_valid;
    logic [1:0]  access_kind;
    logic [3:0]  access_flags;
    logic        access_history;
    logic        access_copy;
    logic [5:0]  access_count;
    logic [4:0]  access_lane;
    logic [8:0]  access_word;
    logic [4:0]  access_rotate;
    logic [4:0]  access_source_lane;
    logic [2:0]  access_bank;
    logic        access_read_first;
    logic        access_read_second;
    logic [5:0]  access_row_first;
    logic [5:0]  access_row_second;
    logic [63:0] access_data;
    logic [31:0] access_forward;
    logic [31:0] access_first_lanes;
    logic [31:0] access_first_lanes_head;
    logic [5:0]  access_split;
    logic [4:0]  access_rotate_head;
    logic [4:0]  access_source_lane_head;
    logic [2:0]  access_bank_head;
    logic        access_read_head_first;
    logic        access_read_head_second;
    logic [5:0]  access_row_head_first;
    logic [5:0]  access_row_head_second;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_valid       <= 1'b0;
            access_read_first       <= 1'b0;
            access_read_second      <= 1'b0;
            access_read_head_first  <= 1'b0;
            access_read_head_second <= 1'b0;
        end else begin
            access_valid            <= issue;
            access_read_first       <= issue_copy && !in_slot_first;
            access_read_second      <= issue_copy && need_second && !in_slot_second;
            access_read_head_first  <= issue_copy && pack && head_read_first;
            access_read_head_second <= issue_copy && pack && head_read_second;
        end
    end

    always_ff @(posedge clk) begin
        access_kind        <= issue_kind;
        access_flags       <= issue_flags;
        access_history     <= issue_history;
        access_copy        <= issue_copy;
        access_count       <= issue_count;
        access_lane        <= lane;
        access_word        <= word;
        access_rotate      <= issue_copy ? distance[4:0] : lane;
        access_source_lane <= source_lane;
        access_bank        <= source_word[2:0];
        access_row_first   <= source_word[8:3];
        access_row_second  <= source_row_next;
        access_data        <= current.data;
        access_forward     <= issue_copy ? forward : 32'd0;
        access_split       <= issue_copy && pack ? current.length[5:0] : 6'd32;
        access_rotate_head      <= head_distance[4:0];
        access_source_lane_head <= head_source_lane;
        access_bank_head        <= head_bank;
        access_row_head_first   <= head_row_first;
        access_row_head_second  <= head_row_second;
    end

    // History banks and slots
    logic [255:0] slot [8];
    logic [5:0]   slot_row [8];
    logic [255:0] bank_rdata [8];
    logic [7:0]   bank_read;
    logic [7:0]   bank_write;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic [5:0] address;

        logic read_first;
        logic read_second;
        logic read_head_first;
        logic read_head_second;

        assign read_first       = access_read_first && access_bank == 3'(b);
        assign read_second      = access_read_second && access_bank + 3'd1 == 3'(b);
        assign read_head_first  = access_read_head_first && access_bank_head == 3'(b);
        assign read_head_second = access_read_head_second && access_bank_head + 3'd1 == 3'(b);
        assign bank_read[b]     = read_first || read_second || read_head_first || read_head_second;
        assign bank_write[b]    = pending[b] && !bank_read[b];
        assign address = read_first ? access_row_first
                       : read_second ? access_row_second
                       : read_head_first ? access_row_head_first
                       : read_head_second ? access_row_head_second
                       : slot_row[b];

        sram_64x256 u_history (
            .clk   (clk),
            .ce    (bank_read[b] || bank_write[b]),
            .we    (bank_write[b]),
            .addr  (address),
            .wdata (slot[b]),
            .rdata (bank_rdata[b])
        );
    end

    // Lanes that take the first source word, worked out ahead of the bank data
    always_comb begin
        for (int j = 0; j < 32; j++) begin
            access_first_lanes[j]      = 5'(j) >= access_source_lane;
            access_first_lanes_head[j] = 5'(j) >= access_source_lane_head;
        end
    end

    // Gather stage
    logic        gather_valid;
    logic [1:0]  gather_kind;
    logic [3:0]  gather_flags;
    logic        gather_history;
    logic        gather_copy;
    logic [5:0]  gather_count;
    logic [4:0]  gather_lane;
    logic [8:0]  gather_word;
    logic [4:0]  gather_rotate;
    logic [2:0]  gather_bank;
    logic [7:0]  gather_bank_read;
    logic [63:0] gather_data;
    logic [31:0] gather_forward;
    logic [5:0]  gather_split;
    logic [4:0]  gather_rotate_head;
    logic [2:0]  gather_bank_head;
    logic [31:0] gather_first_lanes;
    logic [31:0] gather_first_lanes_head;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gather_valid <= 1'b0;
        end else begin
            gather_valid <= access_valid;
        end
    end

    always_ff @(posedge clk) begin
        gather_kind        <= access_kind;
        gather_flags       <= access_flags;
        gather_history     <= access_history;
        gather_copy        <= access_copy;
        gather_count       <= access_count;
        gather_lane        <= access_lane;
        gather_word        <= access_word;
        gather_rotate      <= access_rotate;
        gather_bank        <= access_bank;
        gather_bank_read   <= bank_read;
        gather_data        <= access_data;
        gather_forward     <= access_forward;
        gather_split       <= access_split;
        gather_rotate_head      <= access_rotate_head;
        gather_bank_head        <= access_bank_head;
        gather_first_lanes      <= access_first_lanes;
        gather_first_lanes_head <= access_first_lanes_head;
    end

    logic [255:0] bank_word [8];
    logic [255:0] source_first;
    logic [255:0] source_second;
    logic [255:0] gathered;
    logic [255:0] head_first;
    logic [255:0] head_second;
    logic [255:0] gathered_head;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            bank_word[b] = gather_bank_read[b] ? bank_rdata[b] : slot[b];
        end
        source_first  = bank_word[gather_bank];
        source_second = bank_word[gather_bank + 3'd1];
        head_first    = bank_word[gather_bank_head];
        head_second   = bank_word[gather_bank_head + 3'd1];
        for (int j = 0; j < 32; j++) begin
            gathered[j*8 +: 8]      = gather_first_lanes[j] ? source_first[j*8 +: 8]
                                                            : source_second[j*8 +: 8];
            gathered_head[j*8 +: 8] = gather_first_lanes_head[j] ? head_first[j*8 +: 8]
                                                                 : head_second[j*8 +: 8];
        end
        if (!gather_copy) begin
            gathered = {192'd0, gather_data};
        end
    end

    // Lane masks of the merge stage, worked out ahead of the gathered bytes
    logic [31:0] tail_lanes;
    logic [31:0] lanes_current;
    logic [31:0] lanes_next;

    always_comb begin
        for (int h = 0; h < 32; h++) begin
            logic [4:0] offset;
            offset           = 5'(h) - gather_lane;
            tail_lanes[h]    = 6'(offset) < gather_split;
            lanes_current[h] = 6'(offset) < gather_count && 5'(h) >= gather_lane;
            lanes_next[h]    = 6'(offset) < gather_count && 5'(h) < gather_lane;
        end
    end

    // Merge stage
    logic         merge_valid;
    logic [1:0]   merge_kind;
    logic [3:0]   merge_flags;
    logic         merge_history;
    logic [5:0]   merge_count;
    logic [4:0]   merge_lane;
    logic [8:0]   merge_word;
    logic [4:0]   merge_rotate;
    logic [255:0] merge_data;
    logic [31:0]  merge_forward;
    logic [31:0]  merge_tail_lanes;
    logic [31:0]  merge_to_current;
    logic [31:0]  merge_to_next;
    logic         merge_complete;
    logic [4:0]   merge_rotate_head;
    logic [255:0] merge_data_head;
    logic [255:0] last_chunk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= gather_valid;
        end
    end

    always_ff @(posedge clk) begin
        merge_kind    <= gather_kind;
        merge_flags   <= gather_flags;
        merge_history <= gather_history;
        merge_count   <= gather_count;
        merge_lane    <= gather_lane;
        merge_word    <= gather_word;
        merge_rotate  <= gather_rotate;
        merge_data    <= gathered;
        merge_forward <= gather_forward;
        merge_tail_lanes <= tail_lanes;
        merge_to_current <= lanes_current;
        merge_to_next    <= lanes_next;
        merge_complete   <= 7'(gather_lane) + 7'(gather_count) >= 7'd32;
        merge_rotate_head <= gather_rotate_head;
        merge_data_head   <= gathered_head;
    end

    logic [255:0] chosen;
    logic [255:0] placed;
    logic [255:0] placed_tail;
    logic [255:0] placed_head;
    logic [31:0]  to_current;
    logic [31:0]  to_next;
    logic [2:0]   current_bank;
    logic [2:0]   next_bank;
    logic [8:0]   next_word;
    logic         word_complete;
    logic         merge_write;

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            chosen[j*8 +: 8] = merge_forward[j] ? last_chunk[j*8 +: 8] : merge_data[j*8 +: 8];
        end
        placed_tail = rotate_up(chosen, merge_rotate);
        placed_head = rotate_up(merge_data_head, merge_rotate_head);
        for (int h = 0; h < 32; h++) begin
            placed[h*8 +: 8] = merge_tail_lanes[h] ? placed_tail[h*8 +: 8] : placed_head[h*8 +: 8];
        end
    end

    assign merge_write   = merge_valid && merge_history;
    assign current_bank  = merge_word[2:0];
    assign next_word     = merge_word + 9'd1;
    assign next_bank     = next_word[2:0];
    assign to_current    = merge_to_current;
    assign to_next       = merge_to_next;
    assign word_complete = merge_complete;

    for (genvar b = 0; b < 8; b++) begin : g_slot
        always_ff @(posedge clk) begin
            for (int h = 0; h < 32; h++) begin
                if (merge_write && ((current_bank == 3'(b) && to_current[h])
                                 || (next_bank == 3'(b) && to_next[h]))) begin
                    slot[b][h*8 +: 8] <= placed[h*8 +: 8];
                end
            end
            if (merge_write && current_bank == 3'(b)) begin
                slot_row[b] <= merge_word[8:3];
            end else if (merge_write && next_bank == 3'(b) && to_next != 32'd0) begin
                slot_row[b] <= next_word[8:3];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pending[b] <= 1'b0;
            end else if (merge_write && word_complete && current_bank == 3'(b)) begin
                pending[b] <= 1'b1;
            end else if (bank_write[b]) begin
                pending[b] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (merge_write) begin
            last_chunk <= placed;
        end
    end

    // Output stage
    logic         order_valid;
    logic [1:0]   order_kind;
    logic [3:0]   order_flags;
    logic [5:0]   order_count;
    logic [4:0]   order_lane;
    logic [255:0] order_data;
    logic [255:0] in_order;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            order_valid <= 1'b0;
        end else begin
            order_valid <= merge_valid;
        end
    end

    always_ff @(posedge clk) begin
        order_kind  <= merge_kind;
        order_flags <= merge_flags;
        order_count <= merge_count;
        order_lane  <= merge_lane;
        order_data  <= placed;
    end

    assign in_order = rotate_down(order_data, order_lane);

    if (COPY_BYTES < 32) begin : g_narrow
        logic unused_lanes;

        assign unused_lanes = ^in_order[255:COPY_BYTES*8];
    end

    // Output FIFO and head register, so that the consumers start from flops
    typedef struct packed {
        logic [1:0]              kind;
        logic [3:0]              flags;
        logic [5:0]              count;
        logic [COPY_BYTES*8-1:0] data;
    } entry_t;

    entry_t     out_fifo [OUT_DEPTH];
    logic [2:0] out_read;
    logic [2:0] out_write;
    logic [2:0] out_level;
    entry_t     out_head;
    logic       head_load;

    assign out_pop   = out_valid && out_ready;
    assign head_load = (!out_valid || out_ready) && out_level != 3'd0;
    assign out_kind  = out_head.kind;
    assign out_flags = out_head.flags;
    assign out_count = out_head.count;
    assign out_data  = out_head.data;

    always_ff @(posedge clk) begin
        if (order_valid) begin
            out_fifo[out_write] <= '{kind:  order_kind,
                                     flags: order_flags,
                                     count: order_count,
                                     data:  in_order[COPY_BYTES*8-1:0]};
        end
        if (head_load) begin
            out_head <= out_fifo[out_read];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_read  <= 3'd0;
            out_write <= 3'd0;
            out_level <= 3'd0;
            out_valid <= 1'b0;
        end else begin
            if (order_valid) begin
                out_write <= out_write == 3'(OUT_DEPTH - 1) ? 3'd0 : out_write + 3'd1;
            end
            if (head_load) begin
                out_read <= out_read == 3'(OUT_DEPTH - 1) ? 3'd0 : out_read + 3'd1;
            end
            out_level <= out_level + 3'(order_valid) - 3'(head_load);
            if (head_load) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    // A pending word is never overwritten, and the FIFO never overflows
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(merge_write && to_next != 32'd0 && pending[next_bank]));
            assert (!(merge_write && merge_lane == 5'd0 && pending[current_bank]));
            assert (!(order_valid && out_level == 3'(OUT_DEPTH) && !head_load));
        end
    end

endmodule
