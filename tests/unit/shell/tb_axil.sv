// AXI4-Lite slave and register bridge on the top with the stand-ins of the partition and the
// merger core: normal accesses, then each reset alone and both together at minimum length, in
// the middle of a read and of a write, each followed by an access in the first axil_clk cycle
// after the reset input rises. A reset must clear the ports at the second edge of their clock
// after it asserts. +phase=1 or +phase=3 picks which clk edges axil_clk rises with.
`timescale 1ns / 1ps

module tb_axil;

    localparam logic [1:0] Okay = 2'd0;
    localparam logic [1:0] SlaveError = 2'd2;

    // minimum reset pulses, in ns, with clk at 2 ns
    localparam real CoreResetLength = 4.0;
    localparam real AxilResetLength = 4.0;

    logic clk = 1'b0;
    logic axil_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axil_rst_n = 1'b0;
    int   phase;

    always #1 clk = ~clk;

    initial begin
        if (!$value$plusargs("phase=%d", phase)) begin
            phase = 1;
        end
        #(phase);
        forever begin
            axil_clk = 1'b1;
            #2;
            axil_clk = 1'b0;
            #2;
        end
    end

    logic [15:0] awaddr;
    logic        awvalid;
    logic        awready;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wvalid;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready;
    logic [15:0] araddr;
    logic        arvalid;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready;

    logic [3:0]   in_tready;
    logic [511:0] dma_tdata;
    logic [63:0]  dma_tkeep;
    logic         dma_tlast;
    logic [1:0]   dma_tid;
    logic         dma_tuser;
    logic         dma_tvalid;
    logic [87:0]  scan_out;

    feed_merger u_dut (
        .clk (clk), .axil_clk (axil_clk), .rst_n (rst_n), .axil_rst_n (axil_rst_n),
        .s_axis_in0_tdata (64'd0), .s_axis_in0_tkeep (8'd0), .s_axis_in0_tlast (1'b0),
        .s_axis_in0_tuser (2'd0), .s_axis_in0_tvalid (1'b0), .s_axis_in0_tready (in_tready[0]),
        .s_axis_in1_tdata (64'd0), .s_axis_in1_tkeep (8'd0), .s_axis_in1_tlast (1'b0),
        .s_axis_in1_tuser (2'd0), .s_axis_in1_tvalid (1'b0), .s_axis_in1_tready (in_tready[1]),
        .s_axis_in2_tdata (64'd0), .s_axis_in2_tkeep (8'd0), .s_axis_in2_tlast (1'b0),
        .s_axis_in2_tuser (2'd0), .s_axis_in2_tvalid (1'b0), .s_axis_in2_tready (in_tready[2]),
        .s_axis_in3_tdata (64'd0), .s_axis_in3_tkeep (8'd0), .s_axis_in3_tlast (1'b0),
        .s_axis_in3_tuser (2'd0), .s_axis_in3_tvalid (1'b0), .s_axis_in3_tready (in_tready[3]),
        .m_axis_dma_tdata (dma_tdata), .m_axis_dma_tkeep (dma_tkeep), .m_axis_dma_tlast (dma_tlast),
        .m_axis_dma_tid (dma_tid), .m_axis_dma_tuser (dma_tuser), .m_axis_dma_tvalid (dma_tvalid),
        .m_axis_dma_tready (1'b1),
        .s_axil_awaddr (awaddr), .s_axil_awvalid (awvalid), .s_axil_awready (awready),
        .s_axil_wdata (wdata), .s_axil_wstrb (wstrb), .s_axil_wvalid (wvalid), .s_axil_wready (wready),
        .s_axil_bresp (bresp), .s_axil_bvalid (bvalid), .s_axil_bready (bready),
        .s_axil_araddr (araddr), .s_axil_arvalid (arvalid), .s_axil_arready (arready),
        .s_axil_rdata (rdata), .s_axil_rresp (rresp), .s_axil_rvalid (rvalid), .s_axil_rready (rready),
        .scan_en (1'b0), .test_mode (1'b0), .scan_in (88'd0), .scan_out (scan_out)
    );

    int errors = 0;
    int cancels = 0;

    // the bridge drops a response whose request the AXI reset withdrew
    always @(posedge clk) begin
        if (u_dut.u_csr_bridge.cancelled && u_dut.u_csr_bridge.state == u_dut.u_csr_bridge.Idle) begin
            cancels++;
        end
    end

    // Every output is a register. Each reset reaches it through a register of its clock, so it is
    // cleared at the second edge of that clock after the reset asserts. From then until release
    // the readies and valids must stay low.
    logic [1:0] core_reset_on_clk = '0;
    logic [1:0] core_reset_on_axil_clk = '0;
    logic [1:0] axil_reset_on_axil_clk = '0;
    bit valid_at_axil_reset;

    always @(posedge clk) begin
        core_reset_on_clk <= {core_reset_on_clk[0], !rst_n};
    end

    always @(posedge axil_clk) begin
        core_reset_on_axil_clk <= {core_reset_on_axil_clk[0], !rst_n};
        axil_reset_on_axil_clk <= {axil_reset_on_axil_clk[0], !axil_rst_n};
    end

    always @(posedge clk or negedge clk) begin
        if (((core_reset_on_axil_clk[1] && !rst_n) || (axil_reset_on_axil_clk[1] && !axil_rst_n))
            && (awready || wready || arready)) begin
            $display("ERROR: %0t: a ready is high during reset", $time);
            errors++;
        end
        if (core_reset_on_clk[1] && !rst_n && ((in_tready != 4'b0) || dma_tvalid)) begin
            $display("ERROR: %0t: a stream port is active during reset", $time);
            errors++;
        end
        if (axil_reset_on_axil_clk[1] && !axil_rst_n && (bvalid || rvalid)) begin
            $display("ERROR: %0t: a response is valid during the AXI reset", $time);
            errors++;
        end
    end

    // The testbench drives on the falling edge of axil_clk and samples there, so that it never
    // races the slave's rising edge. Each task returns with completed = 0 if no response came
    // within 100 axil_clk cycles.
    task automatic axil_read(input logic [15:0] address, output logic [31:0] data,
                             output logic [1:0] response, output bit completed);
        int wait_cycles;
        completed = 1'b0;
        @(negedge axil_clk);
        araddr <= address;
        arvalid <= 1'b1;
        wait_cycles = 0;
        do begin
            @(negedge axil_clk);
            wait_cycles++;
        end while (!arready && wait_cycles < 100);
        @(negedge axil_clk);
        arvalid <= 1'b0;
        if (wait_cycles >= 100) begin
            return;
        end
        rready <= 1'b1;
        wait_cycles = 0;
        while (!rvalid && wait_cycles < 100) begin
            @(negedge axil_clk);
            wait_cycles++;
        end
        if (rvalid) begin
            data = rdata;
            response = rresp;
            completed = 1'b1;
        end
        @(negedge axil_clk);
        rready <= 1'b0;
    endtask

    task automatic axil_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              output logic [1:0] response, output bit completed);
        int wait_cycles;
        completed = 1'b0;
        @(negedge axil_clk);
        awaddr <= address;
        wdata <= value;
        wstrb <= strobe;
        awvalid <= 1'b1;
        wvalid <= 1'b1;
        wait_cycles = 0;
        do begin
            @(negedge axil_clk);
            wait_cycles++;
            if (awready != wready) begin
                $display("ERROR: %0t: awready and wready differ", $time);
                errors++;
            end
        end while (!awready && wait_cycles < 100);
        @(negedge axil_clk);
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        if (wait_cycles >= 100) begin
            return;
        end
        bready <= 1'b1;
        wait_cycles = 0;
        while (!bvalid && wait_cycles < 100) begin
            @(negedge axil_clk);
            wait_cycles++;
        end
        if (bvalid) begin
            response = bresp;
            completed = 1'b1;
        end
        @(negedge axil_clk);
        bready <= 1'b0;
    endtask

    task automatic expect_read(string name, logic [15:0] address, logic [31:0] value, logic [1:0] expected);
        logic [31:0] data;
        logic [1:0]  response;
        bit          completed;
        axil_read(address, data, response, completed);
        if (!completed || response != expected || (expected == Okay && data != value)) begin
            $display("ERROR: %s: read %h gave %h resp %0d done %0d, expected %h resp %0d",
                name, address, data, response, completed, value, expected);
            errors++;
        end else begin
            $display("ok: %s", name);
        end
    endtask

    task automatic expect_write(string name, logic [15:0] address, logic [31:0] value, logic [3:0] strobe,
                                logic [1:0] expected);
        logic [1:0] response;
        bit         completed;
        axil_write(address, value, strobe, response, completed);
        if (!completed || response != expected) begin
            $display("ERROR: %s: write %h gave resp %0d done %0d, expected resp %0d",
                name, address, response, completed, expected);
            errors++;
        end else begin
            $display("ok: %s", name);
        end
    endtask

    // reset pulses start off the clock edges, as an asynchronous reset would
    task automatic pulse_core_reset();
        #0.3;
        rst_n = 1'b0;
        #(CoreResetLength);
        rst_n = 1'b1;
    endtask

    task automatic pulse_axil_reset();
        #0.3;
        valid_at_axil_reset = bvalid || rvalid;
        axil_rst_n = 1'b0;
        #(AxilResetLength);
        axil_rst_n = 1'b1;
    endtask

    // partition stand-in answers reads with 0x494E_00 and the word address
    function automatic logic [31:0] partition_word(int word);
        return {16'h494E, 8'h00, 8'(word)};
    endfunction

    // an access cut by a reset: wait for the handshake, then pulse the reset(s)
    task automatic cut_read(string name, logic [15:0] address, bit core, bit axil, logic [15:0] next_address,
                            int delay);
        logic [31:0] data;
        logic [1:0]  response;
        bit          completed;
        fork
            axil_read(address, data, response, completed);
            begin
                do @(negedge axil_clk); while (!(arvalid && arready));
                repeat (delay) @(posedge clk);
                fork
                    if (core) pulse_core_reset();
                    if (axil) pulse_axil_reset();
                join
            end
        join
        if (axil) begin
            if (completed && !valid_at_axil_reset) begin
                $display("ERROR: %s: a read cleared by the AXI reset was answered", name);
                errors++;
            end
        end else if (!completed || response != SlaveError) begin
            $display("ERROR: %s: read cut by rst_n gave resp %0d done %0d, expected SLVERR", name, response, completed);
            errors++;
        end
        $display("%s: bridge state %0d when the next access starts", name, u_dut.u_csr_bridge.state);
        expect_read({name, ", next read"}, next_address, partition_word(int'(next_address[9:2])), Okay);
    endtask

    task automatic cut_write(string name, logic [15:0] address, bit core, bit axil, logic [15:0] next_address);
        logic [1:0] response;
        bit         completed;
        fork
            axil_write(address, 32'hDEAD_BEEF, 4'hF, response, completed);
            begin
                do @(negedge axil_clk); while (!(awvalid && awready));
                @(posedge axil_clk);
                @(posedge axil_clk);
                @(posedge axil_clk);
                fork
                    if (core) pulse_core_reset();
                    if (axil) pulse_axil_reset();
                join
            end
        join
        if (axil) begin
            if (completed && !valid_at_axil_reset) begin
                $display("ERROR: %s: a write cleared by the AXI reset was answered", name);
                errors++;
            end
        end else if (!completed || response != SlaveError) begin
            $display("ERROR: %s: write cut by rst_n gave resp %0d done %0d, expected SLVERR", name, response, completed);
            errors++;
        end
        expect_write({name, ", next write"}, next_address, 32'h1234_5678, 4'hF, Okay);
    endtask

    initial begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        bready = 1'b0;
        rready = 1'b0;
        awaddr = 16'd0;
        araddr = 16'd0;
        wdata = 32'd0;
        wstrb = 4'd0;
        #10.3;
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        repeat (4) @(posedge axil_clk);

        // normal accesses
        expect_read("merger ID", 16'h0000, 32'h464D_0001, Okay);
        expect_write("merger write", 16'h0010, 32'hCAFE_0010, 4'hF, Okay);
        expect_read("merger read back", 16'h0010, 32'hCAFE_0010, Okay);
        expect_write("partial strobe ignored", 16'h0010, 32'h0000_0000, 4'h3, Okay);
        expect_read("merger unchanged", 16'h0010, 32'hCAFE_0010, Okay);
        expect_read("partition 0 word 0", 16'h1000, partition_word(0), Okay);
        expect_read("partition 1 word 5", 16'h1414, partition_word(5), Okay);
        expect_read("partition 3 word 255", 16'h1FFC, partition_word(255), Okay);
        expect_write("partition 2 write", 16'h1808, 32'h1, 4'hF, Okay);
        expect_read("unmapped read", 16'h2000, 32'h0, Okay);
        expect_read("unmapped read high", 16'hFFFC, 32'h0, Okay);
        expect_write("unmapped write", 16'h8000, 32'h5, 4'hF, Okay);

        // each reset alone, then both, in the middle of a read and of a write
        cut_read("rst_n mid-read", 16'h1840, 1'b1, 1'b0, 16'h1C44, 5);
        cut_read("axil_rst_n mid-read", 16'h1410, 1'b0, 1'b1, 16'h1888, 3);
        cut_read("axil_rst_n mid-read, early", 16'h1414, 1'b0, 1'b1, 16'h188C, 1);
        cut_read("axil_rst_n mid-read of the merger", 16'h0000, 1'b0, 1'b1, 16'h1890, 2);
        cut_read("both mid-read", 16'h1C30, 1'b1, 1'b1, 16'h1034, 5);
        cut_write("rst_n mid-write", 16'h1004, 1'b1, 1'b0, 16'h0020);
        cut_write("axil_rst_n mid-write", 16'h0024, 1'b0, 1'b1, 16'h0028);
        cut_write("both mid-write", 16'h1404, 1'b1, 1'b1, 16'h002C);

        // after the core reset the merger's registers start over
        expect_read("merger ID after resets", 16'h0000, 32'h464D_0001, Okay);

        repeat (10) @(posedge axil_clk);
        $display("cycles with a response dropped by the bridge after an AXI reset: %0d", cancels);
        if (cancels == 0) begin
            $display("ERROR: no AXI reset met a request in flight, so the drop was not exercised");
            errors++;
        end
        if (errors != 0) begin
            $error("tb_axil FAILED with %0d errors", errors);
        end else begin
            $display("tb_axil PASSED");
        end
        $finish;
    end

endmodule
