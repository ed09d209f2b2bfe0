// Link sink: returns credits, checks the credit limit and compares beats with the expected ones
module tb_link_sink #(
    parameter int DEPTH   = 1 << 16,
    parameter int CREDITS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         link_valid,
    input  logic         link_kind,
    input  logic [5:0]   link_bytes,
    input  logic [15:0]  link_flags,
    input  logic [255:0] link_data,
    output logic         link_credit
);

    logic [287:0] expected [DEPTH];
    int           count = 0;

    // Credit return: 0 at once, 1 slowly and in bursts
    int           credit_mode = 0;
    int           owed = 0;
    int           hold_cycles = 0;
    bit           bursting = 0;
    int           outstanding = 0;

    // Comparison state
    bit           judging = 0;
    bit           comparing = 0;
    bit           expect_silence = 0;
    int           position = 0;
    int           mismatches = 0;

    // Totals since the last reset, for the CSR checks
    int           beats = 0;
    int           trailers = 0;
    int           data_bytes = 0;
    int           aborts = 0;
    int           controls = 0;
    bit           saw_decode_error = 0;
    bit           saw_stream_error = 0;
    longint       cycle = 0;
    longint       last_beat_cycle = 0;

    // Longest message, for the copy throughput
    int           message_bytes = 0;
    int           message_beats = 0;
    longint       message_first_cycle = 0;
    longint       last_data_cycle = 0;
    bit           short_beat_seen = 0;
    int           last_beat_bytes = 0;
    int           best_total = 0;
    int           best_bytes = 0;
    longint       best_cycles = 0;

    // Busiest window of the run: link bytes over any WINDOW consecutive cycles
    localparam int WINDOW = 256;
    int           window_bytes [WINDOW];
    int           window_sum = 0;
    int           window_best = 0;
    int           window_filled = 0;

    initial begin
        link_credit = 1'b0;
        for (int i = 0; i < WINDOW; i++) window_bytes[i] = 0;
    end

    function automatic bit load(string path);
        int file;

        file = $fopen(path, "r");
        if (file == 0) begin
            return 0;
        end
        $fclose(file);
        for (int i = 0; i < DEPTH; i++) begin
            expected[i] = '0;
        end
        $readmemh(path, expected);
        count = -1;
        for (int i = 0; i < DEPTH; i++) begin
            if (expected[i] == '1) begin
                count = i;
                break;
            end
        end
        return count >= 0;
    endfunction

    function automatic void restart();
        position = 0;
    endfunction

    function automatic bit done();
        return position >= count;
    endfunction

    function automatic void clear_totals();
        beats            = 0;
        trailers         = 0;
        data_bytes       = 0;
        aborts           = 0;
        controls         = 0;
        saw_decode_error = 0;
        saw_stream_error = 0;
        message_bytes    = 0;
        message_beats    = 0;
    endfunction

    function automatic void note(string text);
        mismatches++;
        $display("BENCH FAIL link: %s", text);
    endfunction

    // Index of the trailer that closes the expected message at an index
    function automatic int trailer_at_or_after(int index);
        while (index < count && expected[index][262] == 1'b0) begin
            index++;
        end
        return index;
    endfunction

    task automatic compare(input logic kind, input logic [5:0] bytes, input logic [15:0] flags,
                           input logic [255:0] data);
        int           closing;
        logic [287:0] beat;

        if (!comparing) begin
            if (expect_silence) begin
                note($sformatf("beat while the partition must discard its ingress (kind %0d)", kind));
            end
            return;
        end
        if (position >= count) begin
            note($sformatf("beat %0d beyond the %0d expected (kind %0d bytes %0d)", position, count,
                           kind, bytes));
            return;
        end

        // Data of a message that ends in an abort is not compared
        closing = trailer_at_or_after(position);
        if (closing < count && expected[closing][287] && kind == 1'b0) begin
            return;
        end
        if (closing < count && expected[closing][287] && kind == 1'b1) begin
            position = closing;
        end

        beat = expected[position];
        if (kind != beat[262]) begin
            note($sformatf("beat %0d kind %0d, expected %0d", position, kind, beat[262]));
        end else if (kind == 1'b0) begin
            if (bytes != beat[261:256]) begin
                note($sformatf("beat %0d bytes %0d, expected %0d", position, bytes, beat[261:256]));
            end else if (flags != 16'h0) begin
                note($sformatf("beat %0d flags %h on a data beat", position, flags));
            end else begin
                for (int i = 0; i < 32; i++) begin
                    if (i < bytes && data[8*i +: 8] != beat[8*i +: 8]) begin
                        note($sformatf("beat %0d byte %0d is %h, expected %h", position, i,
                                       data[8*i +: 8], beat[8*i +: 8]));
                        break;
                    end
                end
            end
        end else begin
            if (bytes != 6'd0) begin
                note($sformatf("trailer %0d bytes %0d, expected 0", position, bytes));
            end else if (flags != beat[278:263]) begin
                note($sformatf("trailer %0d flags %h, expected %h", position, flags, beat[278:263]));
            end else if (data != beat[255:0]) begin
                note($sformatf("trailer %0d fields %h, expected %h", position, data, beat[255:0]));
            end
        end
        position++;
    endtask

    always @(posedge clk) begin
        int slot;
        int fresh;

        slot  = int'(cycle % WINDOW);
        fresh = (judging && rst_n && link_valid && link_kind == 1'b0) ? int'(link_bytes) : 0;
        window_sum += fresh - window_bytes[slot];
        window_bytes[slot] = fresh;
        if (window_filled < WINDOW) window_filled++;
        if (window_filled == WINDOW && window_sum > window_best) window_best = window_sum;

        cycle <= cycle + 1;
        if (!rst_n) begin
            link_credit <= 1'b0;
            owed        = 0;
            outstanding = 0;
            short_beat_seen = 0;
        end else begin
            // A credit sampled on this edge is in hand only from the next cycle on
            if (judging && link_valid) begin
                outstanding++;
                if (outstanding > CREDITS) begin
                    note($sformatf("beat sent with no credit in hand (%0d outstanding)", outstanding));
                end
                if (link_kind == 1'b0 && (link_bytes == 0 || link_bytes > 32)) begin
                    note($sformatf("data beat with %0d bytes", link_bytes));
                end
                if (short_beat_seen && link_kind == 1'b0) begin
                    note("data beat after a short one in the same message");
                end
                short_beat_seen = link_kind == 1'b0 && link_bytes < 32;
                beats++;
                last_beat_cycle = cycle;
                if (link_kind == 1'b0) begin
                    data_bytes += link_bytes;
                    if (message_beats == 0) begin
                        message_first_cycle = cycle;
                    end
                    message_beats++;
                    message_bytes += link_bytes;
                    last_beat_bytes = link_bytes;
                    last_data_cycle = cycle;
                end else begin
                    trailers++;
                    if (link_flags[0]) aborts++;
                    if (link_flags[1]) controls++;
                    if (link_flags[7]) saw_decode_error = 1;
                    if (link_flags[8]) saw_stream_error = 1;
                    if (message_beats > 1 && message_bytes > best_total) begin
                        best_total  = message_bytes;
                        best_bytes  = message_bytes - last_beat_bytes;
                        best_cycles = last_data_cycle - message_first_cycle;
                    end
                    message_beats = 0;
                    message_bytes = 0;
                end
                compare(link_kind, link_bytes, link_flags, link_data);
                owed++;
            end
            if (link_credit) begin
                outstanding--;
            end

            // Credit return
            case (credit_mode)
                0: begin
                    link_credit <= owed > 0;
                    if (owed > 0) owed--;
                end
                default: begin
                    if (bursting) begin
                        link_credit <= owed > 0;
                        if (owed > 0) owed--;
                        if (owed == 0) bursting = 0;
                    end else begin
                        link_credit <= 1'b0;
                        if (hold_cycles > 0) begin
                            hold_cycles--;
                        end else if (owed > 0) begin
                            bursting    = 1;
                            hold_cycles = $urandom_range(200, 20);
                        end
                    end
                end
            endcase
        end
    end

endmodule
