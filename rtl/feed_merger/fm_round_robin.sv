// Round-robin arbiter of four requesters, starting after the last grant
module fm_round_robin (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] request,
    input  logic       advance,
    output logic [3:0] grant
);

    logic [1:0] last;
    logic [1:0] index;
    logic [1:0] granted;

    // lowest offset after the last grant wins
    always_comb begin
        grant = 4'b0;
        index = 2'd0;
        for (int offset = 4; offset >= 1; offset--) begin
            index = last + 2'(offset);
            if (request[index]) begin
                grant = 4'b0;
                grant[index] = 1'b1;
            end
        end
    end

    always_comb begin
        granted = 2'd0;
        for (int requester = 0; requester < 4; requester++) begin
            if (grant[requester]) begin
                granted = 2'(requester);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last <= 2'd3;
        end else if (advance && (grant != 4'b0)) begin
            last <= granted;
        end
    end

endmodule
