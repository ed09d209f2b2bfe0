// Egress beats and trailers of one connection. Every link data beat of a message but its last
// carries exactly 32 bytes, so an egress beat is the FIFO head on top of the link beat before it,
// which waits in the low register. A beat leaves once the entry behind the head shows whether the
// message goes on, and a low half whose message has ended leaves alone. The owed counter holds
// messages whose trailer has gone to the merger but whose descriptor has not yet gone out, and
// data waits until every earlier message's descriptor has left.
module fm_stream (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // link FIFO head
    input  logic         head_valid,
    input  logic         head_kind,
    input  logic [5:0]   head_bytes,
    input  logic [255:0] head_data,
    input  logic         next_valid,
    input  logic         next_kind,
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
    input  logic         message_descriptor_taken
);

    logic         low_valid;
    logic         low_final;
    logic [5:0]   low_bytes;
    logic [255:0] low_data;
    logic [1:0]   owed;
    logic [15:0]  sequence_number;
    logic [15:0]  length;

    logic         head_is_data;
    logic         head_is_trailer;
    logic         pair_ready;
    logic         alone_ready;
    logic         pair_take;
    logic         low_load;
    logic         data_pop;
    logic [16:0]  length_sum;
    logic         low_clk;

    assign head_is_data = head_valid && !head_kind;
    assign head_is_trailer = head_valid && head_kind;

    // Two kinds of beat: the low half with the head on top, or the low half alone once its
    // message has ended. low_final marks a low half whose trailer has already gone.
    assign pair_ready = low_valid && !low_final && head_is_data && next_valid;
    assign alone_ready = low_valid && (low_final || head_is_trailer);

    // egress view
    assign beat_ready = (pair_ready || alone_ready) && (owed == {1'b0, low_final});
    assign beat_data = {head_data, low_data};
    assign beat_count = alone_ready ? {1'b0, low_bytes} : 7'd32 + {1'b0, head_bytes};
    assign beat_last = alone_ready || next_kind;
    assign message_descriptor_allowed = (owed > 2'd1) || ((owed == 2'd1) && !low_final);

    // trailer, held back while an earlier message's last half waits
    assign trailer_request = head_is_trailer && !low_final && (owed != 2'd3);
    assign trailer_sequence = sequence_number;
    assign trailer_length = length;

    // FIFO pops
    assign pair_take = beat_take && !alone_ready;
    assign low_load = head_is_data && (!low_valid || (beat_take && alone_ready));
    assign data_pop = low_load || pair_take;
    assign head_pop = data_pop || trailer_grant;

    // low register
    clock_gate u_low_gate (
        .clk       (clk),
        .enable    (low_load),
        .test_mode (test_mode),
        .gclk      (low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_bytes <= head_bytes;
        low_data <= head_data;
    end

    // message length, saturating
    assign length_sum = {1'b0, length} + {11'b0, head_bytes};

    // state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            low_valid <= 1'b0;
            low_final <= 1'b0;
            owed <= 2'd0;
            sequence_number <= 16'd0;
            length <= 16'd0;
        end else begin
            if (low_load) begin
                low_valid <= 1'b1;
            end else if (beat_take) begin
                low_valid <= 1'b0;
            end

            if (beat_take) begin
                low_final <= 1'b0;
            end else if (trailer_grant) begin
                low_final <= low_valid;
            end

            if (trailer_grant) begin
                sequence_number <= sequence_number + 16'd1;
                length <= 16'd0;
            end else if (data_pop) begin
                length <= length_sum[16] ? 16'hFFFF : length_sum[15:0];
            end

            owed <= owed + 2'(trailer_grant) - 2'(message_descriptor_taken);
        end
    end

    // link and egress rules
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        head_is_data |-> ((head_bytes != 6'd0) && (head_bytes <= 6'd32)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        pair_ready |-> (low_bytes == 6'd32));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) beat_take |-> beat_ready);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) trailer_grant |-> trailer_request);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) message_descriptor_taken |-> message_descriptor_allowed);

endmodule
