// Egress sink: AXI4-Stream rules, descriptor placement and per-tid comparison with the vectors
module tb_egress_sink (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [511:0] tdata,
    input  logic [63:0]  tkeep,
    input  logic         tlast,
    input  logic [1:0]   tid,
    input  logic         tuser,
    input  logic         tvalid,
    output logic         tready
);

    // Data beats and message descriptors of a tid: 2 MiB of one connection (the long_message
    // run) takes 32,768 data beats
    localparam int MESSAGE_DEPTH = 1 << 16;

    tb_expected_beats #(.DEPTH(MESSAGE_DEPTH)) messages0 ();
    tb_expected_beats #(.DEPTH(MESSAGE_DEPTH)) messages1 ();
    tb_expected_beats #(.DEPTH(MESSAGE_DEPTH)) messages2 ();
    tb_expected_beats #(.DEPTH(MESSAGE_DEPTH)) messages3 ();
    tb_expected_beats events0 ();
    tb_expected_beats events1 ();
    tb_expected_beats events2 ();
    tb_expected_beats events3 ();

    bit     judging = 0;
    bit     comparing = 0;
    bit     random_ready = 0;
    bit     hold = 0;
    int     errors = 0;
    longint cycle = 0;
    int     reset_age = 0;

    // Per tid: a data beat with tlast was seen and its descriptor is due
    bit     descriptor_due [4] = '{0, 0, 0, 0};

    // Totals since the last clear
    int     beats [4] = '{0, 0, 0, 0};
    int     message_descriptors [4] = '{0, 0, 0, 0};
    int     aborted_descriptors [4] = '{0, 0, 0, 0};
    int     event_descriptors [4] = '{0, 0, 0, 0};
    int     control_descriptors [4] = '{0, 0, 0, 0};
    int     data_bytes [4] = '{0, 0, 0, 0};
    int     verdicts [16] = '{default: 0};
    longint all_beats = 0;
    longint stall_cycles = 0;
    longint last_beat_cycle = 0;

    // Previous cycle, for the stability rule
    logic         held = 0;
    logic [511:0] held_data;
    logic [63:0]  held_keep;
    logic         held_last;
    logic [1:0]   held_tid;
    logic         held_user;

    // Descriptors as they go out, for the latency figure
    bit     descriptor_event = 0;
    logic [1:0] descriptor_tid = '0;
    logic [3:0] descriptor_verdict = '0;
    longint descriptor_cycle = 0;
    longint mark_all = 0;
    longint mark_data [4] = '{0, 0, 0, 0};
    bit     release_event = 0;
    logic [1:0] release_tid = '0;
    logic [3:0] release_type = '0;
    longint release_cycle = 0;

    // Sequencer order across tids: per instrument (book and name tag), each descriptor goes on
    // from the L that the one before it left. A host operation on the instrument starts its chain
    // again once the descriptors made before it have had time to leave.
    localparam int SETTLE_CYCLES = 1000;
    logic [63:0] order_last [logic [128:0]];
    longint      order_settle [logic [128:0]];
    longint      ready_cycles = 0;
    int          order_checks = 0;

    initial tready = 1'b0;

    function automatic void error(string text);
        errors++;
        $display("BENCH FAIL egress: %s", text);
    endfunction

    function automatic bit load(string base);
        bit ok = 1;
        ok &= messages0.load({base, ".msg0.hex"});
        ok &= messages1.load({base, ".msg1.hex"});
        ok &= messages2.load({base, ".msg2.hex"});
        ok &= messages3.load({base, ".msg3.hex"});
        ok &= events0.load({base, ".ev0.hex"});
        ok &= events1.load({base, ".ev1.hex"});
        ok &= events2.load({base, ".ev2.hex"});
        ok &= events3.load({base, ".ev3.hex"});
        return ok;
    endfunction

    function automatic void restart();
        messages0.position = 0;
        messages1.position = 0;
        messages2.position = 0;
        messages3.position = 0;
        events0.position = 0;
        events1.position = 0;
        events2.position = 0;
        events3.position = 0;
    endfunction

    function automatic void clear_totals();
        for (int k = 0; k < 4; k++) begin
            beats[k] = 0;
            message_descriptors[k] = 0;
            aborted_descriptors[k] = 0;
            event_descriptors[k] = 0;
            control_descriptors[k] = 0;
            data_bytes[k] = 0;
            descriptor_due[k] = 0;
        end
        for (int v = 0; v < 16; v++) verdicts[v] = 0;
    endfunction

    function automatic bit done();
        return messages0.done() && messages1.done() && messages2.done() && messages3.done()
            && events0.done() && events1.done() && events2.done() && events3.done();
    endfunction

    function automatic int expected_total();
        return messages0.count + messages1.count + messages2.count + messages3.count
             + events0.count + events1.count + events2.count + events3.count;
    endfunction

    function automatic int seen_total();
        return messages0.position + messages1.position + messages2.position + messages3.position
             + events0.position + events1.position + events2.position + events3.position;
    endfunction

    function automatic string progress();
        return $sformatf("messages %0d/%0d %0d/%0d %0d/%0d %0d/%0d, events %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                         messages0.position, messages0.count, messages1.position, messages1.count,
                         messages2.position, messages2.count, messages3.position, messages3.count,
                         events0.position, events0.count, events1.position, events1.count,
                         events2.position, events2.count, events3.position, events3.count);
    endfunction

    function automatic string compare(bit event_beat);
        case ({event_beat, tid})
            3'b000: return messages0.compare(tdata, tkeep, tlast, tuser);
            3'b001: return messages1.compare(tdata, tkeep, tlast, tuser);
            3'b010: return messages2.compare(tdata, tkeep, tlast, tuser);
            3'b011: return messages3.compare(tdata, tkeep, tlast, tuser);
            3'b100: return events0.compare(tdata, tkeep, tlast, tuser);
            3'b101: return events1.compare(tdata, tkeep, tlast, tuser);
            3'b110: return events2.compare(tdata, tkeep, tlast, tuser);
            default: return events3.compare(tdata, tkeep, tlast, tuser);
        endcase
    endfunction

    function automatic void restart_order(logic [128:0] instrument);
        order_last.delete(instrument);
        order_settle[instrument] = ready_cycles + SETTLE_CYCLES;
    endfunction

    function automatic void check_order();
        logic [3:0]   kind = tdata[3:0];
        logic [3:0]   verdict = tdata[7:4];
        logic [128:0] instrument = {tdata[10], tdata[447:320]};
        logic [63:0]  apply_from = tdata[255:192];
        logic [63:0]  last_after = tdata[319:256];
        bit           applies = kind == 4'd2 || (kind == 4'd1 && verdict <= 4'd1);
        bit           settled;

        // aborted, unknown and control messages name no instrument
        if (kind == 4'd1 && verdict >= 4'd5 && verdict <= 4'd7) return;
        settled = !order_settle.exists(instrument) || ready_cycles >= order_settle[instrument];
        if (settled && order_last.exists(instrument)) begin
            order_checks++;
            if (applies && apply_from != order_last[instrument] + 64'd1) begin
                error($sformatf("tid %0d: type %0d verdict %0d of book %0d tag %h applies from %0d after L %0d, out of sequencer order",
                                tid, kind, verdict, tdata[10], tdata[447:320], apply_from, order_last[instrument]));
            end else if (!applies && last_after != order_last[instrument]) begin
                error($sformatf("tid %0d: type %0d verdict %0d of book %0d tag %h leaves L %0d after L %0d, out of sequencer order",
                                tid, kind, verdict, tdata[10], tdata[447:320], last_after, order_last[instrument]));
            end
        end
        order_last[instrument] = last_after;
    endfunction

    // Beats that have left other than the data beats of tid k, now and with the last descriptor
    function automatic longint beats_but_data(int k);
        return all_beats - (beats[k] - message_descriptors[k] - event_descriptors[k]);
    endfunction

    function automatic longint marked_but_data(int k);
        return mark_all - mark_data[k];
    endfunction

    function automatic bit contiguous(logic [63:0] keep);
        return keep != 0 && ((keep + 64'd1) & keep) == 0;
    endfunction

    always @(posedge clk) begin
        string text;
        logic [3:0] kind;

        cycle <= cycle + 1;
        reset_age <= rst_n ? 0 : reset_age + 1;
        descriptor_event <= 0;
        release_event <= 0;

        if (judging && !rst_n && reset_age >= 2 && tvalid) begin
            error("tvalid high during reset");
        end

        if (judging && rst_n) begin
            if (tvalid && !tready) stall_cycles++;
            if (tready) ready_cycles++;

            // A beat on offer stays until it is taken
            if (held && reset_age == 0) begin
                if (!tvalid) begin
                    error("tvalid fell before the beat was taken");
                end else if (tdata != held_data || tkeep != held_keep || tlast != held_last
                             || tid != held_tid || tuser != held_user) begin
                    error("beat changed before it was taken");
                end
            end

            if (tvalid && tready) begin
                kind = tdata[3:0];
                all_beats++;
                beats[tid]++;
                last_beat_cycle = cycle;
                if (!contiguous(tkeep)) begin
                    error($sformatf("tid %0d: tkeep %h is not contiguous from lane 0", tid, tkeep));
                end
                if (tuser) begin
                    if (tkeep != '1 || !tlast) begin
                        error($sformatf("tid %0d: descriptor with tkeep %h, tlast %0d", tid, tkeep, tlast));
                    end
                    if (kind == 4'd1) begin
                        descriptor_due[tid] = 0;
                        message_descriptors[tid]++;
                        if (tdata[13]) aborted_descriptors[tid]++;
                        if (tdata[7:4] == 4'd7) control_descriptors[tid]++;
                        verdicts[tdata[7:4]]++;
                        descriptor_event <= 1;
                        descriptor_tid     <= tid;
                        descriptor_verdict <= tdata[7:4];
                        descriptor_cycle   <= cycle;
                    end else if (kind >= 4'd2 && kind <= 4'd4) begin
                        event_descriptors[tid]++;
                        release_event <= 1;
                        release_tid   <= tid;
                        release_type  <= kind;
                        release_cycle <= cycle;
                    end else begin
                        error($sformatf("tid %0d: descriptor of type %0d", tid, kind));
                    end
                    if (kind >= 4'd1 && kind <= 4'd4) check_order();
                    mark_all <= all_beats;
                    for (int k = 0; k < 4; k++) mark_data[k] <= beats[k] - message_descriptors[k] - event_descriptors[k];
                end else begin
                    if (descriptor_due[tid]) begin
                        error($sformatf("tid %0d: data beat between a message's data and its descriptor", tid));
                    end
                    if (!tlast && tkeep != '1) begin
                        error($sformatf("tid %0d: partial data beat (tkeep %h) before the message's end", tid, tkeep));
                    end
                    descriptor_due[tid] = tlast;
                    data_bytes[tid] += $countones(tkeep);
                end
                if (comparing) begin
                    text = compare(tuser && kind >= 4'd2 && kind <= 4'd4);
                    if (text != "") begin
                        if (tuser && kind != 4'd1) error($sformatf("tid %0d events: %s", tid, text));
                        else error($sformatf("tid %0d messages: %s", tid, text));
                    end
                end
            end
        end

        held      <= tvalid && !tready;
        held_data <= tdata;
        held_keep <= tkeep;
        held_last <= tlast;
        held_tid  <= tid;
        held_user <= tuser;

        if (!rst_n) begin
            for (int k = 0; k < 4; k++) descriptor_due[k] = 0;
            order_last.delete();
            order_settle.delete();
        end
    end

    // Ready now and then low when asked for
    always @(negedge clk) begin
        tready <= !hold && (!random_ready || $urandom_range(3, 0) != 0);
    end

endmodule
