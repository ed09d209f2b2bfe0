// Trailer arbiter: one connection's trailer per cycle into the register toward the merger. The
// register must stay, because the merger hashes the trailer straight from its input when its own
// buffer is empty.
module fm_trailer_arbiter (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,

    input  logic [3:0]        request,
    output logic [3:0]        grant,
    input  logic [3:0][15:0]  sequence_number,
    input  logic [3:0][15:0]  length,
    input  logic [3:0][9:0]   flags,
    input  logic [3:0][255:0] fields,

    output logic              trl_valid,
    input  logic              trl_ready,
    output logic [1:0]        trl_conn,
    output logic [15:0]       trl_seq,
    output logic [15:0]       trl_length,
    output logic [15:0]       trl_flags,
    output logic [127:0]      trl_tag,
    output logic [63:0]       trl_first_id,
    output logic [63:0]       trl_last_id
);

    logic         load;
    logic [3:0]   arbiter_grant;
    logic [1:0]   next_conn;
    logic [297:0] next_word;
    logic         payload_clk;

    assign load = !trl_valid || trl_ready;

    fm_round_robin u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (load),
        .grant   (arbiter_grant)
    );

    assign grant = load ? arbiter_grant : 4'b0;

    always_comb begin
        next_conn = 2'd0;
        next_word = 298'b0;
        for (int connection = 0; connection < 4; connection++) begin
            if (arbiter_grant[connection]) begin
                next_conn = next_conn | 2'(connection);
                next_word = next_word
                    | {sequence_number[connection], length[connection], flags[connection], fields[connection]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trl_valid <= 1'b0;
        end else if (load) begin
            trl_valid <= (grant != 4'b0);
        end
    end

    clock_gate u_payload_gate (
        .clk       (clk),
        .enable    (grant != 4'b0),
        .test_mode (test_mode),
        .gclk      (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        trl_conn <= next_conn;
        {trl_seq, trl_length, trl_flags[9:0], trl_last_id, trl_first_id, trl_tag} <= next_word;
    end

    // flag bits 15:10 are always 0 on the link
    assign trl_flags[15:10] = 6'b0;

endmodule
