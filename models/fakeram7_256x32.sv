// Simulation model of the fakeram7_256x32 macro
//
// A read (ce high, we low) returns the word on rd_out after the clock edge. A write stores the
// whole word and returns the old word. With ce low, rd_out keeps its value. The kit's own model
// ORs written data into the array, which no real memory does, so we use this one instead.
module fakeram7_256x32 (
    input  logic             clk,
    input  logic             ce_in,
    input  logic             we_in,
    input  logic [7:0]      addr_in,
    input  logic [31:0]    wd_in,
    output logic [31:0]    rd_out
);

    logic [31:0] mem [0:255];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
