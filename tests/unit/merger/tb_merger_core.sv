// Directed self-checking testbench of merger_core
module tb;
    import merger_hash_pkg::*;

    localparam logic [3:0] T_MSG = 4'd1;
    localparam logic [3:0] T_REL = 4'd2;
    localparam logic [3:0] T_DROP = 4'd3;
    localparam logic [3:0] T_RESYNC = 4'd4;

    logic           clk = 1'b0;
    logic           rst_n = 1'b0;
    logic           trl_valid = 1'b0;
    logic           trl_ready;
    logic [1:0]     trl_conn = '0;
    logic [15:0]    trl_seq = '0;
    logic [15:0]    trl_length = '0;
    logic [15:0]    trl_flags = '0;
    logic [127:0]   trl_tag = '0;
    logic [63:0]    trl_first_id = '0;
    logic [63:0]    trl_last_id = '0;
    logic           dsc_valid;
    logic           dsc_ready = 1'b1;
    logic [511:0]   dsc_beat;
    logic           dsc_message;
    logic [1:0]     dsc_tid;
    logic           reg_valid = 1'b0;
    logic           reg_write = 1'b0;
    logic [11:0]    reg_addr = '0;
    logic [31:0]    reg_wdata = '0;
    logic [31:0]    reg_rdata;

    merger_core dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .trl_valid    (trl_valid),
        .trl_ready    (trl_ready),
        .trl_conn     (trl_conn),
        .trl_seq      (trl_seq),
        .trl_length   (trl_length),
        .trl_flags    (trl_flags),
        .trl_tag      (trl_tag),
        .trl_first_id (trl_first_id),
        .trl_last_id  (trl_last_id),
        .dsc_valid    (dsc_valid),
        .dsc_ready    (dsc_ready),
        .dsc_beat     (dsc_beat),
        .dsc_message  (dsc_message),
        .dsc_tid      (dsc_tid),
        .reg_valid    (reg_valid),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata)
    );

    always #5 clk = ~clk;

    // Expected descriptors
    typedef struct {
        logic [3:0]     dtype;
        logic [3:0]     verdict;
        logic [1:0]     conn;
        logic [15:0]    seq;
        logic [9:0]     slot;
        logic [63:0]    first_id;
        logic [63:0]    last_id;
        logic [63:0]    apply_from;
        logic [63:0]    last_after;
        logic [127:0]   tag;
    } expect_t;

    expect_t    expected [$];
    int         errors = 0;
    int         seen = 0;
    int         random_ready = 0;
    logic [15:0] seq_of [4] = '{default: '0};
    logic [11:0] disp_mirror [256] = '{default: '0};

    function automatic logic [127:0] tag_of(string name);
        logic [127:0] tag = '0;
        for (int index = 0; index < name.len() && index < 16; index++) begin
            tag[8*index +: 8] = name[index];
        end
        return tag;
    endfunction

    function automatic logic [7:0] h1_of(logic book, logic [127:0] tag);
        logic [128:0] key = {book, tag};
        logic [7:0] value;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            value[bit_index] = ^(key & H1_MASK[bit_index]);
        end
        return value;
    endfunction

    function automatic logic [9:0] h2_of(logic book, logic [127:0] tag, int function_index);
        logic [128:0] key = {book, tag};
        logic [9:0] value;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            value[bit_index] = ^(key & H2_MASK[function_index][bit_index]);
        end
        return value;
    endfunction

    function automatic logic [9:0] slot_of(logic book, logic [127:0] tag);
        logic [11:0] entry = disp_mirror[h1_of(book, tag)];
        return h2_of(book, tag, int'(entry[11:10])) ^ entry[9:0];
    endfunction

    function automatic void fail(string message);
        $display("ERROR at %0t: %s", $time, message);
        errors++;
    endfunction

    // Trailer-to-descriptor latency: cycles from a trailer's handshake to its message
    // descriptor, least over the run (an idle pipeline and a ready output)
    int         cycle = 0;
    int         accepted [$];
    int         latency_least = 1000000;

    always @(posedge clk) begin
        cycle++;
        if (rst_n && trl_valid && trl_ready) begin
            accepted.push_back(cycle);
        end
        if (rst_n && dsc_valid && dsc_ready && dsc_message && accepted.size() != 0) begin
            latency_least = (cycle - accepted[0]) < latency_least ? cycle - accepted[0]
                                                                  : latency_least;
            void'(accepted.pop_front());
        end
    end

    // Output monitor and ready pattern
    always @(posedge clk) begin
        #1;
        dsc_ready <= random_ready != 0 ? ($urandom_range(0, 99) < random_ready) : 1'b1;
    end

    expect_t        want;
    logic [511:0]   beat;
    logic [1:0]     want_tid;

    always @(negedge clk) begin
        if (rst_n && dsc_valid && dsc_ready) begin
            seen++;
            if (expected.size() == 0) begin
                fail($sformatf("unexpected descriptor type %0d verdict %0d U %0d u %0d",
                               dsc_beat[3:0], dsc_beat[7:4], dsc_beat[127:64],
                               dsc_beat[191:128]));
            end else begin
                want = expected.pop_front();
                beat = dsc_beat;
                // a timeout's resync leaves on the book's first tid
                want_tid = want.dtype == T_RESYNC ? {want.conn[1], 1'b0} : want.conn;
                if (beat[3:0] != want.dtype || beat[7:4] != want.verdict
                    || beat[9:8] != want.conn || beat[10] != want.conn[1]
                    || beat[31:16] != want.seq || beat[41:32] != want.slot
                    || beat[127:64] != want.first_id || beat[191:128] != want.last_id
                    || beat[255:192] != want.apply_from || beat[319:256] != want.last_after
                    || beat[447:320] != want.tag || beat[511:448] != '0 || beat[47:42] != '0
                    || dsc_message != (want.dtype == T_MSG) || dsc_tid != want_tid) begin
                    fail($sformatf("descriptor mismatch: got type %0d verdict %0d conn %0d tid %0d seq %0d slot %0d U %0d u %0d first %0d L %0d; want type %0d verdict %0d conn %0d tid %0d seq %0d slot %0d U %0d u %0d first %0d L %0d",
                                   beat[3:0], beat[7:4], beat[9:8], dsc_tid, beat[31:16],
                                   beat[41:32], beat[127:64], beat[191:128], beat[255:192],
                                   beat[319:256], want.dtype, want.verdict, want.conn, want_tid,
                                   want.seq, want.slot, want.first_id, want.last_id,
                                   want.apply_from, want.last_after));
                end
            end
        end
    end

    // Register access
    task automatic reg_write_word(logic [11:0] addr, logic [31:0] data);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr = addr;
        reg_wdata = data;
        @(negedge clk);
        reg_valid = 1'b0;
        reg_write = 1'b0;
    endtask

    task automatic reg_read_word(logic [11:0] addr, output logic [31:0] data);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr = addr;
        @(negedge clk);
        reg_valid = 1'b0;
        data = reg_rdata;
    endtask

    task automatic check_reg(logic [11:0] addr, logic [31:0] want, string what);
        logic [31:0] data;
        reg_read_word(addr, data);
        if (data !== want) begin
            fail($sformatf("%s: register 0x%03h reads 0x%08h, want 0x%08h", what, addr, data,
                           want));
        end
    endtask

    task automatic write_disp(logic [7:0] bucket, logic [11:0] entry);
        reg_write_word(12'h400 + {2'b00, bucket, 2'b00}, {20'd0, entry});
        disp_mirror[bucket] = entry;
    endtask

    task automatic stage_op(logic [127:0] tag, logic [63:0] id, logic [9:0] arg);
        for (int word = 0; word < 4; word++) begin
            reg_write_word(12'h100 + 12'(4 * word), tag[32*word +: 32]);
        end
        reg_write_word(12'h110, id[31:0]);
        reg_write_word(12'h114, id[63:32]);
        reg_write_word(12'h118, {22'd0, arg});
    endtask

    task automatic wait_op(logic [3:0] want_result, logic [9:0] want_slot, string what);
        logic [31:0] status;
        int polls = 0;
        do begin
            reg_read_word(12'h120, status);
            polls++;
        end while (status[0] && polls < 5000);
        if (status[0] || !status[1]) begin
            fail($sformatf("%s: operation did not finish (status 0x%08h)", what, status));
        end else if (status[7:4] != want_result || status[25:16] != want_slot) begin
            fail($sformatf("%s: result %0d slot %0d, want result %0d slot %0d", what,
                           status[7:4], status[25:16], want_result, want_slot));
        end
    endtask

    task automatic host_op(logic [3:0] opcode, logic book, logic [127:0] tag, logic [63:0] id,
                           logic [3:0] want_result, string what);
        stage_op(tag, id, '0);
        reg_write_word(12'h11C, {23'd0, book, 4'd0, opcode});
        wait_op(want_result, slot_of(book, tag), what);
    endtask

    // Trailers
    task automatic drive_trailer(logic [1:0] conn, logic [127:0] tag, logic [63:0] first_id,
                                 logic [63:0] last_id, logic [15:0] flags);
        trl_valid = 1'b1;
        trl_conn = conn;
        trl_seq = seq_of[conn];
        trl_length = 16'(100 + conn);
        trl_flags = flags;
        trl_tag = tag;
        trl_first_id = first_id;
        trl_last_id = last_id;
        seq_of[conn] = seq_of[conn] + 16'd1;
    endtask

    task automatic finish_trailer();
        while (!trl_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        trl_valid = 1'b0;
    endtask

    task automatic send(logic [1:0] conn, logic [127:0] tag, logic [63:0] first_id,
                        logic [63:0] last_id, logic [15:0] flags = 16'h0030);
        drive_trailer(conn, tag, first_id, last_id, flags);
        finish_trailer();
    endtask

    function automatic void expect_msg(logic [1:0] conn, logic [15:0] seq, logic [3:0] verdict,
                                       logic [127:0] tag, logic [63:0] first_id,
                                       logic [63:0] last_id, logic [9:0] slot,
                                       logic [63:0] apply_from, logic [63:0] last_after);
        expected.push_back('{dtype: T_MSG, verdict: verdict, conn: conn, seq: seq, slot: slot,
                             first_id: first_id, last_id: last_id, apply_from: apply_from,
                             last_after: last_after, tag: tag});
    endfunction

    function automatic void expect_event(logic [3:0] dtype, logic [1:0] conn, logic [15:0] seq,
                                         logic [127:0] tag, logic [63:0] first_id,
                                         logic [63:0] last_id, logic [9:0] slot,
                                         logic [63:0] apply_from, logic [63:0] last_after);
        expected.push_back('{dtype: dtype, verdict: 4'd0, conn: conn, seq: seq, slot: slot,
                             first_id: first_id, last_id: last_id, apply_from: apply_from,
                             last_after: last_after, tag: tag});
    endfunction

    // Update with the expected verdict of an instrument in the table
    task automatic update(logic [1:0] conn, string name, logic [63:0] first_id,
                          logic [63:0] last_id, logic [3:0] verdict, logic [63:0] apply_from,
                          logic [63:0] last_after);
        logic [127:0] tag = tag_of(name);
        expect_msg(conn, seq_of[conn], verdict, tag, first_id, last_id,
                   verdict == 4'd6 ? 10'd0 : slot_of(conn[1], tag), apply_from, last_after);
        send(conn, tag, first_id, last_id);
    endtask

    task automatic drain(string what, int limit = 20000);
        int cycles = 0;
        while (expected.size() != 0 && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
        repeat (20) @(negedge clk);
        if (expected.size() != 0) begin
            fail($sformatf("%s: %0d descriptors missing", what, expected.size()));
            expected.delete();
        end
    endtask

    // Names of one h1 bucket, for the move tests
    function automatic logic [127:0] bucket_name(logic book, logic [7:0] bucket, int skip);
        int found = 0;
        for (int candidate = 0; candidate < 1000000; candidate++) begin
            logic [127:0] tag = tag_of($sformatf("MV%0dX", candidate));
            if (h1_of(book, tag) == bucket) begin
                if (found == skip) begin
                    return tag;
                end
                found++;
            end
        end
        return '0;
    endfunction

    logic [31:0]    value;
    logic [127:0]   tag_a;
    logic [127:0]   tag_b;
    logic [127:0]   tag_c;
    logic [127:0]   tag_d;
    logic [127:0]   tag_e;
    logic [127:0]   tag_f;
    logic [9:0]     slot_a;
    logic [9:0]     slot_b;
    logic [9:0]     slot_c;
    logic [15:0]    seq_first;
    logic [15:0]    seq_second;
    logic [15:0]    seq_third;
    logic [127:0]   move_names [10];
    logic [127:0]   outside;
    logic [11:0]    entry;
    logic [9:0]     taken_slot;

    initial begin
        tag_a = tag_of("BTCUSDT");
        tag_b = tag_of("ETHUSDT");
        tag_c = tag_of("SOLUSDT");
        tag_d = tag_of("XRPUSDT");
        tag_e = tag_of("ADAUSDT");
        tag_f = tag_of("DOGEUSDT");
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (300) @(negedge clk);

        // Registers after reset
        check_reg(12'h000, 32'h464D_0001, "ID");
        check_reg(12'h004, 32'd1, "CONTROL");
        check_reg(12'h00C, 32'd1_175_000, "PARK_TIMEOUT");
        check_reg(12'h010, 32'd192, "PARK_SNAPSHOT_LIMIT");
        check_reg(12'h008, 32'd0, "STATUS");
        check_reg(12'h200, 32'd0, "unlisted address");
        write_disp(8'd7, 12'hABC);
        check_reg(12'h41C, 32'h0000_0ABC, "DISPLACEMENT[7]");
        write_disp(8'd7, 12'h000);

        // Insert, and insert again into a taken slot
        host_op(4'd1, 1'b0, tag_a, '0, 4'd0, "insert A");
        host_op(4'd1, 1'b0, tag_a, '0, 4'd2, "insert A again");
        host_op(4'd1, 1'b1, tag_a, '0, 4'd0, "insert A in book 1");
        host_op(4'd1, 1'b0, tag_b, '0, 4'd0, "insert B");
        slot_a = slot_of(1'b0, tag_a);
        slot_b = slot_of(1'b0, tag_b);
        if (slot_of(1'b1, tag_a) == slot_a) begin
            fail("test names: A has one slot in both books");
        end

        // Verdicts that read no table, unknown names, not synchronized
        $display("verdicts without an instrument");
        expect_msg(2'd0, seq_of[0], 4'd5, tag_a, 1, 2, 0, 0, 0);
        send(2'd0, tag_a, 1, 2, 16'h0031);
        expect_msg(2'd1, seq_of[1], 4'd7, '0, 0, 0, 0, 0, 0);
        send(2'd1, '0, 0, 0, 16'h0002 | 16'h0008);
        expect_msg(2'd0, seq_of[0], 4'd6, tag_a, 1, 2, 0, 0, 0);
        send(2'd0, tag_a, 1, 2, 16'h0020);
        expect_msg(2'd0, seq_of[0], 4'd6, tag_a, 1, 2, 0, 0, 0);
        send(2'd0, tag_a, 1, 2, 16'h0010);
        update(2'd0, "NOSUCHNAME", 1, 2, 4'd6, 0, 0);
        update(2'd0, "BTCUSDT", 1, 2, 4'd9, 0, 0);
        update(2'd2, "ETHUSDT", 1, 2, 4'd6, 0, 0);
        drain("no instrument");

        // Arm and snapshot, then apply, trim, stale
        $display("apply, trimmed, stale");
        host_op(4'd3, 1'b0, tag_a, '0, 4'd0, "arm A");
        host_op(4'd4, 1'b0, tag_a, 64'd100, 4'd0, "snapshot A");
        update(2'd0, "BTCUSDT", 101, 105, 4'd0, 101, 105);
        update(2'd1, "BTCUSDT", 103, 110, 4'd1, 106, 110);
        update(2'd0, "BTCUSDT", 100, 110, 4'd2, 0, 110);
        update(2'd1, "BTCUSDT", 90, 109, 4'd2, 0, 110);
        update(2'd0, "BTCUSDT", 111, 111, 4'd0, 111, 111);
        drain("apply");

        // Gap, duplicate of the partner, release walk in arrival order
        $display("park, duplicate, release");
        update(2'd0, "BTCUSDT", 115, 120, 4'd3, 0, 111);
        seq_first = seq_of[0] - 16'd1;
        update(2'd1, "BTCUSDT", 115, 120, 4'd8, 0, 111);
        update(2'd1, "BTCUSDT", 121, 125, 4'd3, 0, 111);
        seq_second = seq_of[1] - 16'd1;
        update(2'd0, "BTCUSDT", 121, 125, 4'd8, 0, 111);
        update(2'd0, "BTCUSDT", 112, 114, 4'd0, 112, 114);
        expect_event(T_REL, 2'd0, seq_first, tag_a, 115, 120, slot_a, 115, 120);
        expect_event(T_REL, 2'd1, seq_second, tag_a, 121, 125, slot_a, 121, 125);
        drain("release");

        // Release with a drop, and a second pass
        $display("release walk with drop and second pass");
        update(2'd0, "BTCUSDT", 130, 135, 4'd3, 0, 125);
        seq_first = seq_of[0] - 16'd1;
        update(2'd0, "BTCUSDT", 127, 132, 4'd3, 0, 125);
        seq_second = seq_of[0] - 16'd1;
        update(2'd1, "BTCUSDT", 126, 131, 4'd0, 126, 131);
        expect_event(T_REL, 2'd0, seq_first, tag_a, 130, 135, slot_a, 132, 135);
        expect_event(T_DROP, 2'd0, seq_second, tag_a, 127, 132, slot_a, 0, 135);
        drain("release with drop");
        update(2'd0, "BTCUSDT", 140, 145, 4'd3, 0, 135);
        seq_first = seq_of[0] - 16'd1;
        update(2'd1, "BTCUSDT", 137, 139, 4'd3, 0, 135);
        seq_second = seq_of[1] - 16'd1;
        update(2'd0, "BTCUSDT", 150, 152, 4'd3, 0, 135);
        seq_third = seq_of[0] - 16'd1;
        update(2'd0, "BTCUSDT", 136, 136, 4'd0, 136, 136);
        expect_event(T_REL, 2'd1, seq_second, tag_a, 137, 139, slot_a, 137, 139);
        expect_event(T_REL, 2'd0, seq_first, tag_a, 140, 145, slot_a, 140, 145);
        drain("second pass");
        update(2'd0, "BTCUSDT", 146, 149, 4'd0, 146, 149);
        expect_event(T_REL, 2'd0, seq_third, tag_a, 150, 152, slot_a, 150, 152);
        drain("third record");

        // Back-to-back trailers of one instrument, and of two
        $display("forwarding between trailers");
        host_op(4'd4, 1'b0, tag_b, 64'd10, 4'd0, "snapshot B");
        expect_msg(2'd0, seq_of[0], 4'd0, tag_a, 153, 160, slot_a, 153, 160);
        drive_trailer(2'd0, tag_a, 153, 160, 16'h0030);
        finish_trailer();
        expect_msg(2'd1, seq_of[1], 4'd0, tag_a, 161, 170, slot_a, 161, 170);
        drive_trailer(2'd1, tag_a, 161, 170, 16'h0030);
        finish_trailer();
        expect_msg(2'd0, seq_of[0], 4'd2, tag_a, 165, 170, slot_a, 0, 170);
        drive_trailer(2'd0, tag_a, 165, 170, 16'h0030);
        finish_trailer();
        expect_msg(2'd0, seq_of[0], 4'd0, tag_b, 11, 20, slot_b, 11, 20);
        drive_trailer(2'd0, tag_b, 11, 20, 16'h0030);
        finish_trailer();
        expect_msg(2'd1, seq_of[1], 4'd1, tag_a, 170, 175, slot_a, 171, 175);
        drive_trailer(2'd1, tag_a, 170, 175, 16'h0030);
        finish_trailer();
        expect_msg(2'd0, seq_of[0], 4'd1, tag_b, 15, 25, slot_b, 21, 25);
        drive_trailer(2'd0, tag_b, 15, 25, 16'h0030);
        finish_trailer();
        expect_msg(2'd1, seq_of[1], 4'd3, tag_a, 180, 185, slot_a, 0, 175);
        drive_trailer(2'd1, tag_a, 180, 185, 16'h0030);
        finish_trailer();
        expect_msg(2'd0, seq_of[0], 4'd8, tag_a, 180, 185, slot_a, 0, 175);
        drive_trailer(2'd0, tag_a, 180, 185, 16'h0030);
        finish_trailer();
        expect_msg(2'd0, seq_of[0], 4'd0, tag_a, 176, 179, slot_a, 176, 179);
        drive_trailer(2'd0, tag_a, 176, 179, 16'h0030);
        finish_trailer();
        expect_event(T_REL, 2'd1, seq_of[1] - 16'd1, tag_a, 180, 185, slot_a, 180, 185);
        expect_msg(2'd1, seq_of[1], 4'd2, tag_a, 181, 185, slot_a, 0, 185);
        drive_trailer(2'd1, tag_a, 181, 185, 16'h0030);
        finish_trailer();
        drain("back to back");

        // The same under random output back-pressure
        $display("forwarding under back-pressure");
        random_ready = 40;
        for (int step = 0; step < 20; step++) begin
            expect_msg(2'(step % 2), seq_of[step % 2], 4'd0, tag_a, 64'(186 + 2 * step),
                       64'(187 + 2 * step), slot_a, 64'(186 + 2 * step), 64'(187 + 2 * step));
            drive_trailer(2'(step % 2), tag_a, 64'(186 + 2 * step), 64'(187 + 2 * step),
                          16'h0030);
            finish_trailer();
            expect_msg(2'(step % 2), seq_of[step % 2], 4'd2, tag_a, 64'(186 + 2 * step),
                       64'(187 + 2 * step), slot_a, 0, 64'(187 + 2 * step));
            drive_trailer(2'(step % 2), tag_a, 64'(186 + 2 * step), 64'(187 + 2 * step),
                          16'h0030);
            finish_trailer();
        end
        drain("back-pressure");
        random_ready = 0;

        // Host operation against a message of the same instrument, in consecutive cycles
        $display("forwarding between host operations and messages");
        stage_op(tag_c, '0, '0);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr = 12'h11C;
        reg_wdata = 32'd1;
        expect_msg(2'd0, seq_of[0], 4'd9, tag_c, 5, 6, slot_of(1'b0, tag_c), 0, 0);
        drive_trailer(2'd0, tag_c, 5, 6, 16'h0030);
        @(negedge clk);
        reg_valid = 1'b0;
        reg_write = 1'b0;
        trl_valid = 1'b0;
        wait_op(4'd0, slot_of(1'b0, tag_c), "insert C before its message");
        drain("insert then message");
        slot_c = slot_of(1'b0, tag_c);

        stage_op(tag_c, '0, '0);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr = 12'h11C;
        reg_wdata = 32'd3;
        expect_msg(2'd0, seq_of[0], 4'd3, tag_c, 7, 8, slot_c, 0, 0);
        drive_trailer(2'd0, tag_c, 7, 8, 16'h0030);
        @(negedge clk);
        reg_valid = 1'b0;
        reg_write = 1'b0;
        trl_valid = 1'b0;
        wait_op(4'd0, slot_c, "arm C before its message");
        drain("arm then message");

        update(2'd1, "SOLUSDT", 20, 25, 4'd3, 0, 0);
        seq_second = seq_of[1] - 16'd1;
        stage_op(tag_c, 64'd6, '0);
        expect_msg(2'd0, seq_of[0], 4'd3, tag_c, 9, 12, slot_c, 0, 0);
        seq_third = seq_of[0];
        drive_trailer(2'd0, tag_c, 9, 12, 16'h0030);
        @(negedge clk);
        trl_valid = 1'b0;
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr = 12'h11C;
        reg_wdata = 32'd4;
        @(negedge clk);
        reg_valid = 1'b0;
        reg_write = 1'b0;
        expect_event(T_REL, 2'd0, seq_third - 16'd1, tag_c, 7, 8, slot_c, 7, 8);
        expect_event(T_REL, 2'd0, seq_third, tag_c, 9, 12, slot_c, 9, 12);
        wait_op(4'd0, slot_c, "snapshot C after its message");
        drain("message then snapshot");
        // The record [20,25] still waits, now with a deadline
        update(2'd0, "SOLUSDT", 13, 19, 4'd0, 13, 19);
        expect_event(T_REL, 2'd1, seq_second, tag_c, 20, 25, slot_c, 20, 25);
        drain("release after snapshot");

        stage_op(tag_c, '0, '0);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr = 12'h11C;
        reg_wdata = 32'd2;
        expect_msg(2'd0, seq_of[0], 4'd6, tag_c, 13, 14, 0, 0, 0);
        drive_trailer(2'd0, tag_c, 13, 14, 16'h0030);
        @(negedge clk);
        reg_valid = 1'b0;
        reg_write = 1'b0;
        trl_valid = 1'b0;
        wait_op(4'd0, slot_c, "remove C before its message");
        drain("remove then message");

        // The review's snapshot sequence
        $display("snapshot sequence with armed parking");
        host_op(4'd1, 1'b1, tag_d, '0, 4'd0, "insert D");
        host_op(4'd3, 1'b1, tag_d, '0, 4'd0, "arm D");
        update(2'd2, "XRPUSDT", 1026, 1040, 4'd3, 0, 0);
        seq_first = seq_of[2] - 16'd1;
        update(2'd3, "XRPUSDT", 1026, 1040, 4'd8, 0, 0);
        update(2'd3, "XRPUSDT", 1041, 1055, 4'd3, 0, 0);
        seq_second = seq_of[3] - 16'd1;
        drain("armed parking");
        expect_event(T_REL, 2'd2, seq_first, tag_d, 1026, 1040, slot_of(1'b1, tag_d), 1031,
                     1040);
        expect_event(T_REL, 2'd3, seq_second, tag_d, 1041, 1055, slot_of(1'b1, tag_d), 1041,
                     1055);
        host_op(4'd4, 1'b1, tag_d, 64'd1030, 4'd0, "snapshot D");
        drain("snapshot releases");
        update(2'd2, "XRPUSDT", 1056, 1060, 4'd0, 1056, 1060);
        drain("after snapshot");

        // Park timeout
        $display("park timeout");
        // The scanner reports the first overdue record that it meets, and the rows follow no
        // order, so the second deadline is a whole scan of both buffers after the first.
        reg_write_word(12'h00C, 32'd1000);
        update(2'd1, "BTCUSDT", 300, 310, 4'd3, 0, 225);
        seq_first = seq_of[1] - 16'd1;
        repeat (600) @(negedge clk);
        update(2'd0, "BTCUSDT", 320, 330, 4'd3, 0, 225);
        seq_second = seq_of[0] - 16'd1;
        expect_event(T_RESYNC, 2'd1, seq_first, tag_a, 300, 310, slot_a, 0, 225);
        expect_event(T_DROP, 2'd1, seq_first, tag_a, 300, 310, slot_a, 0, 225);
        expect_event(T_DROP, 2'd0, seq_second, tag_a, 320, 330, slot_a, 0, 225);
        drain("timeout", 3000);
        update(2'd0, "BTCUSDT", 226, 230, 4'd9, 0, 225);
        drain("unsynchronized after timeout");
        reg_write_word(12'h00C, 32'd1_175_000);

        // Snapshot limit of armed instruments
        $display("armed limit and resync");
        reg_write_word(12'h010, 32'd2);
        host_op(4'd1, 1'b0, tag_e, '0, 4'd0, "insert E");
        host_op(4'd3, 1'b0, tag_e, '0, 4'd0, "arm E");
        update(2'd0, "ADAUSDT", 10, 20, 4'd3, 0, 0);
        seq_first = seq_of[0] - 16'd1;
        update(2'd0, "ADAUSDT", 21, 30, 4'd3, 0, 0);
        seq_second = seq_of[0] - 16'd1;
        update(2'd1, "ADAUSDT", 31, 40, 4'd4, 0, 0);
        expect_event(T_DROP, 2'd0, seq_first, tag_e, 10, 20, slot_of(1'b0, tag_e), 0, 0);
        expect_event(T_DROP, 2'd0, seq_second, tag_e, 21, 30, slot_of(1'b0, tag_e), 0, 0);
        drain("armed limit");
        update(2'd1, "ADAUSDT", 41, 50, 4'd9, 0, 0);
        host_op(4'd3, 1'b0, tag_e, '0, 4'd0, "arm E again");
        update(2'd1, "ADAUSDT", 51, 60, 4'd3, 0, 0);
        seq_first = seq_of[1] - 16'd1;
        update(2'd1, "ADAUSDT", 61, 70, 4'd3, 0, 0);
        seq_second = seq_of[1] - 16'd1;
        drain("armed again");
        host_op(4'd1, 1'b0, tag_f, '0, 4'd0, "insert F");
        host_op(4'd3, 1'b0, tag_f, '0, 4'd0, "arm F");
        update(2'd0, "DOGEUSDT", 10, 20, 4'd4, 0, 0);
        drain("armed limit without records");
        // Remove with parked records drops them
        expect_event(T_DROP, 2'd1, seq_first, tag_e, 51, 60, slot_of(1'b0, tag_e), 0, 0);
        expect_event(T_DROP, 2'd1, seq_second, tag_e, 61, 70, slot_of(1'b0, tag_e), 0, 0);
        host_op(4'd2, 1'b0, tag_e, '0, 4'd0, "remove E");
        drain("remove with records");
        host_op(4'd2, 1'b0, tag_e, '0, 4'd1, "remove E again");
        host_op(4'd3, 1'b0, tag_e, '0, 4'd1, "arm missing E");
        host_op(4'd4, 1'b0, tag_e, 64'd5, 4'd1, "snapshot missing E");
        reg_write_word(12'h010, 32'd192);

        // Park buffer full
        $display("park buffer full");
        host_op(4'd3, 1'b0, tag_f, '0, 4'd0, "arm F");
        host_op(4'd4, 1'b0, tag_f, 64'd1000, 4'd0, "snapshot F");
        for (int record = 0; record < 256; record++) begin
            update(2'd0, "DOGEUSDT", 64'(2000 + 10 * record), 64'(2005 + 10 * record), 4'd3,
                   0, 1000);
        end
        drain("fill park buffer", 400000);
        for (int record = 0; record < 256; record++) begin
            expect_event(T_DROP, 2'd0, seq_of[0] - 16'd256 + 16'(record), tag_f,
                         64'(2000 + 10 * record), 64'(2005 + 10 * record),
                         slot_of(1'b0, tag_f), 0, 1000);
        end
        expected.push_front('{dtype: T_MSG, verdict: 4'd4, conn: 2'd0, seq: seq_of[0],
                              slot: slot_of(1'b0, tag_f), first_id: 5000, last_id: 5001,
                              apply_from: 0, last_after: 1000, tag: tag_f});
        send(2'd0, tag_f, 5000, 5001);
        drain("park full resync", 100000);
        update(2'd0, "DOGEUSDT", 1001, 1002, 4'd9, 0, 1000);
        drain("after park full");

        // Bucket moves
        $display("bucket move");
        for (int index = 0; index < 10; index++) begin
            move_names[index] = bucket_name(1'b0, 8'd77, index);
        end
        for (int index = 0; index < 3; index++) begin
            host_op(4'd1, 1'b0, move_names[index], '0, 4'd0, "insert into bucket 77");
        end
        host_op(4'd3, 1'b0, move_names[0], '0, 4'd0, "arm a bucket name");
        host_op(4'd4, 1'b0, move_names[0], 64'd50, 4'd0, "snapshot a bucket name");
        expect_msg(2'd0, seq_of[0], 4'd3, move_names[0], 60, 61,
                   slot_of(1'b0, move_names[0]), 0, 50);
        send(2'd0, move_names[0], 60, 61);
        drain("park in bucket");
        stage_op('0, 64'h0000_0000_0000_0123, 10'd77);
        reg_write_word(12'h11C, 32'd5);
        wait_op(4'd3, 10'd0, "move refused for parked updates");
        expect_msg(2'd0, seq_of[0], 4'd0, move_names[0], 51, 59, slot_of(1'b0, move_names[0]),
                   51, 59);
        expect_event(T_REL, 2'd0, seq_of[0] - 16'd1, move_names[0], 60, 61,
                     slot_of(1'b0, move_names[0]), 60, 61);
        send(2'd0, move_names[0], 51, 59);
        drain("release before move");

        // A new slot taken by a name outside the bucket
        outside = tag_b;
        entry = {2'd1, h2_of(1'b0, move_names[1], 1) ^ slot_b};
        stage_op('0, {52'd0, entry}, 10'd77);
        reg_write_word(12'h11C, 32'd5);
        wait_op(4'd2, 10'd0, "move onto a taken slot");

        // A good move, then lookups find the names at their new slots
        entry = {2'd2, 10'h155};
        stage_op('0, {52'd0, entry}, 10'd77);
        reg_write_word(12'h11C, 32'd5);
        wait_op(4'd0, 10'd0, "move bucket 77");
        disp_mirror[77] = entry;
        check_reg(12'h400 + 12'd77 * 12'd4, {20'd0, entry}, "moved entry");
        expect_msg(2'd0, seq_of[0], 4'd0, move_names[0], 62, 63, slot_of(1'b0, move_names[0]),
                   62, 63);
        send(2'd0, move_names[0], 62, 63);
        expect_msg(2'd0, seq_of[0], 4'd9, move_names[1], 1, 2, slot_of(1'b0, move_names[1]),
                   0, 0);
        send(2'd0, move_names[1], 1, 2);
        host_op(4'd3, 1'b0, move_names[2], '0, 4'd0, "arm a moved name");
        drain("after move");

        // A move that swaps the slots of two names, so that each new slot still holds the
        // other name when it is written
        entry = {2'd2, 10'h155 ^ h2_of(1'b0, move_names[0], 2) ^ h2_of(1'b0, move_names[1], 2)};
        stage_op('0, {52'd0, entry}, 10'd77);
        reg_write_word(12'h11C, 32'd5);
        wait_op(4'd0, 10'd0, "move that swaps two slots");
        disp_mirror[77] = entry;
        check_reg(12'h400 + 12'd77 * 12'd4, {20'd0, entry}, "swapped entry");
        expect_msg(2'd0, seq_of[0], 4'd0, move_names[0], 64, 65, slot_of(1'b0, move_names[0]),
                   64, 65);
        send(2'd0, move_names[0], 64, 65);
        expect_msg(2'd0, seq_of[0], 4'd9, move_names[1], 3, 4, slot_of(1'b0, move_names[1]),
                   0, 0);
        send(2'd0, move_names[1], 3, 4);
        host_op(4'd3, 1'b0, move_names[2], '0, 4'd0, "arm a name after the swap");
        drain("after swap");

        // More than eight names in a bucket
        for (int index = 3; index < 9; index++) begin
            host_op(4'd1, 1'b0, move_names[index], '0, 4'd0, "fill bucket 77");
        end
        taken_slot = slot_of(1'b0, move_names[9]);
        host_op(4'd1, 1'b0, move_names[9], '0, 4'd0, "ninth name of bucket 77");
        stage_op('0, {52'd0, 12'h800}, 10'd77);
        reg_write_word(12'h11C, 32'd5);
        wait_op(4'd4, 10'd0, "move of nine names");

        // Disabled merger
        $display("merger disabled");
        reg_write_word(12'h004, 32'd0);
        expect_msg(2'd0, seq_of[0], 4'd6, tag_b, 26, 30, 0, 0, 0);
        send(2'd0, tag_b, 26, 30);
        expect_msg(2'd0, seq_of[0], 4'd6, tag_b, 26, 30, 0, 0, 0);
        send(2'd0, tag_b, 26, 30, 16'h0031);
        drain("disabled");
        reg_write_word(12'h004, 32'd1);
        update(2'd0, "ETHUSDT", 26, 30, 4'd0, 26, 30);
        drain("enabled again");

        // Counters
        reg_read_word(12'h020, value);
        $display("counters: applied %0d", value);
        reg_read_word(12'h038, value);
        if (value == 0) begin
            fail("duplicate counter is zero");
        end
        reg_read_word(12'h03C, value);
        if (value != 1) begin
            fail($sformatf("control counter %0d, want 1", value));
        end

        $display("descriptors checked: %0d", seen);
        $display("trailer-to-descriptor latency: %0d cycles", latency_least);
        if (errors == 0) begin
            $display("PASS merger_core");
        end else begin
            $display("FAIL merger_core: %0d errors", errors);
            $error("merger_core testbench failed");
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL merger_core: time-out");
        $error("time-out");
        $finish;
    end

endmodule
