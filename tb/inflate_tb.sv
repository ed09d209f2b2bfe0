// Testbench of the inflate partition: link beats against the model's vectors, CSRs at the port
module inflate_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Reset length: the minimum low time of rst_n at the top's pin, which the top passes on
    localparam int RESET_CYCLES = 4;

    localparam logic [31:0] PARTITION_ID = 32'h494E_0001;

    localparam logic [7:0] CSR_ID         = 8'h00;
    localparam logic [7:0] CSR_CONTROL    = 8'h01;
    localparam logic [7:0] CSR_STATUS     = 8'h02;
    localparam logic [7:0] CSR_MESSAGES   = 8'h03;
    localparam logic [7:0] CSR_CODES      = 8'h04;
    localparam logic [7:0] CSR_BYTES      = 8'h05;
    localparam logic [7:0] CSR_ABORTS     = 8'h06;
    localparam logic [7:0] CSR_CONTROLS   = 8'h07;
    localparam logic [7:0] CSR_COPY_WIDTH = 8'h08;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;

    logic [63:0]  s_axis_tdata;
    logic [7:0]   s_axis_tkeep;
    logic         s_axis_tlast;
    logic [1:0]   s_axis_tuser;
    logic         s_axis_tvalid;
    logic         s_axis_tready;

    logic         link_valid;
    logic         link_kind;
    logic [5:0]   link_bytes;
    logic [15:0]  link_flags;
    logic [255:0] link_data;
    logic         link_credit;

    logic         csr_req_valid = 1'b0;
    logic         csr_req_write = 1'b0;
    logic [7:0]   csr_req_addr  = '0;
    logic [31:0]  csr_req_wdata = '0;
    logic [3:0]   csr_req_tag   = '0;
    logic         csr_rsp_valid;
    logic [31:0]  csr_rsp_rdata;
    logic [3:0]   csr_rsp_tag;

    logic [15:0]  scan_out;

    inflate dut (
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
        .scan_in       (16'h0),
        .scan_out      (scan_out)
    );

    tb_axis_source source (
        .clk    (clk),
        .tdata  (s_axis_tdata),
        .tkeep  (s_axis_tkeep),
        .tlast  (s_axis_tlast),
        .tuser  (s_axis_tuser),
        .tvalid (s_axis_tvalid),
        .tready (s_axis_tready)
    );

    tb_link_sink sink (
        .clk         (clk),
        .rst_n       (rst_n),
        .link_valid  (link_valid),
        .link_kind   (link_kind),
        .link_bytes  (link_bytes),
        .link_flags  (link_flags),
        .link_data   (link_data),
        .link_credit (link_credit)
    );

    string  test = "blocks";
    string  vectors = "";
    string  vector_dir = "tb/vectors";
    real    period_ns = 0.851;
    int     failures = 0;
    longint cycle = 0;

    task automatic fail(string text);
        failures++;
        $display("BENCH FAIL %s", text);
        if (failures >= 10) begin
            finish();
        end
    endtask

    task automatic finish();
        failures += sink.mismatches;
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors in run %s", failures, test);
        end
        $finish;
    endtask

    // Clock
    initial begin
        int period_ps;

        void'($value$plusargs("period_ns=%f", period_ns));
        period_ps = int'(period_ns * 1000.0);
        forever begin
            clk = 1'b1;
            #((period_ps / 2) * 1ps);
            clk = 1'b0;
            #((period_ps - period_ps / 2) * 1ps);
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    // Reset state as the bench sees it: cycles since rst_n fell, and whether a reset has acted
    int  reset_age = 0;
    bit  reset_done = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_age <= reset_age + 1;
            reset_done <= 1;
        end else begin
            reset_age <= 0;
        end
    end

    // Outputs while in reset, once the synchronous reset has taken one edge
    always @(posedge clk) begin
        if (!rst_n && reset_age >= 2) begin
            if (link_valid) fail("link_valid high during reset");
            if (csr_rsp_valid) fail("csr_rsp_valid high during reset");
            if (s_axis_tready) fail("s_axis_tready high during reset");
        end
    end

    // CSR responses come exactly one cycle after the request
    logic        csr_pending = 1'b0;
    logic        csr_pending_write = 1'b0;
    logic [3:0]  csr_pending_tag = '0;
    logic [31:0] csr_read_data = '0;

    always @(posedge clk) begin
        if (!rst_n) begin
            csr_pending <= 1'b0;
        end else if (reset_done) begin
            if (csr_rsp_valid != csr_pending) begin
                fail($sformatf("csr_rsp_valid %0d one cycle after csr_req_valid %0d", csr_rsp_valid,
                               csr_pending));
            end else if (csr_rsp_valid && csr_rsp_tag != csr_pending_tag) begin
                fail($sformatf("csr_rsp_tag %h, expected %h", csr_rsp_tag, csr_pending_tag));
            end else if (csr_rsp_valid && csr_pending_write && csr_rsp_rdata != 32'h0) begin
                fail($sformatf("write answered with rdata %h", csr_rsp_rdata));
            end
            if (csr_rsp_valid) begin
                csr_read_data <= csr_rsp_rdata;
            end
            csr_pending       <= csr_req_valid;
            csr_pending_write <= csr_req_write;
            csr_pending_tag   <= csr_req_tag;
        end
    end

    // One access at a time, driven on the falling edge
    task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        csr_req_valid = 1'b1;
        csr_req_write = write;
        csr_req_addr  = address;
        csr_req_wdata = wdata;
        csr_req_tag   = csr_req_tag + 4'd1;
        @(negedge clk);
        csr_req_valid = 1'b0;
        csr_req_write = 1'b0;
        csr_req_addr  = 8'($urandom);
        csr_req_wdata = $urandom;
        @(negedge clk);
        rdata = csr_read_data;
    endtask

    task automatic csr_read(input logic [7:0] address, output logic [31:0] rdata);
        csr_access(0, address, 32'h0, rdata);
    endtask

    task automatic csr_write(input logic [7:0] address, input logic [31:0] wdata);
        logic [31:0] ignored;
        csr_access(1, address, wdata, ignored);
    endtask

    task automatic csr_expect(input logic [7:0] address, input logic [31:0] mask,
                              input logic [31:0] value, input string name);
        logic [31:0] rdata;
        csr_read(address, rdata);
        if ((rdata & mask) != (value & mask)) begin
            fail($sformatf("%s reads %h, expected %h under mask %h", name, rdata, value, mask));
        end
    endtask

    task automatic apply_reset();
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // Sequence of one run
    task automatic wait_for_end(longint limit);
        longint start = cycle;
        while (!(source.done() && sink.done())) begin
            @(negedge clk);
            if (cycle - start > limit
                || (source.done() && cycle - sink.last_beat_cycle > 5000
                    && cycle - source.last_accept_cycle > 5000)) begin
                fail($sformatf("time-out: %0d of %0d beats accepted, %0d of %0d link beats seen",
                               source.accepted, source.count, sink.position, sink.count));
                finish();
            end
        end

        // Anything extra must show within this margin
        repeat (400) @(negedge clk);
    endtask

    // CODES bounds from the model: [31:0] lowest, [63:32] highest count
    logic [63:0] codes_expected [2];

    task automatic load_codes(string path);
        int file;

        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot read %s", path));
            finish();
        end
        $fclose(file);
        codes_expected[0] = '0;
        codes_expected[1] = '0;
        $readmemh(path, codes_expected);
        if (codes_expected[1] != '1 || codes_expected[0][31:0] > codes_expected[0][63:32]) begin
            fail($sformatf("%s has no sentinel or no valid bounds", path));
            finish();
        end
    endtask

    task automatic check_codes();
        logic [31:0] codes;
        logic [31:0] low;
        logic [31:0] high;

        low  = codes_expected[0][31:0];
        high = codes_expected[0][63:32];
        csr_read(CSR_CODES, codes);
        if (codes < low || codes > high) begin
            fail($sformatf("CODES reads %0d, expected %0d to %0d", codes, low, high));
        end
    endtask

    task automatic check_counters();
        logic [31:0] status;

        csr_expect(CSR_MESSAGES, '1, sink.trailers, "MESSAGES");
        csr_expect(CSR_BYTES, '1, sink.data_bytes, "BYTES");
        csr_expect(CSR_ABORTS, '1, sink.aborts, "ABORTS");
        csr_expect(CSR_CONTROLS, '1, sink.controls, "CONTROLS");
        check_codes();
        csr_expect(CSR_ID, '1, PARTITION_ID, "ID");

        // Sticky errors, then write one to clear. A stream error between messages leaves no
        // trailer, so only the runs that have one may show the stream bit without a trailer.
        csr_read(CSR_STATUS, status);
        if (sink.saw_decode_error && !status[0]) fail("STATUS decode error not set after a decode error");
        if (sink.saw_stream_error && !status[1]) fail("STATUS stream error not set after a stream error");
        if (!sink.saw_decode_error && status[0]) begin
            fail($sformatf("STATUS %h shows a decode error in a run without one", status));
        end
        if (test != "malformed" && test != "newconn" && !sink.saw_stream_error && status[1]) begin
            fail($sformatf("STATUS %h shows a stream error in a run without one", status));
        end
        csr_write(CSR_STATUS, 32'h3);
        csr_expect(CSR_STATUS, 32'h3, 32'h0, "STATUS after clearing");
    endtask

    // Trailer times from the vectors: [19:0] the message's last ingress beat, [31:20] cycles from
    // that beat's acceptance to the trailer at the link port, [32] timed
    localparam int MESSAGES = 1 << 14;

    logic [47:0] ends_expected [MESSAGES];
    int          ends_count = 0;
    longint      accepted_at [1 << 17];
    int          beats_accepted = 0;
    longint      trailer_at [$];

    task automatic load_ends(string path);
        int file;

        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot read %s", path));
            finish();
        end
        $fclose(file);
        for (int i = 0; i < MESSAGES; i++) ends_expected[i] = '0;
        $readmemh(path, ends_expected);
        ends_count = -1;
        for (int i = 0; i < MESSAGES; i++) begin
            if (ends_expected[i] == '1) begin
                ends_count = i;
                break;
            end
        end
        if (ends_count < 0) begin
            fail($sformatf("%s has no sentinel", path));
            finish();
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && s_axis_tvalid && s_axis_tready) begin
            accepted_at[beats_accepted] = cycle;
            beats_accepted++;
        end
        if (rst_n && link_valid && link_kind) trailer_at.push_back(cycle);
    end

    // Only a run that plays its own set once, with credits returned at once, keeps the times
    task automatic check_trailer_times();
        int     timed = 0;
        int     beat;
        longint measured;
        longint expected;

        for (int n = 0; n < ends_count; n++) begin
            if (!ends_expected[n][32]) continue;
            beat     = int'(ends_expected[n][19:0]);
            expected = longint'(ends_expected[n][31:20]);
            if (n >= trailer_at.size() || beat >= beats_accepted) begin
                fail($sformatf("trailer %0d or its last beat %0d never came", n, beat));
                continue;
            end
            measured = trailer_at[n] - accepted_at[beat];
            if (measured != expected) begin
                fail($sformatf("trailer %0d leaves %0d cycles after its last beat %0d, expected %0d",
                               n, measured, beat, expected));
            end
            timed++;
        end
        $display("%0d trailers timed against the vectors", timed);
    endtask

    // Codes decoded, sampled while the ingress plays
    longint code_cycles [$];
    longint code_counts [$];

    task automatic sample_codes();
        logic [31:0] codes;
        longint      issued;

        issued = cycle;
        csr_read(CSR_CODES, codes);
        if (code_counts.size() > 0 && longint'(codes) < code_counts[$]) begin
            fail($sformatf("CODES fell from %0d to %0d", code_counts[$], codes));
        end
        code_cycles.push_back(issued);
        code_counts.push_back(codes);
        repeat (14) @(negedge clk);
    endtask

    // Rate between the second and the second-to-last sample of the longest rise
    task automatic report_codes_per_cycle();
        int best_first = 0;
        int best_length = 0;
        int first = 0;
        int inner_first;
        int inner_last;
        real rate;

        for (int i = 1; i <= code_counts.size(); i++) begin
            if (i == code_counts.size() || code_counts[i] <= code_counts[i-1]) begin
                if (i - first > best_length) begin
                    best_first  = first;
                    best_length = i - first;
                end
                first = i;
            end
        end
        if (best_length < 5) begin
            fail($sformatf("CODES rose over %0d samples only, too few to measure", best_length));
            return;
        end
        inner_first = best_first + 1;
        inner_last  = best_first + best_length - 2;
        rate = real'(code_counts[inner_last] - code_counts[inner_first])
             / real'(code_cycles[inner_last] - code_cycles[inner_first]);
        $display("FIGURE codes_per_cycle %.4f", rate);
        $display("codes %0d over cycles %0d", code_counts[inner_last] - code_counts[inner_first],
                 code_cycles[inner_last] - code_cycles[inner_first]);
    endtask

    // Partition disabled: tready must stay low
    task automatic check_disable();
        csr_write(CSR_CONTROL, 32'h0);
        csr_expect(CSR_CONTROL, 32'h1, 32'h0, "CONTROL after disabling");
        @(negedge clk);
        repeat (300) begin
            @(negedge clk);
            if (s_axis_tready) begin
                fail("s_axis_tready high with the partition disabled");
                break;
            end
        end
        csr_write(CSR_CONTROL, 32'h1);
    endtask

    // Resets around a copy that reaches too far. The early copy vectors open a connection with a
    // copy from before its first byte, which the copy engine reports for one cycle. Every play
    // of it starts EARLY_COPY_SETTLE cycles after a reset, so that it meets the same cycles each
    // time. First it plays with no reset and STATUS is polled back to back until its decode
    // error shows: the bit was set after the last poll that read it clear was issued and before
    // the first that read it set answered. Then, for every count of cycles over that span (from
    // EARLY_COPY_MARGIN cycles before it), the stream plays again, rst_n falls that many cycles
    // after its start, and STATUS must read no decode error or stream error in the first and the
    // third cycle after the release (the first read samples the status before the release's
    // edge has acted on it): a reset clears them, in whichever cycle it falls. The run's own
    // vectors are loaded again at the end, after one more reset.
    localparam int EARLY_COPY_LIMIT = 2000;
    localparam int EARLY_COPY_MARGIN = 4;
    localparam int EARLY_COPY_SETTLE = 16;

    task automatic early_copy_play();
        apply_reset();
        repeat (EARLY_COPY_SETTLE) @(negedge clk);
        source.start(0);
    endtask

    task automatic early_copy_resets();
        string       base;
        logic [31:0] rdata;
        longint      start;
        int          issued;
        int          first;
        int          bound;

        base = {vector_dir, "/inflate/"};
        if (!source.load({base, "early_copy.in.hex"})) begin
            fail($sformatf("cannot read %searly_copy.in.hex or it has no sentinel", base));
            return;
        end
        sink.comparing = 0;

        early_copy_play();
        start = cycle;
        first = 0;
        bound = -1;
        while (cycle - start < EARLY_COPY_LIMIT) begin
            issued = int'(cycle - start);
            csr_read(CSR_STATUS, rdata);
            if (rdata[0]) begin
                bound = int'(cycle - start);
                break;
            end
            first = issued;
        end
        source.stop();
        if (bound < 0) begin
            fail($sformatf("the early copy stream showed no decode error in %0d cycles", EARLY_COPY_LIMIT));
        end
        $display("early copy: decode error set between %0d and %0d cycles after the stream's start", first, bound);

        first = first > EARLY_COPY_MARGIN ? first - EARLY_COPY_MARGIN : 0;
        for (int delay = first; delay <= bound; delay++) begin
            early_copy_play();
            repeat (delay) @(negedge clk);
            source.stop();
            apply_reset();
            csr_expect(CSR_STATUS, 32'h3, 32'h0,
                       $sformatf("STATUS in the first cycle after a reset %0d cycles into the early copy stream", delay));
            csr_expect(CSR_STATUS, 32'h3, 32'h0,
                       $sformatf("STATUS in the third cycle after a reset %0d cycles into the early copy stream", delay));
        end

        if (!source.load({base, vectors, ".in.hex"})) begin
            fail($sformatf("cannot read %s%s.in.hex again", base, vectors));
        end
        repeat (4) @(negedge clk);
        apply_reset();
        sink.restart();
        sink.clear_totals();
        sink.comparing = 1;
        $display("early copy resets done at cycle %0d", cycle);
    endtask

    // The reset and backpressure runs replay the blocks vectors unless told otherwise
    task automatic load_vectors();
        string base;
        if (vectors == "") vectors = (test == "reset" || test == "backpressure") ? "blocks" : test;
        base = {vector_dir, "/inflate/", vectors};
        if (!source.load({base, ".in.hex"})) begin
            fail($sformatf("cannot read %s.in.hex or it has no sentinel", base));
            finish();
        end
        if (!sink.load({base, ".out.hex"})) begin
            fail($sformatf("cannot read %s.out.hex or it has no sentinel", base));
            finish();
        end
        load_codes({base, ".codes.hex"});
        load_ends({base, ".ends.hex"});
        $display("run %s on %s: %0d ingress beats, %0d link beats", test, vectors, source.count, sink.count);
    endtask

    initial begin
        logic [31:0] copy_width;
        longint      limit;

        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("vectors=%s", vectors));
        void'($value$plusargs("vector_dir=%s", vector_dir));
        load_vectors();
        limit = source.length_in_cycles() * 8 + 100000;

        // Reset at its minimum length. The reset run makes its first access in the first cycle after it.
        repeat (2) @(negedge clk);
        apply_reset();
        if (test != "reset") repeat (4) @(negedge clk);
        csr_expect(CSR_ID, '1, PARTITION_ID, "ID after reset");
        csr_expect(CSR_CONTROL, '1, 32'h1, "CONTROL after reset");
        csr_expect(CSR_STATUS, 32'hF, 32'h4, "STATUS after reset");
        csr_expect(CSR_MESSAGES, '1, 32'h0, "MESSAGES after reset");
        csr_read(CSR_COPY_WIDTH, copy_width);
        if (copy_width == 0 || copy_width > 32) fail($sformatf("COPY_WIDTH %0d", copy_width));

        sink.judging   = 1;
        sink.comparing = 1;
        if (test == "backpressure") begin
            sink.credit_mode    = 1;
            source.random_valid = 1;
        end
        if (test == "reset") early_copy_resets();
        source.start(0);

        case (test)
            "workload_codes": begin
                while (!(source.done() && sink.done())) begin
                    sample_codes();
                    if (cycle > limit) break;
                end
                wait_for_end(limit);
                report_codes_per_cycle();
            end

            "backpressure": begin
                while (source.accepted < source.count / 2) @(negedge clk);
                check_disable();
                wait_for_end(limit);
            end

            "reset": begin
                // Reset in mid-traffic, with the ingress offered throughout
                while (source.accepted < source.count / 2) @(negedge clk);
                sink.comparing      = 0;
                sink.expect_silence = 1;
                source.clear_new_connection = 1;
                apply_reset();
                sink.clear_totals();
                csr_expect(CSR_STATUS, 32'hF, 32'h4, "STATUS in the first cycle after reset");

                // The rest of the stream has no new connection mark, so all of it is discarded
                while (!source.done()) @(negedge clk);
                repeat (400) @(negedge clk);
                csr_expect(CSR_STATUS, 32'h4, 32'h4, "STATUS after discarding");
                csr_expect(CSR_MESSAGES, '1, 32'h0, "MESSAGES after discarding");
                csr_expect(CSR_BYTES, '1, 32'h0, "BYTES after discarding");

                // The whole stream again, compared
                source.clear_new_connection = 0;
                sink.restart();
                sink.expect_silence = 0;
                sink.comparing      = 1;
                source.start(0);
                wait_for_end(limit);
            end

            default: begin
                wait_for_end(limit);
            end
        endcase

        check_counters();
        if (test == vectors) check_trailer_times();

        if (test == "workload_copies") begin
            if (sink.best_cycles <= 0) begin
                fail("no message of two or more beats to measure the copy throughput");
            end else begin
                $display("FIGURE copy_bytes_per_cycle %.4f", real'(sink.window_best) / real'(sink.WINDOW));
                $display("busiest %0d cycles carry %0d bytes; the longest message %0d bytes over %0d cycles",
                         sink.WINDOW, sink.window_best, sink.best_bytes, sink.best_cycles);
            end
            $display("FIGURE copy_width_bytes %0d", copy_width);
        end
        if (test == "copies") begin
            $display("busiest %0d cycles carry %0d bytes at a copy width of %0d", sink.WINDOW,
                     sink.window_best, copy_width);
        end
        finish();
    end

    // Watchdogs: a run ends when no port moves for this long, and at a total limit
    localparam int QUIET_LIMIT = 20000;
    longint last_activity = 0;

    always @(posedge clk) begin
        if ((s_axis_tvalid && s_axis_tready) || link_valid || csr_rsp_valid || source.in_gap()) begin
            last_activity <= cycle;
        end
    end

    initial begin
        #1;
        forever begin
            @(negedge clk);
            if (cycle - last_activity > QUIET_LIMIT) begin
                fail($sformatf("no transfer on any port for %0d cycles", QUIET_LIMIT));
                finish();
            end
        end
    end

    initial begin
        longint limit;
        #1;
        limit = source.length_in_cycles() * 10 + 200000;
        while (cycle < limit) @(negedge clk);
        fail($sformatf("watchdog after %0d cycles", cycle));
        finish();
    end

endmodule
