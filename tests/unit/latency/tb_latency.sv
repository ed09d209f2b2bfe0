// Partition latency from a message's last ingress beat to its last byte out of the copy engine,
// and from there to its trailer on the link port, against model/timing.py
module tb_latency;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int DEPTH       = 1 << 17;
    localparam int CREDIT_WAIT = 6;

    localparam logic [1:0] OUT_DATA  = 2'd0;
    localparam logic [1:0] OUT_START = 2'd1;
    localparam logic [1:0] OUT_END   = 2'd2;
    localparam logic [1:0] OUT_ABORT = 2'd3;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;

    logic [63:0]  s_axis_tdata = '0;
    logic [7:0]   s_axis_tkeep = '0;
    logic         s_axis_tlast = 1'b0;
    logic [1:0]   s_axis_tuser = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;

    logic         link_valid;
    logic         link_kind;
    logic [5:0]   link_bytes;
    logic [15:0]  link_flags;
    logic [255:0] link_data;
    logic         link_credit;
    logic [31:0]  csr_rsp_rdata;
    logic [3:0]   csr_rsp_tag;
    logic         csr_rsp_valid;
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
        .csr_req_valid (1'b0),
        .csr_req_write (1'b0),
        .csr_req_addr  (8'h0),
        .csr_req_wdata (32'h0),
        .csr_req_tag   (4'h0),
        .csr_rsp_valid (csr_rsp_valid),
        .csr_rsp_rdata (csr_rsp_rdata),
        .csr_rsp_tag   (csr_rsp_tag),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'h0),
        .scan_out      (scan_out)
    );

    initial begin
        forever begin
            clk = 1'b1;
            #0.425;
            clk = 1'b0;
            #0.426;
        end
    end

    longint cycle = 0;
    int     failures = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // Credits come back as the top's receiver returns them
    logic [CREDIT_WAIT-1:0] credit_line = '0;

    assign link_credit = credit_line[CREDIT_WAIT-1];

    always @(posedge clk) credit_line <= {credit_line[CREDIT_WAIT-2:0], link_valid};

    // Stream and message ends
    logic [95:0] beats [DEPTH];
    logic [31:0] ends [DEPTH];
    logic [47:0] model_ends [DEPTH];
    longint      accepted_at [DEPTH];
    int          beat_count = 0;
    int          end_count = 0;
    int          copy_exit_expected = -1;
    int          trailer_expected = -1;
    int          compressed_trailer_expected = -1;
    int          ingress_cycles = -1;
    string       stream_file;
    string       ends_file;
    string       model_file;

    function automatic int count_until_sentinel(string kind);
        if (kind == "beats") begin
            for (int i = 0; i < DEPTH; i++) if (beats[i] == '1) return i;
        end else if (kind == "ends") begin
            for (int i = 0; i < DEPTH; i++) if (ends[i] == '1) return i;
        end else begin
            for (int i = 0; i < DEPTH; i++) if (model_ends[i] == '1) return i;
        end
        return -1;
    endfunction

    // Copy engine output and link, one record per message in order. Codes are counted from the
    // last accepted beat to the message's END token, the end-of-block code among them.
    localparam logic [2:0] TOKEN_END   = 3'd4;
    localparam logic [2:0] TOKEN_ABORT = 3'd5;

    longint last_data_cycle = -1;
    bit     compressed = 0;
    int     codes = 0;
    int     beats_taken = 0;
    int     codes_before [DEPTH];
    longint data_cycles [$];
    bit     compressed_messages [$];
    int     end_codes [$];
    longint trailer_cycles [$];

    always @(posedge clk) begin
        if (rst_n && dut.code_pulse) codes++;
        if (rst_n && s_axis_tvalid && s_axis_tready) begin
            codes_before[beats_taken] = codes;
            beats_taken++;
        end
        if (rst_n && dut.tok_valid && dut.tok_ready
            && (dut.tok_kind == TOKEN_END || dut.tok_kind == TOKEN_ABORT)) begin
            end_codes.push_back(codes);
        end
        if (rst_n && dut.out_valid && dut.out_ready) begin
            case (dut.out_kind)
                OUT_START: begin
                    last_data_cycle = -1;
                    compressed = !dut.out_flags[0];
                end
                OUT_DATA:  last_data_cycle = cycle;
                OUT_END: begin
                    data_cycles.push_back(last_data_cycle);
                    compressed_messages.push_back(compressed);
                end
                default: begin
                    data_cycles.push_back(-1);
                    compressed_messages.push_back(compressed);
                end
            endcase
        end
        if (rst_n && link_valid && link_kind) trailer_cycles.push_back(cycle);
    end

    // Cycle stamps of every stage, with +trace
    bit trace = 0;

    initial trace = $test$plusargs("trace");

    always @(posedge clk) begin
        if (trace && rst_n) begin
            if (s_axis_tvalid && s_axis_tready) $display("%0d ingress beat", cycle);
            if (dut.u_front.item_valid && dut.u_front.item_ready)
                $display("%0d item kind %0d count %0d", cycle, dut.u_front.item_kind, dut.u_front.item_count);
            if (dut.code_pulse) $display("%0d code", cycle);
            if (dut.tok_valid && dut.tok_ready)
                $display("%0d token kind %0d length %0d count %0d", cycle, dut.tok_kind, dut.tok_length, dut.tok_count);
            if (dut.out_valid && dut.out_ready)
                $display("%0d copy out kind %0d count %0d", cycle, dut.out_kind, dut.out_count);
            if (dut.fields_ready) $display("%0d fields ready", cycle);
            if (link_valid) $display("%0d link kind %0d bytes %0d", cycle, link_kind, link_bytes);
        end
    end

    // Results
    int copy_exit_low  = 1 << 30;
    int copy_exit_high = -1;
    int trailer_low    = 1 << 30;
    int trailer_high   = -1;
    int measured       = 0;
    int empty_messages = 0;
    int model_measured = 0;
    int model_inexact  = 0;

    task automatic judge();
        int copy_exit;
        int trailer;
        int held;
        int extra;
        int expected_exit;
        int expected_trailer;
        int compressed_count;
        int late_codes;
        int model_exit;

        if (data_cycles.size() != end_count || trailer_cycles.size() != end_count
            || end_codes.size() != end_count) begin
            failures++;
            $display("FAIL %0d message ends in the stream, %0d at the copy engine, %0d trailers",
                     end_count, data_cycles.size(), trailer_cycles.size());
            return;
        end
        compressed_count = 0;
        for (int n = 0; n < end_count; n++) begin
            held = int'(ends[n][28]);
            if (!held) continue;
            if (data_cycles[n] < 0) begin
                empty_messages++;
                continue;
            end
            copy_exit = int'(data_cycles[n] - accepted_at[ends[n][27:0]]);
            trailer   = int'(trailer_cycles[n] - data_cycles[n]);
            measured++;

            // A compressed message adds a cycle per code of its last beat before end of block
            late_codes = end_codes[n] - codes_before[ends[n][27:0]];
            extra = 0;
            expected_trailer = trailer_expected;
            if (compressed_messages[n]) begin
                compressed_count++;
                extra = late_codes - 1;
                expected_trailer = compressed_trailer_expected;
            end
            expected_exit = copy_exit_expected + extra;
            if (copy_exit - extra < copy_exit_low) copy_exit_low = copy_exit - extra;
            if (copy_exit - extra > copy_exit_high) copy_exit_high = copy_exit - extra;
            if (trailer < trailer_low) trailer_low = trailer;
            if (trailer > trailer_high) trailer_high = trailer;
            if (copy_exit != expected_exit || trailer != expected_trailer) begin
                failures++;
                $display("MISMATCH message %0d (last beat %0d, compressed %0d, %0d codes after it): last byte %0d cycles after the beat, trailer %0d after that; the model gives %0d and %0d",
                         n, ends[n][27:0], compressed_messages[n], late_codes, copy_exit, trailer,
                         expected_exit, expected_trailer);
            end

            // The exit that the vectors give the level bench, less the top's ingress register
            if (model_file != "") begin
                model_exit = int'(model_ends[n][31:20]) - ingress_cycles;
                if (model_ends[n][19:0] != ends[n][19:0]) begin
                    failures++;
                    $display("MISMATCH message %0d ends in beat %0d, the vectors say beat %0d", n,
                             ends[n][19:0], model_ends[n][19:0]);
                end else if (!model_ends[n][33]) begin
                    model_inexact++;
                    $display("- message %0d: no exact exit in the vectors, last byte %0d cycles after the beat, %0d codes after it",
                             n, copy_exit, late_codes);
                end else if (copy_exit != model_exit) begin
                    failures++;
                    $display("MISMATCH message %0d (compressed %0d, %0d codes after the last beat): last byte %0d cycles after the beat, the vectors give %0d",
                             n, compressed_messages[n], late_codes, copy_exit, model_exit);
                end else begin
                    model_measured++;
                end
            end
        end
        if (model_file != "") begin
            $display("%0d held messages agree with the vectors' copy exit, %0d have none", model_measured,
                     model_inexact);
        end
        $display("%0d held messages measured (%0d compressed), %0d without bytes skipped, %0d not held",
                 measured, compressed_count, empty_messages, end_count - measured - empty_messages);
        $display("last byte out of the copy engine %0d to %0d cycles after the last beat's edge, codes of the last beat taken off",
                 copy_exit_low, copy_exit_high);
        $display("trailer on the link port %0d to %0d cycles after the last byte", trailer_low,
                 trailer_high);
        if (measured == 0) begin
            failures++;
            $display("FAIL no held message to measure");
        end
    endtask

    // Playback: each beat waits its idle cycles after the previous handshake
    initial begin
        if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("ends=%s", ends_file)
            || !$value$plusargs("copy_exit=%d", copy_exit_expected)
            || !$value$plusargs("trailer=%d", trailer_expected)
            || !$value$plusargs("compressed_trailer=%d", compressed_trailer_expected)) begin
            $display("FAIL give +stream, +ends, +copy_exit, +trailer and +compressed_trailer");
            $finish;
        end
        for (int i = 0; i < DEPTH; i++) begin
            beats[i] = '0;
            ends[i] = '0;
        end
        $readmemh(stream_file, beats);
        $readmemh(ends_file, ends);
        beat_count = count_until_sentinel("beats");
        end_count  = count_until_sentinel("ends");
        if (beat_count <= 0 || end_count <= 0) begin
            $display("FAIL %s or %s is empty or has no sentinel", stream_file, ends_file);
            $finish;
        end
        if ($value$plusargs("model_ends=%s", model_file)) begin
            for (int i = 0; i < DEPTH; i++) model_ends[i] = '0;
            $readmemh(model_file, model_ends);
            if (count_until_sentinel("model") != end_count
                || !$value$plusargs("ingress=%d", ingress_cycles)) begin
                $display("FAIL %s does not list the %0d message ends, or +ingress is missing",
                         model_file, end_count);
                $finish;
            end
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        for (int i = 0; i < beat_count; i++) begin
            repeat (int'(beats[i][95:80])) @(negedge clk);
            s_axis_tdata  = beats[i][63:0];
            s_axis_tkeep  = beats[i][71:64];
            s_axis_tlast  = beats[i][72];
            s_axis_tuser  = beats[i][74:73];
            s_axis_tvalid = 1'b1;
            do @(posedge clk); while (!s_axis_tready);
            accepted_at[i] = cycle;
            @(negedge clk);
            s_axis_tvalid = 1'b0;
        end

        repeat (2000) @(negedge clk);
        judge();
        if (failures == 0) $display("PASS");
        else $display("FAIL %0d errors", failures);
        $finish;
    end

endmodule
