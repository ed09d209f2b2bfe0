// Unit testbench of inflate_front: replays a generated case and checks every message
//
// Tokens are expanded against a history of the connection's bytes (LITERAL, COPY and RAW with
// tok_history set enter it) and compared byte by byte with the expected messages. Plusargs:
// +case=PREFIX (files from gen_cases.py), +seed=N, +gap=P and +stall=P (percent of idle ingress
// cycles and of cycles with tok_ready low), +min_rate=M (least codes per 1000 cycles over every
// block of at least 1000 codes), +timeout=N (cycles), +copy_error_at=N (pulse copy_error after the
// Nth COPY; tokens up to the next NEWCONN are then dropped, as the copy engine does),
// +disable_at=C and +disable_for=N (enable low for N cycles from cycle C).
module front_tb;

    localparam int MAX_BEATS  = 1 << 15;
    localparam int MAX_WORDS  = 1 << 19;
    localparam int HISTORY    = 1 << 16;
    localparam int QUIET      = 3000;
    localparam int LONG_BLOCK = 1000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // Device under test
    logic        enable = 1'b1;
    logic [63:0] s_axis_tdata = '0;
    logic [7:0]  s_axis_tkeep = '0;
    logic        s_axis_tlast = 1'b0;
    logic [1:0]  s_axis_tuser = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic        tok_valid;
    logic        tok_ready = 1'b0;
    logic        copy_error = 1'b0;
    logic [2:0]  tok_kind;
    logic [63:0] tok_data;
    logic [3:0]  tok_count;
    logic        tok_history;
    logic [8:0]  tok_length;
    logic [15:0] tok_distance;
    logic [3:0]  tok_flags;
    logic        code_pulse;
    logic        decode_error_pulse;
    logic        stream_error_pulse;
    logic        discarding;
    logic        in_message;

    inflate_front u_front (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (1'b0),
        .enable             (enable),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tkeep       (s_axis_tkeep),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tuser       (s_axis_tuser),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .tok_valid          (tok_valid),
        .tok_ready          (tok_ready),
        .tok_kind           (tok_kind),
        .tok_data           (tok_data),
        .tok_count          (tok_count),
        .tok_history        (tok_history),
        .tok_length         (tok_length),
        .tok_distance       (tok_distance),
        .tok_flags          (tok_flags),
        .copy_error         (copy_error),
        .code_pulse         (code_pulse),
        .decode_error_pulse (decode_error_pulse),
        .stream_error_pulse (stream_error_pulse),
        .discarding         (discarding),
        .in_message         (in_message)
    );

    // Case files
    logic [79:0] ingress [MAX_BEATS];
    logic [31:0] expected [MAX_WORDS];
    string       prefix;
    int          seed;
    int          gap;
    int          stall;
    int          min_rate;
    int          timeout;
    int          copy_error_at;
    int          disable_at;
    int          disable_for;
    int          beat_count;

    // Checker state
    int          errors;
    int          cycle;
    int          beat_index;
    int          pointer;
    logic [7:0]  history [HISTORY];
    int          history_count;
    bit          message_open;
    int          message_end;
    int          message_abort;
    int          message_length;
    int          message_base;
    int          message_position;
    int          messages;
    int          codes;
    int          decode_errors;
    int          stream_errors;
    int          last_activity;
    bit          in_block;
    int          block_start;
    int          last_end_of_block = -1;
    int          block_codes;
    int          long_blocks;
    int          worst_rate;
    int          copies;
    bit          dropping;
    bit          copy_error_due;

    task automatic fail(input string text);
        errors++;
        if (errors <= 10) begin
            $display("%0d: MISMATCH %s", cycle, text);
        end
    endtask

    task automatic check_byte(input logic [7:0] value);
        if (!message_open) begin
            fail("byte outside a message");
        end else if (message_end == 0) begin
            if (message_position >= message_length) begin
                fail($sformatf("message %0d longer than %0d bytes", messages, message_length));
            end else if (expected[message_base + message_position][7:0] != value) begin
                fail($sformatf("message %0d byte %0d is %02x, expected %02x", messages, message_position,
                               value, expected[message_base + message_position][7:0]));
            end
        end
        message_position++;
    endtask

    task automatic keep_byte(input logic [7:0] value);
        history[history_count % HISTORY] = value;
        history_count++;
    endtask

    // Expected records up to the next new connection are passed over after a copy error
    task automatic skip_connection();
        while (expected[pointer] != 32'h6000_0000 && expected[pointer] != 32'hF000_0000) begin
            if (expected[pointer][7:4] == 4'd0) begin
                pointer = pointer + 2 + int'(expected[pointer + 1]);
            end else begin
                pointer = pointer + 2;
            end
        end
    endtask

    task automatic take_token();
        logic [31:0] word;
        logic [7:0]  value;
        word = expected[pointer];
        if (dropping) begin
            if (tok_kind != 3'd6) begin
                return;
            end
            dropping = 1'b0;
        end
        case (tok_kind)
            3'd0: begin
                keep_byte(tok_data[7:0]);
                check_byte(tok_data[7:0]);
            end
            3'd1: begin
                if (tok_length < 9'd3 || tok_length > 9'd258 || tok_distance == 16'd0
                    || int'(tok_distance) > history_count || int'(tok_distance) > 32768) begin
                    fail($sformatf("COPY length %0d distance %0d with %0d bytes of history", tok_length,
                                   tok_distance, history_count));
                end else begin
                    for (int i = 0; i < int'(tok_length); i++) begin
                        value = history[(history_count - int'(tok_distance)) % HISTORY];
                        keep_byte(value);
                        check_byte(value);
                    end
                end
                copies++;
                if (copies == copy_error_at) begin
                    copy_error_due = 1'b1;
                    dropping       = 1'b1;
                    message_open   = 1'b0;
                    messages++;
                    skip_connection();
                end
            end
            3'd2: begin
                if (tok_count == 4'd0 || tok_count > 4'd8) begin
                    fail($sformatf("RAW with count %0d", tok_count));
                end
                for (int i = 0; i < int'(tok_count); i++) begin
                    if (tok_history) begin
                        keep_byte(tok_data[8*i +: 8]);
                    end
                    check_byte(tok_data[8*i +: 8]);
                end
            end
            3'd3: begin
                if (message_open) begin
                    fail("START inside a message");
                end
                if (word[31:28] != 4'h3) begin
                    fail($sformatf("START where %08x was expected", word));
                end else if (word[27:24] != tok_flags) begin
                    fail($sformatf("START flags %b, expected %b", tok_flags, word[27:24]));
                end
                message_open     = 1'b1;
                message_end      = int'(word[7:4]);
                message_abort    = int'(word[3:0]);
                message_length   = int'(expected[pointer + 1]);
                message_base     = pointer + 2;
                message_position = 0;
                pointer          = message_base + ((message_end == 0) ? message_length : 0);
            end
            3'd4: begin
                if (!message_open || message_end != 0) begin
                    fail($sformatf("END of message %0d, expected an abort or no message", messages));
                end else if (message_position != message_length) begin
                    fail($sformatf("message %0d has %0d bytes, expected %0d", messages, message_position,
                                   message_length));
                end
                message_open = 1'b0;
                messages++;
            end
            3'd5: begin
                if (!message_open || message_end != 1) begin
                    fail($sformatf("ABORT %b of message %0d, expected an END or no message", tok_flags, messages));
                end else if (tok_flags != 4'(message_abort)) begin
                    fail($sformatf("ABORT flags %b, expected %b", tok_flags, 4'(message_abort)));
                end
                message_open = 1'b0;
                messages++;
            end
            3'd6: begin
                if (message_open) begin
                    fail("NEWCONN inside a message");
                end
                if (word != 32'h6000_0000) begin
                    fail($sformatf("NEWCONN where %08x was expected", word));
                end
                pointer++;
                history_count = 0;
            end
            default: fail($sformatf("token kind %0d", tok_kind));
        endcase
    endtask

    initial begin
        if (!$value$plusargs("case=%s", prefix)) begin
            $fatal(1, "no +case=PREFIX given");
        end
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("gap=%d", gap)) gap = 0;
        if (!$value$plusargs("stall=%d", stall)) stall = 0;
        if (!$value$plusargs("min_rate=%d", min_rate)) min_rate = 0;
        if (!$value$plusargs("timeout=%d", timeout)) timeout = 2000000;
        if (!$value$plusargs("copy_error_at=%d", copy_error_at)) copy_error_at = 0;
        if (!$value$plusargs("disable_at=%d", disable_at)) disable_at = 0;
        if (!$value$plusargs("disable_for=%d", disable_for)) disable_for = 0;
        void'($urandom(seed));
        for (int i = 0; i < MAX_WORDS; i++) begin
            expected[i] = 32'hFFFF_FFFF;
        end
        $readmemh({prefix, ".ingress.hex"}, ingress);
        $readmemh({prefix, ".expect.hex"}, expected);
        beat_count = int'(ingress[0]);
        if (beat_count <= 0 || beat_count >= MAX_BEATS || expected[0] === 32'hx) begin
            $fatal(1, "case files of %s missing or too large", prefix);
        end
        pointer    = 1;
        beat_index = 1;
        worst_rate = 1000;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
    end

    // Ingress, tokens and checks on the clock edge
    always @(posedge clk) begin
        cycle++;
        if (rst_n) begin
            if (s_axis_tvalid && s_axis_tready) begin
                beat_index++;
                last_activity = cycle;
            end
            if (!s_axis_tvalid || s_axis_tready) begin
                if (beat_index <= beat_count && $urandom_range(99) >= 32'(gap)) begin
                    s_axis_tvalid <= 1'b1;
                    {s_axis_tuser, s_axis_tkeep, s_axis_tdata} <= ingress[beat_index][73:0];
                    s_axis_tlast  <= 1'($urandom_range(1));
                end else begin
                    s_axis_tvalid <= 1'b0;
                end
            end

            if (!enable && s_axis_tready) begin
                fail("tready high while enable is low");
            end
            enable <= !(cycle + 1 >= disable_at && cycle + 1 < disable_at + disable_for);

            copy_error <= copy_error_due;
            copy_error_due = 1'b0;
            if (tok_valid && tok_ready) begin
                take_token();
                last_activity = cycle;
            end
            tok_ready <= ($urandom_range(99) >= 32'(stall));

            // A block cut off by an error or abort has no end-of-block code and is not measured
            if (!u_front.u_loop.active && !u_front.u_loop.code_valid) begin
                in_block = 1'b0;
            end
            if (code_pulse) begin
                codes++;
                if (!in_block) begin
                    in_block    = 1'b1;
                    block_start = cycle;
                    if (last_end_of_block >= 0) begin
                        $display("next block's first code %0d cycles after end of block", cycle - last_end_of_block);
                    end
                    block_codes = 0;
                end
                block_codes++;
            end
            if (u_front.u_loop.code_valid && !u_front.u_loop.code_distance && u_front.u_loop.code_kind == 2'd2) begin
                in_block = 1'b0;
                last_end_of_block = cycle;
                if (block_codes >= LONG_BLOCK) begin
                    long_blocks++;
                    $display("block of %0d codes in %0d cycles", block_codes, cycle - block_start + 1);
                    if (block_codes * 1000 / (cycle - block_start + 1) < worst_rate) begin
                        worst_rate = block_codes * 1000 / (cycle - block_start + 1);
                    end
                end
            end
            if (decode_error_pulse) decode_errors++;
            if (stream_error_pulse) stream_errors++;

            if ((beat_index > beat_count && cycle - last_activity > QUIET) || cycle > timeout) begin
                if (cycle > timeout) begin
                    fail("time-out");
                end
                if (expected[pointer] != 32'hF000_0000) begin
                    fail($sformatf("output ended at expected word %0d (%08x)", pointer, expected[pointer]));
                end
                if (message_open) begin
                    fail("a message is still open");
                end
                if (expected[0] != 32'hFFFF_FFFF && copy_error_at == 0 && codes != int'(expected[0])) begin
                    fail($sformatf("%0d codes, expected %0d", codes, expected[0]));
                end
                if (min_rate > 0 && (long_blocks == 0 || worst_rate < min_rate)) begin
                    fail($sformatf("code rate %0d per 1000 cycles over %0d long blocks, least allowed %0d",
                                   worst_rate, long_blocks, min_rate));
                end
                $display("%s: %0d beats, %0d messages, %0d codes, %0d decode errors, %0d stream errors, %0d cycles",
                         prefix, beat_count, messages, codes, decode_errors, stream_errors, cycle);
                if (long_blocks > 0) begin
                    $display("least code rate %0d per 1000 cycles over %0d blocks", worst_rate, long_blocks);
                end
                if (errors > 0) begin
                    $fatal(1, "FAIL %s: %0d mismatches", prefix, errors);
                end
                $display("PASS %s", prefix);
                $finish;
            end
        end
    end

endmodule
