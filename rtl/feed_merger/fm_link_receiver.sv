// Link receiver of one connection: the landing register, a FIFO of 10 link beats and the credit
// return. The transmitter starts with 8 credits. We give a credit back as soon as a beat has
// landed, but keep at most two beats in the FIFO whose credit has already gone back, so the two
// entries beyond the credits fill while the packer is stalled and the FIFO can never overflow.
module fm_link_receiver (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // link from the last bay stage
    input  logic         link_valid,
    input  logic         link_kind,
    input  logic [5:0]   link_bytes,
    input  logic [15:0]  link_flags,
    input  logic [255:0] link_data,
    output logic         link_credit,

    // FIFO head
    output logic         head_valid,
    output logic         head_kind,
    output logic [15:0]  head_side,
    output logic [255:0] head_data,
    input  logic         head_pop
);

    localparam int Depth = 10;

    logic         landing_valid;
    logic         landing_kind;
    logic [15:0]  landing_side;
    logic [255:0] landing_data;

    logic [3:0]   write_index;
    logic [3:0]   read_index;
    logic [3:0]   count;
    logic [3:0]   debt;
    logic [272:0] entry_word [Depth];
    logic [272:0] head_word;

    // Landing register. The side field holds the byte count of a data beat or the trailer flags.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            landing_valid <= 1'b0;
        end else begin
            landing_valid <= link_valid;
        end
    end

    always_ff @(posedge clk) begin
        landing_kind <= link_kind;
        landing_side <= link_kind ? link_flags : {10'b0, link_bytes};
        landing_data <= link_data;
    end

    // entries, each on its own gated clock
    for (genvar entry = 0; entry < Depth; entry++) begin : g_entry
        logic         entry_clk;
        logic [272:0] word;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (landing_valid && (write_index == 4'(entry))),
            .test_mode (test_mode),
            .gclk      (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= {landing_kind, landing_side, landing_data};
        end

        assign entry_word[entry] = word;
    end

    // head
    assign head_word = entry_word[read_index];
    assign head_valid = (count != 4'd0);
    assign head_kind = head_word[272];
    assign head_side = head_word[271:256];
    assign head_data = head_word[255:0];

    // credit return: debt counts landed beats whose credit is still here
    assign link_credit = (debt != 4'd0) && ((debt + 4'd1) >= count);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= 4'd0;
            read_index <= 4'd0;
            count <= 4'd0;
            debt <= 4'd0;
        end else begin
            if (landing_valid) begin
                write_index <= (write_index == 4'(Depth - 1)) ? 4'd0 : write_index + 4'd1;
            end
            if (head_pop) begin
                read_index <= (read_index == 4'(Depth - 1)) ? 4'd0 : read_index + 4'd1;
            end
            count <= count + 4'(landing_valid) - 4'(head_pop);
            debt <= debt + 4'(landing_valid) - 4'(link_credit);
        end
    end

    // the transmitter must never send beyond its credits
    assert property (@(posedge clk) disable iff (!rst_n) !(landing_valid && (count == 4'(Depth))));
    assert property (@(posedge clk) disable iff (!rst_n) !(head_pop && !head_valid));

endmodule
