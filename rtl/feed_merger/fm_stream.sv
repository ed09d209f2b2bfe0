// Egress packer and ordering of one connection. Data beats from the link FIFO are rotated into
// place and collected in a 64-byte beat. A full beat leaves only once the FIFO head shows that the
// message goes on, and the message's trailer marks the beat that holds its last byte. The owed
// counter holds messages whose trailer has gone to the merger but whose descriptor has not yet
// gone out. A data beat waits until every earlier message's descriptor has left.
module fm_stream (
    input  logic         clk,
    input  logic         rst_n,

    // link FIFO head
    input  logic         head_valid,
    input  logic         head_kind,
    input  logic [5:0]   head_bytes,
    input  logic [255:0] head_data,
    output logic         head_pop,

    // trailer to the merger
    output logic         trailer_request,
    input  logic         trailer_grant,
    output logic [15:0]  trailer_sequence,
    output logic [15:0]  trailer_length,

    // egress
    output logic         beat_ready,
    output logic [511:0] beat_data,
    output logic [6:0]   beat_count,
    output logic         beat_last,
    input  logic         beat_take,
    output logic         message_descriptor_allowed,
    output logic         event_descriptor_allowed,
    input  logic         message_descriptor_taken
);

    logic [511:0] main;
    logic [6:0]   fill;
    logic [4:0]   consumed;
    logic         final_beat;
    logic [1:0]   owed;
    logic         in_message;
    logic [15:0]  sequence_number;
    logic [15:0]  length;

    logic         head_is_data;
    logic         head_is_trailer;
    logic         full;
    logic         closed;
    logic [6:0]   base;
    logic [5:0]   remaining;
    logic [6:0]   space;
    logic         beat_done;
    logic [5:0]   chunk;
    logic         write;
    logic [6:0]   end_lane;
    logic [4:0]   rotation;
    logic [255:0] rotate_stage [6];
    logic [63:0]  lane_write;
    logic [16:0]  length_sum;

    assign head_is_data = head_valid && !head_kind;
    assign head_is_trailer = head_valid && head_kind;
    assign full = fill[6];
    assign closed = final_beat || full;

    // egress view
    assign beat_ready = (final_beat && (owed == 2'd1)) || (full && !final_beat && head_is_data && (owed == 2'd0));
    assign beat_data = main;
    assign beat_count = fill;
    assign beat_last = final_beat;
    assign message_descriptor_allowed = (owed > 2'd1) || ((owed == 2'd1) && !final_beat);
    assign event_descriptor_allowed = !in_message;

    // trailer
    assign trailer_request = head_is_trailer && !final_beat && (owed != 2'd3);
    assign trailer_sequence = sequence_number;
    assign trailer_length = length;

    // placement of the head beat: a closed beat is refilled from lane 0 in the cycle it leaves
    assign base = closed ? 7'd0 : fill;
    assign remaining = head_bytes - {1'b0, consumed};
    assign space = 7'd64 - base;
    assign beat_done = ({1'b0, remaining} <= space);
    assign chunk = beat_done ? remaining : space[5:0];
    assign write = head_is_data && (!closed || beat_take);
    assign end_lane = base + {1'b0, chunk};
    assign head_pop = (write && beat_done) || trailer_grant;

    // byte rotation by the message position modulo 32
    assign rotation = base[4:0] - consumed;
    assign rotate_stage[0] = head_data;

    for (genvar step = 0; step < 5; step++) begin : g_rotate
        localparam int Shift = 8 << step;
        assign rotate_stage[step + 1] = rotation[step]
            ? {rotate_stage[step][255 - Shift:0], rotate_stage[step][255:256 - Shift]}
            : rotate_stage[step];
    end

    // lanes written this cycle
    always_comb begin
        for (int lane = 0; lane < 64; lane++) begin
            lane_write[lane] = write && (7'(lane) >= base) && (7'(lane) < end_lane);
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 64; lane++) begin
            if (lane_write[lane]) begin
                main[8 * lane +: 8] <= rotate_stage[5][8 * (lane % 32) +: 8];
            end
        end
    end

    // message length, saturating
    assign length_sum = {1'b0, length} + {11'b0, head_bytes};

    // state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill <= 7'd0;
            consumed <= 5'd0;
            final_beat <= 1'b0;
            owed <= 2'd0;
            in_message <= 1'b0;
            sequence_number <= 16'd0;
            length <= 16'd0;
        end else begin
            if (write) begin
                fill <= end_lane;
            end else if (beat_take) begin
                fill <= 7'd0;
            end

            if (write) begin
                consumed <= beat_done ? 5'd0 : consumed + chunk[4:0];
            end

            if (beat_take) begin
                final_beat <= 1'b0;
            end else if (trailer_grant) begin
                final_beat <= (fill != 7'd0);
            end

            if (beat_take) begin
                in_message <= !final_beat;
            end

            if (trailer_grant) begin
                sequence_number <= sequence_number + 16'd1;
                length <= 16'd0;
            end else if (write && beat_done) begin
                length <= length_sum[16] ? 16'hFFFF : length_sum[15:0];
            end

            owed <= owed + 2'(trailer_grant) - 2'(message_descriptor_taken);
        end
    end

    // link and egress rules
    assert property (@(posedge clk) disable iff (!rst_n)
        head_is_data |-> ((head_bytes != 6'd0) && (head_bytes <= 6'd32)));
    assert property (@(posedge clk) disable iff (!rst_n) beat_take |-> beat_ready);
    assert property (@(posedge clk) disable iff (!rst_n) trailer_grant |-> trailer_request);
    assert property (@(posedge clk) disable iff (!rst_n) message_descriptor_taken |-> message_descriptor_allowed);

endmodule
