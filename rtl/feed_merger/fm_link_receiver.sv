// Link receiver of one connection: the landing register, a FIFO of 10 link beats and the credit
// return. The transmitter starts with 8 credits. We give a credit back as soon as a beat has
// landed, but keep at most two beats in the FIFO whose credit has already gone back, so the two
// entries beyond the credits fill while the stream is stalled and the FIFO can never overflow.
// Both pointers are one-hot, so the head is a plain AND-OR of the entries, and the stream also
// sees the kind of the entry behind the head.
module fm_link_receiver (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // link from the last bay stage
    input  logic         link_valid,
    input  logic         link_kind,
    input  logic [9:0]   link_side,
    input  logic [255:0] link_data,
    output logic         link_credit,

    // FIFO head and the entry behind it
    output logic         head_valid,
    output logic         head_kind,
    output logic [9:0]   head_side,
    output logic [255:0] head_data,
    output logic         next_valid,
    output logic         next_kind,
    input  logic         head_pop
);

    localparam int Depth = 10;

    logic                    landing_valid;
    logic                    landing_kind;
    logic [9:0]              landing_side;
    logic [255:0]            landing_data;

    logic [Depth-1:0]        write_select;
    logic [Depth-1:0]        read_select;
    logic [3:0]              count;
    logic [3:0]              debt;
    logic [Depth-1:0]        entry_kind;
    logic [Depth-1:0][9:0]   entry_side;
    logic [Depth-1:0][255:0] entry_data;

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
        landing_side <= link_side;
        landing_data <= link_data;
    end

    // entries, each on its own gated clock
    for (genvar entry = 0; entry < Depth; entry++) begin : g_entry
        logic         entry_clk;
        logic         kind;
        logic [9:0]   side;
        logic [255:0] data;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (landing_valid && write_select[entry]),
            .test_mode (test_mode),
            .gclk      (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            kind <= landing_kind;
            side <= landing_side;
            data <= landing_data;
        end

        assign entry_kind[entry] = kind;
        assign entry_side[entry] = side;
        assign entry_data[entry] = data;
    end

    // head and the kind of the entry behind it
    always_comb begin
        head_kind = 1'b0;
        head_side = 10'b0;
        head_data = 256'b0;
        next_kind = 1'b0;
        for (int entry = 0; entry < Depth; entry++) begin
            if (read_select[entry]) begin
                head_kind = head_kind | entry_kind[entry];
                head_side = head_side | entry_side[entry];
                head_data = head_data | entry_data[entry];
            end
            if (read_select[(entry + Depth - 1) % Depth]) begin
                next_kind = next_kind | entry_kind[entry];
            end
        end
    end

    assign head_valid = (count != 4'd0);
    assign next_valid = (count[3:1] != 3'd0);

    // credit return: debt counts landed beats whose credit is still here
    assign link_credit = (debt != 4'd0) && ((debt + 4'd1) >= count);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_select <= Depth'(1);
            read_select <= Depth'(1);
            count <= 4'd0;
            debt <= 4'd0;
        end else begin
            if (landing_valid) begin
                write_select <= {write_select[Depth-2:0], write_select[Depth-1]};
            end
            if (head_pop) begin
                read_select <= {read_select[Depth-2:0], read_select[Depth-1]};
            end
            count <= count + 4'(landing_valid) - 4'(head_pop);
            debt <= debt + 4'(landing_valid) - 4'(link_credit);
        end
    end

    // the transmitter must never send beyond its credits
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(landing_valid && (count == 4'(Depth))));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(head_pop && !head_valid));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(write_select) && $onehot(read_select));

endmodule
