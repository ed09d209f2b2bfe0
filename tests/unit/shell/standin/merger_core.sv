// Test stand-in of merger_core with its exact ports. Each trailer becomes a type-1 descriptor
// after a fixed latency, with verdict 0 and the trailer's fields in place. Registers form a small
// RAM of 16 words at reg_addr[5:2], and the ID register reads 0x464D_0001.
module merger_core (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         trl_valid,
    output logic         trl_ready,
    input  logic [1:0]   trl_conn,
    input  logic [15:0]  trl_seq,
    input  logic [15:0]  trl_length,
    input  logic [15:0]  trl_flags,
    input  logic [127:0] trl_tag,
    input  logic [63:0]  trl_first_id,
    input  logic [63:0]  trl_last_id,
    output logic         dsc_valid,
    input  logic         dsc_ready,
    output logic [511:0] dsc_beat,
    output logic         dsc_message,
    input  logic         reg_valid,
    input  logic         reg_write,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata
);

    localparam int Latency = 6;

    logic [Latency-1:0]        pipe_valid;
    logic [Latency-1:0][511:0] pipe_beat;
    logic [31:0]               registers [16];
    logic                      unused_inputs;

    assign unused_inputs = ^{test_mode, reg_addr[11:6], reg_addr[1:0], trl_flags[15:6], trl_flags[1]};

    // a stall holds the whole pipeline
    assign trl_ready = dsc_ready || !dsc_valid;
    assign dsc_valid = pipe_valid[Latency-1];
    assign dsc_beat = pipe_beat[Latency-1];
    assign dsc_message = 1'b1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pipe_valid <= '0;
        end else if (trl_ready) begin
            pipe_valid <= {pipe_valid[Latency-2:0], trl_valid};
            pipe_beat <= {pipe_beat[Latency-2:0],
                64'b0, trl_tag, 64'd0, 64'd0, trl_last_id, trl_first_id, trl_length, 6'b0, 10'd0,
                trl_seq, 2'(trl_flags[3:2]), trl_flags[0], trl_flags[5], trl_flags[4], trl_conn[1],
                trl_conn, 4'd0, 4'd1};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else if (reg_valid) begin
            if (reg_write) begin
                registers[reg_addr[5:2]] <= reg_wdata;
                reg_rdata <= 32'd0;
            end else begin
                reg_rdata <= (reg_addr[5:2] == 4'd0) ? 32'h464D_0001 : registers[reg_addr[5:2]];
            end
        end
    end

endmodule
