// Displacement table of the instrument hash, 256 entries of {function, displacement}.
// Each entry loads through its own clock gate, and reset clears all entries at once.
module merger_displacement (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic [7:0]  lookup_bucket,
    output logic [15:0][11:0] lookup_parts,

    input  logic        write_valid,
    input  logic [7:0]  write_bucket,
    input  logic [11:0] write_entry
);

    logic [11:0] entries [256];
    logic [11:0] load_value;

    assign load_value = rst_n ? write_entry : 12'd0;

    for (genvar bucket = 0; bucket < 256; bucket++) begin : g_entry
        logic load;
        logic entry_clk;
        logic [11:0] value;

        assign load = !rst_n || (write_valid && write_bucket == 8'(bucket));

        clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .test_mode (test_mode),
            .gclk      (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= load_value;
        end

        assign entries[bucket] = value;
    end

    // The read is an AND-OR of one-hot selects from two decoded nibbles, in sixteen parts by
    // the high nibble. The reader registers the parts and ORs them, because the full OR
    // tree and its wires to the reader do not fit in the cycle.
    logic [15:0] high_select;
    logic [15:0] low_select;

    assign high_select = 16'(1) << lookup_bucket[7:4];
    assign low_select = 16'(1) << lookup_bucket[3:0];

    always_comb begin
        lookup_parts = '0;
        for (int bucket = 0; bucket < 256; bucket++) begin
            lookup_parts[bucket / 16] = lookup_parts[bucket / 16]
                | ({12{high_select[bucket / 16] && low_select[bucket % 16]}} & entries[bucket]);
        end
    end

endmodule
