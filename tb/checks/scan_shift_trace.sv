// Scan shift stimulus and trace, one line a cycle of the levels' scan pins
module scan_shift_trace #(
    parameter int CHAINS = 16
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    // Each chain takes the low bit of a xorshift32 sequence of its own seed, so that no two chains
    // and no two delays of one chain look alike for longer than a few cycles.
    logic [31:0] state [CHAINS];

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] next;
        next = value ^ (value << 13);
        next = next ^ (next >> 17);
        return next ^ (next << 5);
    endfunction

    initial begin
        int    cycles;
        int    trace;
        string trace_name;

        scan_in = '0;
        if ($value$plusargs("shift_trace=%s", trace_name)) begin
            if (!$value$plusargs("shift_cycles=%d", cycles)) begin
                $fatal(1, "scan_shift_trace: +shift_trace needs +shift_cycles");
            end
            trace = $fopen(trace_name, "w");
            if (trace == 0) $fatal(1, "scan_shift_trace: can't write %s", trace_name);

            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = 32'h9E37_79B9 * (chain + 1);
            end

            // Sample scan_out after each rising edge, then set the bits that the next edge takes
            for (int cycle = 0; cycle < cycles; cycle++) begin
                logic [CHAINS-1:0] sampled;

                @(negedge clk);
                sampled = scan_out;
                for (int chain = 0; chain < CHAINS; chain++) begin
                    state[chain] = xorshift(state[chain]);
                    scan_in[chain] = state[chain][0];
                end
                $fdisplay(trace, "%b %b", scan_in, sampled);
            end
            $fclose(trace);
            $display("SCAN TRACE %0d cycles of %0d chains", cycles, CHAINS);
            $finish;
        end
    end

endmodule
