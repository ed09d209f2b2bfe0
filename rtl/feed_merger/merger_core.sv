// Merger core of the feed merger: instrument table, update sequencer, host operations and park
// buffers. Trailers and host operations enter one lookup pipeline (hash, slot and table read,
// tag compare with state forwarding), which also reads a message's home row in the park buffer,
// and reach the sequencer stage, which gives the verdict and issues the state write. A message's
// verdict and descriptor come in the sequencer's first cycle, and we write a parked record and
// its link after that. Walks over park records (releases, drops, park timeouts) and bucket moves
// hold the sequencer for a few cycles per record while their events leave in the order made.
module merger_core
    import merger_pkg::*;
    import merger_hash_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,

    input  logic            trl_valid,
    output logic            trl_ready,
    input  logic [1:0]      trl_conn,
    input  logic [15:0]     trl_seq,
    input  logic [15:0]     trl_length,
    input  logic [15:0]     trl_flags,
    input  logic [127:0]    trl_tag,
    input  logic [63:0]     trl_first_id,
    input  logic [63:0]     trl_last_id,

    output logic            dsc_valid,
    input  logic            dsc_ready,
    output logic [511:0]    dsc_beat,
    output logic            dsc_message,
    output logic [1:0]      dsc_tid,

    input  logic            reg_valid,
    input  logic            reg_write,
    input  logic [11:0]     reg_addr,
    input  logic [31:0]     reg_wdata,
    output logic [31:0]     reg_rdata
);

    typedef struct packed {
        logic [1:0]     conn;
        logic [15:0]    seq;
        logic [15:0]    length;
        logic [15:0]    flags;
        logic [127:0]   tag;
        logic [63:0]    first_id;
        logic [63:0]    last_id;
    } trailer_t;

    typedef enum logic [4:0] {
        F_IDLE,
        F_WALK_READ,
        F_WALK_WAIT,
        F_WALK_CHECK,
        F_WALK_PROC,
        F_PASS_END,
        F_TAIL_READ,
        F_PARK_WRITE,
        F_PARK_TAIL,
        F_FINAL,
        F_QUIET,
        F_TIMEOUT_READ,
        F_TIMEOUT_WAIT,
        F_TIMEOUT_CHECK,
        F_MOVE_DRAIN,
        F_MOVE_SCAN,
        F_MOVE_CHECK,
        F_MOVE_PROBE,
        F_MOVE_PROBE_WAIT,
        F_MOVE_PROBE_CHECK,
        F_MOVE_LOAD,
        F_MOVE_LOAD_WAIT,
        F_MOVE_TAKE,
        F_MOVE_FOLLOW,
        F_MOVE_FOLLOW_WAIT,
        F_MOVE_SWAP,
        F_MOVE_DONE
    } fsm_e;

    typedef enum logic {
        W_DROP,
        W_RELEASE
    } walk_e;

    // Registers and counters
    logic                       enable;
    logic [31:0]                park_timeout;
    logic [31:0]                snapshot_limit;
    logic                       host_pending;
    logic [2:0]                 host_kind;
    logic                       host_book;
    logic [127:0]               host_tag;
    logic [63:0]                host_id;
    logic [7:0]                 host_bucket;
    logic                       host_taken;
    logic                       host_done;
    logic [3:0]                 host_result;
    logic [9:0]                 host_slot;
    logic [7:0]                 count_events;
    logic [7:0]                 disp_read_bucket;
    logic [15:0][11:0]          disp_read_parts;
    logic                       host_disp_write;
    logic [7:0]                 host_disp_bucket;
    logic [11:0]                host_disp_entry;

    merger_regs u_regs (
        .clk               (clk),
        .rst_n             (rst_n),
        .reg_valid         (reg_valid),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .disp_read_bucket  (disp_read_bucket),
        .disp_read_parts   (disp_read_parts),
        .disp_write_valid  (host_disp_write),
        .disp_write_bucket (host_disp_bucket),
        .disp_write_entry  (host_disp_entry),
        .enable            (enable),
        .park_timeout      (park_timeout),
        .snapshot_limit    (snapshot_limit),
        .op_pending        (host_pending),
        .op_kind           (host_kind),
        .op_book           (host_book),
        .op_tag            (host_tag),
        .op_id             (host_id),
        .op_bucket         (host_bucket),
        .op_taken          (host_taken),
        .op_done           (host_done),
        .op_result         (host_result),
        .op_slot           (host_slot),
        .count_events      (count_events)
    );

    // Cycle counter for deadlines
    logic [DEADLINE_BITS-1:0] now;
    logic [DEADLINE_BITS-1:0] deadline;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            now <= '0;
        end else begin
            now <= now + 1'b1;
        end
    end

    // The deadline is formed two cycles ahead in two halves with a registered carry, so that
    // the sum stays out of the park writes and no 48-bit carry chain fills a cycle
    logic [31:0] deadline_timeout;
    logic [24:0] deadline_low;
    logic [23:0] deadline_now_high;
    logic [7:0]  deadline_timeout_high;

    // Copy the timeout register next to the adder, because the register block is placed far
    // from it, so a new timeout takes effect one cycle later.
    always_ff @(posedge clk) begin
        deadline_timeout <= park_timeout;
        deadline_low <= 25'(now[23:0]) + 25'(deadline_timeout[23:0]) + 25'd2;
        deadline_now_high <= now[47:24];
        deadline_timeout_high <= deadline_timeout[31:24];
        deadline <= {deadline_now_high + 24'(deadline_timeout_high) + 24'(deadline_low[24]),
                     deadline_low[23:0]};
    end

    // Table clear after reset
    logic       init_active;
    logic [7:0] init_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_row <= '0;
        end else if (init_active) begin
            init_row <= init_row + 8'd1;
            if (init_row == 8'd255) begin
                init_active <= 1'b0;
            end
        end
    end

    // Trailer input buffer, two entries
    trailer_t   trl_in;
    trailer_t   r0_data;
    trailer_t   r0_spare_data;
    logic       r0_valid;
    logic       r0_spare_valid;
    logic       r0_push;
    logic       r0_fill;
    logic       inject_trailer;
    logic       r0_pop;
    logic       r0_load;
    logic       r0_spare_load;
    logic       r0_clk;
    logic       r0_spare_clk;

    assign trl_in = '{conn: trl_conn, seq: trl_seq, length: trl_length, flags: trl_flags,
                      tag: trl_tag, first_id: trl_first_id, last_id: trl_last_id};
    assign trl_ready = !r0_spare_valid && !init_active;
    assign r0_push = trl_valid && trl_ready;
    assign r0_fill = r0_push && !(inject_trailer && !r0_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r0_valid <= 1'b0;
            r0_spare_valid <= 1'b0;
        end else begin
            case ({r0_fill, r0_pop})
                2'b10: begin
                    if (r0_valid) begin
                        r0_spare_valid <= 1'b1;
                    end else begin
                        r0_valid <= 1'b1;
                    end
                end
                2'b01: begin
                    r0_valid <= r0_spare_valid;
                    r0_spare_valid <= 1'b0;
                end
                default: ;
            endcase
        end
    end

    assign r0_load = r0_pop || (r0_fill && !r0_valid);
    assign r0_spare_load = r0_fill && r0_valid && (!r0_pop || r0_spare_valid);

    clock_gate u_gate_r0 (
        .clk       (clk),
        .enable    (r0_load),
        .test_mode (test_mode),
        .gclk      (r0_clk)
    );

    clock_gate u_gate_r0_spare (
        .clk       (clk),
        .enable    (r0_spare_load),
        .test_mode (test_mode),
        .gclk      (r0_spare_clk)
    );

    always_ff @(posedge r0_clk) begin
        r0_data <= (r0_pop && r0_spare_valid) ? r0_spare_data : trl_in;
    end

    always_ff @(posedge r0_spare_clk) begin
        r0_spare_data <= trl_in;
    end

    // Pipeline stage registers
    logic           r1_valid;
    op_t            r1_op;
    logic [H1_BITS-1:0]                     r1_h1;
    logic [H2_FUNCTIONS-1:0][H2_BITS-1:0]   r1_h2;
    logic           r2_valid;
    op_t            r2_op;
    logic           r3_valid;
    op_t            r3_op;
    logic           r3_fresh;
    logic [127:0]   r3_hold_tag;
    state_word_t    r3_hold_word;
    logic           r4_valid;
    op_t            r4_op;
    logic [63:0]    r4_first_less;
    state_word_t    cur;
    logic [127:0]   cur_tag;
    logic           cur_key_match;
    logic           r5_valid;
    event_t         r5_ev;
    logic           r5_written;
    logic           r1_clk;
    logic           r2_clk;
    logic           r3_clk;
    logic           hold_clk;
    logic           r4_clk;
    logic           r5_clk;
    logic           h0_clk;

    logic           r1_advance;
    logic           r2_advance;
    logic           r3_advance;
    logic           r4_retire;
    logic           r1_accept;
    logic           r2_accept;
    logic           r3_accept;
    logic           r4_accept;
    logic           r5_accept;
    logic           r5_leave;
    logic           r4_ev_valid;
    event_t         r4_ev;

    // Table memories, four banks of tag and state words
    logic [3:0]         table_ce;
    logic [3:0]         table_we;
    logic [7:0]         table_addr [4];
    logic [127:0]       table_tag_wdata [4];
    logic [127:0]       table_state_wdata [4];
    logic [127:0]       table_tag_rdata [4];
    logic [127:0]       table_state_rdata [4];
    logic [1:0]         table_read_bank;
    logic [127:0]       read_tag;
    state_word_t        read_word;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        sram_256x128 u_tag (
            .clk   (clk),
            .ce    (table_ce[bank]),
            .we    (table_we[bank]),
            .addr  (table_addr[bank]),
            .wdata (table_tag_wdata[bank]),
            .rdata (table_tag_rdata[bank])
        );

        sram_256x128 u_state (
            .clk   (clk),
            .ce    (table_ce[bank]),
            .we    (table_we[bank]),
            .addr  (table_addr[bank]),
            .wdata (table_state_wdata[bank]),
            .rdata (table_state_rdata[bank])
        );
    end

    assign read_tag = table_tag_rdata[table_read_bank];
    assign read_word = state_word_t'(table_state_rdata[table_read_bank]);

    // Injection into the hash stage
    logic           timeout_valid;
    logic           timeout_book;
    logic [7:0]     timeout_index;
    logic [9:0]     timeout_slot;
    logic           timeout_busy;
    logic           move_busy;
    logic           move_ce;
    logic           move_we;
    logic           pick_timeout;
    logic           pick_host;
    logic           pick_trailer;
    logic           inject_timeout;
    logic           inject_host;
    op_t            inject_op;
    trailer_t       trailer;
    dsc_flags_t     trailer_flags;
    logic [3:0]     trailer_verdict;

    // The source is chosen from registers and trl_valid alone, so that the hash does not wait
    // for the stalls
    assign r1_accept = !r1_valid || r1_advance;
    assign pick_timeout = !init_active && !move_busy && timeout_valid && !timeout_busy;
    assign pick_host = !init_active && !move_busy && !pick_timeout && host_pending;
    assign pick_trailer = !init_active && !move_busy && !pick_timeout && !host_pending
                          && (r0_valid || (r0_push && !reg_valid));
    assign inject_timeout = r1_accept && pick_timeout;
    assign inject_host = r1_accept && pick_host;
    assign inject_trailer = r1_accept && pick_trailer;
    assign r0_pop = inject_trailer && r0_valid;
    assign host_taken = inject_host;

    // An empty buffer lets the trailer through to the hash in the cycle it arrives. It waits
    // in the buffer during a register access, so that a host operation started in that cycle
    // still goes first.
    assign trailer = r0_valid ? r0_data : trl_in;
    assign trailer_flags = '{control_opcode: trailer.flags[3:2], aborted: trailer.flags[0],
                             name_valid: trailer.flags[5], ids_valid: trailer.flags[4]};

    always_comb begin
        if (!enable) begin
            trailer_verdict = V_UNKNOWN;
        end else if (trailer.flags[0]) begin
            trailer_verdict = V_ABORTED;
        end else if (trailer.flags[1]) begin
            trailer_verdict = V_CONTROL;
        end else if (!trailer.flags[4] || !trailer.flags[5]) begin
            trailer_verdict = V_UNKNOWN;
        end else begin
            trailer_verdict = V_APPLY;
        end
    end

    always_comb begin
        inject_op = '0;
        if (pick_timeout) begin
            inject_op.kind = OP_TIMEOUT;
            inject_op.lookup = 1'b1;
            inject_op.book = timeout_book;
            inject_op.record = timeout_index;
            inject_op.slot = timeout_slot;
        end else if (pick_host) begin
            inject_op.kind = op_kind_e'(host_kind);
            inject_op.lookup = host_kind != OP_MOVE;
            inject_op.book = host_book;
            inject_op.tag = host_tag;
            inject_op.first_id = host_id;
            inject_op.record = host_bucket;
        end else begin
            inject_op.kind = OP_MESSAGE;
            inject_op.lookup = enable && !trailer.flags[0] && !trailer.flags[1]
                               && trailer.flags[4] && trailer.flags[5];
            inject_op.verdict = trailer_verdict;
            inject_op.book = trailer.conn[1];
            inject_op.tag = trailer.tag;
            inject_op.first_id = trailer.first_id;
            inject_op.last_id = trailer.last_id;
            inject_op.conn = trailer.conn;
            inject_op.seq = trailer.seq;
            inject_op.length = trailer.length;
            inject_op.flags = trailer_flags;
        end
    end

    // Hash, shared with the bucket scan of a move
    logic                                   move_hash_select;
    logic [KEY_BITS-1:0]                    move_key;
    logic [KEY_BITS-1:0]                    hash_key;
    logic                                   move_phase;
    logic [H1_BITS-1:0]                     hash_h1;
    logic [H2_FUNCTIONS-1:0][H2_BITS-1:0]   hash_h2;

    // A timeout carries its slot and needs no hash, so the key does not wait for its pick
    always_comb begin
        if (move_hash_select) begin
            hash_key = move_key;
        end else if (host_pending) begin
            hash_key = {host_book, host_tag};
        end else begin
            hash_key = {trailer.conn[1], trailer.tag};
        end
    end

    merger_hash u_hash (
        .key (hash_key),
        .h1  (hash_h1),
        .h2  (hash_h2)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r1_valid <= 1'b0;
        end else if (r1_accept) begin
            r1_valid <= pick_timeout || pick_host || pick_trailer;
        end
    end

    clock_gate u_gate_r1 (
        .clk       (clk),
        .enable    (r1_accept),
        .test_mode (test_mode),
        .gclk      (r1_clk)
    );

    always_ff @(posedge r1_clk) begin
        r1_op <= inject_op;
        r1_h1 <= hash_h1;
        r1_h2 <= hash_h2;
    end

    // Slot from the displacement entry
    logic [15:0][11:0] lookup_parts;
    logic           disp_register_read;
    logic           move_disp_write;
    logic [7:0]     move_disp_bucket;
    logic [11:0]    move_disp_entry;

    // Every register access takes the table's one read port for a cycle and holds the hash
    // stage. Decoding reads of the table alone would put the address decode in front of the
    // lookup's wide select.
    assign disp_register_read = reg_valid;
    assign disp_read_parts = lookup_parts;

    merger_displacement u_displacement (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .lookup_bucket (disp_register_read ? disp_read_bucket : r1_h1),
        .lookup_parts  (lookup_parts),
        .write_valid   (move_disp_write || host_disp_write),
        .write_bucket  (move_disp_write ? move_disp_bucket : host_disp_bucket),
        .write_entry   (move_disp_write ? move_disp_entry : host_disp_entry)
    );

    assign r2_accept = !r2_valid || r2_advance;
    assign r1_advance = r1_valid && r2_accept && !disp_register_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r2_valid <= 1'b0;
        end else if (r2_accept) begin
            r2_valid <= r1_advance;
        end
    end

    clock_gate u_gate_r2 (
        .clk       (clk),
        .enable    (r2_accept),
        .test_mode (test_mode),
        .gclk      (r2_clk)
    );

    // The displacement entry is registered in sixteen parts straight from the table read, and
    // the slot is formed behind the register. The wide select and the fanout of h1 fill the
    // stage alone.
    logic [15:0][11:0]                      r2_entry_parts;
    logic [11:0]                            r2_entry;
    logic [H2_FUNCTIONS-1:0][H2_BITS-1:0]   r2_h2;
    logic                                   r2_hashed;
    logic [9:0]                             r2_slot;

    // Home row of a message in its book's park buffer, carried in the record field
    logic [7:0] home_row;

    always_comb begin
        home_row = r1_h2[0][7:0];
        for (int place = 0; place < 8; place++) begin
            home_row = home_row ^ 8'({r1_op.first_id[8*place +: 8], r1_op.first_id[8*place +: 8]}
                                     >> (8 - place));
        end
    end

    always_ff @(posedge r2_clk) begin
        r2_op <= r1_op;
        if (r1_op.kind == OP_MESSAGE) begin
            r2_op.record <= home_row;
        end
        r2_entry_parts <= lookup_parts;
        r2_h2 <= r1_h2;
        r2_hashed <= r1_op.kind != OP_TIMEOUT;
    end

    always_comb begin
        r2_entry = '0;
        for (int part = 0; part < 16; part++) begin
            r2_entry = r2_entry | r2_entry_parts[part];
        end
    end
    assign r2_slot = r2_hashed ? r2_h2[r2_entry[11:10]] ^ r2_entry[9:0] : r2_op.slot;

    // Table read, unless the output stage writes the same bank in this cycle. A message reads
    // its home row beside it, unless the sequencer holds the park buffers' port.
    logic       r5_write_now;
    logic       r2_read;
    logic       r2_home;
    logic       r2_blocked;
    logic       home_read;
    logic       park_access;

    assign r5_write_now = r5_valid && r5_ev.write && !r5_written;
    assign r2_home = r2_op.lookup && r2_op.kind == OP_MESSAGE;
    assign r2_blocked = (r2_op.lookup && r5_write_now && r5_ev.slot[9:8] == r2_slot[9:8])
                        || (r2_home && park_access);
    assign r3_accept = !r3_valid || r3_advance;
    assign r2_advance = r2_valid && r3_accept && !r2_blocked;
    assign r2_read = r2_advance && r2_op.lookup;
    assign home_read = r2_advance && r2_home;

    logic           r3_home_fresh;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r3_valid <= 1'b0;
            r3_fresh <= 1'b0;
            r3_home_fresh <= 1'b0;
        end else begin
            if (r3_accept) begin
                r3_valid <= r2_advance;
            end
            r3_fresh <= r2_read || (move_ce && !move_we);
            r3_home_fresh <= home_read;
        end
    end

    clock_gate u_gate_r3 (
        .clk       (clk),
        .enable    (r3_accept),
        .test_mode (test_mode),
        .gclk      (r3_clk)
    );

    always_ff @(posedge r3_clk) begin
        r3_op <= r2_op;
        r3_op.slot <= r2_slot;
    end

    // Read data register. The table's read data enters a register through the bank select
    // alone, from the read port in the cycle after the read or from the hold register.
    logic           h0_valid;
    logic [9:0]     h0_slot;
    state_word_t    h0_word;
    logic [127:0]   h0_tag;
    logic           h1_valid;
    logic [9:0]     h1_slot;
    state_word_t    h1_word;
    logic [127:0]   h1_tag;
    logic           rc_valid;
    op_t            rc_op;
    state_word_t    rc_word;
    logic [127:0]   rc_tag;
    logic           rc_clk;
    logic           rc_accept;
    logic           rc_advance;

    clock_gate u_gate_hold (
        .clk       (clk),
        .enable    (r3_fresh),
        .test_mode (test_mode),
        .gclk      (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        r3_hold_word <= read_word;
        r3_hold_tag <= read_tag;
    end

    // Home record compare, straight from the park buffer's read data in the cycle after the
    // read. Only the result is held, as the data is lost once the port reads again.
    park_record_t   park_rdata;
    logic           r3_home_same;
    logic           r3_home_hold;
    logic           rc_home_same;

    assign r3_home_same = park_rdata.first_id == r3_op.first_id
                          && park_rdata.last_id == r3_op.last_id
                          && park_rdata.slot == r3_op.slot;

    always_ff @(posedge clk) begin
        if (r3_home_fresh) begin
            r3_home_hold <= r3_home_same;
        end
    end

    assign rc_accept = !rc_valid || rc_advance;
    assign r3_advance = r3_valid && rc_accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rc_valid <= 1'b0;
        end else if (rc_accept) begin
            rc_valid <= r3_valid;
        end
    end

    clock_gate u_gate_rc (
        .clk       (clk),
        .enable    (rc_accept),
        .test_mode (test_mode),
        .gclk      (rc_clk)
    );

    always_ff @(posedge rc_clk) begin
        rc_op <= r3_op;
        rc_word <= r3_fresh ? read_word : r3_hold_word;
        rc_tag <= r3_fresh ? read_tag : r3_hold_tag;
        rc_home_same <= r3_home_fresh ? r3_home_same : r3_home_hold;
    end

    // Tag compare with state forwarding. A later operation on the same slot takes the newest
    // state from the sequencer, the output stage or the last two writes, because its table read
    // was issued before those writes landed. Each operation writes the table at most once, so
    // two landed writes cover the ones between the read and the compare.
    logic [127:0]   r4_write_tag;
    logic [4:0]     source_slot;
    logic [4:0]     source_tag;
    logic [4:0]     source_pick;
    state_word_t    forward_word;
    logic [127:0]   forward_tag;
    logic           forward_match;


    assign source_slot[0] = r4_ev_valid && r4_ev.write && r4_ev.slot == rc_op.slot;
    assign source_slot[1] = r5_valid && r5_ev.write && r5_ev.slot == rc_op.slot;
    assign source_slot[2] = h0_valid && h0_slot == rc_op.slot;
    assign source_slot[3] = h1_valid && h1_slot == rc_op.slot;
    assign source_slot[4] = 1'b1;
    assign source_tag[0] = r4_write_tag == rc_op.tag;
    assign source_tag[1] = r5_ev.tag == rc_op.tag;
    assign source_tag[2] = h0_tag == rc_op.tag;
    assign source_tag[3] = h1_tag == rc_op.tag;
    assign source_tag[4] = rc_tag == rc_op.tag;

    always_comb begin
        source_pick = '0;
        for (int source = 4; source >= 0; source--) begin
            if (source_slot[source]) begin
                source_pick = 5'(1) << source;
            end
        end
        forward_word = rc_word;
        forward_tag = rc_tag;
        if (source_pick[0]) begin
            forward_word = r4_ev.word;
            forward_tag = r4_write_tag;
        end else if (source_pick[1]) begin
            forward_word = r5_ev.word;
            forward_tag = r5_ev.tag;
        end else if (source_pick[2]) begin
            forward_word = h0_word;
            forward_tag = h0_tag;
        end else if (source_pick[3]) begin
            forward_word = h1_word;
            forward_tag = h1_tag;
        end
        forward_match = |(source_pick & source_tag);
    end

    // Home record forwarding. A message's home row may be written by the two operations ahead
    // of it after its read, so the last two new records are compared as well, newest first. The
    // bitmap is read here too, since nothing sets or clears a record while an operation enters
    // the sequencer.
    logic           record_written [2];
    logic           record_written_book [2];
    logic [7:0]     record_written_row [2];
    logic [9:0]     record_written_slot [2];
    logic [63:0]    record_written_first [2];
    logic [63:0]    record_written_last [2];
    logic [1:0]     forward_row;
    logic [1:0]     forward_same;
    logic           home_same;
    logic           home_used;
    logic           home_taken;
    logic           home_match;

    always_comb begin
        for (int source = 0; source < 2; source++) begin
            forward_row[source] = record_written[source]
                                  && record_written_book[source] == rc_op.book
                                  && record_written_row[source] == rc_op.record;
            forward_same[source] = record_written_first[source] == rc_op.first_id
                                   && record_written_last[source] == rc_op.last_id
                                   && record_written_slot[source] == rc_op.slot;
        end
        if (forward_row[0]) begin
            home_same = forward_same[0];
        end else if (forward_row[1]) begin
            home_same = forward_same[1];
        end else begin
            home_same = rc_home_same;
        end
    end

    assign r4_accept = !r4_valid || r4_retire;
    assign rc_advance = rc_valid && r4_accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r4_valid <= 1'b0;
        end else if (r4_accept) begin
            r4_valid <= rc_valid;
        end
    end

    clock_gate u_gate_r4 (
        .clk       (clk),
        .enable    (r4_accept),
        .test_mode (test_mode),
        .gclk      (r4_clk)
    );

    always_ff @(posedge r4_clk) begin
        r4_op <= rc_op;
        r4_first_less <= rc_op.first_id - 64'd1;
        cur <= forward_word;
        cur_tag <= forward_tag;
        cur_key_match <= forward_match;
        r4_write_tag <= rc_op.kind == OP_INSERT ? rc_op.tag : forward_tag;
        home_taken <= home_used;
        home_match <= home_used && home_same;
    end

    // Sequencer: verdict of the operation in its first cycle
    logic           found;
    logic           stale;
    logic           in_order;
    logic           exact;
    logic [63:0]    cur_next;
    logic           fast;
    logic           fast_ev_valid;
    event_t         fast_ev;
    logic [3:0]     fast_result;
    state_word_t    fast_word;
    logic           fast_walk;
    logic           fast_lead;
    logic           fast_park;
    logic           fast_resync;
    logic           can_park;
    event_t         message_ev;

    assign found = cur_key_match && cur.state != ST_FREE && cur.book == r4_op.book;
    assign stale = r4_op.last_id <= cur.last;
    assign in_order = r4_op.first_id == '0 || r4_first_less <= cur.last;
    assign exact = r4_op.first_id != '0 && r4_first_less == cur.last;
    assign cur_next = cur.last + 64'd1;

    always_comb begin
        message_ev = '0;
        message_ev.desc = 1'b1;
        message_ev.message = 1'b1;
        message_ev.dtype = DT_MESSAGE;
        message_ev.conn = r4_op.conn;
        message_ev.tid = r4_op.conn;
        message_ev.flags = r4_op.flags;
        message_ev.seq = r4_op.seq;
        message_ev.length = r4_op.length;
        message_ev.first_id = r4_op.first_id;
        message_ev.last_id = r4_op.last_id;
        message_ev.tag = r4_op.tag;
    end

    always_comb begin
        fast = 1'b1;
        fast_walk = 1'b0;
        fast_lead = 1'b0;
        fast_park = 1'b0;
        fast_resync = 1'b0;
        fast_result = RES_OK;
        fast_word = cur;
        fast_ev = message_ev;
        fast_ev_valid = 1'b0;
        case (r4_op.kind)
            OP_MESSAGE: begin
                fast_ev_valid = 1'b1;
                if (!r4_op.lookup) begin
                    fast_ev.verdict = r4_op.verdict;
                end else if (!found) begin
                    fast_ev.verdict = V_UNKNOWN;
                end else begin
                    fast_ev.slot = r4_op.slot;
                    fast_ev.last_after = cur.last;
                    if (cur.state == ST_UNSYNCED) begin
                        fast_ev.verdict = V_UNSYNCED;
                    end else if (cur.state == ST_SYNCED && stale) begin
                        fast_ev.verdict = V_STALE;
                    end else if (cur.state == ST_SYNCED && in_order) begin
                        fast_ev.verdict = exact ? V_APPLY : V_TRIMMED;
                        fast_ev.apply_from = cur_next;
                        fast_ev.last_after = r4_op.last_id;
                        fast_word.last = r4_op.last_id;
                        fast_ev.word = fast_word;
                        if (cur.count != '0) begin
                            fast = 1'b0;
                            fast_walk = 1'b1;
                            fast_lead = 1'b1;
                        end else begin
                            fast_ev.write = 1'b1;
                        end
                    end else if (home_match) begin
                        fast_ev.verdict = V_DUPLICATE;
                    end else begin
                        fast = 1'b0;
                        fast_lead = 1'b1;
                        fast_park = can_park;
                        fast_resync = !can_park;
                        fast_ev.verdict = can_park ? V_WAIT : V_RESYNC;
                    end
                end
            end
            OP_INSERT: begin
                fast_ev = '0;
                fast_ev.slot = r4_op.slot;
                fast_ev.tag = r4_op.tag;
                if (cur.state != ST_FREE) begin
                    fast_result = RES_TAKEN;
                end else begin
                    fast_word = '0;
                    fast_word.state = ST_UNSYNCED;
                    fast_word.book = r4_op.book;
                    fast_ev.write = 1'b1;
                    fast_ev.word = fast_word;
                    fast_ev_valid = 1'b1;
                end
            end
            OP_REMOVE, OP_ARM, OP_SNAPSHOT: begin
                fast_ev = '0;
                fast_ev.slot = r4_op.slot;
                fast_ev.tag = cur_tag;
                if (!found) begin
                    fast_result = RES_NOT_FOUND;
                end else begin
                    if (r4_op.kind == OP_REMOVE) begin
                        fast_word = '0;
                    end else if (r4_op.kind == OP_ARM) begin
                        fast_word.state = ST_ARMED;
                    end else begin
                        fast_word.state = ST_SYNCED;
                        fast_word.last = r4_op.first_id;
                    end
                    fast_ev.write = 1'b1;
                    fast_ev.word = fast_word;
                    fast_ev_valid = 1'b1;
                    if (r4_op.kind != OP_ARM && cur.count != '0) begin
                        fast = 1'b0;
                        fast_walk = 1'b1;
                    end
                end
            end
            default: begin
                fast = 1'b0;
            end
        endcase
    end

    // Sequencer: operations that touch park records
    fsm_e           fsm;
    walk_e          walk_mode;
    logic           snapshot_mode;
    logic [7:0]     walk_index;
    logic [8:0]     walk_remaining;
    logic [63:0]    walk_last;
    logic [63:0]    walk_next;
    logic           walk_changed;
    logic [8:0]     walk_kept;
    logic [7:0]     walk_head;
    logic           prev_valid;
    logic [7:0]     prev_index;
    park_record_t   prev_record;
    logic [7:0]     prev_next;
    logic           prev_dirty;
    park_record_t   record;
    park_record_t   record_kept;
    state_word_t    work;
    logic [3:0]     fsm_result;
    logic [7:0]     alloc_slot;
    logic [7:0]     park_row;
    logic [8:0]     armed_count [2];
    logic [8:0]     armed_update;
    logic           armed_change;
    logic [1:0]     armed_below;

    logic           park_write;
    logic [7:0]     park_index;
    park_record_t   park_wdata;
    logic [7:0]     alloc_index;
    logic           alloc_available;
    logic           park_set;
    logic           park_clear;
    logic [7:0]     park_mark_index;
    logic           record_used;
    logic           timeout_ack;

    logic           walk_drop;
    logic           walk_release;
    logic           walk_removal;
    logic           walk_link;
    logic           walk_last_record;
    logic           timeout_live;
    logic [DEADLINE_BITS-1:0] overdue;
    event_t         record_ev;
    logic [63:0]    walk_next_source;

    // Record compares in 16-bit parts, registered as the record is read, so that the walk
    // decision only combines four parts
    logic [3:0]     last_less;
    logic [3:0]     last_equal;
    logic [3:0]     first_less;
    logic [3:0]     first_equal;
    logic           last_not_above;
    logic           first_not_above;

    always_comb begin
        last_not_above = 1'b1;
        first_not_above = 1'b1;
        for (int part = 0; part < 4; part++) begin
            last_not_above = last_less[part] || (last_equal[part] && last_not_above);
            first_not_above = first_less[part] || (first_equal[part] && first_not_above);
        end
    end

    assign walk_removal = walk_mode == W_DROP
                          || (walk_mode == W_RELEASE && (walk_drop || walk_release));
    assign walk_link = prev_valid && (prev_next != walk_index || prev_dirty);
    assign walk_last_record = walk_remaining == 9'd1;
    assign can_park = alloc_available && (cur.state != ST_ARMED || armed_below[r4_op.book]);

    // The limit compare is registered, with the count that the retiring operation leaves, so
    // that the next operation's park decision in its first cycle sees it.
    assign armed_change = r4_retire && r4_ev_valid && r4_ev.write;
    assign armed_update = armed_count[r4_op.book]
                          + ((r4_ev.word.state == ST_ARMED) ? r4_ev.word.count : 9'd0)
                          - ((cur.state == ST_ARMED) ? cur.count : 9'd0);

    always_ff @(posedge clk) begin
        for (int book = 0; book < 2; book++) begin
            if (armed_change && r4_op.book == 1'(book)) begin
                armed_below[book] <= {23'd0, armed_update} < snapshot_limit;
            end else begin
                armed_below[book] <= {23'd0, armed_count[book]} < snapshot_limit;
            end
        end
    end
    assign overdue = now - record.deadline;
    assign timeout_live = record_used && record.slot == r4_op.slot && record.timed
                          && !overdue[DEADLINE_BITS-1] && overdue != '0
                          && cur.state != ST_FREE && cur.count != '0;

    always_comb begin
        record_kept = record;
        if (snapshot_mode) begin
            record_kept.deadline = deadline;
            record_kept.timed = 1'b1;
        end
    end

    // Events that name a parked record
    always_comb begin
        record_ev = '0;
        record_ev.desc = 1'b1;
        record_ev.dtype = DT_DROP;
        record_ev.conn = record.conn;
        record_ev.tid = record.conn;
        record_ev.flags = '{control_opcode: 2'd0, aborted: 1'b0, name_valid: 1'b1,
                            ids_valid: 1'b1};
        record_ev.seq = record.seq;
        record_ev.length = record.length;
        record_ev.first_id = record.first_id;
        record_ev.last_id = record.last_id;
        record_ev.last_after = walk_last;
        record_ev.tag = cur_tag;
        record_ev.slot = r4_op.slot;
        if (fsm == F_TIMEOUT_CHECK) begin
            // The resync keeps the record's connection but leaves on the book's first tid
            record_ev.dtype = DT_RESYNC;
            record_ev.tid = {r4_op.book, 1'b0};
            record_ev.last_after = cur.last;
        end else if (walk_mode == W_RELEASE && walk_release) begin
            record_ev.dtype = DT_RELEASE;
            record_ev.apply_from = walk_next;
            record_ev.last_after = record.last_id;
        end
    end

    // Event presented to the output stage
    always_comb begin
        r4_ev_valid = 1'b0;
        r4_ev = fast_ev;
        case (fsm)
            F_IDLE: begin
                r4_ev_valid = r4_valid && ((fast && fast_ev_valid) || fast_lead);
            end
            F_WALK_PROC: begin
                r4_ev = record_ev;
                r4_ev_valid = walk_removal;
            end
            F_TIMEOUT_CHECK: begin
                r4_ev = record_ev;
                r4_ev_valid = timeout_live;
            end
            F_FINAL: begin
                r4_ev = '0;
                r4_ev.slot = r4_op.slot;
                r4_ev.tag = cur_tag;
                r4_ev.write = 1'b1;
                r4_ev.word = work;
                r4_ev_valid = 1'b1;
            end
            default: ;
        endcase
    end

    always_comb begin
        r4_retire = 1'b0;
        case (fsm)
            F_IDLE:  r4_retire = r4_valid && fast && (!fast_ev_valid || r5_accept);
            F_FINAL: r4_retire = r5_accept;
            F_QUIET: r4_retire = 1'b1;
            default: ;
        endcase
    end

    // Park buffer port
    assign park_row = home_taken ? alloc_index : r4_op.record;

    always_comb begin
        park_access = 1'b0;
        park_write = 1'b0;
        park_index = walk_index;
        park_wdata = prev_record;
        park_set = 1'b0;
        park_clear = 1'b0;
        park_mark_index = walk_index;
        case (fsm)
            F_WALK_READ: begin
                park_access = 1'b1;
            end
            F_WALK_PROC: begin
                if (walk_removal) begin
                    park_clear = r5_accept;
                end else if (walk_mode == W_RELEASE && walk_link) begin
                    park_access = 1'b1;
                    park_write = 1'b1;
                    park_index = prev_index;
                    park_wdata.next = walk_index;
                end
            end
            F_PASS_END: begin
                park_access = prev_valid && prev_dirty;
                park_write = 1'b1;
                park_index = prev_index;
            end
            F_TAIL_READ: begin
                park_access = 1'b1;
                park_index = cur.tail;
            end
            F_PARK_WRITE: begin
                park_access = 1'b1;
                park_write = 1'b1;
                park_set = 1'b1;
                park_mark_index = park_row;
                park_index = park_row;
                park_wdata = '0;
                park_wdata.first_id = r4_op.first_id;
                park_wdata.last_id = r4_op.last_id;
                park_wdata.seq = r4_op.seq;
                park_wdata.length = r4_op.length;
                park_wdata.conn = r4_op.conn;
                park_wdata.slot = r4_op.slot;
                park_wdata.deadline = deadline;
                park_wdata.timed = cur.state == ST_SYNCED;
            end
            F_PARK_TAIL: begin
                park_access = 1'b1;
                park_write = 1'b1;
                park_index = cur.tail;
                park_wdata = record;
                park_wdata.next = alloc_slot;
            end
            F_TIMEOUT_READ: begin
                park_access = 1'b1;
                park_index = r4_op.record;
            end
            default: ;
        endcase
    end

    merger_park u_park (
        .clk             (clk),
        .rst_n           (rst_n),
        .now             (now),
        .access_valid    (park_access),
        .access_write    (park_write),
        .access_book     (r4_op.book),
        .access_index    (park_index),
        .access_wdata    (park_wdata),
        .access_rdata    (park_rdata),
        .home_valid      (home_read),
        .home_book       (r2_op.book),
        .home_index      (r2_op.record),
        .home_query_book (rc_op.book),
        .home_query_index(rc_op.record),
        .home_used       (home_used),
        .alloc_book      (r4_op.book),
        .alloc_index     (alloc_index),
        .alloc_available (alloc_available),
        .set_valid       (park_set),
        .clear_valid     (park_clear),
        .mark_book       (r4_op.book),
        .mark_index      (park_mark_index),
        .query_book      (r4_op.book),
        .query_index     (r4_op.record),
        .query_used      (record_used),
        .scan_enable     (!timeout_busy),
        .timeout_valid   (timeout_valid),
        .timeout_book    (timeout_book),
        .timeout_index   (timeout_index),
        .timeout_slot    (timeout_slot),
        .timeout_ack     (timeout_ack)
    );

    assign timeout_ack = inject_timeout;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timeout_busy <= 1'b0;
        end else if (inject_timeout) begin
            timeout_busy <= 1'b1;
        end else if (r4_retire && r4_op.kind == OP_TIMEOUT) begin
            timeout_busy <= 1'b0;
        end
    end

    // Bucket move state. The scan reads every slot, and each key is hashed from the read data
    // register one cycle after its read. Only the slots of the collected names are kept; their
    // tag and state are read again from the table when they are relocated.
    logic [10:0]    move_issue;
    logic           move_data_valid;
    logic [9:0]     move_data_slot;
    logic           move_hold_valid;
    logic [9:0]     move_hold_slot;
    logic           move_check_valid;
    logic [9:0]     move_check_slot;
    inst_state_e    move_check_state;
    logic           move_check_parked;
    logic [H1_BITS-1:0] move_check_h1;
    logic [H2_FUNCTIONS-1:0][H2_BITS-1:0] move_check_h2;
    logic [3:0]     move_names;
    logic           move_parked;
    logic [3:0]     move_index;
    logic [9:0]     move_old [8];
    logic [9:0]     move_new [8];
    logic [7:0]     move_live;
    logic [7:0]     move_done;
    logic           move_collect;
    logic           move_pair_clash;
    logic           move_in_old;
    logic [9:0]     move_new_slot;
    logic [9:0]     move_slot;
    logic [127:0]   move_tag_wdata;
    state_word_t    move_state_wdata;
    logic [7:0]     move_bucket;
    logic [11:0]    move_entry;
    logic [7:0]     move_waiting;
    logic [2:0]     move_first;
    logic [7:0]     move_chain;
    logic           move_follow;
    logic [2:0]     move_next;
    logic [2:0]     move_carry;
    logic [9:0]     carry_slot;
    logic [127:0]   carry_tag;
    logic           carry_book;
    inst_state_e    carry_state;
    logic [63:0]    carry_last;

    assign move_bucket = r4_op.record;
    assign move_entry = r4_op.first_id[11:0];
    assign move_key = {r3_hold_word.book, r3_hold_tag};
    assign move_hash_select = fsm == F_MOVE_SCAN;
    assign move_new_slot = move_check_h2[move_entry[11:10]] ^ move_entry[9:0];
    assign move_collect = move_check_valid && move_check_state != ST_FREE
                          && move_check_h1 == move_bucket;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            move_busy <= 1'b0;
        end else if (inject_host && host_kind == OP_MOVE) begin
            move_busy <= 1'b1;
        end else if (r4_retire && r4_op.kind == OP_MOVE) begin
            move_busy <= 1'b0;
        end
    end

    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            move_live[entry] = 4'(entry) < move_names;
        end
        move_pair_clash = 1'b0;
        for (int first = 0; first < 8; first++) begin
            for (int second = first + 1; second < 8; second++) begin
                if (move_live[second] && move_new[first] == move_new[second]) begin
                    move_pair_clash = 1'b1;
                end
            end
        end
        move_in_old = 1'b0;
        for (int entry = 0; entry < 8; entry++) begin
            if (move_live[entry] && move_old[entry] == move_new[move_index[2:0]]) begin
                move_in_old = 1'b1;
            end
        end
    end

    // Relocation order. A name is read into the carry register and written to its new slot,
    // but a new slot that still holds a name of the bucket is read first, and that name is
    // carried on. Chains and cycles of slots are so moved without a buffer of names.
    always_comb begin
        move_waiting = move_live & ~move_done;
        move_first = '0;
        for (int entry = 7; entry >= 0; entry--) begin
            if (move_waiting[entry]) begin
                move_first = 3'(entry);
            end
        end
        for (int entry = 0; entry < 8; entry++) begin
            move_chain[entry] = move_waiting[entry] && move_old[entry] == carry_slot;
        end
        move_follow = move_chain != '0;
        move_next = '0;
        for (int entry = 7; entry >= 0; entry--) begin
            if (move_chain[entry]) begin
                move_next = 3'(entry);
            end
        end
    end

    always_comb begin
        move_ce = 1'b0;
        move_we = 1'b0;
        move_slot = move_issue[9:0];
        move_tag_wdata = '0;
        move_state_wdata = '0;
        case (fsm)
            F_MOVE_SCAN: begin
                move_ce = !move_issue[10];
            end
            F_MOVE_PROBE: begin
                move_ce = move_index < move_names && !move_in_old;
                move_slot = move_new[move_index[2:0]];
            end
            F_MOVE_LOAD: begin
                move_ce = 1'b1;
                move_slot = move_old[move_first];
            end
            F_MOVE_TAKE: begin
                move_ce = 1'b1;
                move_we = 1'b1;
                move_slot = move_old[move_carry];
            end
            F_MOVE_FOLLOW, F_MOVE_SWAP: begin
                move_ce = 1'b1;
                move_we = fsm == F_MOVE_SWAP || !move_follow;
                move_slot = carry_slot;
                move_tag_wdata = carry_tag;
                move_state_wdata = '{spare: '0, tail: '0, head: '0, count: '0, book: carry_book,
                                     state: carry_state, last: carry_last};
            end
            default: ;
        endcase
    end

    assign move_disp_write = fsm == F_MOVE_DONE;
    assign move_disp_bucket = move_bucket;
    assign move_disp_entry = move_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            move_data_valid <= 1'b0;
            move_hold_valid <= 1'b0;
            move_check_valid <= 1'b0;
        end else begin
            move_data_valid <= fsm == F_MOVE_SCAN && move_ce;
            move_hold_valid <= move_data_valid;
            move_check_valid <= move_hold_valid;
        end
    end

    always_ff @(posedge clk) begin
        move_data_slot <= move_issue[9:0];
        move_hold_slot <= move_data_slot;
        if (move_hold_valid) begin
            move_check_slot <= move_hold_slot;
            move_check_state <= r3_hold_word.state;
            move_check_parked <= r3_hold_word.count != '0;
            move_check_h1 <= hash_h1;
            move_check_h2 <= hash_h2;
        end
    end

    // Carried name
    always_ff @(posedge clk) begin
        if (fsm == F_MOVE_LOAD) begin
            move_carry <= move_first;
        end else if (fsm == F_MOVE_FOLLOW) begin
            move_carry <= move_next;
        end
        if (fsm == F_MOVE_TAKE || fsm == F_MOVE_SWAP) begin
            carry_slot <= move_new[move_carry];
            carry_tag <= r3_hold_tag;
            carry_book <= r3_hold_word.book;
            carry_state <= r3_hold_word.state;
            carry_last <= r3_hold_word.last;
        end
    end

    // Slots of the moved names, each entry loaded once through its own clock gate
    for (genvar entry = 0; entry < 8; entry++) begin : g_move_entry
        logic entry_load;
        logic entry_clk;
        logic [9:0] old_slot;
        logic [9:0] new_slot;

        assign entry_load = move_collect && move_names == 4'(entry);

        clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_load),
            .test_mode (test_mode),
            .gclk      (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            old_slot <= move_check_slot;
            new_slot <= move_new_slot;
        end

        assign move_old[entry] = old_slot;
        assign move_new[entry] = new_slot;
    end

    // Table ports: clear after reset, bucket move, or the pipeline. The move owns the ports for
    // all of its states, because the pipeline is empty then, and the select so comes from the
    // state alone. A pipeline read leaves r2_blocked out of the chip enable, because a
    // blocked read targets the bank that the output stage writes and whose enable is already
    // set. The read bank is loaded in every cycle, because the read data is used only after a
    // read.
    assign move_phase = fsm inside {F_MOVE_SCAN, F_MOVE_CHECK, F_MOVE_PROBE, F_MOVE_PROBE_WAIT,
                                    F_MOVE_PROBE_CHECK, F_MOVE_LOAD, F_MOVE_LOAD_WAIT,
                                    F_MOVE_TAKE, F_MOVE_FOLLOW, F_MOVE_FOLLOW_WAIT, F_MOVE_SWAP,
                                    F_MOVE_DONE};

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            table_ce[bank] = 1'b0;
            table_we[bank] = 1'b0;
            table_addr[bank] = r2_slot[7:0];
            table_tag_wdata[bank] = r5_ev.tag;
            table_state_wdata[bank] = r5_ev.word;
            if (init_active) begin
                table_ce[bank] = 1'b1;
                table_we[bank] = 1'b1;
                table_addr[bank] = init_row;
                table_tag_wdata[bank] = '0;
                table_state_wdata[bank] = '0;
            end else if (move_phase) begin
                table_ce[bank] = move_ce && move_slot[9:8] == 2'(bank);
                table_we[bank] = move_we;
                table_addr[bank] = move_slot[7:0];
                table_tag_wdata[bank] = move_tag_wdata;
                table_state_wdata[bank] = move_state_wdata;
            end else if (r5_write_now && r5_ev.slot[9:8] == 2'(bank)) begin
                table_ce[bank] = 1'b1;
                table_we[bank] = 1'b1;
                table_addr[bank] = r5_ev.slot[7:0];
            end else if (r2_valid && r3_accept && r2_op.lookup && r2_slot[9:8] == 2'(bank)) begin
                table_ce[bank] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_read_bank <= '0;
        end else if (move_ce && !move_we) begin
            table_read_bank <= move_slot[9:8];
        end else begin
            table_read_bank <= r2_slot[9:8];
        end
    end

    // Sequencer state machine
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fsm <= F_IDLE;
            armed_count[0] <= '0;
            armed_count[1] <= '0;
        end else begin
            if (armed_change) begin
                armed_count[r4_op.book] <= armed_update;
            end
            case (fsm)
                F_IDLE: begin
                    if (r4_valid && !fast) begin
                        case (r4_op.kind)
                            OP_MESSAGE: begin
                                if (r5_accept && fast_park) begin
                                    fsm <= cur.count != '0 ? F_TAIL_READ : F_PARK_WRITE;
                                end else if (r5_accept) begin
                                    fsm <= cur.count != '0 ? F_WALK_READ : F_FINAL;
                                end
                            end
                            OP_MOVE:    fsm <= F_MOVE_DRAIN;
                            OP_TIMEOUT: fsm <= F_TIMEOUT_READ;
                            default:    fsm <= F_WALK_READ;
                        endcase
                    end
                end
                F_WALK_READ: begin
                    fsm <= F_WALK_WAIT;
                end
                F_WALK_WAIT: begin
                    fsm <= F_WALK_CHECK;
                end
                F_WALK_CHECK: begin
                    fsm <= F_WALK_PROC;
                end
                F_WALK_PROC: begin
                    if (!r4_ev_valid || r5_accept) begin
                        if (walk_last_record) begin
                            fsm <= walk_mode == W_DROP ? F_FINAL : F_PASS_END;
                        end else begin
                            fsm <= F_WALK_READ;
                        end
                    end
                end
                F_PASS_END: begin
                    if (walk_changed && walk_kept != '0) begin
                        fsm <= F_WALK_READ;
                    end else begin
                        fsm <= F_FINAL;
                    end
                end
                F_TAIL_READ: begin
                    fsm <= F_PARK_WRITE;
                end
                F_PARK_WRITE: begin
                    fsm <= cur.count != '0 ? F_PARK_TAIL : F_FINAL;
                end
                F_PARK_TAIL: begin
                    fsm <= F_FINAL;
                end
                F_FINAL: begin
                    if (r4_retire) begin
                        fsm <= F_IDLE;
                    end
                end
                F_QUIET: begin
                    fsm <= F_IDLE;
                end
                F_TIMEOUT_READ: begin
                    fsm <= F_TIMEOUT_WAIT;
                end
                F_TIMEOUT_WAIT: begin
                    fsm <= F_TIMEOUT_CHECK;
                end
                F_TIMEOUT_CHECK: begin
                    if (!timeout_live) begin
                        fsm <= F_QUIET;
                    end else if (r5_accept) begin
                        fsm <= F_WALK_READ;
                    end
                end
                F_MOVE_DRAIN: begin
                    if (!r5_valid) begin
                        fsm <= F_MOVE_SCAN;
                    end
                end
                F_MOVE_SCAN: begin
                    if (move_issue[10] && !move_data_valid && !move_hold_valid
                        && !move_check_valid) begin
                        fsm <= F_MOVE_CHECK;
                    end
                end
                F_MOVE_CHECK: begin
                    if (move_parked || move_names > 4'd8 || move_pair_clash) begin
                        fsm <= F_QUIET;
                    end else begin
                        fsm <= F_MOVE_PROBE;
                    end
                end
                F_MOVE_PROBE: begin
                    if (move_index >= move_names) begin
                        fsm <= move_names == '0 ? F_MOVE_DONE : F_MOVE_LOAD;
                    end else if (!move_in_old) begin
                        fsm <= F_MOVE_PROBE_WAIT;
                    end
                end
                F_MOVE_PROBE_WAIT: begin
                    fsm <= F_MOVE_PROBE_CHECK;
                end
                F_MOVE_PROBE_CHECK: begin
                    fsm <= r3_hold_word.state != ST_FREE ? F_QUIET : F_MOVE_PROBE;
                end
                F_MOVE_LOAD: begin
                    fsm <= F_MOVE_LOAD_WAIT;
                end
                F_MOVE_LOAD_WAIT: begin
                    fsm <= F_MOVE_TAKE;
                end
                F_MOVE_TAKE: begin
                    fsm <= F_MOVE_FOLLOW;
                end
                F_MOVE_FOLLOW: begin
                    if (move_follow) begin
                        fsm <= F_MOVE_FOLLOW_WAIT;
                    end else begin
                        fsm <= move_waiting == '0 ? F_MOVE_DONE : F_MOVE_LOAD;
                    end
                end
                F_MOVE_FOLLOW_WAIT: begin
                    fsm <= F_MOVE_SWAP;
                end
                F_MOVE_SWAP: begin
                    fsm <= F_MOVE_FOLLOW;
                end
                F_MOVE_DONE: begin
                    fsm <= F_QUIET;
                end
                default: begin
                    fsm <= F_IDLE;
                end
            endcase
        end
    end

    // Sequencer working registers
    always_comb begin
        walk_next_source = record.last_id;
        if (fsm == F_IDLE) begin
            if (r4_op.kind == OP_SNAPSHOT) begin
                walk_next_source = r4_op.first_id;
            end else if (fast_walk && r4_op.kind == OP_MESSAGE) begin
                walk_next_source = r4_op.last_id;
            end else begin
                walk_next_source = cur.last;
            end
        end
    end

    always_ff @(posedge clk) begin
        case (fsm)
            F_IDLE: begin
                work <= fast_word;
                fsm_result <= RES_OK;
                snapshot_mode <= r4_op.kind == OP_SNAPSHOT;
                walk_mode <= fast_walk && r4_op.kind != OP_REMOVE ? W_RELEASE : W_DROP;
                walk_index <= cur.head;
                walk_remaining <= cur.count;
                walk_last <= walk_next_source;
                walk_next <= (r4_op.kind == OP_SNAPSHOT ? r4_op.first_id : r4_op.last_id) + 64'd1;
                walk_changed <= 1'b0;
                walk_kept <= '0;
                walk_head <= cur.head;
                prev_valid <= 1'b0;
                prev_dirty <= 1'b0;
                move_issue <= '0;
                move_names <= '0;
                move_parked <= 1'b0;
                move_index <= '0;
                move_done <= '0;
                if (r4_op.kind == OP_TIMEOUT || fast_resync) begin
                    work.state <= ST_UNSYNCED;
                    work.count <= '0;
                end
            end
            F_WALK_WAIT: begin
                record <= park_rdata;
                for (int part = 0; part < 4; part++) begin
                    last_less[part] <= park_rdata.last_id[part*16 +: 16]
                                       < walk_last[part*16 +: 16];
                    last_equal[part] <= park_rdata.last_id[part*16 +: 16]
                                        == walk_last[part*16 +: 16];
                    first_less[part] <= park_rdata.first_id[part*16 +: 16]
                                        < walk_next[part*16 +: 16];
                    first_equal[part] <= park_rdata.first_id[part*16 +: 16]
                                         == walk_next[part*16 +: 16];
                end
            end
            F_WALK_CHECK: begin
                walk_drop <= last_not_above;
                walk_release <= !last_not_above && first_not_above;
            end
            F_TIMEOUT_WAIT: begin
                record <= park_rdata;
            end
            F_WALK_PROC: begin
                if (walk_mode == W_DROP) begin
                    if (r5_accept) begin
                        walk_index <= record.next;
                        walk_remaining <= walk_remaining - 9'd1;
                    end
                end else if (walk_drop || walk_release) begin
                    if (r5_accept) begin
                        walk_index <= record.next;
                        walk_remaining <= walk_remaining - 9'd1;
                        if (walk_release) begin
                            walk_last <= record.last_id;
                            walk_next <= record.last_id + 64'd1;
                            walk_changed <= 1'b1;
                        end
                    end
                end else begin
                    walk_index <= record.next;
                    walk_remaining <= walk_remaining - 9'd1;
                    walk_kept <= walk_kept + 9'd1;
                    if (!prev_valid) begin
                        walk_head <= walk_index;
                    end
                    prev_valid <= 1'b1;
                    prev_index <= walk_index;
                    prev_record <= record_kept;
                    prev_next <= record.next;
                    prev_dirty <= snapshot_mode;
                end
            end
            F_PASS_END: begin
                if (walk_changed && walk_kept != '0) begin
                    walk_index <= walk_head;
                    walk_remaining <= walk_kept;
                    walk_kept <= '0;
                    walk_changed <= 1'b0;
                    prev_valid <= 1'b0;
                    prev_dirty <= 1'b0;
                end else begin
                    work.last <= walk_last;
                    work.count <= walk_kept;
                    work.head <= walk_head;
                    work.tail <= prev_index;
                end
            end
            F_PARK_WRITE: begin
                record <= park_rdata;
                alloc_slot <= park_row;
                work.count <= cur.count + 9'd1;
                work.tail <= park_row;
                if (cur.count == '0) begin
                    work.head <= park_row;
                end
            end
            F_TIMEOUT_CHECK: begin
                walk_mode <= W_DROP;
                walk_last <= cur.last;
            end
            F_MOVE_SCAN: begin
                if (move_ce) begin
                    move_issue <= move_issue + 11'd1;
                end
                if (move_collect) begin
                    if (move_names != 4'd9) begin
                        move_names <= move_names + 4'd1;
                    end
                    if (move_check_parked) begin
                        move_parked <= 1'b1;
                    end
                end
            end
            F_MOVE_CHECK: begin
                if (move_parked) begin
                    fsm_result <= RES_PARKED;
                end else if (move_names > 4'd8) begin
                    fsm_result <= RES_TOO_MANY;
                end else if (move_pair_clash) begin
                    fsm_result <= RES_TAKEN;
                end
            end
            F_MOVE_PROBE: begin
                if (move_index < move_names && move_in_old) begin
                    move_index <= move_index + 4'd1;
                end else if (move_index >= move_names) begin
                    move_index <= '0;
                end
            end
            F_MOVE_PROBE_CHECK: begin
                if (r3_hold_word.state != ST_FREE) begin
                    fsm_result <= RES_TAKEN;
                end
                move_index <= move_index + 4'd1;
            end
            F_MOVE_LOAD: begin
                move_done[move_first] <= 1'b1;
            end
            F_MOVE_FOLLOW: begin
                if (move_follow) begin
                    move_done[move_next] <= 1'b1;
                end
            end
            default: ;
        endcase
    end

    // Forwarding sources of the last two new park records
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_written[0] <= 1'b0;
            record_written[1] <= 1'b0;
        end else if (fsm == F_PARK_WRITE) begin
            record_written[0] <= 1'b1;
            record_written[1] <= record_written[0];
        end
    end

    always_ff @(posedge clk) begin
        if (fsm == F_PARK_WRITE) begin
            record_written_book[1] <= record_written_book[0];
            record_written_row[1] <= record_written_row[0];
            record_written_slot[1] <= record_written_slot[0];
            record_written_first[1] <= record_written_first[0];
            record_written_last[1] <= record_written_last[0];
            record_written_book[0] <= r4_op.book;
            record_written_row[0] <= park_row;
            record_written_slot[0] <= r4_op.slot;
            record_written_first[0] <= r4_op.first_id;
            record_written_last[0] <= r4_op.last_id;
        end
    end

    // Forwarding sources of the last two table writes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            h0_valid <= 1'b0;
            h1_valid <= 1'b0;
        end else if (fsm == F_MOVE_DONE || init_active) begin
            h0_valid <= 1'b0;
            h1_valid <= 1'b0;
        end else if (r5_write_now) begin
            h0_valid <= 1'b1;
            h1_valid <= h0_valid;
        end
    end

    clock_gate u_gate_h0 (
        .clk       (clk),
        .enable    (r5_write_now),
        .test_mode (test_mode),
        .gclk      (h0_clk)
    );

    always_ff @(posedge h0_clk) begin
        h1_slot <= h0_slot;
        h1_word <= h0_word;
        h1_tag <= h0_tag;
        h0_slot <= r5_ev.slot;
        h0_word <= r5_ev.word;
        h0_tag <= r5_ev.tag;
    end

    // Host operation results
    always_comb begin
        host_done = r4_retire && r4_op.kind != OP_MESSAGE && r4_op.kind != OP_TIMEOUT;
        host_result = fsm == F_IDLE ? fast_result : fsm_result;
        host_slot = r4_op.kind == OP_MOVE ? 10'd0 : r4_op.slot;
    end

    // Output stage: table write in its first cycle, descriptor until taken
    assign r5_leave = r5_valid && (!r5_ev.desc || dsc_ready);
    assign r5_accept = !r5_valid || r5_leave;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r5_valid <= 1'b0;
            r5_written <= 1'b0;
        end else begin
            if (r5_accept) begin
                r5_valid <= r4_ev_valid;
                r5_written <= 1'b0;
            end else if (r5_write_now) begin
                r5_written <= 1'b1;
            end
        end
    end

    clock_gate u_gate_r5 (
        .clk       (clk),
        .enable    (r5_accept),
        .test_mode (test_mode),
        .gclk      (r5_clk)
    );

    always_ff @(posedge r5_clk) begin
        r5_ev <= r4_ev;
    end

    assign dsc_valid = r5_valid && r5_ev.desc;
    assign dsc_message = r5_ev.message;
    assign dsc_tid = r5_ev.tid;
    assign dsc_beat = {
        64'd0,
        r5_ev.tag,
        r5_ev.last_after,
        r5_ev.apply_from,
        r5_ev.last_id,
        r5_ev.first_id,
        r5_ev.length,
        6'd0,
        r5_ev.slot,
        r5_ev.seq,
        r5_ev.flags.control_opcode,
        r5_ev.flags.aborted,
        r5_ev.flags.name_valid,
        r5_ev.flags.ids_valid,
        r5_ev.conn[1],
        r5_ev.conn,
        r5_ev.verdict,
        r5_ev.dtype
    };

    // Counters: applied, stale, parked, resyncs, park full, unknown, duplicates, control
    logic dsc_taken;
    logic verdict_message;

    assign dsc_taken = dsc_valid && dsc_ready;
    assign verdict_message = dsc_taken && r5_ev.message;
    assign count_events[0] = (verdict_message && (r5_ev.verdict == V_APPLY
                                                  || r5_ev.verdict == V_TRIMMED))
                             || (dsc_taken && r5_ev.dtype == DT_RELEASE);
    assign count_events[1] = verdict_message && r5_ev.verdict == V_STALE;
    assign count_events[2] = verdict_message && r5_ev.verdict == V_WAIT;
    assign count_events[3] = (verdict_message && r5_ev.verdict == V_RESYNC)
                             || (dsc_taken && r5_ev.dtype == DT_RESYNC);
    assign count_events[4] = verdict_message && r5_ev.verdict == V_RESYNC;
    assign count_events[5] = verdict_message && r5_ev.verdict == V_UNKNOWN;
    assign count_events[6] = verdict_message && r5_ev.verdict == V_DUPLICATE;
    assign count_events[7] = verdict_message && r5_ev.verdict == V_CONTROL;

    // The output stage writes a bank only when the table read of the same bank is held back
    always_ff @(posedge clk) begin
        if (rst_n && !init_active && !move_busy) begin
            assert (!(r2_read && r5_write_now && r2_slot[9:8] == r5_ev.slot[9:8]));
        end
    end

endmodule
