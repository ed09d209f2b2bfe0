// Developer test of fm_reset: release and assertion of every synchronized reset (each on an edge
// of its own clock), the partition resets (asserted with the pin, released three cycles after the
// core) and the test-mode bypass, in steps of 1 ps

module tb_reset;

    localparam int PARTITION_DELAY = 3;

    logic       clk;
    logic       axil_clk;
    logic       rst_n;
    logic       axil_rst_n;
    logic       test_mode;
    logic       core_rst_n;
    logic [3:0] port_rst_n;
    logic       axil_slave_rst_n;
    logic       axil_core_rst_n;
    logic [3:0] partition_rst_n;

    fm_reset dut (
        .clk              (clk),
        .axil_clk         (axil_clk),
        .rst_n            (rst_n),
        .axil_rst_n       (axil_rst_n),
        .test_mode        (test_mode),
        .core_rst_n       (core_rst_n),
        .port_rst_n       (port_rst_n),
        .axil_slave_rst_n (axil_slave_rst_n),
        .axil_core_rst_n  (axil_core_rst_n),
        .partition_rst_n  (partition_rst_n)
    );

    // clk of 850 ps, axil_clk divided by two from it
    initial begin
        clk = 1'b0;
        axil_clk = 1'b0;
        forever #425 clk = ~clk;
    end

    always @(posedge clk) begin
        axil_clk <= ~axil_clk;
    end

    int errors;
    int cycle;
    logic [PARTITION_DELAY-1:0] core_history;

    // partition resets: low while the core synchronizer's clear is low, or the core reset is low
    // now or was at one of the three last samples
    always @(negedge clk) begin
        cycle <= cycle + 1;
        core_history <= {core_history[PARTITION_DELAY-2:0], core_rst_n};
        if (port_rst_n !== {4{core_rst_n}}) begin
            $error("cycle %0d: port_rst_n %b, core_rst_n %b", cycle, port_rst_n, core_rst_n);
            errors++;
        end
        if (cycle > PARTITION_DELAY
                && partition_rst_n !== {4{&{core_history, core_rst_n, dut.core_clear_n}}}) begin
            $error("cycle %0d: partition_rst_n %b, clear %b, core_rst_n now and %0d cycles before %b%b",
                   cycle, partition_rst_n, dut.core_clear_n, PARTITION_DELAY, core_rst_n, core_history);
            errors++;
        end
    end

    // Counts the rising edges of a clock from a release until the reset output rises.
    task automatic check_release(input string name, ref logic out, ref logic clock,
                                 input int edges);
        int seen = 0;
        while (out !== 1'b1 && seen <= edges + 1) begin
            @(posedge clock);
            #1;
            seen++;
        end
        if (seen != edges) begin
            $error("%s rose %0d clock edges after release, expected %0d", name, seen, edges);
            errors++;
        end
    endtask

    // Counts the rising edges of a clock from an assertion until the reset output falls.
    task automatic check_assertion(input string name, ref logic out, ref logic clock);
        int seen = 0;
        while (out !== 1'b0 && seen <= 2) begin
            @(posedge clock);
            #1;
            seen++;
        end
        if (seen != 1) begin
            $error("%s fell %0d clock edges after assertion, expected 1", name, seen);
            errors++;
        end
    endtask

    task automatic pulse_core(input int low_cycles);
        while (axil_core_rst_n !== 1'b1) @(posedge clk);
        @(posedge clk);
        #200;
        rst_n = 1'b0;
        #1;
        if (partition_rst_n !== 4'h0) begin
            $error("partition_rst_n %b did not fall with the pin", partition_rst_n);
            errors++;
        end
        fork
            check_assertion("core_rst_n", core_rst_n, clk);
            check_assertion("axil_core_rst_n", axil_core_rst_n, axil_clk);
        join
        repeat (low_cycles) @(posedge clk);
        #200;
        rst_n = 1'b1;
        check_release("core_rst_n", core_rst_n, clk, 3);
    endtask

    int seed = 1;
    int low_cycles;

    initial begin
        errors = 0;
        cycle = 0;
        core_history = '0;
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        test_mode = 1'b0;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // power-up reset of both domains
        repeat (6) @(posedge clk);
        #200;
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        fork
            check_release("core_rst_n", core_rst_n, clk, 3);
            check_release("axil_slave_rst_n", axil_slave_rst_n, axil_clk, 3);
        join
        repeat (8) @(posedge clk);

        // core pulses of the minimum length and longer
        for (int pulse = 0; pulse < 20; pulse++) begin
            low_cycles = 2 + $urandom_range(0, 4);
            pulse_core(low_cycles);
            repeat ($urandom_range(0, 2 * PARTITION_DELAY)) @(posedge clk);
        end

        // AXI4-Lite reset alone leaves the core domain alone
        @(posedge axil_clk);
        #200;
        axil_rst_n = 1'b0;
        check_assertion("axil_slave_rst_n", axil_slave_rst_n, axil_clk);
        if (axil_core_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
            $error("axil_rst_n reached more than the AXI4-Lite slave");
            errors++;
        end
        repeat (4) @(posedge clk);
        axil_rst_n = 1'b1;
        repeat (8) @(posedge clk);
        if (axil_slave_rst_n !== 1'b1 || partition_rst_n !== 4'hf) begin
            $error("resets still low after axil_rst_n released");
            errors++;
        end

        // test mode: the synchronized resets follow the pins at once, both ways
        test_mode = 1'b1;
        for (int pulse = 0; pulse < 4; pulse++) begin
            @(posedge clk);
            #200;
            rst_n = 1'b0;
            axil_rst_n = 1'b0;
            #10;
            if (core_rst_n !== 1'b0 || port_rst_n !== 4'h0 || axil_core_rst_n !== 1'b0
                    || axil_slave_rst_n !== 1'b0 || partition_rst_n !== 4'h0) begin
                $error("test mode: a reset output did not fall with the pins");
                errors++;
            end
            repeat (2) @(posedge clk);
            #200;
            rst_n = 1'b1;
            axil_rst_n = 1'b1;
            #10;
            if (core_rst_n !== 1'b1 || port_rst_n !== 4'hf || axil_core_rst_n !== 1'b1
                    || axil_slave_rst_n !== 1'b1) begin
                $error("test mode: a synchronized reset did not rise with the pins");
                errors++;
            end
            repeat (2 * PARTITION_DELAY) @(posedge clk);
        end
        test_mode = 1'b0;

        if (errors == 0) $display("tb_reset PASSED");
        else $display("tb_reset FAILED with %0d errors", errors);
        $finish;
    end

endmodule
