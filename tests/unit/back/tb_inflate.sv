// Developer testbench of the inflate partition with the stand-in front
//
// We encode JSON messages into tokens with a small greedy matcher, send them in the stand-in's
// beat format and rebuild every message from the link, against a receiver that returns credits
// like the top (three stages to a ten-beat FIFO, two stages back).
module tb_inflate #(
    parameter int COPY_BYTES = 32
);

    localparam logic [2:0] TOKEN_LITERAL = 3'd0;
    localparam logic [2:0] TOKEN_COPY    = 3'd1;
    localparam logic [2:0] TOKEN_RAW     = 3'd2;
    localparam logic [2:0] TOKEN_START   = 3'd3;
    localparam logic [2:0] TOKEN_END     = 3'd4;
    localparam logic [2:0] TOKEN_ABORT   = 3'd5;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    logic [63:0]  s_axis_tdata = '0;
    logic [7:0]   s_axis_tkeep = 8'hff;
    logic         s_axis_tlast = 1'b0;
    logic [1:0]   s_axis_tuser = 2'd0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic         link_valid;
    logic         link_kind;
    logic [5:0]   link_bytes;
    logic [15:0]  link_flags;
    logic [255:0] link_data;
    logic         link_credit = 1'b0;
    logic         csr_req_valid = 1'b0;
    logic         csr_req_write = 1'b0;
    logic [7:0]   csr_req_addr = 8'd0;
    logic [31:0]  csr_req_wdata = 32'd0;
    logic [3:0]   csr_req_tag = 4'd0;
    logic         csr_rsp_valid;
    logic [31:0]  csr_rsp_rdata;
    logic [3:0]   csr_rsp_tag;
    logic [15:0]  scan_out;

    inflate #(.COPY_BYTES(COPY_BYTES)) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .link_valid    (link_valid),
        .link_kind     (link_kind),
        .link_bytes    (link_bytes),
        .link_flags    (link_flags),
        .link_data     (link_data),
        .link_credit   (link_credit),
        .csr_req_valid (csr_req_valid),
        .csr_req_write (csr_req_write),
        .csr_req_addr  (csr_req_addr),
        .csr_req_wdata (csr_req_wdata),
        .csr_req_tag   (csr_req_tag),
        .csr_rsp_valid (csr_rsp_valid),
        .csr_rsp_rdata (csr_rsp_rdata),
        .csr_rsp_tag   (csr_rsp_tag),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    int errors;

    // Expected messages
    typedef struct {
        byte          bytes [$];
        bit           aborted;
        logic [15:0]  flags;
        logic [255:0] fields;
    } message_t;

    message_t expected [$];
    int       expected_bytes;
    int       expected_aborts;
    int       expected_controls;
    int       expected_codes;

    // Field rules, as in the extractor's testbench
    function automatic int find(input byte message [$], input string key);
        for (int i = 0; i + key.len() <= message.size(); i++) begin
            bit same;
            same = 1'b1;
            for (int c = 0; c < key.len(); c++) begin
                if (message[i + c] != key[c]) begin
                    same = 1'b0;
                    break;
                end
            end
            if (same) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic bit identifier(input byte message [$], input string key, output logic [63:0] value);
        int at;
        int digits;
        at = find(message, key);
        value = 64'd0;
        if (at < 0) begin
            return 1'b0;
        end
        digits = 0;
        for (int i = at + key.len(); i < message.size(); i++) begin
            if (message[i] < 8'h30 || message[i] > 8'h39) begin
                break;
            end
            value = value * 64'd10 + 64'(message[i] - 8'h30);
            digits++;
        end
        return digits >= 1 && digits <= 19;
    endfunction

    function automatic void fields_of(input byte message [$], output logic [15:0] flags,
                                      output logic [255:0] fields);
        int           at;
        int           length;
        logic [127:0] tag;
        logic [63:0]  first;
        logic [63:0]  last;
        flags = 16'd0;
        tag = 128'd0;
        at = find(message, "\"stream\":\"");
        if (at >= 0) begin
            at += 10;
            length = -1;
            for (int i = at; i < message.size(); i++) begin
                if (message[i] == 8'h22) begin
                    length = i - at;
                    break;
                end
            end
            if (length >= 0 && length <= 254) begin
                flags[5] = 1'b1;
                for (int i = 0; i < length; i++) begin
                    tag[8*(i % 16) +: 8] ^= message[at + i];
                end
                if (length > 16) begin
                    flags[6] = 1'b1;
                    tag[127:120] ^= 8'h80 | 8'(length % 128);
                end
            end
        end
        if (identifier(message, "\"U\":", first) && identifier(message, "\"u\":", last)) begin
            flags[4] = 1'b1;
        end else begin
            first = 64'd0;
            last = 64'd0;
        end
        fields = {last, first, tag};
    endfunction

    // Ingress in the stand-in's format
    typedef struct packed {
        logic [63:0] data;
        logic [1:0]  user;
    } beat_t;

    beat_t beats [$];

    function automatic logic [63:0] header(input logic [2:0] kind, input int length, input int distance,
                                           input logic [3:0] flags, input logic [7:0] literal);
        return {16'd0, literal, flags, 16'(distance), 3'd0, 9'(length), 4'd0, 1'b0, kind};
    endfunction

    // Connection state of the encoder
    byte history [16384];
    int  absolute;
    int  written;
    int  last_seen [int];
    bit  new_connection = 1'b1;

    function automatic void push(input logic [63:0] data);
        beats.push_back('{data: data, user: {1'b0, new_connection}});
        new_connection = 1'b0;
    endfunction

    function automatic void remember(input byte value);
        history[absolute % 16384] = value;
        absolute++;
        if (written < 16384) begin
            written++;
        end
        if (absolute >= 3) begin
            last_seen[{history[(absolute - 3) % 16384], history[(absolute - 2) % 16384],
                       history[(absolute - 1) % 16384]}] = absolute - 3;
        end
    endfunction

    function automatic void connect();
        absolute = 0;
        written = 0;
        last_seen.delete();
        new_connection = 1'b1;
    endfunction

    function automatic void send_raw(input byte text [$], inout int at, input int count,
                                     input bit enters_history);
        logic [63:0] data;
        data = {$urandom, $urandom};
        for (int i = 0; i < count; i++) begin
            data[i*8 +: 8] = text[at + i];
        end
        push({56'd0, 4'(count), enters_history, TOKEN_RAW});
        push(data);
        for (int i = 0; i < count; i++) begin
            if (enters_history) begin
                remember(text[at + i]);
            end
        end
        at += count;
    endfunction

    // Compressed message: literals, RAW bytes and copies from a greedy matcher
    function automatic void send_compressed(input byte text [$]);
        int at;
        at = 0;
        push(header(TOKEN_START, 0, 0, 4'b0000, 8'd0));
        while (at < text.size()) begin
            int key;
            int length;
            int distance;
            length = 0;
            distance = 0;
            if (at + 2 < text.size()) begin
                key = {text[at], text[at + 1], text[at + 2]};
                if (last_seen.exists(key) && absolute - last_seen[key] <= written) begin
                    distance = absolute - last_seen[key];
                    while (length < 258 && at + length < text.size()
                           && (distance > length ? history[(absolute - distance + length) % 16384]
                                                 : text[at + length - distance]) == text[at + length]) begin
                        length++;
                    end
                end
            end
            if (length >= 3 && $urandom_range(0, 9) != 0) begin
                push(header(TOKEN_COPY, length, distance, 4'd0, 8'd0));
                expected_codes++;
                for (int i = 0; i < length; i++) begin
                    remember(text[at + i]);
                end
                at += length;
            end else if ($urandom_range(0, 9) == 0 && at + 8 <= text.size()) begin
                send_raw(text, at, $urandom_range(1, 8), 1'b1);
            end else begin
                push(header(TOKEN_LITERAL, 0, 0, 4'd0, text[at]));
                expected_codes++;
                remember(text[at]);
                at++;
            end
        end
        push(header(TOKEN_END, 0, 0, 4'd0, 8'd0));
    endfunction

    // Uncompressed or control message: RAW bytes outside history
    function automatic void send_plain(input byte text [$], input logic [3:0] flags);
        int at;
        at = 0;
        push(header(TOKEN_START, 0, 0, flags, 8'd0));
        while (at < text.size()) begin
            int count;
            count = $urandom_range(1, 8);
            if (count > text.size() - at) begin
                count = text.size() - at;
            end
            send_raw(text, at, count, 1'b0);
        end
        push(header(TOKEN_END, 0, 0, 4'd0, 8'd0));
    endfunction

    function automatic void expect_message(input byte text [$], input logic [3:0] start_flags);
        message_t m;
        m.bytes = text;
        m.aborted = 1'b0;
        fields_of(text, m.flags, m.fields);
        m.flags[9] = start_flags[0];
        m.flags[1] = start_flags[1];
        m.flags[3:2] = start_flags[3:2];
        if (!m.flags[5]) begin
            m.fields[127:0] = 128'd0;
        end
        expected.push_back(m);
        expected_bytes += text.size();
        if (start_flags[1]) begin
            expected_controls++;
        end
    endfunction

    function automatic void expect_abort(input logic [15:0] flags);
        message_t m;
        m.aborted = 1'b1;
        m.flags = flags;
        m.fields = 256'd0;
        expected.push_back(m);
        expected_aborts++;
        if (flags[1]) begin
            expected_controls++;
        end
    endfunction

    function automatic void json(output byte text [$], input int name, input int first_digits,
                                 input int last_digits);
        string prefix;
        text = {};
        prefix = "{\"stream\":\"";
        foreach (prefix[i]) text.push_back(prefix[i]);
        for (int i = 0; i < name; i++) text.push_back(8'($urandom_range(8'h61, 8'h7a)));
        prefix = "\",\"data\":{\"e\":\"depthUpdate\",\"E\":1700000000123,\"U\":";
        foreach (prefix[i]) text.push_back(prefix[i]);
        for (int i = 0; i < first_digits; i++) text.push_back(8'($urandom_range(8'h30, 8'h39)));
        prefix = ",\"u\":";
        foreach (prefix[i]) text.push_back(prefix[i]);
        for (int i = 0; i < last_digits; i++) text.push_back(8'($urandom_range(8'h30, 8'h39)));
        prefix = ",\"b\":[";
        foreach (prefix[i]) text.push_back(prefix[i]);
        for (int level = $urandom_range(0, 30); level > 0; level--) begin
            prefix = $sformatf("[\"%0d.%0d\",\"%0d.0000000\"],", $urandom_range(1, 99999),
                               $urandom_range(0, 99), $urandom_range(0, 999));
            foreach (prefix[i]) text.push_back(prefix[i]);
        end
        for (int i = $urandom_range(0, 1) * $urandom_range(0, 600); i > 0; i--) text.push_back(8'h30);
        prefix = "[\"0\",\"0\"]]}}";
        foreach (prefix[i]) text.push_back(prefix[i]);
    endfunction

    // Ingress driver
    int ingress_gap = 10;

    initial begin
        forever begin
            @(posedge clk);
            if (s_axis_tvalid && s_axis_tready) begin
                s_axis_tvalid <= 1'b0;
            end
            if (!(s_axis_tvalid && !s_axis_tready) && beats.size() != 0
                && $urandom_range(0, 99) >= ingress_gap) begin
                beat_t b;
                b = beats.pop_front();
                s_axis_tdata  <= b.data;
                s_axis_tuser  <= b.user;
                s_axis_tvalid <= 1'b1;
            end
        end
    end

    // Receiver like the top's: three stages to the FIFO, two stages for the credit
    typedef struct packed {
        logic         kind;
        logic [5:0]   count;
        logic [15:0]  flags;
        logic [255:0] data;
    } link_beat_t;

    logic [2:0]   land_valid;
    link_beat_t   land_beat [3];
    logic [1:0]   credit_stage;
    int           receiver_worst;
    int           drain_percent = 100;
    link_beat_t   receiver [$];
    byte          gathered [$];
    int           short_beats;
    int           data_bytes;
    int           trailers;
    int           message_index;

    always @(posedge clk) begin
        land_valid   <= {land_valid[1:0], link_valid};
        land_beat[0] <= '{kind: link_kind, count: link_bytes, flags: link_flags, data: link_data};
        land_beat[1] <= land_beat[0];
        land_beat[2] <= land_beat[1];
        if (land_valid[2]) begin
            receiver.push_back(land_beat[2]);
        end
        if (receiver.size() > receiver_worst) begin
            receiver_worst = receiver.size();
        end
        if (receiver.size() > 10) begin
            $error("receiver FIFO overflow: %0d beats", receiver.size());
            errors++;
        end
        credit_stage <= {credit_stage[0], 1'b0};
        if (receiver.size() != 0 && $urandom_range(0, 99) < drain_percent) begin
            credit_stage[0] <= 1'b1;
            check_beat(receiver.pop_front());
        end
        link_credit <= credit_stage[1];
    end

    function automatic void check_beat(input link_beat_t beat);
        if (!beat.kind) begin
            if (short_beats != 0) begin
                $error("message %0d: a data beat follows a short one", message_index);
                errors++;
            end
            if (beat.count < 6'd32) begin
                short_beats++;
            end
            for (int i = 0; i < int'(beat.count); i++) begin
                gathered.push_back(beat.data[i*8 +: 8]);
            end
            data_bytes += int'(beat.count);
        end else begin
            message_t m;
            trailers++;
            if (expected.size() == 0) begin
                $error("trailer without a message");
                errors++;
            end else begin
                m = expected.pop_front();
                if (beat.flags != m.flags || (!m.aborted && beat.data != m.fields)) begin
                    if (errors < 10) begin
                        $error("message %0d: flags %h/%h fields %h/%h", message_index,
                               beat.flags, m.flags, beat.data, m.fields);
                    end
                    errors++;
                end
                if (!m.aborted && gathered != m.bytes) begin
                    if (errors < 10) begin
                        $error("message %0d: %0d bytes, expected %0d, or different bytes",
                               message_index, gathered.size(), m.bytes.size());
                    end
                    errors++;
                end
            end
            gathered = {};
            short_beats = 0;
            message_index++;
        end
    endfunction

    // Outstanding credits never exceed eight
    int outstanding;

    always @(posedge clk) begin
        outstanding <= outstanding + int'(link_valid) - int'(link_credit);
        if (outstanding > 8) begin
            $error("%0d beats outstanding", outstanding);
            errors++;
        end
    end

    // CSR access
    task automatic csr(input bit write, input logic [7:0] address, input logic [31:0] value,
                       output logic [31:0] result);
        @(negedge clk);
        csr_req_valid = 1'b1;
        csr_req_write = write;
        csr_req_addr  = address;
        csr_req_wdata = value;
        csr_req_tag   = 4'(address);
        @(negedge clk);
        csr_req_valid = 1'b0;
        if (!csr_rsp_valid || csr_rsp_tag != 4'(address)) begin
            $error("CSR response missing one cycle after the request to %0h", address);
            errors++;
        end
        result = csr_rsp_rdata;
    endtask

    task automatic check_register(input logic [7:0] address, input logic [31:0] value, input string name);
        logic [31:0] result;
        csr(1'b0, address, 32'd0, result);
        if (result != value) begin
            $error("%s reads %0d, expected %0d", name, result, value);
            errors++;
        end
    endtask

    task automatic drain();
        int waited;
        waited = 0;
        while ((beats.size() != 0 || expected.size() != 0) && waited < 2000000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 2000000) begin
            $error("timeout: %0d beats to send, %0d messages expected after %0d trailers",
                   beats.size(), expected.size(), trailers);
            errors++;
        end
        repeat (50) @(posedge clk);
    endtask

    initial begin
        byte         text [$];
        logic [31:0] result;
        logic [15:0] abort_flags;

        land_valid = 3'd0;
        credit_stage = 2'd0;
        outstanding = 0;
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);

        check_register(8'h00, 32'h494E_0001, "ID");
        check_register(8'h08, 32'(COPY_BYTES), "COPY_WIDTH");
        check_register(8'h01, 32'd1, "CONTROL");

        // Compressed, uncompressed and control messages over two connections
        for (int c = 0; c < 2; c++) begin
            connect();
            for (int i = 0; i < 150; i++) begin
                json(text, $urandom_range(0, 40), $urandom_range(1, 20), $urandom_range(1, 20));
                case ($urandom_range(0, 9))
                    0: begin
                        send_plain(text, 4'b0001);
                        expect_message(text, 4'b0001);
                    end
                    1: begin
                        logic [3:0] control_flags;
                        control_flags = {2'($urandom_range(0, 2)), 2'b11};
                        text = text[0:$urandom_range(0, 40)];
                        send_plain(text, control_flags);
                        expect_message(text, control_flags);
                    end
                    default: begin
                        send_compressed(text);
                        expect_message(text, 4'b0000);
                    end
                endcase
            end
        end
        drain();
        $display("normal messages: %0d trailers, %0d bytes, receiver held up to %0d beats",
                 trailers, data_bytes, receiver_worst);
        check_register(8'h03, 32'(trailers), "MESSAGES");
        check_register(8'h05, 32'(expected_bytes), "BYTES");
        check_register(8'h04, 32'(expected_codes), "CODES");
        check_register(8'h07, 32'(expected_controls), "CONTROLS");

        // A slow receiver
        drain_percent = 15;
        for (int i = 0; i < 30; i++) begin
            json(text, $urandom_range(0, 40), $urandom_range(1, 19), $urandom_range(1, 19));
            send_compressed(text);
            expect_message(text, 4'b0000);
        end
        drain();
        drain_percent = 100;

        // Aborts: a stream error, a new connection in a message, a copy past the history
        json(text, 10, 5, 5);
        push(header(TOKEN_START, 0, 0, 4'b0000, 8'd0));
        for (int i = 0; i < 70; i++) begin
            push(header(TOKEN_LITERAL, 0, 0, 4'd0, text[i]));
            remember(text[i]);
            expected_codes++;
        end
        push(header(TOKEN_ABORT, 0, 0, 4'b0010, 8'd0));
        expect_abort(16'h0101);
        connect();
        json(text, 12, 5, 5);
        send_compressed(text);
        expect_message(text, 4'b0000);
        push(header(TOKEN_START, 0, 0, 4'b0000, 8'd0));
        push(header(TOKEN_LITERAL, 0, 0, 4'd0, 8'h41));
        expected_codes++;
        expect_abort(16'h0001);
        connect();
        json(text, 20, 5, 5);
        send_compressed(text);
        expect_message(text, 4'b0000);
        push(header(TOKEN_START, 0, 0, 4'b0000, 8'd0));
        push(header(TOKEN_LITERAL, 0, 0, 4'd0, 8'h41));
        push(header(TOKEN_COPY, 10, written + 5, 4'd0, 8'd0));
        push(header(TOKEN_LITERAL, 0, 0, 4'd0, 8'h42));
        push(header(TOKEN_END, 0, 0, 4'd0, 8'd0));
        expected_codes += 2;
        expect_abort(16'h0081);
        connect();
        json(text, 30, 5, 5);
        send_compressed(text);
        expect_message(text, 4'b0000);
        drain();
        check_register(8'h06, 32'(expected_aborts), "ABORTS");
        check_register(8'h02, 32'h3, "STATUS");
        csr(1'b1, 8'h02, 32'h1, result);
        check_register(8'h02, 32'h2, "STATUS after clearing bit 0");

        // Disabled ingress holds tready low
        csr(1'b1, 8'h01, 32'h0, result);
        repeat (3) @(posedge clk);
        for (int i = 0; i < 20; i++) begin
            @(negedge clk);
            if (s_axis_tready) begin
                $error("tready high while disabled");
                errors++;
                break;
            end
        end
        csr(1'b1, 8'h01, 32'h1, result);
        check_register(8'h03, 32'(trailers), "MESSAGES at the end");

        if (errors != 0 || expected.size() != 0) begin
            $error("FAIL: %0d errors, %0d messages missing", errors, expected.size());
        end else begin
            $display("PASS: %0d messages, %0d bytes", trailers, data_bytes);
        end
        $finish;
    end

endmodule
