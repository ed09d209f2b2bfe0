// Developer testbench of inflate_copy against a byte-level model of the history
module tb_copy #(
    parameter int COPY_BYTES = 32
);

    localparam logic [2:0] TOKEN_LITERAL = 3'd0;
    localparam logic [2:0] TOKEN_COPY    = 3'd1;
    localparam logic [2:0] TOKEN_RAW     = 3'd2;
    localparam logic [2:0] TOKEN_START   = 3'd3;
    localparam logic [2:0] TOKEN_END     = 3'd4;
    localparam logic [2:0] TOKEN_ABORT   = 3'd5;
    localparam logic [2:0] TOKEN_NEWCONN = 3'd6;

    typedef struct packed {
        logic [2:0]  kind;
        logic [63:0] data;
        logic [3:0]  count;
        logic        history;
        logic [8:0]  length;
        logic [15:0] distance;
        logic [3:0]  flags;
    } token_t;

    // Expected output: a byte (marker 0) or a marker 1 start, 2 end, 3 abort with its flags
    typedef struct packed {
        logic [1:0] marker;
        logic [7:0] value;
    } event_t;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    logic                    tok_valid = 1'b0;
    logic                    tok_ready;
    token_t                  tok = '0;
    logic                    copy_error;
    logic                    out_valid;
    logic                    out_ready = 1'b0;
    logic [1:0]              out_kind;
    logic [3:0]              out_flags;
    logic [5:0]              out_count;
    logic [COPY_BYTES*8-1:0] out_data;

    inflate_copy #(.COPY_BYTES(COPY_BYTES)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .tok_valid    (tok_valid),
        .tok_ready    (tok_ready),
        .tok_kind     (tok.kind),
        .tok_data     (tok.data),
        .tok_count    (tok.count),
        .tok_history  (tok.history),
        .tok_length   (tok.length),
        .tok_distance (tok.distance),
        .tok_flags    (tok.flags),
        .copy_error   (copy_error),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_kind     (out_kind),
        .out_flags    (out_flags),
        .out_count    (out_count),
        .out_data     (out_data)
    );

    // Model of the history
    logic [7:0] history [16384];
    int         position;
    int         written;
    bit         dropping = 1'b1;
    int         copy_errors_expected;
    int         copy_errors_seen;

    token_t     tokens [$];
    event_t     expected [$];
    int         errors;
    int         bytes_checked;

    function automatic void model_byte(input logic [7:0] value, input bit enters_history);
        expected.push_back('{marker: 2'd0, value: value});
        if (enters_history) begin
            history[position] = value;
            position = (position + 1) % 16384;
            if (written < 16384) begin
                written++;
            end
        end
    endfunction

    function automatic void send(input token_t t);
        tokens.push_back(t);
        if (t.kind == TOKEN_NEWCONN) begin
            position = 0;
            written  = 0;
            dropping = 1'b0;
            return;
        end
        if (dropping) begin
            return;
        end
        case (t.kind)
            TOKEN_START: expected.push_back('{marker: 2'd1, value: 8'(t.flags)});
            TOKEN_END:   expected.push_back('{marker: 2'd2, value: 8'd0});
            TOKEN_ABORT: expected.push_back('{marker: 2'd3, value: 8'(t.flags)});
            TOKEN_LITERAL: model_byte(t.data[7:0], 1'b1);
            TOKEN_RAW: begin
                for (int i = 0; i < int'(t.count); i++) begin
                    model_byte(t.data[i*8 +: 8], t.history);
                end
            end
            TOKEN_COPY: begin
                if (t.distance == 16'd0 || int'(t.distance) > written) begin
                    expected.push_back('{marker: 2'd3, value: 8'd1});
                    copy_errors_expected++;
                    dropping = 1'b1;
                end else begin
                    for (int i = 0; i < int'(t.length); i++) begin
                        model_byte(history[(position - int'(t.distance) + 16384) % 16384], 1'b1);
                    end
                end
            end
            default: ;
        endcase
    endfunction

    function automatic token_t make(input logic [2:0] kind);
        token_t t;
        t = '0;
        t.kind = kind;
        return t;
    endfunction

    function automatic void send_newconn();
        send(make(TOKEN_NEWCONN));
    endfunction

    function automatic void send_start(input logic [3:0] flags);
        token_t t;
        t = make(TOKEN_START);
        t.flags = flags;
        send(t);
    endfunction

    function automatic void send_end();
        send(make(TOKEN_END));
    endfunction

    function automatic void send_literal(input logic [7:0] value);
        token_t t;
        t = make(TOKEN_LITERAL);
        t.data = 64'(value);
        send(t);
    endfunction

    function automatic void send_raw(input int count, input bit enters_history);
        token_t t;
        t = make(TOKEN_RAW);
        t.data = {$urandom, $urandom};
        t.count = 4'(count);
        t.history = enters_history;
        send(t);
    endfunction

    function automatic void send_copy(input int length, input int distance);
        token_t t;
        t = make(TOKEN_COPY);
        t.length = 9'(length);
        t.distance = 16'(distance);
        send(t);
    endfunction

    // Random bytes so that every copy has a distinct source
    function automatic void send_literals(input int count);
        for (int i = 0; i < count; i++) begin
            if ($urandom_range(0, 3) == 0) begin
                send_raw($urandom_range(1, 8), 1'b1);
            end else begin
                send_literal(8'($urandom));
            end
        end
    endfunction

    function automatic int history_bytes();
        return written;
    endfunction

    // Driver and monitor
    int  gap_percent = 0;
    int  stall_percent = 0;
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        forever begin
            @(posedge clk);
            if (tok_valid && tok_ready) begin
                tok_valid <= 1'b0;
            end
            if (!(tok_valid && !tok_ready) && tokens.size() != 0 && rst_n
                && $urandom_range(0, 99) >= gap_percent) begin
                tok       <= tokens.pop_front();
                tok_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        out_ready <= $urandom_range(0, 99) >= stall_percent;
        if (copy_error) begin
            copy_errors_seen++;
        end
        if (out_valid && out_ready && rst_n) begin
            if (out_kind == 2'd0) begin
                if (out_count == 6'd0 || int'(out_count) > COPY_BYTES) begin
                    $error("data item with count %0d", out_count);
                    errors++;
                end
                for (int i = 0; i < int'(out_count); i++) begin
                    event_t e;
                    if (expected.size() == 0) begin
                        $error("unexpected byte");
                        errors++;
                        break;
                    end
                    e = expected.pop_front();
                    if (e.marker != 2'd0 || e.value != out_data[i*8 +: 8]) begin
                        if (errors < 10) begin
                            $error("byte %0d: got %02x, expected marker %0d value %02x",
                                   bytes_checked, out_data[i*8 +: 8], e.marker, e.value);
                        end
                        errors++;
                    end
                    bytes_checked++;
                end
            end else begin
                event_t e;
                if (expected.size() == 0) begin
                    $error("unexpected marker %0d", out_kind);
                    errors++;
                end else begin
                    e = expected.pop_front();
                    if (e.marker != out_kind || e.value != 8'(out_flags)) begin
                        $error("marker %0d flags %0h, expected marker %0d value %0h",
                               out_kind, out_flags, e.marker, e.value);
                        errors++;
                    end
                end
            end
        end
    end

    task automatic drain(input int limit);
        int waited;
        waited = 0;
        while ((tokens.size() != 0 || expected.size() != 0 || tok_valid) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            $error("timeout with %0d tokens and %0d expected events left",
                   tokens.size(), expected.size());
            errors++;
        end
        repeat (20) @(posedge clk);
    endtask

    // Throughput of one message of long copies at full rate, at one distance or (distance 0) at
    // distances that change from copy to copy
    int mixed [13] = '{300, 512, 777, 1024, 2048, 3000, 4096, 6000, 8192, 12000, 16384, 259, 4000};

    task automatic measure(input int distance, input int copies, output real rate);
        longint first;
        longint last;
        int     total;
        send_newconn();
        send_start(4'd0);
        send_literals(distance == 0 ? 16400 : distance + 40);
        drain(100000);
        gap_percent = 0;
        stall_percent = 0;
        for (int i = 0; i < copies; i++) begin
            send_copy(258, distance == 0 ? mixed[i % 13] : distance);
        end
        send_end();
        first = -1;
        last = 0;
        total = 0;
        while (tokens.size() != 0 || expected.size() != 0) begin
            @(negedge clk);
            if (out_valid && out_ready && out_kind == 2'd0) begin
                if (first < 0) begin
                    first = cycle;
                end
                last = cycle;
                total += int'(out_count);
            end
        end
        rate = real'(total) / real'(last - first + 1);
        repeat (20) @(posedge clk);
    endtask

    initial begin
        real rate;
        real worst;
        int  distance;
        int  distances [12] = '{1, 7, 31, 32, 33, 64, 100, 288, 320, 1000, 16000, 0};

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        // Every length at a spread of distances, with stalls on both sides
        gap_percent = 20;
        stall_percent = 20;
        send_newconn();
        send_start(4'b0000);
        send_literals(600);
        for (int length = 3; length <= 258; length++) begin
            send_copy(length, $urandom_range(1, 40));
            send_copy(length, $urandom_range(1, history_bytes()));
            send_literals(2);
        end
        send_end();
        drain(200000);
        $display("lengths 3..258: %0d bytes checked", bytes_checked);

        // Every distance up to 16384 over a long message, so that history wraps
        send_newconn();
        send_start(4'b0000);
        send_literals(200);
        for (int d = 1; d <= 16384; d++) begin
            if (d > history_bytes()) begin
                send_literals(d - history_bytes());
            end
            send_copy($urandom_range(3, 258), d);
            if ($urandom_range(0, 1) == 0) begin
                send_literals($urandom_range(1, 40));
            end
            if ((d % 1000) == 0) begin
                send_end();
                drain(400000);
                send_start(4'b0000);
            end
        end
        for (int i = 0; i < 200; i++) begin
            send_copy($urandom_range(3, 258), 16384 - $urandom_range(0, 40));
            send_copy($urandom_range(3, 258), $urandom_range(1, 16384));
        end
        send_end();
        drain(400000);
        $display("distances 1..16384 and wrap: %0d bytes checked", bytes_checked);

        // Distances around the eight words held in registers, after runs of single bytes
        send_newconn();
        send_start(4'b0000);
        send_literals(400);
        for (int i = 0; i < 4000; i++) begin
            send_literals($urandom_range(1, 40));
            send_copy($urandom_range(3, 80), $urandom_range(200, 330));
        end
        send_end();
        drain(400000);
        $display("distances 200..330: %0d bytes checked", bytes_checked);

        // Short distances chained, overlapping and back to back
        send_newconn();
        send_start(4'b0001);
        send_literals(3);
        for (int i = 0; i < 3000; i++) begin
            distance = $urandom_range(1, 70);
            if (distance > history_bytes()) begin
                distance = history_bytes();
            end
            send_copy($urandom_range(3, 258), distance);
            if ($urandom_range(0, 3) == 0) begin
                send_copy($urandom_range(3, 258), distance);
            end
            if ($urandom_range(0, 4) == 0) begin
                send_literals($urandom_range(1, 3));
            end
        end
        send_end();
        drain(400000);
        $display("short distances: %0d bytes checked", bytes_checked);

        // RAW bytes with and without history, control frames and aborts
        send_newconn();
        send_start(4'b0000);
        send_literals(50);
        for (int i = 0; i < 400; i++) begin
            send_raw($urandom_range(1, 8), $urandom_range(0, 1) == 1);
            if ($urandom_range(0, 2) == 0) begin
                send_copy($urandom_range(3, 258), $urandom_range(1, history_bytes()));
            end
            if ($urandom_range(0, 30) == 0) begin
                send_end();
                send_start(4'b1011);
                for (int j = 0; j < 8; j++) begin
                    send_raw(8, 1'b0);
                end
                send_end();
                send_start(4'b0000);
            end
        end
        begin
            token_t t;
            t = make(TOKEN_ABORT);
            t.flags = 4'b0100;
            send(t);
        end
        drain(400000);

        // A copy past the history raises copy_error and drops tokens up to the next connection
        send_newconn();
        send_start(4'b0000);
        send_literals(100);
        send_copy(10, 50);
        send_copy(10, history_bytes() + 11);
        send_literals(20);
        send_end();
        send_start(4'b0000);
        send_literals(5);
        send_newconn();
        send_start(4'b0000);
        send_literal(8'h41);
        send_copy(5, 2);
        send_copy(20, 1);
        send_end();
        drain(100000);
        if (copy_errors_seen != copy_errors_expected) begin
            $error("copy_error pulses: %0d, expected %0d", copy_errors_seen, copy_errors_expected);
            errors++;
        end
        $display("raw, control and copy errors: %0d bytes checked", bytes_checked);

        // Long copies at full rate
        worst = 1000.0;
        foreach (distances[i]) begin
            distance = distances[i];
            measure(distance, 40, rate);
            $display("copy_bytes_per_cycle at distance %0s: %0.2f",
                     distance == 0 ? "mixed" : $sformatf("%0d", distance), rate);
            if (rate < worst) begin
                worst = rate;
            end
        end
        $display("copy_bytes_per_cycle worst: %0.2f of %0d", worst, COPY_BYTES);
        if (worst < 0.95 * COPY_BYTES) begin
            $error("copy rate below 0.95 of the copy width");
            errors++;
        end

        if (errors != 0 || expected.size() != 0) begin
            $error("FAIL: %0d errors, %0d bytes checked", errors, bytes_checked);
        end else begin
            $display("PASS: %0d bytes checked", bytes_checked);
        end
        $finish;
    end

endmodule
