// Small synchronous FIFO whose head is always entry 0, so the read data comes straight from flops
module front_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       write,
    input  logic [WIDTH-1:0]           write_data,
    input  logic                       read,
    output logic [WIDTH-1:0]           read_data,
    output logic                       empty,
    output logic                       full,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [WIDTH-1:0] entries [DEPTH];

    assign empty     = (count == '0);
    assign full      = (count == COUNT_BITS'(DEPTH));
    assign read_data = entries[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count + COUNT_BITS'(write) - COUNT_BITS'(read);
        end
    end

    // Entries move down on a read; a write lands behind the last entry that stays
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (write && COUNT_BITS'(i) == count - COUNT_BITS'(read)) begin
                entries[i] <= write_data;
            end else if (read && i < DEPTH - 1) begin
                entries[i] <= entries[i + 1];
            end
        end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write && full && !read));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read && empty));

endmodule
