// Descriptor buffer between the merger and the egress: two entries shared by the connections.
// Each connection sees the older of its entries as its head, so a descriptor that must wait for
// its own connection holds one entry and the other keeps the merger going for the rest.
module fm_desc_buffer (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,

    input  logic              dsc_valid,
    output logic              dsc_ready,
    input  logic [511:0]      dsc_beat,
    input  logic              dsc_message,

    output logic [3:0]        head_valid,
    output logic [3:0]        head_message,
    output logic [3:0][1:0]   head_entry,
    input  logic [3:0]        pop,
    output logic [1:0][511:0] entry_beat
);

    logic [1:0]      valid;
    logic [1:0][1:0] connection;
    logic [1:0]      message;
    logic            older;
    logic            push;
    logic            push_index;
    logic [1:0]      push_entry;
    logic [1:0]      pop_entry;
    logic [1:0]      valid_next;

    assign push = dsc_valid && dsc_ready;
    assign push_index = valid[0];
    assign push_entry = push ? (push_index ? 2'b10 : 2'b01) : 2'b00;

    // head of each connection: the older entry when both are its own
    always_comb begin
        for (int link = 0; link < 4; link++) begin
            logic [1:0] match;
            match[0] = valid[0] && (connection[0] == 2'(link));
            match[1] = valid[1] && (connection[1] == 2'(link));
            if (match == 2'b11) begin
                head_entry[link] = older ? 2'b10 : 2'b01;
            end else begin
                head_entry[link] = match;
            end
            head_valid[link] = (match != 2'b00);
            head_message[link] = |(head_entry[link] & message);
        end
    end

    always_comb begin
        pop_entry = 2'b00;
        for (int link = 0; link < 4; link++) begin
            if (pop[link]) begin
                pop_entry = pop_entry | head_entry[link];
            end
        end
    end

    assign valid_next = (valid & ~pop_entry) | push_entry;

    // control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= 2'b00;
            older <= 1'b0;
            dsc_ready <= 1'b0;
        end else begin
            valid <= valid_next;
            dsc_ready <= (valid_next != 2'b11);
            if (push) begin
                older <= (valid[!push_index] && !pop_entry[!push_index]) ? !push_index : push_index;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 2; entry++) begin
            if (push_entry[entry]) begin
                connection[entry] <= dsc_beat[9:8];
                message[entry] <= dsc_message;
            end
        end
    end

    // Bits 511:448 and 47:42 of a descriptor are always 0 and are not stored.
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic         entry_clk;
        logic [441:0] word;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (push_entry[entry]),
            .test_mode (test_mode),
            .gclk      (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= {dsc_beat[447:48], dsc_beat[41:0]};
        end

        assign entry_beat[entry] = {64'b0, word[441:42], 6'b0, word[41:0]};
    end

    assert property (@(posedge clk) disable iff (!rst_n) push |-> (valid != 2'b11));
    assert property (@(posedge clk) disable iff (!rst_n) ((pop & (pop - 4'd1)) == 4'b0) && ((pop & ~head_valid) == 4'b0));
    assert property (@(posedge clk) disable iff (!rst_n)
        push |-> ((dsc_beat[511:448] == 64'b0) && (dsc_beat[47:42] == 6'b0)));

endmodule
