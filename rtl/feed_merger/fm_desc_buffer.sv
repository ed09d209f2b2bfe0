// Descriptor queue between the merger and the egress: two entries in the order the sequencer
// made them. The head register always holds the oldest, and the spare refills it, so the egress
// sees the head without a read mux.
module fm_desc_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         dsc_valid,
    output logic         dsc_ready,
    input  logic [511:0] dsc_beat,
    input  logic         dsc_message,
    input  logic [1:0]   dsc_tid,

    output logic         head_valid,
    output logic         head_message,
    output logic [1:0]   head_tid,
    output logic [511:0] head_beat,
    input  logic         pop
);

    logic         spare_valid;
    logic         spare_message;
    logic [1:0]   spare_tid;
    logic [441:0] spare_word;
    logic [441:0] head_word;
    logic [441:0] push_word;
    logic         push;
    logic         head_load;
    logic         spare_load;
    logic         head_clk;
    logic         spare_clk;

    // Bits 511:448 and 47:42 of a descriptor are always 0 and are not stored.
    assign push_word = {dsc_beat[447:48], dsc_beat[41:0]};
    assign push = dsc_valid && dsc_ready;
    assign head_load = (push && (!head_valid || (pop && !spare_valid))) || (pop && spare_valid);
    assign spare_load = push && head_valid && !(pop && !spare_valid);

    // control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            dsc_ready <= 1'b0;
        end else begin
            head_valid <= head_load || (head_valid && !pop);
            spare_valid <= spare_load || (spare_valid && !pop);
            dsc_ready <= !(spare_load || (spare_valid && !pop));
        end
    end

    // entries
    clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .test_mode (test_mode),
        .gclk      (head_clk)
    );

    clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_load),
        .test_mode (test_mode),
        .gclk      (spare_clk)
    );

    always_ff @(posedge head_clk) begin
        head_message <= (pop && spare_valid) ? spare_message : dsc_message;
        head_tid <= (pop && spare_valid) ? spare_tid : dsc_tid;
        head_word <= (pop && spare_valid) ? spare_word : push_word;
    end

    always_ff @(posedge spare_clk) begin
        spare_message <= dsc_message;
        spare_tid <= dsc_tid;
        spare_word <= push_word;
    end

    assign head_beat = {64'b0, head_word[441:42], 6'b0, head_word[41:0]};

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !spare_valid);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        push |-> ((dsc_beat[511:448] == 64'b0) && (dsc_beat[47:42] == 6'b0)));

endmodule
