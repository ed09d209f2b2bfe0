// Egress interleave and descriptor ordering: four link transmitters feed the receivers, streams,
// trailer arbiter and egress. A model of the merger answers every trailer with a message
// descriptor and adds event descriptors. The monitor checks every byte, that descriptors leave in
// the order the model made them, that a message descriptor follows its last data beat with only
// events between, and the throughput of each phase. While connection 0 is stalled mid-message,
// events for tid 0 must still leave promptly. +corrupt=N flips one byte of the N-th data beat of
// connection 2, which the monitor must report.
`timescale 1ns / 1ps

module tb_egress;

    localparam int MergerLatency = 8;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    // links
    logic [3:0]        link_valid;
    logic [3:0]        link_kind;
    logic [3:0][9:0]   link_side;
    logic [3:0][255:0] link_data;
    logic [3:0]        link_credit;

    logic [3:0]        head_valid;
    logic [3:0]        head_kind;
    logic [3:0][9:0]   head_side;
    logic [3:0][255:0] head_data;
    logic [3:0]        next_valid;
    logic [3:0]        next_kind;
    logic [3:0]        head_pop;

    logic [3:0]        trailer_request;
    logic [3:0]        trailer_grant;
    logic [3:0][15:0]  trailer_sequence;
    logic [3:0][15:0]  trailer_length;
    logic [3:0]        beat_ready;
    logic [3:0][511:0] beat_data;
    logic [3:0][6:0]   beat_count;
    logic [3:0]        beat_last;
    logic [3:0]        beat_take;
    logic [3:0]        message_descriptor_allowed;
    logic [3:0]        message_descriptor_taken;

    logic              trl_valid;
    logic              trl_ready;
    logic [1:0]        trl_conn;
    logic [15:0]       trl_seq;
    logic [15:0]       trl_length;
    logic [15:0]       trl_flags;
    logic [127:0]      trl_tag;
    logic [63:0]       trl_first_id;
    logic [63:0]       trl_last_id;
    logic              dsc_valid;
    logic              dsc_ready;
    logic [511:0]      dsc_beat;
    logic              dsc_message;

    logic [511:0]      tdata;
    logic [63:0]       tkeep;
    logic              tlast;
    logic [1:0]        tid;
    logic              tuser;
    logic              tvalid;
    logic              tready;

    for (genvar connection = 0; connection < 4; connection++) begin : g_connection
        fm_link_receiver u_receiver (
            .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
            .link_valid (link_valid[connection]), .link_kind (link_kind[connection]),
            .link_side (link_side[connection]),
            .link_data (link_data[connection]), .link_credit (link_credit[connection]),
            .head_valid (head_valid[connection]), .head_kind (head_kind[connection]),
            .head_side (head_side[connection]), .head_data (head_data[connection]),
            .next_valid (next_valid[connection]), .next_kind (next_kind[connection]),
            .head_pop (head_pop[connection])
        );

        fm_stream u_stream (
            .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
            .head_valid (head_valid[connection]), .head_kind (head_kind[connection]),
            .head_bytes (head_side[connection][5:0]), .head_data (head_data[connection]),
            .next_valid (next_valid[connection]), .next_kind (next_kind[connection]),
            .head_pop (head_pop[connection]),
            .trailer_request (trailer_request[connection]), .trailer_grant (trailer_grant[connection]),
            .trailer_sequence (trailer_sequence[connection]), .trailer_length (trailer_length[connection]),
            .beat_ready (beat_ready[connection]), .beat_data (beat_data[connection]),
            .beat_count (beat_count[connection]), .beat_last (beat_last[connection]),
            .beat_take (beat_take[connection]),
            .message_descriptor_allowed (message_descriptor_allowed[connection]),
            .message_descriptor_taken (message_descriptor_taken[connection])
        );
    end

    fm_trailer_arbiter u_trailer_arbiter (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
        .request (trailer_request), .grant (trailer_grant),
        .sequence_number (trailer_sequence), .length (trailer_length),
        .flags (head_side), .fields (head_data),
        .trl_valid (trl_valid), .trl_ready (trl_ready), .trl_conn (trl_conn), .trl_seq (trl_seq),
        .trl_length (trl_length), .trl_flags (trl_flags), .trl_tag (trl_tag),
        .trl_first_id (trl_first_id), .trl_last_id (trl_last_id)
    );

    fm_egress u_egress (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
        .beat_ready (beat_ready), .beat_data (beat_data), .beat_count (beat_count),
        .beat_last (beat_last), .beat_take (beat_take),
        .message_descriptor_allowed (message_descriptor_allowed),
        .message_descriptor_taken (message_descriptor_taken),
        .dsc_valid (dsc_valid), .dsc_ready (dsc_ready), .dsc_beat (dsc_beat), .dsc_message (dsc_message),
        .m_axis_dma_tdata (tdata), .m_axis_dma_tkeep (tkeep), .m_axis_dma_tlast (tlast),
        .m_axis_dma_tid (tid), .m_axis_dma_tuser (tuser), .m_axis_dma_tvalid (tvalid),
        .m_axis_dma_tready (tready)
    );

    // message bytes
    function automatic logic [7:0] byte_of(int connection, int message, int position);
        return 8'((connection * 131) + (message * 17) + (position * 7) + (position >> 8));
    endfunction

    // test controls
    int  send_percent;
    int  ready_percent;
    int  trailer_ready_percent;
    int  event_percent;
    int  length_limit;
    bit  sending;
    bit  paused [4];
    int  zero_event_period;
    bit  watch_zero_events;

    // transmitters
    int  credits [4];
    int  tx_message [4];
    int  tx_position [4];
    int  tx_length [4];
    int  lengths [4][$];
    longint trailer_time [4][$];

    // merger model
    typedef struct {
        logic [511:0] beat;
        logic         message;
        longint       due;
    } descriptor_t;

    descriptor_t outgoing [$];
    int  event_serial [4];

    // descriptors accepted from the model, in the order it made them
    logic [511:0] expected_beat [$];
    longint expected_time [$];

    // monitor
    int  next_sequence [4];
    int  next_event [4];
    int  received_bytes [4];
    bit  in_message [4];
    bit  data_complete [4];
    int  errors;
    int  events_mid_message;
    int  zero_events_watched;
    longint zero_event_latency_max;
    longint cycle;
    longint window_beats;
    longint window_cycles;
    longint latency_sum;
    longint latency_count;
    longint latency_max;
    int  seed;
    int  corrupt;
    int  data_beats_sent;

    function automatic int new_length();
        int choice;
        choice = $urandom_range(99);
        if (length_limit > 1000) begin
            return length_limit;
        end
        if (choice < 5) begin
            return 0;
        end
        if (choice < 15) begin
            return 64 * $urandom_range(1, 4);
        end
        return $urandom_range(1, length_limit);
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            link_valid <= 4'b0;
            trl_ready <= 1'b0;
            dsc_valid <= 1'b0;
            tready <= 1'b0;
            for (int connection = 0; connection < 4; connection++) begin
                credits[connection] = 8;
                tx_message[connection] = 0;
                tx_position[connection] = 0;
                tx_length[connection] = new_length();
            end
        end else begin
            // egress monitor
            if (tvalid && tready) begin
                int connection;
                connection = int'(tid);
                window_beats = window_beats + 1;
                if (!tuser) begin
                    int count;
                    count = $countones(tkeep);
                    if (data_complete[connection]) begin
                        $display("ERROR: %0d: tid %0d data before the descriptor of message %0d", cycle, connection, next_sequence[connection]);
                        errors++;
                    end
                    if (count == 0 || tkeep != (64'hFFFF_FFFF_FFFF_FFFF >> (64 - count)) || (!tlast && count != 64)) begin
                        $display("ERROR: %0d: tid %0d bad tkeep %h", cycle, connection, tkeep);
                        errors++;
                    end
                    for (int lane = 0; lane < count; lane++) begin
                        if (tdata[8 * lane +: 8] != byte_of(connection, next_sequence[connection], received_bytes[connection] + lane)) begin
                            $display("ERROR: %0d: tid %0d message %0d byte %0d wrong", cycle, connection, next_sequence[connection], received_bytes[connection] + lane);
                            errors++;
                            break;
                        end
                    end
                    received_bytes[connection] += count;
                    in_message[connection] = !tlast;
                    data_complete[connection] = tlast;
                end else begin
                    if (tkeep != '1 || !tlast || tdata[9:8] != tid) begin
                        $display("ERROR: %0d: tid %0d malformed descriptor beat", cycle, connection);
                        errors++;
                    end
                    if (expected_beat.size() == 0) begin
                        $display("ERROR: %0d: tid %0d descriptor that the merger model never made", cycle, connection);
                        errors++;
                    end else begin
                        longint made;
                        made = expected_time.pop_front();
                        if (tdata != expected_beat.pop_front()) begin
                            $display("ERROR: %0d: tid %0d descriptor type %0d out of the merger's order", cycle, connection, tdata[3:0]);
                            errors++;
                        end
                        if (watch_zero_events && connection == 0 && tdata[3:0] != 4'd1) begin
                            zero_events_watched++;
                            if (cycle - made > zero_event_latency_max) begin
                                zero_event_latency_max = cycle - made;
                            end
                        end
                    end
                    if (tdata[3:0] == 4'd1) begin
                        int expected;
                        expected = lengths[connection][next_sequence[connection]];
                        if (in_message[connection] || tdata[31:16] != 16'(next_sequence[connection])
                            || int'(tdata[63:48]) != expected || received_bytes[connection] != expected
                            || (expected != 0 && !data_complete[connection])) begin
                            $display("ERROR: %0d: tid %0d descriptor seq %0d len %0d, expected seq %0d len %0d, got %0d bytes",
                                cycle, connection, tdata[31:16], tdata[63:48], next_sequence[connection], expected, received_bytes[connection]);
                            errors++;
                        end
                        if (trailer_time[connection].size() > 0) begin
                            longint latency;
                            latency = cycle - trailer_time[connection].pop_front();
                            latency_sum += latency;
                            latency_count++;
                            if (latency > latency_max) begin
                                latency_max = latency;
                            end
                        end
                        next_sequence[connection]++;
                        received_bytes[connection] = 0;
                        data_complete[connection] = 1'b0;
                    end else begin
                        if (int'(tdata[127:64]) != next_event[connection]) begin
                            $display("ERROR: %0d: tid %0d event %0d out of place (expected %0d)",
                                cycle, connection, tdata[127:64], next_event[connection]);
                            errors++;
                        end
                        if (in_message[connection]) begin
                            events_mid_message++;
                        end
                        next_event[connection]++;
                    end
                end
            end

            // transmitters
            for (int connection = 0; connection < 4; connection++) begin
                bit send;
                send = (sending || tx_position[connection] != 0) && !paused[connection] && credits[connection] > 0
                    && ($urandom_range(99) < send_percent);
                link_valid[connection] <= send;
                if (send) begin
                    if (tx_position[connection] < tx_length[connection]) begin
                        int size;
                        size = 32;
                        if (size > tx_length[connection] - tx_position[connection]) begin
                            size = tx_length[connection] - tx_position[connection];
                        end
                        link_kind[connection] <= 1'b0;
                        link_side[connection] <= 10'(size);
                        for (int lane = 0; lane < 32; lane++) begin
                            link_data[connection][8 * lane +: 8] <= (lane < size)
                                ? byte_of(connection, tx_message[connection], tx_position[connection] + lane) : 8'hEE;
                        end
                        if (connection == 2) begin
                            data_beats_sent++;
                            if (data_beats_sent == corrupt) begin
                                link_data[connection][7:0] <= ~byte_of(connection, tx_message[connection], tx_position[connection]);
                            end
                        end
                        tx_position[connection] += size;
                    end else begin
                        link_kind[connection] <= 1'b1;
                        link_side[connection] <= 10'h030;
                        link_data[connection] <= {64'(tx_message[connection]) + 64'd1000, 64'(tx_message[connection]),
                            96'd0, 16'(tx_message[connection]), 14'd0, 2'(connection)};
                        lengths[connection].push_back(tx_length[connection]);
                        trailer_time[connection].push_back(cycle);
                        tx_message[connection]++;
                        tx_position[connection] = 0;
                        tx_length[connection] = new_length();
                    end
                end
                credits[connection] = credits[connection] - int'(send) + int'(link_credit[connection]);
                if (credits[connection] > 8) begin
                    $display("ERROR: connection %0d holds %0d credits", connection, credits[connection]);
                    errors++;
                end
            end

            // merger model: trailers
            if (trl_valid && trl_ready) begin
                descriptor_t entry;
                int index;
                index = int'(trl_seq);
                if (trl_length != 16'(lengths[trl_conn][index])
                    || trl_first_id != 64'(trl_tag[31:16]) || trl_last_id != trl_first_id + 64'd1000 || trl_tag[1:0] != trl_conn || trl_flags != 16'h0030) begin
                    $display("ERROR: %0d: trailer of tid %0d seq %0d has wrong fields", cycle, trl_conn, trl_seq);
                    errors++;
                end
                entry.beat = {64'b0, trl_tag, 64'd0, 64'd0, trl_last_id, trl_first_id, trl_length, 6'b0, 10'd0,
                    trl_seq, 6'b0, trl_conn, 4'd0, 4'd1};
                entry.message = 1'b1;
                entry.due = cycle + MergerLatency;
                outgoing.push_back(entry);
            end
            trl_ready <= ($urandom_range(99) < trailer_ready_percent);

            // merger model: events, on random connections or every few cycles on tid 0
            if (($urandom_range(999) < event_percent)
                || (zero_event_period != 0 && (cycle % zero_event_period) == 0)) begin
                descriptor_t entry;
                int connection;
                connection = (zero_event_period != 0 && (cycle % zero_event_period) == 0) ? 0 : $urandom_range(0, 3);
                entry.beat = {320'b0, 64'(event_serial[connection]), 48'd0, 6'b0, 2'(connection), 4'd0,
                    4'(2 + $urandom_range(0, 2))};
                entry.message = 1'b0;
                entry.due = cycle;
                event_serial[connection]++;
                outgoing.push_back(entry);
            end

            // merger model: output register
            if (dsc_valid && dsc_ready) begin
                void'(outgoing.pop_front());
                expected_beat.push_back(dsc_beat);
                expected_time.push_back(cycle);
            end
            if (outgoing.size() > 0 && outgoing[0].due <= cycle) begin
                dsc_valid <= 1'b1;
                dsc_beat <= outgoing[0].beat;
                dsc_message <= outgoing[0].message;
            end else begin
                dsc_valid <= 1'b0;
            end

            tready <= ($urandom_range(99) < ready_percent);
        end
    end

    // a run that hangs is a failure: the full test takes about 175,000 cycles
    always @(posedge clk) begin
        if (cycle == 400000) begin
            $display("ERROR: time-out after %0d cycles", cycle);
            $error("tb_egress FAILED by time-out");
            $finish;
        end
    end

    task automatic run_phase(string name, int cycles, real minimum);
        real rate;
        window_beats = 0;
        window_cycles = cycles;
        repeat (cycles) @(posedge clk);
        rate = real'(window_beats) / real'(cycles);
        $display("phase %s: %0d beats in %0d cycles (%.3f per cycle)", name, window_beats, cycles, rate);
        if (rate < minimum) begin
            $display("ERROR: phase %s below %.2f beats per cycle", name, minimum);
            errors++;
        end
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        latency_sum = 0;
        latency_count = 0;
        latency_max = 0;
        sending = 1'b1;
        send_percent = 70;
        ready_percent = 70;
        trailer_ready_percent = 80;
        event_percent = 20;
        length_limit = 300;
        zero_event_period = 0;
        watch_zero_events = 1'b0;
        events_mid_message = 0;
        zero_events_watched = 0;
        zero_event_latency_max = 0;
        for (int connection = 0; connection < 4; connection++) begin
            paused[connection] = 1'b0;
            event_serial[connection] = 0;
            next_sequence[connection] = 0;
            next_event[connection] = 0;
            received_bytes[connection] = 0;
            in_message[connection] = 1'b0;
            data_complete[connection] = 1'b0;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("corrupt=%d", corrupt)) begin
            corrupt = 0;
        end
        data_beats_sent = 0;
        void'($urandom(seed));
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        // random sizes, backpressure on every side, events
        run_phase("random", 20000, 0.0);

        // four busy connections with long messages, no backpressure
        length_limit = 4096;
        send_percent = 100;
        ready_percent = 100;
        trailer_ready_percent = 100;
        event_percent = 0;
        repeat (200) @(posedge clk);
        run_phase("four busy", 5000, 0.97);

        // Connection 0 stops mid-message for a TCP resend while the others stream on. Events for
        // tid 0 keep arriving and must leave at once, between the data beats of its message.
        wait (tx_position[0] >= 512 && tx_position[0] < tx_length[0] - 64);
        paused[0] = 1'b1;
        event_percent = 5;
        zero_event_period = 997;
        repeat (200) @(posedge clk);
        watch_zero_events = 1'b1;
        run_phase("connection 0 stalled", 117000, 0.97);
        watch_zero_events = 1'b0;
        $display("connection 0 stalled: %0d events for tid 0 left, latency from the merger at most %0d cycles",
            zero_events_watched, zero_event_latency_max);
        if (zero_events_watched < 100 || zero_event_latency_max > 64) begin
            $display("ERROR: events for tid 0 were held back during the stall");
            errors++;
        end
        if (!in_message[0]) begin
            $display("ERROR: connection 0 was not stalled inside a message");
            errors++;
        end
        paused[0] = 1'b0;
        zero_event_period = 0;
        event_percent = 0;
        run_phase("connection 0 resumed", 2000, 0.97);

        // latency without contention: connection 1 alone, short messages
        for (int connection = 0; connection < 4; connection++) begin
            paused[connection] = (connection != 1);
        end
        length_limit = 100;
        send_percent = 10;
        repeat (500) @(posedge clk);
        latency_sum = 0;
        latency_count = 0;
        latency_max = 0;
        run_phase("latency", 5000, 0.0);
        $display("trailer at the link input to descriptor accepted at the egress, no contention: mean %.1f, max %0d cycles over %0d messages (merger model %0d)",
            real'(latency_sum) / real'(latency_count), latency_max, latency_count, MergerLatency);
        for (int connection = 0; connection < 4; connection++) begin
            paused[connection] = 1'b0;
        end

        // random again, then drain
        length_limit = 300;
        send_percent = 60;
        ready_percent = 60;
        event_percent = 20;
        run_phase("random after", 20000, 0.0);
        sending = 1'b0;
        event_percent = 0;
        ready_percent = 100;
        repeat (3000) @(posedge clk);

        $display("events that left inside a message on their tid: %0d", events_mid_message);
        if (events_mid_message < 100) begin
            $display("ERROR: too few events left inside a message to exercise the rule");
            errors++;
        end
        if (expected_beat.size() != 0) begin
            $display("ERROR: %0d descriptors never left", expected_beat.size());
            errors++;
        end
        for (int connection = 0; connection < 4; connection++) begin
            if (next_sequence[connection] != tx_message[connection] || next_event[connection] != event_serial[connection]
                || in_message[connection] || data_complete[connection] || credits[connection] != 8) begin
                $display("ERROR: tid %0d ends with %0d of %0d messages, %0d of %0d events, %0d credits",
                    connection, next_sequence[connection], tx_message[connection],
                    next_event[connection], event_serial[connection], credits[connection]);
                errors++;
            end
            $display("tid %0d: %0d messages, %0d events", connection, next_sequence[connection], next_event[connection]);
        end
        if (errors != 0) begin
            $error("tb_egress FAILED with %0d errors", errors);
        end else begin
            $display("tb_egress PASSED");
        end
        $finish;
    end

endmodule
